=====================================================================
Release 1.2: spare cells and metal revision 1 of the top
=====================================================================

``make release`` was run once in a clean clone of commit 1024eed, placed beside the project's
other checkouts so that the lock check could read the locked limits, with an empty build
folder. Against the release run of 3e641d0 (``release_4.rst``) the commit changes these things:

- Both levels carry spare-cell groups in their base layout (the plan's section on spare
  cells), placed after global placement where the registers are, then fixed and kept from
  repair, outside the scan chains and the clock trees.
- The flow has a metal-only ECO stage (``make metal-eco``) and a check that compares its GDS
  and DEF with the base's below M1 and cell by cell (``make check-metal-only``).
- Metal revision 1 of the top (``ID`` 0x0EFA0101 and the sticky ``STATUS[10]``
  ``result_stall``) is made with 15 of the top's spare cells from ``eco/rev1_top.changes``. Its
  RTL and testbench are the base's with the patches in ``eco/``, and it has its own sign-off
  configuration, ``signoff/efa_top_eco.toml``, with a ``[frozen]`` table on the base.
- ``make release`` signs off the base at both levels, then the revision, and builds the
  hand-off views and pictures from the revised top.

The base's RTL, testbench and constraints are those of 3e641d0. The run took 220 minutes and exited
2: every sign-off run and every project check passed, and the hand-off views were all built,
but the hand-off's comparison with sign-off stopped on its input check (below). That rule was
mended in 05bb9a0 and the hand-off target was run again in the same clone on the same
databases, where it passed. A whole ``make release`` at 05bb9a0 has not been run.

Verdicts
========

The base, from which the base layers would be made:

- ``efa_part``: ``SIGNOFF PASS`` at the release bars, 29 checks (lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, goals, record). Not applicable: frozen, antenna (the kit has no antenna rules),
  rebuilt, levels (no block below it), faults.
- ``efa_top``: ``SIGNOFF PASS`` at the release bars, 30 checks, the partition's 29 and
  ``levels``. Not applicable: frozen, antenna, rebuilt, faults.

Metal revision 1, which is delivered:

- ``efa_top_eco``: ``SIGNOFF PASS`` at the release bars, 31 checks: the base top's 30 and ``frozen``
  (placement, base layers, ports, pins and outline: 0 changes each). ``equiv`` proves 6,116 of
  6,116 registers' next states, clocks and resets and 175 of 175 outputs equal to the
  synthesis of the patched RTL. Not applicable: antenna, rebuilt, faults.

The project's own checks pass on the base and on the revision: flat timing with views against
flat, clock arrival, utilization and SLVT share, spare coverage, scan shift through every
chain, resets in four states, BIST and TAP on the final netlists, and IR at 1.25 times. On the
revision also the metal-only comparison and the spare check of the used and remaining spares.
Hand-off, from the revised top: every view was built and read back. The first comparison
stopped with "build/efa_top_eco/final.def is not the build/efa_top/final.def that
build/signoff_top_eco/report.json judged": the rule matched the report's inputs by the base's
DEF name, which the revision's report also holds, as its frozen start. With the revision's own
DEF name (05bb9a0) the hand-off SDC agrees with sign-off within 0.1 ps on the worst setup and
hold and on every port group, in every mode and corner (135 figures).

The verdict lines of the three runs are in ``release_5/signoff_verdicts.txt``.

Timing
======

.. list-table:: Worst slack by mode and corner (ps), sign-off, setup / hold
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - partition, func and bist
     - +23.5 / +37.0
     - +198.2 / +21.6
     - +238.2 / +10.2
   * - partition, shift
     - +4682.6 / +37.0
     - +4771.9 / +21.6
     - +4822.6 / +10.2
   * - base top, func and bist
     - +39.3 / +38.3
     - +167.3 / +16.8
     - +233.5 / +3.7
   * - base top, shift
     - +573.2 / +30.9
     - +694.6 / +15.4
     - +766.3 / +3.8
   * - revision 1, func and bist
     - +39.4 / +38.3
     - +167.2 / +16.6
     - +233.6 / +3.7
   * - revision 1, shift
     - +573.1 / +31.1
     - +694.6 / +16.4
     - +766.3 / +4.8

TNS is 0 in every mode and corner. The project's flat timing across both levels gives
+11.4 ps of setup at SS and +10.5 ps of hold at FF on the base (the same on the revision on the revision),
and the partition views agree with flat timing on the boundary paths within 8.8 ps at SS and
6.3 ps at FF (tolerance 12 ps).

