================================================
efa_top: hand-off constraints against sign-off
================================================

The hand-off was run on the working tree on 2dd8cc0, into a folder of its own, on copies of the
top's build folder and of its sign-off report
(``signoff run --only slack,clocks,electrical,sdc``, func, shift and bist at SS, TT and FF).
The report's partition views (LEF and Liberty) were not those of the copied partition folder
but those of the partition's next build, so the hand-off took the partition's ``abstract/`` of
that build, whose hashes match the report's inputs:

.. code-block:: text

   THREADS=4 make -e handoff-views HANDOFF=OUT HANDOFF_TOP=COPY/efa_top \
        HANDOFF_PART=COPY/efa_part_signoff HANDOFF_SIGNOFF=COPY/signoff_top/report.json
   THREADS=4 make -e handoff-bad   (same folders)

The whole target took 8 minutes with four threads. It builds every view, reads each one back
and passes the comparison (exit 0). A first run, which took each port group's reference from
the project's constraints in its own timing session, exited 1 on the shift mode's port groups
(`Port groups against sign-off's table`_).

Cause
=====

In ``efa_top_handoff_2.rst`` the hand-off files were up to 67 ps under sign-off at the output
ports. The constraints of one mode and corner as sign-off read them were taken, with the same
netlist and parasitics, into the open timer that sign-off runs and into the router's timer, and
the port paths of both were read:

- For an output delay at a reference pin, sign-off's timer takes the reference's late arrival
  in a setup check and its early arrival in a hold check, with no reconvergence credit. A
  virtual clock gives the opposite arrivals, so the hand-off file lost the reference's whole
  early to late spread (69.0 ps for ``clk`` at SS) on every output.
- On the input delays of ``axi_clk``, the divided clock, whose reference path begins at the
  clock port, sign-off's timer gives reconvergence credit for the path that the reference
  shares with the AXI registers (56.5 ps at SS). Inputs of ``clk`` and ``tck`` get none.
- The router's timer, in which the hand-off target wrote and timed both files so far, instead
  times an output delay against the reference's opposite arrival with a reconvergence credit
  that depends on the launching register. It gave the project's constraints 108.2 ps at the
  output ports at SS, where sign-off gives 132.1 ps.
- The register nearest the mean arrival differs between sign-off's session and the project's
  own (``u_result_out.gen_entry[4].entry[119]`` against ``gen_entry[5].entry[111]`` for ``clk``
  at SS), and the flow's extraction puts the core clock 13.8 ps earlier than sign-off's own.

.. code-block:: text

   sign-off, output_setup/func/SS   0.13205 ns  u_mbist.state[1]$_DFFE_PP_/QN to s_ready
   open timer, capture at the reference:  516.3 clock network delay, 0.0 reconvergence, 138.7 slack
   router timer, same path:               447.9 clock network delay, 37.4 reconvergence, 107.6 slack

Fix
===

- ``flow/handoff_reference.tcl`` writes the project's constraints of each mode and corner with
  the reference registers that sign-off's constraints, as its timing folder gives them, count
  from.
- The project's constraints are timed in the open timer, and that session also gives each
  port's reconvergence credit: its worst slack with the credit less its worst slack without.
- ``flow/handoff_sdc.tcl`` keeps the reference's early and late arrival as the outside clock's
  latency, lowers every output's maximum delay and raises its minimum by the reference's
  spread, and does the same on each port with its credit (the AXI inputs).
- The top's SPEF in the hand-off is sign-off's own extraction, and the arrivals come from it.
- Both files are timed in the open timer, which gives the worst path of every endpoint.
  ``flow/handoff_compare.py`` compares each mode, corner and port group with sign-off: the worst
  setup and hold with its report's figures, each port group with sign-off's own table of
  endpoints. It fails on a difference over 5 ps or a figure on one side only.

Results
=======

Before is the hand-off script of 2dd8cc0 on the same copies, its SDC written and timed with the
flow's SPEF as that commit does, and timed by the new session. After is this run.

.. list-table:: Worst slack (ps): before, after and sign-off
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup at outputs
     - hold at outputs
   * - func, bist
     - SS
     - 20.7, 16.4, 16.4
     - 24.8, 30.2, 30.1
     - 70.2, 132.0, 132.1
     - 75.2, 141.5, 141.6
   * - func, bist
     - TT
     - 158.6, 151.3, 151.3
     - 14.2, 14.4, 14.4
     - 179.4, 226.3, 226.3
     - 45.0, 98.4, 98.4
   * - func
     - FF
     - 225.5, 223.0, 223.0
     - 4.4, 2.7, 2.7
     - 235.1, 278.3, 278.2
     - 27.5, 73.7, 73.8
   * - bist
     - FF
     - 225.5, 222.9, 222.9
     - 4.4, 2.6, 2.6
     - 235.1, 278.4, 278.4
     - 27.5, 73.9, 73.9
   * - shift
     - SS
     - 571.6, 575.5, 575.5
     - 24.8, 29.9, 29.8
     - 4,474.6, 4,524.7, 4,524.7
     - 75.7, 141.9, 141.9
   * - shift
     - TT
     - 693.8, 696.2, 696.2
     - 14.1, 14.0, 14.0
     - 4,615.2, 4,652.6, 4,652.6
     - 45.5, 98.8, 98.8
   * - shift
     - FF
     - 766.2, 767.5, 767.5
     - 4.0, 2.6, 2.3
     - 4,696.7, 4,728.1, 4,728.0
     - 27.5, 74.2, 74.1

