=====================================================
Release 1.1: hardened partition judged at the top
=====================================================

``make release`` was run once in a clean clone of commit 3e641d0 with an empty build folder.
Against the release run of 72b8e01 (``release_3.rst``) the commit changes these things:

- The top's sign-off configuration declares the partition as a hardened block (LEF, GDS,
  Liberty and its own run's report, with its RTL in the top's design), so ``levels`` is judged
  and the top's power counts each placement with its own run's power.
- The partition writes a timing view for each mode (func and shift, at SS, TT and FF, one
  corner to a session), which the hand-off delivers and the flat timing check reads.
- The flat timing check compares the top timed with the partition views against flat timing on
  every partition's boundary paths, and fails beyond 12 ps (derived in the plan).
- The hand-off SDC keeps the reference register's arrivals and moves each output budget by the
  reference's spread, and ``make handoff`` compares it with sign-off by port group, failing
  beyond 5 ps.
- The partition's short M5 straps stand over the large clock cells and over the drivers of
  every SRAM input, found by query in the tree stage, in place of six tiles typed in from the
  run of 1a27344. M5 is closed below the pin strip within 1 um of the pin edge.

The RTL and testbench are those of 72b8e01. The run took 125 minutes and exited
0.

Verdicts
========

- ``efa_part``: ``SIGNOFF PASS`` at the release bars, 28 checks. ``levels`` has no hardened
  block to judge at this level.
- ``efa_top``: ``SIGNOFF PASS`` at the release bars, 29 checks, ``levels`` among them
  (``build/signoff_part/report.json says PASS``).
- ``lock`` was not applicable in the clone, whose folder holds no locked copies of the limits.
  ``signoff run --only lock`` in the working checkout passes at both levels (2 of 2 files).
- Own checks: flat timing with views against flat, clock arrival, utilization and SLVT share,
  scan shift, resets in four states, BIST and TAP on the final netlists, and IR at 1.25 times
  pass at both levels, with 100% of pins annotated by the workload's activity.
- Hand-off: every view was built and read back, and the hand-off SDC agrees with sign-off
  within 0.1 ps on the worst setup and hold and on every port group, in every mode and corner
  (``build/handoff/reports/timing.rst``, 72 rows). The pictures were built.

The verdict lines of both runs are in ``release_4/signoff_verdicts.txt``.

Timing
======

.. list-table:: Worst slack by mode and corner (ps), sign-off, setup / hold
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - partition, func and bist
     - +19.3 / +34.6
     - +219.4 / +18.5
     - +248.6 / +8.6
   * - partition, shift
     - +4709.0 / +34.6
     - +4797.5 / +18.5
     - +4844.4 / +8.6
   * - top, func and bist
     - +45.7 / +27.5
     - +162.9 / +13.8
     - +225.6 / +3.1
   * - top, shift
     - +567.3 / +28.2
     - +691.8 / +13.2
     - +761.1 / +3.2

TNS is 0 in every mode and corner. The top's worst setup path runs from ``s_valid`` to a head
register of the input stream, and its worst hold from a stream input at FF.

The project's flat timing across both levels gives +11.5 ps of setup at SS and +8.8 ps of hold
at FF in every mode. With the partition views of each mode, the boundary paths of the eight
partitions agree with flat timing within 8.3 ps at SS and 7.3 ps at FF (tolerance 12 ps):

.. code-block:: text

   views against flat efa_top func slow: worst difference 8.3 ps (setup, gen_part[7].u_part broadcast), tolerance 12 ps, 64 slacks compared, 16 with no path in either session, PASS
   views against flat efa_top func fast: worst difference 7.3 ps (setup, gen_part[2].u_part broadcast), tolerance 12 ps, 64 slacks compared, 16 with no path in either session, PASS

The 16 groups with no path are ``scan_en`` and ``test_mode`` of each partition, which every
sign-off mode holds constant.

Figures
=======

