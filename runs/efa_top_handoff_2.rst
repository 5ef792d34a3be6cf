======================================
efa_top: hand-off views of release 1.0
======================================

``make release`` ran ``make handoff`` in the clean checkout of commit b7c3106 after both sign-off
runs, on the build folders that the run had made and on the top's sign-off report of the same
run. It built every view, read each one back and timed the hand-off constraints, and exited 0.
The target is described in ``efa_top_handoff_1.rst``, which ran it on commit 1a27344.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - files (bytes)
     - read by, and what was found
   * - top GDS, with the eight partitions and fill
     - ``efa_top.gds`` (178,694,908)
     - KLayout: 202 cells, one top cell ``efa_top``, 8 instances of ``efa_part``, whose cell has
       shapes on 33 layers and 171 child cells
   * - top LEF
     - ``efa_top.lef`` (240,636)
     - link session: 824.688 x 281.610 um, 652 signal pins, blockages on M1 to M7, VDD and VSS
       on M8 and M9 (and as rail pieces on M1 and M2)
   * - top Liberty, SS, TT, FF
     - ``efa_top_slow.lib`` (1,716,819), ``_typical`` (1,690,605), ``_fast`` (1,669,914)
     - link session: 652 pins at each corner, none of the LEF's signal pins missing
   * - top netlist
     - ``efa_top.v`` (2,636,301)
     - the 18 timing sessions below
   * - top SPEF, SS, TT, FF
     - ``efa_top_slow.spef`` (42,344,750), ``_typical`` and ``_fast`` of the same size within
       8 bytes
     - the timing sessions of their corner
   * - constraints by mode and corner
     - ``efa_top_MODE_CORNER.sdc``, nine files (197,767 to 199,134)
     - the timing sessions, each file once
   * - partition LEF
     - ``efa_part.lef`` (57,831)
     - link session: 196.182 x 123.660 um, 297 signal pins, blockages on M1 to M6, supply on M6
   * - partition Liberty, SS, TT, FF
     - ``efa_part_slow.lib`` (782,217), ``_typical`` (842,004), ``_fast`` (841,032)
     - link session (297 pins each), and the timing sessions as the partitions' model
   * - partition netlist
     - ``efa_part.v`` (5,509,491)
     - netlist session: 44,628 cells, 49,945 nets
   * - partition SPEF, SS, TT, FF
     - ``efa_part_slow.spef`` (45,033,834), ``_typical`` and ``_fast`` within 11 bytes
     - netlist session, each at its corner: 92 drivers without parasitics, as on 1a27344

Outside clock latency
=====================

.. list-table:: Outside clock latency in the functional mode (ps; the mean, then early and late)
   :header-rows: 1

   * - corner
     - clk
     - axi_clk
     - tck (rising)
   * - SS
     - 452.0, 419.7, 484.3
     - 471.7, 439.2, 504.3
     - 75.4, 69.6, 81.3
   * - TT
     - 370.7, 344.9, 396.4
     - 382.9, 357.3, 408.5
     - 55.9, 51.7, 60.2
   * - FF
     - 328.6, 306.3, 350.9
     - 335.8, 314.0, 357.7
     - 46.1, 42.7, 49.5

Slack against sign-off
======================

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
     - 56.9
     - 89.8
     - 81.2
     - 45.4
     - 45.4
     - 40.6
   * - func, bist
     - TT
     - 182.8
     - 194.1
     - 188.3
     - 22.3
     - 22.3
     - 24.0
   * - func, bist
     - FF
     - 247.6
     - 250.3
     - 242.3
     - 8.5
     - 8.5
     - 8.4
   * - shift
     - SS
     - 570.7
     - 570.7
     - 574.2
     - 28.5
     - 28.5
     - 28.7
   * - shift
     - TT
     - 693.3
     - 693.3
     - 695.4
     - 13.6
     - 13.6
     - 13.9
   * - shift
     - FF
     - 762.4
     - 762.4
     - 763.7
     - 5.8
     - 5.8
     - 4.8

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
     - 56.9
     - 90.3
     - 124.2
     - 68.5
     - 102.0
     - 133.5
   * - func, bist
     - TT
     - 182.8
     - 210.5
     - 233.3
     - 39.5
     - 67.2
     - 89.7
   * - func, bist
     - FF
     - 247.6
     - 272.6
     - 290.9
     - 22.0
     - 47.0
     - 67.2
   * - shift
     - SS
     - 4,486.4
     - 4,519.8
     - 4,551.6
     - 67.9
     - 101.3
     - 132.7

On the worst paths hold agrees with sign-off within 4.8 ps at every corner (the hand-off file
and the project's constraints give the same figure), and setup in shift within 3.5 ps. The
hand-off file is never better than the project's constraints, which the target checks. It is
worse where a path's clock shares the trunk with the reference register: the worst functional
setup at SS is 24.3 ps under sign-off's (56.9 against 81.2 ps), and at the output ports setup
and hold are 43 to 67 ps under it. The flow's own timer is itself 18 to 34 ps under sign-off at
the outputs with the project's constraints, as on 1a27344. On 1a27344 the worst slacks agreed
within 7.4 ps.

The cause lies in the trunk of this release. The project's constraints count the budgets from
a register inside the tree, and the timer removes the pessimism of the clock path that this
register shares with the port register, which is now most of the trunk (about 330 ps of the
tree, branched at the middle of the array). The hand-off file's outside clock shares no path
with the block, so the full early and late spread of the reference (64.7 ps at SS) stands in
each check. The hand-off SDC is therefore safe, but not within a few ps of sign-off at SS in
the functional mode. Giving the outside clock the reference's arrival less the common part
of the trunk would bring them together; it is not built yet.