Port groups against sign-off's table
====================================

The first comparison took the port groups' reference from the project's constraints, timed in
the project's own session with the stock ASAP7 views. In shift the stream, AXI and scan groups
had no figure there (24 rows "a figure on one side only"). The stock view of the clock gate
makes its clock arc conditional on the enables, and the timer gives the gate's output no clock
while ``test_mode`` holds it open, so every register behind the top's clock gates dropped out
of shift timing, on both sides of that session (5,740 setup endpoints at SS).

Sign-off reads its own copy of the sequential views, whose clock-gate arc has no condition, and
its timing folder holds a table of the worst path of every endpoint
(``timing/MODE/CORNER/sta.tsv``, at SS, TT and FF). Each port group's figure is now taken from
that table, and the hand-off file is timed in the same way:

- The timing session reads the views that sign-off's ``liberty/`` folder holds a copy of from
  there (the RVT and SLVT sequential views), and the rest from the kit. It then has sign-off's
  13,768 setup and 13,749 hold endpoints in shift at SS.
- It writes the worst path of every endpoint, with the query of sign-off's table.
- Both tables are grouped by one rule. An output group takes the endpoints at its ports, and an
  input group the endpoints whose worst path starts at one of its ports. A port none of whose
  paths is an endpoint's worst has no figure, on either side.
- The worst setup and hold stay the figures of sign-off's report. The project's constraints are
  still timed, for the ports' reconvergence credit. With sign-off's views, the shift credits
  are all 0 as before, and the hand-off files are unchanged.

Before is the first comparison (reference from the project's constraints where the report has
no figure). After is this run, against sign-off's report and table. Every other group is within
0.1 ps in both.

.. list-table:: Largest difference of a port group (ps)
   :header-rows: 1

   * - mode
     - corner
     - before
     - after
   * - func
     - SS, TT, FF
     - +0.1, 0.0, 0.0
     - -3.1, -2.9, -2.7 (scan setup)
   * - bist
     - SS, TT, FF
     - +0.1, 0.0, 0.0
     - -3.1, -2.9, -4.8 (scan setup)
   * - shift
     - SS, TT, FF
     - 8 rows missing at each corner (stream, AXI, scan)
     - -3.2, -2.9, -2.7 (scan setup)

.. code-block:: text

   bist FF scan   setup 396.9 hand-off, 401.7 sign-off, -4.8
   bist fast setup 396.901 gen_part[0].u_part/scan_in[14] scan_in[14]       (hand-off file)
   bist fast setup 396.922 gen_part[0].u_part/scan_in[14] scan_in[14]       (project's constraints)
   slack  max  setup  0  0.401703  gen_part[0].u_part/scan_in[14]  scan_in[14]   (sign-off's table)

Each group is stream inputs (``s_*``), stream outputs (``m_*``), AXI (``axi_*`` but
``axi_rst_n``), scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``), JTAG and the
three resets, whose hold is false and has no figure on either side. The comparison table of
every group is in the run's ``reports/timing.rst``.

``make handoff-bad`` moves ``clk_outside`` 10 ps later in the functional file at SS
(``tests/cases/bad_handoff_latency.tcl``) and fails as it should:

.. code-block:: text

   handoff compare: 11 differences over 5.0 ps or missing
   handoff compare: func SS all setup: 6.5 ps against 16.4 ps; func SS all hold: 40.2 ps
   against 30.1 ps; func SS outputs setup: 142.0 ps against 132.1 ps; ...
   make: *** [flow/handoff.mk:172: handoff-bad] Error 1

The partition's views by mode were read back with the hand-off: all 297 pins of each, linked.
The layout mode's view has a setup and a hold check on ``scan_en`` and on ``test_mode``, and
the func and shift views have no arc on either pin.

Open
====

- The scan group's setup is 2.7 to 4.8 ps worse in the project's own session than in sign-off's
  table, on the paths from ``scan_in`` to the partitions' ``scan_in`` pins, 0.2 ps inside the
  limit at bist FF. The project's constraints in that session give the same figure as the
  hand-off file, so the difference lies between the sessions (a netlist linked over LEF against
  sign-off's database), not in the hand-off file. Its cause was not found.
- The timing session reads sign-off's copy of the sequential views. An integrator who times the
  hand-off file in shift with the stock ASAP7 views loses every register behind the top's clock
  gates, and needs a clock-gate view without the condition on its enables.
- The snapshot's partition views are not those that the sign-off report judged (LEF 57,777
  against 61,862 bytes), so the hand-off's hash check would reject them. The hand-off was not
  run on them.
- The report that the hand-off was compared with was a partial run (``--only``), which names no
  GDS, so the hand-off holds the top's DEF, not its GDS, to the report.
