============================================
efa_top: first pass through the clock and routing
============================================

The top was taken from placement on the routed partition's views through its own clock trunk,
routing, fill and the GDS merge with the eight partitions. Each stage below failed first; the
record gives the cause that was found and the change that followed.

Placement on the real views
===========================

Detailed placement stopped on 83 repair buffers (DPL-0036). Repair had put them at the middle
of long nets, over the partitions, where no row stands, and they belonged to no region. Each new
cell now joins the nearest region and is first moved to its edge; a second ``repair_design`` on
the legal places then mends the wires that the moves lengthened. Setup at placement went from
-298.6 ps (an OR4 at the host pins driving 230 um to the register file) to +12.9 ps.

Global routing
==============

.. list-table::
   :header-rows: 1

   * - cause
     - router's words
     - change
   * - host logic placed in the west channel, pulled there by the host pins
     - 591 nets must cross the edge of (0, 0) to (10.3, 125.4), 585 tracks
     - the channel holds only the clock's root; the host region is the spine
   * - pins on the die edge flush with the partitions, where every horizontal layer is closed
     - horizontal congestion, capacity 0, in the lowest and highest gcell rows
     - 8 rows (2.16 um) between the partitions and the north and south edges
   * - host spine under column 0 too full once the hold buffers came in
     - 22,000 router violations after ten passes
     - the host region reaches to the middle of column 1
   * - top vias onto the partitions' M5 pins landing in the partitions' closed M6
     - 237 shorts with the partition instances on M6, at the pin edges
     - the partition keeps a 0.3 um strip of M6 free along its pin edge, and its LEF keeps
       the real shapes within 1 um of the edge

Clock
=====

The trunk rises from the clock pin up the west channel and runs east along the spine's middle,
with an SLVT BUFx12f under each column. Estimated on M5, the far column's partition pins saw
385 ps; with twice the width and spacing on the trunk's nets, 299 ps. Each column's partition
tap, and each local tap of the top's own registers, gets pads (RVT BUFx4, about 30 ps each)
until its registers arrive with the far column's partitions, counting the partition's own
insertion from its timing view (the middle of its earliest and latest clock tree path).

Three faults of the first trees:

- Holding ``test_mode`` high for hold repair made the timer stop the clock at every clock gate,
  so the registers behind them looked unclocked, and hold repair read -294 ps at the result
  buffer's scan inputs and added 3,944 buffers for nothing. Hold is now repaired with the test
  inputs free and, in that layout mode only, not timed as data.
- The clock divider's own flops were put on the divider gate's tap and clocked at 126 ps, about
  380 ps ahead of the rest: the gate alone is on that tap now.
- The placement regions closed every row to new cells, so hold repair found no room; they are
  taken down after placement, but for the clock root's channel.

Whole sign-off
==============

``signoff run signoff/efa_top.toml -j 8 --record`` on commit 8d4a59a took 57 minutes, most
of it in the DRC deck's 493 windows. It timed the partitions by their Liberty views. Verdict
``SIGNOFF FAIL``: every check passed except those below; the other failures were pending rows
with nothing left under them, which are now removed.

.. code-block:: text

   OPEN  routing      4 of 24 items passed, 797 s
   OPEN  lvs          6 of 7 items passed, 988 s
         fail shorts: 9 shorts: axi_rresp[1] to net47816, _07222_ to m_data[112], ...
   OPEN  drc          3 of 7 items passed, 3417 s
         fail rule/V6.S.1-2-3: 9071 of 'Min. spacing between V6 : 45nm' ...
         fail rule/M5.S.2: 50 of 'Min. vertical spacing between M5 : 40nm' ...
   OPEN  clocks       26 of 30 items passed, 621 s
         fail port_skew/func/FF/clk: 0.061063 ns (at most 0.04705), 2 of 532 port registers over
   OPEN  electrical   9 of 19 items passed, 440 s
         fail slew/func/SS: 12 pins over; worst max_length24293/A 0.4632 ns (at most 0.32)
         fail port_buffers: 4 ports meet logic with no buffer or pad between
   OPEN  crossings    4 of 6 items passed, 52 s

.. list-table::
   :header-rows: 1

   * - figure (top's own logic)
     - value
   * - setup slack, SS, every mode
     - +4.1 ps (func, bist), +371 ps (shift)
   * - hold slack, FF
     - +4.0 ps
   * - mean clock arrival, SS
     - 532 ps (clk), 523 ps (axi_clk), 141 ps (tck)
   * - clock skew of the top's own registers
     - 139.9 ps
   * - IR drop
     - 0.322% (2.26 mV), limit 2.08%
   * - router violations, DRC markers
     - 406, 9,124
   * - coverage, mutants
     - 98.0% lines, 95.8% branches; 93.3% of mutants (control 80%)

The shorts sit in the host spine at x 70 to 140 um beside partition 0's pins, where the host
logic, its hold buffers and the partitions' pin escapes meet; the extractor refuses them, so
the flow wrote no SPEF and the flat timing and clock arrival of the top rest on estimates from
the clock-tree database (own checks, ``make check-flat-timing-placed`` and
``check-clock-arrival-placed``): core insertion 635.7 ps and array skew 115.0 ps, both over
their targets. The V6 markers come from the grid's M5 to M8 via stacks, which need a wider cut
pitch. The next pass: spread the host over the spine, give the grid's stacks their cut pitch,
end the M5 straps short of the partitions' pin edges, register ``bist_busy`` before its
crossing, and shorten the trunk to the far column.
