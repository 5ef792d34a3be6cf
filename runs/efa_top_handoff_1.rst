===========================
efa_top: hand-off views
===========================

``make handoff`` builds every view that chip integration takes into ``build/handoff``, reads
each one back with a tool that consumes it, and times the hand-off constraints against the
top's sign-off report. It fails when a view is missing or empty, when a reading fails, and when
the hand-off constraints time better than the project's own. It was run on copies of the routed
databases of commit 1a27344 (the top at 1a27344, the partition unchanged since 0cb60ba) and on
the sign-off report of that commit:

.. code-block:: text

   make handoff THREADS=2 HANDOFF=OUT HANDOFF_TOP=COPY/efa_top HANDOFF_PART=COPY/efa_part \
        HANDOFF_SIGNOFF=COPY/signoff_top_report.json

With the folders left at their defaults, the target first brings ``build/efa_part`` and
``build/efa_top`` up to date (``finish abstracts`` at each level) and reads
``build/signoff_top/report.json``. That path was only dry-run (``make -n``), because the build
folders were being rebuilt at the time. The run above took 67 s with two threads and 0.9 GB.

Views
=====

Most views are the flow's own, copied from ``abstract/`` and the final files. The top's LEF and
the constraints are written by the target. The sign-off report must have judged the same files:
the GDS and the partition's LEF and timing views are held to the hashes of its inputs.

.. list-table::
   :header-rows: 1

   * - view
     - files (bytes)
     - read by, and what was found
   * - top GDS, with the eight partitions and fill
     - ``efa_top.gds`` (195,981,942)
     - KLayout: 196 cells, one top cell ``efa_top``, 8 instances of ``efa_part``, whose cell has
       shapes on 33 layers
   * - top LEF
     - ``efa_top.lef`` (251,922)
     - link session: 824.688 x 281.610 um, 652 signal pins, blockages on M1 to M7, VDD and VSS
       on M8 and M9 (212 and 213 straps)
   * - top Liberty, SS, TT, FF
     - ``efa_top_slow.lib`` (1,644,944), ``_typical`` (1,637,151), ``_fast`` (1,645,737)
     - link session: 652 pins at each corner, none of the LEF's signal pins missing
   * - top netlist
     - ``efa_top.v`` (3,365,195)
     - the 18 timing sessions below
   * - top SPEF, SS, TT, FF
     - ``efa_top_slow.spef`` (61,950,765), ``_typical`` (61,950,773), ``_fast`` (61,951,045)
     - the timing sessions of their corner
   * - constraints by mode and corner
     - ``efa_top_MODE_CORNER.sdc``, nine files (197,787 to 199,169)
     - the timing sessions, each file once
   * - partition LEF
     - ``efa_part.lef`` (57,716)
     - link session: 196.182 x 123.660 um, 297 signal pins, blockages on M1 to M6, supply on M6
   * - partition Liberty, SS, TT, FF
     - ``efa_part_slow.lib`` (805,620), ``_typical`` (808,016), ``_fast`` (818,210)
     - link session (297 pins each), and the timing sessions as the partitions' model
   * - partition netlist
     - ``efa_part.v`` (5,522,010)
     - netlist session: 44,830 cells, 50,147 nets
   * - partition SPEF, SS, TT, FF
     - ``efa_part_slow.spef`` (44,574,012), ``_typical`` (44,574,014), ``_fast`` (44,574,008)
     - netlist session, each at its corner: 92 drivers without parasitics, none of which
       drives a load

The flow's abstract of the top closes every layer over the die, M8 and M9 included, and gives
VDD and VSS only as short pieces at the die's edge. The hand-off LEF keeps that abstract for
M1 to M7 and the signal pins, drops the M8 and M9 blockages and gives the M8 and M9 straps of
the final database as the supply pins, since the top's signals end on M7.

Constraints
===========

There is one plain SDC file for each mode and corner, ``efa_top_MODE_CORNER.sdc``, as an
integrator's timer takes one scenario a file. Each is written from the final database with that
corner alone loaded, in the project's constraints of that mode, and needs nothing from outside.
The project's constraints count the port budgets from a register inside the tree, the one
nearest the mean clock arrival, and the timer takes that register's early arrival for one side
of a check and its late arrival for the other. The hand-off file replaces that register by a
virtual clock for the registers outside (``clk_outside``, ``axi_clk_outside``,
``tck_outside``) with the same period, waveform and uncertainty, and with the register's early
and late arrival as source latency. The budgets themselves (425 ps, 380 ps, half the AXI period
and so on) are unchanged, and every exception that names a clock names its outside clock too.

.. list-table:: Outside clock latency in the functional mode (ps; the mean, then early and late)
   :header-rows: 1

   * - corner
     - clk
     - axi_clk
     - tck
   * - SS
     - 528.8, 489.2, 568.4
     - 543.6, 505.3, 581.8
     - 135.0, 124.4, 145.6
   * - TT
     - 386.9, 359.1, 414.7
     - 392.3, 365.4, 419.3
     - 94.9, 87.6, 102.3
   * - FF
     - 308.3, 287.5, 329.0
     - 308.1, 287.6, 328.6
     - 73.6, 68.0, 79.1

