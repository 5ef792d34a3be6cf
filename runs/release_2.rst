=================================
IR hot spots cleared: release run
=================================

``make release`` was run once in a clean clone of commit 2326bf0 with an empty build folder.
The commit holds the clock cell supply of both levels (``flow/clock_supply.tcl``, from the tree
stages) and the denser M7 straps over the partitions (``flow/top_power_grid.tcl``). The run
took 105 minutes and exited 2.

Verdicts
========

- ``efa_part``: ``SIGNOFF PASS`` at the release bars (29 checks).
- ``efa_top``: ``SIGNOFF PASS`` at the release bars (29 checks).
- Own checks: flat timing, clock arrival, utilization, scan shift, resets, BIST and TAP, and
  IR at 1.25 times pass at both levels.
- Exit 2: the step that simulates the top's workload for its activity was killed at its model
  build (verilator exit 137, out of memory) while both sign-off runs ran beside it. The IR step
  built the same activity again alone and passed with 100% of pins annotated. The hand-off and
  the pictures were built. A clean exit of ``make release`` on this commit is not shown.

The verdict lines of both runs are in ``release_2/signoff_verdicts.txt``.

Figures
=======

.. list-table:: Release run of 2326bf0 against that of b7c3106
   :header-rows: 1

   * - figure
     - b7c3106
     - 2326bf0
   * - partition setup SS, hold FF (sign-off)
     - +24.3 ps, +8.9 ps
     - +22.9 ps, +9.4 ps
   * - top setup SS, hold FF (sign-off, partitions by their views)
     - +81.2 ps, +4.8 ps
     - +8.8 ps, +5.6 ps
   * - flat timing, setup SS and hold FF
     - +17.5 ps, +8.9 ps
     - +6.5 ps, +9.1 ps
   * - core insertion, array skew
     - 517.5 ps, 56.2 ps
     - 515.1 ps, 48.5 ps
   * - AXI insertion
     - 507.0 ps
     - 507.7 ps
   * - partition's own tree, skew
     - 160.5 to 176.9 ps, 16.4 ps
     - up to 176.9 ps, 15.3 ps
   * - IR at 1.25x, partition VDD and VSS
     - 0.351%, 0.326%
     - 0.241%, 0.239%
   * - IR at 1.25x, top VDD and VSS
     - 0.527%, 0.909%
     - 0.419%, 0.514%
   * - IR at 1.25x, both levels VDD and VSS
     - 0.879%, 1.235%
     - 0.659%, 0.753%

The top's setup fell to +8.8 ps on the stream inputs (``s_valid`` to the head registers). The
ECO's hold repair put a 46 ps buffer on ``s_valid``. It repairs with both corners loaded, where
the ports' reference clock mixes the corners. On the same database the hold of
``s_data[124]`` reads -2.0 ps with both corners loaded and +10.2 ps with the fast corner
alone, as sign-off times it. Repairing port hold with one corner loaded is the next fix.

Hot spots
=========

``scripts/ir_hot_spots.py --before`` holds each hot spot of the release run of b7c3106 to that
run's bar. Its output on this run is in ``release_2/ir_hot_spots_efa_part.txt`` and
``release_2/ir_hot_spots_efa_top.txt``.

- Partition: 18 of 18 cleared (bars 1.744 and 1.782 mV). The worst tile, the level-4 buffer
  ``clkbuf_4_1``, fell from 2.460 to 1.37 mV.
- Top VSS: 11 of 11 cleared (bar 3.681 mV). The far column's VSS pins fell from 6.362 to about
  3.5 mV.
- Top VDD: 11 of 13 cleared (bar 2.839 mV). The tiles 80,130 and 75,125 of the host's register
  tree stay over it at 2.869 and 2.859 mV (3.210 and 3.121 before). Their leaf buffers stand
  beside three rows of BUFx12f port buffers of the result stream.

Each rail's worst drop is within its share. The new worst tiles by the run's own bars are in
the same files.