.. list-table:: Release run of 3e641d0 against that of 72b8e01
   :header-rows: 1

   * - figure
     - 72b8e01
     - 3e641d0
   * - partition setup SS, hold FF (sign-off)
     - +22.9 ps, +9.4 ps
     - +19.3 ps, +8.6 ps
   * - top setup SS, hold FF (sign-off, partitions by their views)
     - +55.8 ps, +4.3 ps
     - +45.7 ps, +3.1 ps
   * - flat timing, setup SS and hold FF
     - +16.2 ps, +9.1 ps
     - +11.5 ps, +8.8 ps
   * - views against flat on the boundary paths, SS and FF
     - not measured (4.6 and 3.6 ps at release 1.0)
     - 8.3 ps, 7.3 ps
   * - core insertion, array skew (own check, SS)
     - 512.4 ps, 49.0 ps
     - 498.5 ps, 33.9 ps
   * - AXI insertion
     - 504.7 ps
     - 497.5 ps
   * - top port register offset from the mean, ``clk`` (limit 47.05 ps)
     - not recorded
     - 10.6 ps (SS)
   * - top power (sign-off, TT, workload)
     - 6.8 mW, the partitions counted as nothing
     - 477.5 mW, each partition at its own run's 58.83 mW
   * - top IR at 1x (sign-off), VDD and VSS
     - 0.294%, 0.261% (the top's own cells only)
     - 1.616%, 2.001% (limit 2.08%)
   * - partition IR at 1x (sign-off), VDD and VSS
     - not recorded
     - 0.155%, 0.169% (limit 0.32%)
   * - IR at 1.25x (own check), partition VDD and VSS
     - 0.241%, 0.239%
     - 0.252%, 0.271%
   * - IR at 1.25x (own check), top VDD and VSS
     - 0.392%, 0.515%
     - 0.376%, 0.524%
   * - IR at 1.25x (own check), both levels VDD and VSS
     - 0.633%, 0.754%
     - 0.628%, 0.795%
   * - hand-off SDC against sign-off, largest difference
     - 67 ps under sign-off at the output ports
     - 0.1 ps, every mode, corner and port group
   * - top mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

Mutants
=======

At the release bars the top's testbench alone catches 28 of 30 mutants and 16 of 20 control
mutants at the top, and 30 of 30 and 17 of 20 in the partition. The top's six survivors (17,
23, 93, 95, 103 and 104) are those of 2dd8cc0. Each was applied to a copy of the RTL and none
changes a result, register or response that the specification fixes, so none got a bench run.
``doc/design_review.rst`` gives each one's effect, the input that would show it and the section
that excludes that input. The bench already has the twelve runs that sign-off allows.

Partition as a hardened block
=============================

Before the change the top's macro entry gave the partition's Verilog view as its netlist, so
the command took the partition for a block without a level of its own. The top's
``power``, ``ir``, ``levels``, ``lvs`` and ``macros`` checks were run on the same databases (the
partition with the address and control straps of 442bf96) with both configurations:

.. list-table::
   :header-rows: 1

   * - check
     - netlist given (before)
     - hardened block (after)
   * - levels
     - not applicable
     - PASS, the partition's whole run says PASS on the same GDS and RTL
   * - power
     - 6.715 mW, "the power of efa_part is only what Liberty and power.macro_mw state"
     - 478.1 mW, "each efa_part counts with the 58.92 mW of its own run"
   * - ir, VDD
     - 0.172%, 1.21 mV at a register tree leaf of the host
     - 1.619%, 11.3 mV at ``gen_part[0].u_part`` (108.075, 62.786)
   * - ir, VSS
     - 0.181%, 1.27 mV at a register tree leaf of the host
     - 2.004%, 14.0 mV at ``gen_part[0].u_part`` (108.075, 62.402)
   * - lvs, macros
     - PASS
     - PASS, the partition traced to its pins and taken from its own run