The first version gave the mean alone as the latency. The worst setup at SS then came out at
+26.1 ps against -13.5 ps with the project's constraints, on the same path (``s_data[110]`` to
``u_stream_in.head_data[110]``): the reference register's late arrival is 39.6 ps after the mean
there. With early and late latency the two agree in every mode and corner.

Slack against sign-off
======================

Each hand-off file was applied alone to the final netlist and SPEF, with the partition's timing
view, in a timing session of the flow. The project's constraints were timed in the same session
for reference. The sign-off figures are ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of its report, and at the outputs the ``output_setup`` and
``output_hold`` items.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, project
     - setup, sign-off
     - hold, hand-off
     - hold, project
     - hold, sign-off
   * - func, bist
     - SS
     - -13.5
     - -13.5
     - -15.2
     - 13.6
     - 13.6
     - 13.4
   * - func, bist
     - TT
     - 110.0
     - 110.0
     - 108.1
     - 6.9
     - 6.9
     - 7.3
   * - func, bist
     - FF
     - 177.7
     - 177.7
     - 172.0
     - 4.0
     - 4.0
     - 3.9
   * - shift
     - SS
     - 362.7
     - 362.7
     - 370.1
     - 13.6
     - 13.6
     - 13.4
   * - shift
     - TT
     - 550.9
     - 550.9
     - 553.7
     - 6.9
     - 6.9
     - 7.3
   * - shift
     - FF
     - 655.2
     - 655.2
     - 655.8
     - 4.0
     - 4.0
     - 3.9

.. list-table:: Worst slack at the output ports (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, project
     - setup, sign-off
     - hold, hand-off
     - hold, project
     - hold, sign-off
   * - func, bist
     - SS
     - 12.7
     - 21.5
     - 97.6
     - 80.8
     - 89.6
     - 153.6
   * - func, bist
     - TT
     - 144.2
     - 150.9
     - 190.3
     - 50.7
     - 57.4
     - 100.3
   * - func, bist
     - FF
     - 196.2
     - 226.5
     - 230.5
     - 31.0
     - 43.4
     - 69.5
   * - shift
     - SS
     - 4063.1
     - 4071.9
     - 4156.4
     - 80.4
     - 89.2
     - 150.0
   * - shift
     - TT
     - 4302.3
     - 4309.0
     - 4369.7
     - 50.4
     - 57.1
     - 101.6
   * - shift
     - FF
     - 4403.0
     - 4408.7
     - 4473.4
     - 31.0
     - 43.4
     - 68.7

The worst paths are the ones that sign-off names: ``s_data[110]`` to
``u_stream_in.head_data[110]`` for setup in the functional modes, ``rst_n`` to the joint reset
synchronizer in shift, and ``u_result_out.out_data[15]`` to the scan input of
``u_regfile.component_y[1]`` for hold. The func and bist files are the same but for their
header.

Differences
===========

- Worst setup and hold: the hand-off files and the project's constraints agree to 0.1 ps. The
  0.1 to 7.4 ps to sign-off lie between this session and sign-off's own extraction and timer,
  since the project's constraints show them too. Sign-off's mean arrival of clk in the
  functional mode is 538.8 ps at SS, 397.7 ps at TT and 319.3 ps at FF, 10 to 11 ps later
  than the figures above.
- At the output ports the hand-off files are worse than the project's constraints. A reference
  register inside the tree shares clock path with the launching register and earns
  reconvergence credit on it, which a clock outside cannot: 8.8 ps at ``s_ready`` at SS, and
  64 ps at the AXI outputs (``axi_rdata[16]``: 19.7 ps against 83.6 ps), whose reference
  register shares almost all of the divided clock's tree.
- Sign-off's output figures are 4 to 85 ps better again. In a diagnostic run in OpenSTA on the
  same netlist and SPEF (not part of the target), the project's constraints gave 89.6 ps at
  ``s_ready`` at SS: that timer counts an output's setup from the reference register's late
  arrival and its hold from the early one, where the flow's timer and every virtual clock take
  the other side. The same run read the hand-off file of func at SS to -13.4 ps worst setup.
- The sign-off figures are 1000 times the report's nanoseconds, rounded to 0.1 ps.

Seen to fail
============

- A hand-off file with the late latency of ``clk_outside`` cut to the mean (568.4 to 528.8 ps):
  the comparison stops, func SS setup 7.0 ps against -13.5 ps.
- An empty partition SPEF: the netlist session stops (STA-1670). A partition timing view taken
  out of the source folder: make finds no rule for it. An empty timing view of the top whose time
  stamp keeps every step from rereading it: the last check names it as missing or empty.
- The flow's abstract in place of the hand-off LEF: the link session reports blockages on M8
  and M9 and no VDD or VSS pin on M9. The GDS reading with nine partitions expected, and the
  comparison with a LEF that sign-off did not judge, both stop.

Not checked
===========

- The default path from the checkout's build folders ran only as a dry run.
- The top's timing views are the abstract step's, written in the layout mode, where
  ``scan_en`` and ``test_mode`` are not timed as data. Their pins carry no setup or hold check
  in the views, and the views were linked and counted but not timed against the netlist.
- The LEFs were linked, not placed or routed against at a higher level. The GDS was opened and
  counted; its DRC and LVS are sign-off's, on the same file.
- The partition's netlist and SPEF were read and their annotation counted, not timed (the
  project's flat timing check times them).
- The hand-off files were timed in the flow's timer, and one of them once in OpenSTA, in no
  other tool.
