======================================================
Host leaves spread and port hold by corner: release run
======================================================

``make release`` was run once in a clean clone of commit 72b8e01 with an empty build folder.
Against the release run of 2326bf0 (``release_2.rst``) the commit changes three things:

- The top's tree stage spreads the buffers of the register taps' trees out of dense logic
  (``flow/leaf_spreading.tcl``).
- The top's repairs with both corners loaded leave the ports' paths out, and a new ECO step
  (``flow/top_eco_ports.tcl``) repairs port hold with one corner to a session. The routing
  stage repairs slew with the test inputs free.
- ``make signoff`` starts the top's activity run once the partition's checks have ended.

The partition's scripts are unchanged, and its databases came out as in the run of 2326bf0.
The run took 127 minutes and exited 0.

Verdicts
========

- ``efa_part``: ``SIGNOFF PASS`` at the release bars (29 checks).
- ``efa_top``: ``SIGNOFF PASS`` at the release bars (29 checks).
- Own checks: flat timing, clock arrival, utilization and SLVT share, scan shift, resets in
  four states, BIST and TAP on the final netlists, and IR at 1.25 times pass at both levels.
- The top's activity run was not killed this time (100% of pins annotated). The hand-off views
  and the pictures were built.

The verdict lines of both runs are in ``release_3/signoff_verdicts.txt``.

Figures
=======

.. list-table:: Release run of 72b8e01 against that of 2326bf0
   :header-rows: 1

   * - figure
     - 2326bf0
     - 72b8e01
   * - partition setup SS, hold FF (sign-off)
     - +22.9 ps, +9.4 ps
     - +22.9 ps, +9.4 ps
   * - top setup SS, hold FF (sign-off, partitions by their views)
     - +8.8 ps, +5.6 ps
     - +55.8 ps, +4.3 ps
   * - flat timing, setup SS and hold FF
     - +6.5 ps, +9.1 ps
     - +16.2 ps, +9.1 ps
   * - core insertion, array skew
     - 515.1 ps, 48.5 ps
     - 512.4 ps, 49.0 ps
   * - AXI insertion
     - 507.7 ps
     - 504.7 ps
   * - port register skew at the top (sign-off, limit 47.05 ps)
     - 39.5 ps
     - 41.9 ps
   * - IR at 1.25x, partition VDD and VSS
     - 0.241%, 0.239%
     - 0.241%, 0.239%
   * - IR at 1.25x, top VDD and VSS
     - 0.419%, 0.514%
     - 0.392%, 0.515%
   * - IR at 1.25x, both levels VDD and VSS
     - 0.659%, 0.753%
     - 0.633%, 0.754%
   * - top cells (utilization script), SLVT share
     - 19,114, 13.8%
     - 19,069, 14.9%

The worst flat setup path now lies inside the partitions (the lerp's ``partial_low[16]``, the
same in all eight), and the stream inputs no longer set it.

Stream inputs
=============

At 2326bf0 the worst top path ran from ``s_valid`` through the head registers' input muxes, with
a 46 ps hold buffer on ``s_valid`` and two more at the head registers' D pins. The input ports
are timed from a register at the mean clock arrival, so their paths get no common-path credit,
and the stream inputs' short paths do need hold delay at FF: with one corner loaded and no
added delay, 122 inputs missed hold by up to 12.9 ps. Left to ``repair_timing`` in a one-corner
session, the delay went in at the head registers' D pins, which ``s_valid``'s long path shares,
and sign-off gave +7.6 ps (trial below). The ECO step now puts a BUFx2 on each such input's own
net after its port buffer, and repairs what is left with ``repair_timing``, at FF and then at
SS. ``s_valid``'s path then carries no added delay.

Hot spots
=========

``scripts/ir_hot_spots.py --before`` holds each hot spot of the release run of b7c3106 to that
run's bar. Its output on this run is in ``release_3/ir_hot_spots_efa_part.txt`` and
``release_3/ir_hot_spots_efa_top.txt``. All 42 are cleared:

- Partition: 18 of 18, as in the run of 2326bf0.
- Top VSS: 11 of 11 (bar 3.681 mV).
- Top VDD: 13 of 13 (bar 2.839 mV). The host tiles 80,130 and 75,125 are at 2.289 and
  2.217 mV (3.210 and 3.121 mV at b7c3106, 2.869 and 2.859 mV at 2326bf0). The top's worst VDD
  tile is 315,125 at 2.747 mV, a leaf of column 1's register tap, under the bar.

Trials
======

Each trial below ran the top's flow from the tree stage on the working tree ahead of the
commits, with the partition of 2326bf0. IR was solved with the workload activity of the release
run of 2326bf0 (97.5% to 100% of pins annotated) and sign-off run with ``--only slack,clocks,
electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - worst host VDD tile at 1.25x
     - top setup SS, hold FF (sign-off)
     - outcome
   * - leaves spread right after the tree builder, north only
     - 75,125 at 2.951 mV, not cleared
     - not run
     - the densities were taken before the repairs filled the rows; the step moved after them
   * - spread after the repairs, north only
     - 85,130 at 2.850 mV, 75,125 at 2.842 mV, not cleared
     - not run
     - leaves blocked by their neighbours; the search made two-dimensional
   * - two-dimensional search
     - 95,125 at 2.861 mV
     - not run
     - the window counted the empty halo rows, and leaves went to the partition edge; rows
       outside the spine left out of the window
   * - the committed rule, ports by repair_timing at FF
     - 85,135 at 2.589 mV, all cleared
     - +24.9 ps, +4.2 ps; electrical failed (partition 4's ``test_mode`` pin at 290 ps
       against 257 ps behind a BUFx2)
     - routing stage's slew repair run with the test inputs free
   * - with that repair
     - 85,135 at 2.576 mV
     - +7.6 ps, +4.3 ps
     - hold delay at the head registers' D pins; delay buffers on the inputs' own nets
   * - 72b8e01
     - 85,135 at 2.573 mV
     - +55.8 ps, +4.3 ps
     - released

Not checked here
================

The hand-off SDC, the partition's Liberty views in the layout mode and the SRAM's estimates
stand as in ``release_1.rst``.
