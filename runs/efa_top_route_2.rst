=======================================================
efa_top: second pass, clean routing, trunk and ECO stage
=======================================================

The first pass (``efa_top_route_1.rst``) left 9 shorts in the host spine, 9,071 V6 markers, a
TAP crossing, and an array insertion delay and skew that only estimates could show. This pass
took each in turn; every stage below was rerun from the one that changed.

Grid and crossing
=================

- The grid's M5 to M8 stacks get a 78 nm cut pitch, which keeps V6 cuts 46 nm apart (rule
  45 nm), and the spine's M5 straps now end at the rows' halo, 0.54 um short of the partitions'
  pin edges. The DRC deck's V6 and M5 markers are gone (sign-off of 55d7a30).
- ``bist_busy`` leaves for the TAP from a flop of its own (a676337). The crossings check passes.

Clock trunk
===========

With the pads judged on global routes rather than on M5 estimates, the partitions' clock
pins came out at 383 to 440 ps, not the 300 ps that the tree stage had aimed at. Stage by stage
on the global routes, the span from column 0 to column 1 took 106 ps where the next spans took
40: its guides ran on M2 between x = 134 and 202 um, under the crowded host logic. A repeater
halfway along each span was tried; at about 28 ps a buffer at SS it made the far column slower
(10 buffers, 400 ps), and it was taken out again. What worked:

.. list-table::
   :header-rows: 1

   * - change
     - far column's partition pins (tree stage, global routes)
   * - trunk on M4 to M7, 24 um spine
     - 383 to 440 ps
   * - trunk and taps held to M6 and M7 (``set_routing_layers -clock``, which binds only clock
       nets without registers)
     - 378 to 416 ps (the M2 detour stayed)
   * - spine 30 um
     - 303 ps, and the top routes with 0 violations
   * - far column's partitions on the last trunk buffer, no pad there
     - 303 ps before the local trees; extracted figures below

Extracted after routing (own check ``check-clock-arrival``):

.. list-table::
   :header-rows: 1

   * - commit
     - partition registers
     - top's registers
     - core insertion
     - array skew
   * - e6e68e3 (far column padded once on a noisy estimate)
     - 571 to 651 ps
     - 549 to 592 ps
     - 651.4 ps
     - 102.8 ps
   * - 55d7a30 (far column never padded)
     - 572 to 595 ps
     - 543 to 611 ps
     - 611.0 ps
     - 67.6 ps
   * - 1a27344 (ECO stage)
     - 573 to 597 ps
     - 545 to 590 ps
     - 596.7 ps
     - 51.8 ps

The 611 ps of 55d7a30 were the 1,285 registers of the column-0 register tap, one pad late on
the routed wires. The ECO stage between routing and fill extracts the routed database and takes
out the pad next to each tap whose registers arrive more than half a pad late: three pads
(that tap, 37.4 ps late, and two result buffer gates).

ECO stage
=========

The stage also buffers trst_n, which met the TAP's resets with no buffer (the placement stage
buffers inputs that meet gates; moving the rule there changed the placement and cost 84 ps of
setup on the stream paths, so it stays in the ECO), and repairs hold in the functional mode,
which times the 35 scan inputs that pass straight to the partitions: they missed hold by 22 ps
at FF in the sign-off of 55d7a30, because the layout mode leaves the test inputs untimed as
data. Slew repair was tried in the ECO and left out: it rebuffered about 580 nets even without
a margin, and the 4,400 nets then to route again left 12,000 router violations. Unchanged cells
are locked around legalization; 1,416 nets are routed again, with 0 violations left.

Whole sign-off of 55d7a30
=========================

``signoff run signoff/efa_top.toml -j 8 --record`` took 72 minutes, 63 of them in the DRC
deck's 482 windows. Verdict ``SIGNOFF FAIL``; 21 checks passed. Crossings, routing, LVS,
DRC and clocks failed only because their pending rows had nothing left under them, and those
rows are removed. The real misses:

.. code-block:: text

   OPEN  electrical   12 of 19 items passed
         fail slew/func/SS: 5 pins over; worst load_slew48224/A 0.3732 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   FAIL  slack        69 of 72 items passed
         fail hold/func/FF: -0.02225 ns (at least 0), scan_in[109] to gen_part[7].u_part/scan_in[4];
         35 of 13391 endpoints miss

Setup slack was +5.8 ps at SS, hold +15.6 ps at SS, IR drop 0.37% at 1x (limit 2.08%), 0 router
violations, 0 DRC violations.

Whole sign-off of 1a27344
=========================

The same command on the ECO's database. Crossings, routing, LVS, DRC (on 482 of the
die's 2,407 windows, drawn by the command) and the port buffers now pass; 0 router violations,
25 checks passed in about an hour. What stays open:

.. code-block:: text

   FAIL  slack        70 of 72 items passed
         fail setup/func/SS: -0.015151 ns (at least 0), s_data[110] to
         u_stream_in.head_data[110]$_DFFE_PP_/D; 6 of 13407 endpoints miss
   FAIL  clocks       28 of 30 items passed
         fail port_skew/func/FF/clk: 0.04836 ns (at most 0.04705),
         gen_station[2].u_station.west_res_data[24]$_DFF_P_/CLK at 0.3676, mean 0.3193
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 5 pins over; worst rebuffer49359/A 0.3894 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - 55d7a30
     - 1a27344
   * - setup WNS at SS (sign-off, partitions by their views)
     - +5.8 ps
     - -15.2 ps (6 endpoints)
   * - hold WNS at FF
     - -22.3 ps (35 endpoints)
     - +3.9 ps
   * - flat setup / hold (own check)
     - not run
     - -25.4 ps at SS / +4.0 ps at FF
   * - core insertion, array skew (own check)
     - 611.0 ps, 67.6 ps
     - 596.7 ps, 51.8 ps
   * - pins over the slew limit at SS
     - 5
     - 5
   * - IR drop at 1.25 times, both levels (own check)
     - not run
     - VDD 0.992%, VSS 1.293% (limit 3%)

Cause of the setup miss, and the next fix
=========================================

The stream inputs count their 425 ps from the mean clock arrival of the top's registers. The
registers that miss are behind the column-0 register tap, whose pad the ECO took out, so they
now arrive before that mean, and the early capture costs the path what it gained in insertion.
The taps are aimed at the partition's registers as its timing view gives them: its clock tree
path is 205 to 242 ps, without derate, where the partition's own extracted and derated arrivals
are 247 to 266 ps. The top's registers are therefore aimed about 20 ps early, and the pad trim
judged the column-0 tap 37 ps late where, against the partitions' real arrival, it was about
15 ps late. The next pass aims the taps at the partition's extracted arrival and trims a tap
that is less than a pad late by a faster pad rather than by none. The 5 slew pins need a repair
that rebuffers only them; a whole-design slew repair on the routed database was not routable.
