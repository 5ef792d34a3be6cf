==================================
efa_part: first routed partition
==================================

The placed partition (15 chains, commit 8e78fb8 with the new stage scripts in the working tree)
was carried through the clock tree, routing and fill to a merged GDS, its LEF, Liberty (SS, TT
and FF, one session each) and netlist were written, and the whole sign-off was run twice
(``signoff run signoff/efa_part.toml -j 8 --out build/signoff_part_full``). Each run took
about 35 minutes. The flow from synthesis to GDS takes about 5 minutes on 8 threads.

Routing
=======

The first detailed route stopped at once on DRT-0073: no access point for 556 pins, every
signal pin of the four lower SRAMs. Their M4 pins lay 24 nm off the M4 tracks, because the
lower row stood at the core edge (y = 1.08 um) and the tracks repeat every 48 nm from 12 nm.
The floorplan now raises each SRAM row to the first height where its pins are on tracks. With
the rows then 24 nm apart, the router left four M4 spacing markers between the two rows' wide
obstructions (72 nm needed), so the rows now stand at least 72 nm apart. After that the
global route had no overflow (the first routes were 3,627 tracks short on 1,834 gcell edges,
cleared in the router's own rounds), and the detailed route ended with no violation after six
iterations.

First sign-off
==============

Apart from the pending rows that no longer had a failure under them, the first run failed
three checks:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[1], ...
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 0.57971 % (at most 0.32), 4.06 mV at clkbuf_4_4__f__06920_ (73.602, 36.45)
         fail drop/VSS: 0.64243 % (at most 0.32), 4.5 mV at clkbuf_4_4__f__06920_ (73.602, 36.18)
   OPEN  rtl          5 of 6 items passed
         fail registers: 2 of 6440 registers' next states differ from the RTL

- The last flop of eight chains also feeds logic, and the stitching joined its output straight
  to the scan output port. Each ``scan_out`` port now gets a buffer of its own, kept by repair.
- The drop was local. Most of the die read about 1.5 mV, but clusters of clock and address
  buffers at the ends of the channel rows beside the SRAM pins read up to 4.5 mV: the rows
  there end at the SRAM halo and were fed by one M5 strap up to 2.3 um away along the thin
  M1 and M2 rails. Halving the M5 pitch to 2.7 um brought the bulk to about 1 mV but the
  channels only to 0.61% (4.27 mV at x = 73.8 um, checked with ``--only electrical,ir``). The
  M5 straps now repeat eight times in each SRAM column pitch (2.842 um), placed so that every
  channel has a strap pair 0.3 to 0.5 um from the row ends at its SRAM.
- The two registers that the RTL check leaves unproved are both fed by ``displacement_2[2][20]``,
  which the RTL reading names ``displacement_2[20]``. This is a naming question of synthesis
  and stays listed.

Second sign-off
===============

The second run, on the database with port buffers and the new strap places, passed every
check except ``rtl`` (the same two registers) and ``record`` (no row in runs/signoff.csv yet).
Its verdict read FAIL only because of pending rows with nothing under them, which are now
removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS (ns)
     - +0.0214
     - +0.0236
   * - hold slack, FF (ns)
     - +0.0066
     - +0.0110
   * - static IR drop (%)
     - 0.64
     - 0.22
   * - clock latency, mean at SS (ns)
     - 0.250
     - 0.253
   * - clock skew (ns)
     - 0.0127
     - 0.0159
   * - power at TT, workload (mW)
     - 59.1
     - 59.2
   * - utilization (%)
     - 50.75
     - 50.80
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

Stage figures of the second database (the flow's own estimates and extraction, TNS 0 at
every stage):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS
     - hold WNS SS / FF
     - other
   * - place (ideal clocks)
     - +33.6 ps
     -
     - 50.4% utilization, 25.6% SLVT
   * - cts
     - +2.5 ps
     - +29.6 / +10.0 ps
     - tree 284.8 to 292.5 ps, skew 7.7 ps, 867 hold buffers, 50.8%
   * - route (global)
     - +10.3 ps
     - +35.7 / +11.0 ps
     - overflow 0, 0 detailed-route violations
   * - finish (extracted)
     - +15.8 ps
     - +29.7 / +10.9 ps
     - check_drc 0, antennas 0, 24.5% SLVT

The tightest setup paths are still the lerps' partial products. The clock tree misses its
260 ps share of the insertion delay: the tree builder reports 285 to 292 ps at SS, six
stages of about 45 ps (root buffer, clock gate, four buffer levels). Larger buffers, a looser
slew target and larger sink clusters gave no shorter tree.

Not run: the project's own scripts (insertion delay, skew across levels, IR at 1.25 times,
scan shift, four-state reset); the hand-off views were written but not read by a top.