Spare cells
===========

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells (flops)
     - area, share of the core
     - worst register to a spare flop, to a gate group
   * - partition
     - 18
     - 306 (36)
     - 35.7 um2, 0.151%
     - 31.9 um, 32.1 um
   * - top
     - 17
     - 289 (34)
     - 33.7 um2, 0.015%
     - 31.8 um, 32.3 um

``make check-spares`` allows 40 um. The partition's utilization is 52.86% (52.58% at release
1.1), and the top's cell area is 3,627.3 um2 against 3,632.6 um2, since the spares displaced
some repair.

The first placement of the top's groups put group 04 under the spine's middle line, where the
trunk's column buffers and local taps stand. The router then carried the west half's trunk
net 28 um on M2 and 21 um on M3, the slew at ``clk_trunk_0`` reached 196 ps and partitions 0
and 1 came 55 ps after the others (array skew 96.1 ps against 100, top setup +5.3 ps in the
flow). With six rows kept clear on each side of that line the net keeps to M6 but for 6.8 um
of M2, partition 0 arrives 20 ps after the far columns, and the core insertion is 527.0 ps
(498.5 ps at release 1.1) with 55.4 ps of array skew (33.9 ps).

Metal revision 1
================

The change list connects 15 spare cells of groups 02 and 03, which stand under column 0 beside
the result stream and the register file:

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - clock
   * - stall event, ``(out_valid & ~m_ready) | (event & ~axi_phase)``
     - 02: oai22_0, flop_0, buf_0 and buf_1 (``m_ready`` delayed for hold)
     - ``clknet_leaf_13_clk_local_registers_0_out`` (core clock, 10.9 um away)
   * - sticky ``result_stall``
     - 02: inv_0, nor2_0, inv_1, nor2_1, flop_1; 03: oai22_0
     - ``clknet_leaf_2__07099_`` (axi_clk, 1.7 um away)
   * - ``STATUS[10]`` into read data bit 10
     - 03: nor2_0, nor2_1, inv_0
     -
   * - ``ID[0]`` into read data bit 0
     - 03: aoi22_0 (as a NOR2), inv_1
     -

The stage made 47 edits, touched 33 nets and created 15, and the router left no violation.
``make check-metal-only`` found the layers below M1 and all 755,023 cells, fill and taps
included, as in the base, and listed 191 nets whose wires changed: the 33 that the edits
touched, and 158 neighbours whose wires the router moved (``release_5/metal_only.txt``). The
touched nets, with their routed length in um before and after:

.. code-block:: text

   net                                                           before um   after um  change
   nets whose wires or pins changed: 191 of 21135
   _01044_                                                            2.59      35.67  pins changed
   _06033_                                                            8.80      22.01  pins changed
   _08446_                                                           17.41      28.73  pins changed
   _09398_                                                            1.84      24.70  pins changed
   _09406_                                                            1.13      14.41  pins changed
   _09515_                                                            1.86      19.57  pins changed
   _09566_                                                            5.57      19.52  pins changed
   _13687_                                                            8.78      16.67  pins changed
   axi_phase_inner                                                   70.11      71.62  pins changed
   clknet_leaf_13_clk_local_registers_0_out                          36.48      42.34  pins changed
   clknet_leaf_2__07099_                                             21.23      21.50  pins changed
   eco_clear_stall                                                    0.00      35.21  new net
   eco_clear_write_n                                                  0.00       0.40  new net
   eco_m_ready_delayed                                                0.00       0.74  new net
   eco_m_ready_held                                                   0.00       0.97  new net
   eco_read_0                                                         0.00      20.50  new net
   eco_read_0_n                                                       0.00       1.93  new net
   eco_read_10                                                        0.00      18.72  new net
   eco_read_10_n                                                      0.00       0.88  new net
   eco_stall_event_n                                                  0.00      34.02  new net
   eco_stall_next                                                     0.00       1.63  new net
   eco_status_stall                                                   0.00       0.16  new net
   eco_sticky_kept                                                    0.00      34.57  new net
   eco_sticky_kept_n                                                  0.00       0.74  new net
   eco_sticky_n                                                       0.00      32.14  new net
   eco_sticky_next                                                    0.00       0.34  new net
   m_ready_inner                                                     24.76      43.72  pins changed
   spare_02_tie0_low                                                  4.48       1.75  pins changed
   spare_02_tie2_low                                                  2.30       0.00  pins changed
   spare_02_tie3_low                                                  2.41       1.84  pins changed
   spare_03_tie0_low                                                  2.48       2.06  pins changed
   spare_03_tie1_low                                                  1.31       1.08  pins changed
   spare_03_tie2_low                                                  1.87       0.00  pins changed