The command adds each partition's power as the current of one instance, which its solver draws
at the node nearest the instance's centre, so the worst drop of both rails sits at the middle of
each partition. In the block the current enters over the partition's M6 supply pins, which is
what the project's own IR check models (`Partition straps by query`_). The command's figure passes with 0.08%
to spare; a fix of the top's grid at the partition centres would only serve that model, so the
grid was left as it is and the margin is listed.

Partition straps by query
=========================

The tree stage finds the partition's large clock cells and the driver of every SRAM input but
the clock, and draws a short M5 strap pair over each (``doc/ir_drop.rst``). In this run 154
straps were added and 136 extended over 364 cells. ``scripts/ir_hot_spots.py --before-list``
holds the hot spots of release 1.0, as listed in ``release_3/``, to that run's bars. Its
output on this run is in ``release_4/ir_hot_spots_efa_part.txt`` and
``release_4/ir_hot_spots_efa_top.txt``. All 42 stay cleared: 18 of 18 in the partition, 13 of
13 top VDD (bar 2.839 mV, worst top tile 315,125 at 2.631 mV) and 11 of 11 top VSS (bar
3.681 mV, worst 315,125 at 3.669 mV).

The partition's worst tiles rose against 72b8e01, VDD from 1.685 to 1.765 mV and VSS from
1.673 to 1.896 mV (tile 165,115, a leaf buffer above the last M6 strap, where the listed tiles
had put a strap every 1.4 um over the whole band). Both stay under the 0.40% share (0.252% and
0.271%).

Trials
======

Each trial ran the partition's flow from the power grid or the tree stage and the top's flow
after it, on the working tree ahead of the commits. The partition's IR was solved with the
workload activity of an earlier netlist of the same trial series (99.8% to 100% of pins
annotated), and the top's timing by ``signoff run --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - partition worst tile at 1.25x, VDD and VSS
     - top setup SS, hold FF
     - outcome
   * - straps over the SRAMs' address and control drivers, first pass
     - not run
     - not run
     - a second strap pass read the clock cells' straps as the grid's pitch and looped; both
       sets strapped in one pass
   * - the same, one pass
     - not run
     - the top's router left 8 M5 spacing violations, one at ``bc_data[120]`` of each
       placement, whose pin wire ran 2.2 um down M5 inside the LEF's edge detail
     - M5 closed below the pin strip (0aea1d1)
   * - with M5 closed from 0.15 um below the edge
     - not run
     - not run
     - all 297 partition pins failed M5 spacing to the obstruction; it ends at the 0.3 um strip
   * - address and control drivers (442bf96)
     - 2.023 mV (45,50, a write-data driver of all eight SRAMs), 1.914 mV
     - +22.6 ps, +3.3 ps
     - the write-data drivers left out
   * - every cell of drive 8 and more as well
     - 1.976 mV (140,115, a BUFx16f above the last M6 strap), 1.912 mV
     - -13.5 ps at ``s_valid``; with a setup repair at SS in the ECO +5.8 ps, +3.0 ps
     - not kept
   * - every SRAM input driver (812fe54)
     - 1.765 mV, 1.897 mV
     - +45.7 ps, +3.1 ps
     - released

Open
====

- The top's hold at FF is +3.1 ps (+4.3 ps at 72b8e01), and the stream inputs still need the
  ECO's delay buffers, because their paths get no common-path credit from the reference
  register.
- The command's IR at the top lies 0.08% under its limit, set by its single-node model of each
  partition (above).
- The hand-off timing reads the sign-off run's own parasitics and its copy of the sequential
  views (``runs/efa_top_handoff_3.rst``). With the kit's stock views, the registers behind the
  top's clock gates lose their clock in shift, in an integrator's session too.
- The views against flat tolerance is 12 ps, derived from the partition's input wires. A 5 ps
  tolerance would fail on the broadcast inputs (8.3 ps).
- The SRAM figures are estimates (typical view only).
