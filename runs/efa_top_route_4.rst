===================================================================
efa_top: fourth pass, balanced trunk, planted port buffers, closure
===================================================================

The whole run of commit 1a27344 (``efa_top_route_2.rst``) left the stream inputs 15.2 ps short
of setup at SS, one port register 1.3 ps over its skew limit at FF, five pins over the slew
limit and flat setup 25.4 ps short. This pass found one cause behind the timing items and
another behind the slew, and fixed both in the flow. Every figure below is from the databases
of commit 7046325 unless a commit is named.

Views against flat timing
=========================

On 1a27344 the same paths were timed twice at SS and FF, once with the partitions by their
timing views (as sign-off times the top) and once flat, with both netlists and SPEFs:

.. list-table::
   :header-rows: 1

   * - path or figure
     - 1a27344, views / flat
     - 7046325, views / flat
   * - mean clock arrival at SS
     - 528.8 / 539.1 ps
     - 540.0 / 541.5 ps
   * - mean clock arrival at FF
     - 308.3 / 336.7 ps
     - 361.0 / 363.9 ps
   * - station 0 to partition 0 port register, setup at SS
     - 327.1 / 327.1 ps
     - 369.1 / 371.4 ps
   * - partition 0 result to station 0, setup at SS
     - 436.6 / 437.0 ps
     - 512.4 / 513.0 ps
   * - ``s_data[110]`` to ``head_data[110]``, setup at SS
     - -13.5 / -25.4 ps
     - +65.1 / +63.9 ps
   * - the same three paths, setup at FF
     - not run
     - 657.9 / 657.8, 718.2 / 718.4, 272.9 / 268.3 ps
   * - hold at FF: station 0 to partition 0, partition 0 to station 0, station 3 to
       partition 6, partition 6 to station 3, stream input
     - not run
     - 80.5 / 80.5, 56.8 / 56.8, 75.6 / 75.3, 56.7 / 56.7, 16.2 / 17.4 ps

The views' arcs at the partition's pins agree with flat timing to 0.4 ps, so the views were
not wrong at the boundary. The difference lay in the mean clock arrival from which the port
budgets count. Sign-off takes the mean over the top's own registers, since it leaves the
hardened partitions out, while flat timing takes it over all 57,000 registers. The tree stage
had aimed the top's registers, in late arrival, at the partition's pins plus the middle of the
view's clock tree path, but those arcs carry no derate: the partition's registers arrive on
average 240.6 ps after the pin in late, derated arrival, against 223.5 ps in the view. The top's
registers therefore stood 10 ps early at SS. At FF they stood 28 ps early, because the trunk
lined its columns up with pads, which speed up with the corner while the trunk's wire does not.
Each partition's abstract step now writes the registers' mean late and early arrival beside its
view, and the tree and ECO stages aim at it.

Clock trunk
===========

The trunk now runs from the west channel along the spine to the middle of the array and
splits there into a branch for each half and a leaf for each column, so every column is
reached through the same buffers and about 716 um of wire, and no column needs a pad. The
local taps hang on the leaves. The trees behind the result buffer's 31 clock gates were 50 ps
deeper than a partition's, since each gate's registers are spread over the whole buffer, so the
gates move to the middle of their registers before the tree is built, sink clusters may span
100 um, and the host's gate taps take the clock from the branch, one buffer ahead of the leaf.
Pads are measured as they are added and taken out again on an overshoot. Feeding the host's
taps from further up the trunk, with pads to make up, brought the gated registers in at SS but
80 ps ahead of the leaf's registers at FF (flow hold -12.6 ps on ``s_valid`` at FF), and was
dropped.

Stream inputs and slew
======================

The host pins lie on the south edge under partition 0 and climb to the spine on M7. Repair had
put the buffer at the top of each climb wherever the net's other loads drew it, up to 100 um
along the spine: ``s_data[110]`` reached its register through 12 buffers (409 ps of the 395 ps
that the budget leaves), and the five slew misses were AXI inputs whose first buffer stood at
x = 12 to 20 um against pins at 113 to 120 um. The placement stage now plants a buffer in the
spine's lowest free rows straight above each climbing pin (370 ports; BUFx6f for inputs, BUFx12f
for outputs), and closes the climbs to repair. Placed setup on ideal clocks went from -2.9 to
+61.3 ps.

The same pass lost the buffers that repair had happened to give 45 of the partitions' scan
outputs, and the port-buffer item failed in a timing-only sign-off run. The ECO stage now
buffers every port that still meets a register, a gate or a partition pin (58 scan outputs,
``tdo``, ``tdo_en`` and ``trst_n``).

Scan chains are stitched in one run per clock gate within each band, which cut the hold buffers
of the tree stage from 5,179 to 966.

Attempts on the insertion delay
===============================

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - balanced trunk, registers aimed at the measured partition arrival (kept)
     - 604.8 ps core, 585.1 ps AXI, array skew 51.9 ps
   * - BUFx24 on the trunk's spans
     - partition pins 336 to 348 ps at the tree stage against 311 to 333 ps; dropped
   * - host gate taps beside their branch
     - 608.8 ps, skew 38.3 ps; dropped

Partitions 0 and 1 set the figure: the trunk reaches their pins at 337 ps (the others at 325
to 327 ps) and their own tree adds up to 272.9 ps, 7 ps more than at 0cb60ba since the
hot-spot straps moved the partition's placement. The miss stays in ``signoff/pending``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - 1a27344
     - 7046325
   * - top setup WNS at SS (sign-off)
     - -15.2 ps
     - +41.4 ps (``s_valid`` to ``u_stream_in.batch_eps2[7]``)
   * - top hold WNS (sign-off)
     - +3.9 ps at FF
     - +6.8 ps at FF (shift), +7.4 ps at FF (func, bist)
   * - flat setup at SS, hold at FF (own check)
     - -25.4 ps, +4.0 ps
     - +9.3 ps, +6.4 ps
   * - slew misses at SS
     - 5
     - 0
   * - port register skew
     - 48.4 ps at FF (limit 47.05 ps)
     - met
   * - core insertion, array skew (own check)
     - 596.7 ps, 51.8 ps
     - 604.8 ps, 51.9 ps
   * - partition's own tree
     - 247.4 to 266.1 ps
     - 252.6 to 272.9 ps
   * - top cells without taps
     - 27,578
     - 19,757
   * - IR drop at 1.25x, top VDD / VSS (own check)
     - 0.692% / 0.932%
     - 0.507% / 0.917%
   * - IR drop at 1.25x, partition VDD / VSS (own check)
     - 0.300% / 0.360%
     - 0.296% / 0.280%

Whole sign-off runs
===================

The partition's run (its database rebuilt with the new grid, 7046325) gives ``SIGNOFF PASS``
with 28 checks; the top's run gives ``SIGNOFF PASS`` with 28 checks in 61 minutes, 60 of them in
the DRC deck's 482 windows:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc          3 of 3 items passed, 3640 s
   figures: setup_slack_ns=0.041412 hold_slack_ns=0.006842 ... gpairs_per_s=8.5016
   SIGNOFF PASS efa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command leaves ``levels`` not applicable, since the partition's macro entry names its
netlist. The project's checks on the same databases pass but for the insertion delay (flat
timing, utilization and SLVT share, scan shift through all 136 chains, four-state resets, BIST
and TAP on the final netlists, IR drop at 1.25 times).