After the revision 32 spare flops and 174 spare gates remain. Group 02 has no flop left, so the
worst register to a remaining spare flop is now 47.2 um
(``gen_station[0].u_station.part_data[35]``); the next change that needs a flop there takes
one from group 01 or 03.

Worst slack through each new net (the ECO stage's own extracted timing, ps):

.. code-block:: text

   net  setup_ps  hold_ps
   eco_m_ready_delayed  244.5  24.0
   eco_m_ready_held  244.5  24.0
   eco_stall_event_n  571.7  49.4
   eco_stall_next  244.5  24.0
   eco_clear_write_n  1205.5  170.1
   eco_clear_stall  1205.5  116.8
   eco_sticky_n  1544.8  79.1
   eco_sticky_kept  571.7  49.4
   eco_sticky_kept_n  571.7  49.4
   eco_sticky_next  571.7  49.4
   eco_status_stall  336.1  71.7
   eco_read_10_n  166.6  71.7
   eco_read_10  166.6  71.7
   eco_read_0_n  149.5  51.0
   eco_read_0  149.5  51.0

Without the two buffers on ``m_ready`` the stall event's flop had +1.4 ps of hold at FF, since
its leaf arrives 43 ps after the ports' reference register.

Sign-off's ``frozen`` check holds the revision's placement, base layers, ports, pins and
outline to the base (5 of 5 items), and ``equiv`` proves the revised netlist equal to the
synthesis of the patched RTL register by register, with the spare flops in the places of
``u_result_out.stall_event`` and ``u_regfile.sticky_result_stall``.

IR drop
=======

.. list-table:: Worst drop at 1.25 times the workload (project's check)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - partition
     - 0.309% (2.165 mV)
     - 0.340% (2.380 mV)
     - 0.40%
   * - base top
     - 0.417% (2.916 mV)
     - 0.537% (3.756 mV)
     - 2.60%
   * - both levels
     - 0.726%
     - 0.877%
     - 3%
   * - revision 1 top (its own workload simulation)
     - 0.417% (2.920 mV)
     - 0.537% (3.756 mV)
     - 2.60%

Sign-off's own figure at the workload's power: partition VDD 0.195%, VSS 0.221% (limit
0.32%); top VDD 1.618%, VSS 2.003% (limit 2.08%, each partition's current at its centre).

The partition's worst tile moved to 140,115, a repair buffer (``rebuffer2101``, BUFx6f) in
the port band, at 2.380 mV on VSS (1.896 mV at release 1.1). Of the 42 hot spots of release
1.0, 41 stay cleared (``release_5/ir_hot_spots_*.txt``, the revision's top in ``ir_hot_spots_rev1_efa_top.txt``). The top's VSS tile 315,125, a leaf of
column 1's register tree, reads 3.756 mV against its bar of 3.681 mV (3.669 mV at release 1.1).
Both stay within their shares, and neither was worked on in this release.

Mutants
=======

At the release bars the top's testbench alone catches 28 of 30 mutants and 16 of 20 control
mutants at the base top and at the revision (bars 26 and 14), with the same draw and the same
survivors (17, 23, 93, 95, 103 and 104, in the design review's table). No mutant of the draw
fell in the revision's new logic. The bench's new checks were seen to fail on two mutants of
the stall event made by hand (the event from the current cycle only, and the event not held)
and on the unpatched RTL. The partition's run catches 30 of 30 and 17 of 20. Line and branch
coverage of the revision: 98.1% and 95.7% (base 98.0% and 95.8%).

What failed or was not run
==========================

- The first top placement with spares (the trunk's detour above) was kept from the release by
  the keep-out; it is recorded here, not as a run of its own.
- The first quick sign-off of the partition with spares failed ``structure`` and ``equiv``:
  each tie cell's net had the cell's own name, which the Verilog reader refuses. The nets are
  now named ``spare_GG_tieK_low``.
- The revision's IR check was meant to reuse the base's workload activity, but the option that
  kept the base's activity did not reach the sub-make, so the workload was simulated again on
  the revised netlist (about 70 minutes). The result is the revision's own.
- The stage's antenna report is not a stop (0 violations here), and a partition revision has no
  sign-off configuration yet (design review, items 38 and 40).
