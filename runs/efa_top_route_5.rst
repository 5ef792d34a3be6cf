===================================================
Both levels: fifth pass, SLVT clock trees
===================================================

The whole runs of commit 7046325 (``efa_top_route_4.rst``) passed at both levels, but the core
clock reached the latest partition registers at 604.8 ps against the 600 ps of the
specification. Three attempts on the top's trunk had not cleared it. This pass took the
delay out of the trees below the trunk instead. Figures are from the build of commit 11a204d
(the flow scripts of the release commit f0506b7) unless a commit is named. The sign-off figures
come from runs with ``--only slack,clocks,electrical``.

Diagnosis
=========

The trunk is SLVT BUFx12f and reaches the partition pins at about 330 ps. Below it the
partition's tree and the top's local trees were RVT. At SS (0.63 V) an RVT buffer is much
slower than its SLVT twin, and the partition's tree took 252.6 to 272.9 ps of the 604.8 ps.
The clock tree path of the partition was the largest piece of the insertion that the flow had
not yet tried to shorten.

Partition
=========

The tree stage of the partition was built again from the same placed database with SLVT clock
buffers, and the stage's own report was compared (placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - tree stage
     - latest register
     - setup WNS
     - hold WNS
   * - RVT buffers and gate (7046325)
     - 288.7 ps
     - -6.7 ps
     - +10.1 ps
   * - SLVT buffers, RVT gate
     - 215.8 ps
     - +23.4 ps
     - +10.0 ps

Routed and extracted, the SLVT buffers behind the RVT gate missed hold at FF by 2.6 ps in the
flow's report, at ``bc_op[0]`` to ``u_control.port_op[0]``. Sign-off gave it +1.2 ps. The path
report shows the cause: the capture register sits on the free branch, whose clock arrived at
118.7 ps at FF, 23 ps after the reference register near the mean (96.0 ps). The tree builder
balances the free branch against the gated branch at SS, where the RVT gate is slow against
SLVT buffers. At FF the gate speeds up more than the buffers do, and the free branch is left
late. A larger hold margin at the route stage treats the symptom: 15 ps left -0.7 ps and 20 ps
left +1.0 ps. An SLVT gate removes the cause.

.. list-table::
   :header-rows: 1

   * - partition, routed and extracted
     - 7046325 (RVT)
     - SLVT buffers, RVT gate
     - SLVT buffers and gate (918a978)
   * - own tree at SS (clock arrival check)
     - 252.6 to 272.9 ps
     - 174.7 to 197.1 ps
     - 160.5 to 176.9 ps
   * - own skew
     - 20.3 ps
     - 22.4 ps
     - 16.4 ps
   * - sign-off setup at SS
     - +20.8 ps
     - +14.7 ps
     - +24.3 ps
   * - sign-off hold at FF
     - +6.2 ps
     - +1.2 ps
     - +8.9 ps
   * - routed cell area
     - 12,483 um2
     - 12,426 um2
     - 12,426 um2

Sign-off's slack, clocks and electrical checks pass on the partition of 918a978.

Top
===

With the faster partition the top's registers behind its clock gates became the latest. The
tree stage measured them at 539.3 to 572.5 ps before any pad, against a partition target of
477.2 ps, and raised its target to 572.5 ps. The array then reached 602.7 ps at the top's own
registers and its skew was 110.9 ps against 100. Those trees were RVT below SLVT taps, as the
partition's had been. With SLVT local trees and SLVT clock gates at the top, no gate's
registers arrive after the partitions' target, and the final database holds 7 delay pads where
it held 45. The message of commit 11a204d gives 5 and 25, a miscount.

The first full top then missed hold in scan shift at FF by 2.3 ps, on ``axi_awaddr[3]`` to
``u_regfile.write_addr[3]`` (2 endpoints). In shift the AXI registers run on ``clk`` and their
ports count from the core registers' mean arrival, while the registers arrive 15 ps later,
behind the divider's gate. The ECO stage repaired hold in the functional mode and with the
test inputs free, neither of which times these ports against that reference. A third hold
pass in scan shift added 51 buffers on 6 endpoints.

.. list-table::
   :header-rows: 1

   * - top, routed and extracted
     - 7046325
     - 11a204d
   * - core insertion at SS (own check)
     - 604.8 ps
     - 517.5 ps
   * - partition registers, top registers
     - 573.4 to 604.8 ps, 552.9 to 600.1 ps
     - 483.9 to 518.2 ps, 461.4 to 492.2 ps
   * - array skew, AXI insertion
     - 51.9 ps, 585.1 ps
     - 56.2 ps, 507.0 ps
   * - sign-off setup at SS, hold at FF
     - +41.4 ps, +6.8 ps
     - +81.2 ps, +4.8 ps (shift)
   * - flat setup at SS, hold at FF
     - +9.3 ps, +6.4 ps
     - +17.5 ps, +8.9 ps
   * - delay pads in the clock tree
     - 45
     - 7

Views against flat timing
=========================

The boundary paths of every partition were timed at SS and FF in the functional mode twice on
the final databases of 11a204d, once with the partitions by their timing views and once flat,
with both netlists and SPEFs, each session loaded as ``scripts/flat_timing.tcl`` loads it:

.. list-table::
   :header-rows: 1

   * - figure
     - SS, views / flat
     - FF, views / flat
   * - mean clock arrival that the top's port budgets count from
     - 452.0 / 460.4 ps
     - 328.6 / 335.7 ps
   * - worst setup into a partition (broadcast), over the eight
     - 374.2 / 376.6 ps (partition 3)
     - 667.8 / 670.6 ps (partition 1)
   * - worst setup out of a partition (results)
     - 187.7 / 188.0 ps (partition 4)
     - 536.2 / 536.2 ps (partition 4)
   * - worst hold into a partition
     - 154.5 / 149.9 ps (partition 7)
     - 58.0 / 56.0 ps (partition 6)
   * - worst hold out of a partition
     - 103.1 / 103.1 ps (partition 3)
     - 52.5 / 52.5 ps (partition 1)
   * - stream input, setup and hold
     - 89.8 / 81.7 ps, 55.0 / 63.7 ps
     - 250.3 / 243.1 ps, 12.9 / 19.9 ps
   * - stream output, hold
     - 118.0 / 101.1 ps
     - 61.1 / 47.0 ps

On the boundary paths of the 16 partition edges the two agree within 4.6 ps at SS and 3.6 ps at
FF, setup and hold. The stream ports differ by up to 17 ps, because their budgets count from
the mean clock arrival, which sign-off takes over the top's own registers and the flat session
over all 57,159: the top's registers stand 8.4 ps (SS) and 7.1 ps (FF) before the whole
array's mean, within the half pad that the tree stage allows. Flat timing passes with margin
on every one of these paths.

Sign-off's slack, clocks and electrical checks pass on the top of 11a204d. The core insertion
row left ``signoff/pending`` at f0506b7, and the whole runs are in ``release_1.rst``.
