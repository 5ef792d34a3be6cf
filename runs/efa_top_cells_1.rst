==================================================
efa_top: where the cells after synthesis come from
==================================================

The top synthesizes to 12,999 cells. Its final database at commit 1a27344 holds 27,578
standard cells without taps and 30,990 with its 3,412 taps, besides 706,897 fill cells and the
eight partitions. The 27,578 is the figure that the sign-off command reports as placed cells, so
the README's "24,166 placed, taps aside" takes the taps off a second time. The flow adds 14,595
cells and removes 16, a net gain of 14,579. They were counted stage by stage, and every
repair and hold buffer was traced to the nets that it serves.

How the figures were made
=========================

Every figure below comes from ``scripts/cell_accounting.tcl``, run once with the layout command
of ``tools/tools.mk`` (``$(LAYOUT)``) at ``THREADS=2`` on the synthesized netlist and the place, cts,
route, eco and final databases that the flow wrote at commit 1a27344. The final database was
also timed at SS in the functional mode on its own extracted parasitics, with the partition's
slow timing view:

.. code-block:: text

   NETLIST=build/efa_top/efa_top.v REPORT=cells.txt
   DATABASES="place=build/efa_top/place.odb cts=build/efa_top/cts.odb route=build/efa_top/route.odb
              eco=build/efa_top/eco.odb final=build/efa_top/final.odb"
   TIMING_STAGE=final SPEF=build/efa_top/final.spef SDC=constraints/efa_top.sdc
   PARTITION_LIB=build/efa_part/abstract/efa_part_slow.lib
   $(LAYOUT) scripts/cell_accounting.tcl

A cell's kind is read from its name. Synthesis names survive the flow. The flow's own scripts
name the trunk buffers ``clk_trunk_*``, the taps ``clk_partition_tap_*`` and ``clk_local_*``,
the delay pads ``*_pad_N`` and the input port buffers ``*_port_buffer``. The tree builder names
its buffers ``clkbuf_*``, hold repair ``holdN``, and design and setup repair ``load_slewN``,
``max_lengthN``, ``wireN`` and ``rebufferN``. No ``split`` or ``clone`` cell exists at any stage,
and no cell was left without a kind. Figures quoted from the stage logs are those of the flow run
that wrote these databases.

Cells by kind
=============

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - place
     - cts
     - route
     - eco, final
   * - synthesized cells
     - 12,999
     - 12,983
     - 12,983
     - 12,983
     - 12,983
   * - of these resized (threshold only)
     -
     - 2,285 (742)
     - 2,516 (846)
     - 2,668 (1,150)
     - 2,668 (1,150)
   * - tie cell copies
     -
     - 33
     - 33
     - 33
     - 33
   * - input port buffers
     -
     - 200
     - 198
     - 92
     - 93
   * - clock trunk
     -
     -
     - 6
     - 6
     - 6
   * - clock taps
     -
     -
     - 9
     - 9
     - 9
   * - clock delay pads
     -
     -
     - 224
     - 224
     - 221
   * - local clock tree buffers
     -
     -
     - 585
     - 585
     - 585
   * - hold buffers
     -
     -
     - 5,179
     - 6,729
     - 7,142
   * - repair ``load_slew``
     -
     - 2,836
     - 2,823
     - 4,713
     - 4,713
   * - repair ``max_length``
     -
     - 469
     - 424
     - 260
     - 260
   * - repair ``wire``
     -
     - 20
     - 20
     - 65
     - 65
   * - repair ``rebuffer``
     -
     -
     - 1,058
     - 1,468
     - 1,468
   * - cells without taps
     - 12,999
     - 16,541
     - 23,542
     - 27,167
     - 27,578
   * - taps
     -
     - 3,412
     - 3,412
     - 3,412
     - 3,412

Scan insertion adds no cell. The 6,041 flops become scan flops in place, the 73 TAP flops on
``trst_n`` or ``tck`` stay out, and stitching removes the 16 synthesized buffers that tied the
top's scan outputs low. The chains' cost shows up as hold buffers. Fill (706,897 cells) comes in
the final stage only.

At the final stage the 14,595 new cells are 7,142 hold buffers (49%), 6,506 repair buffers
(45%), 821 clock cells, 93 port buffers and 33 tie copies. The routing stage added most of the
repair buffers: its design repair put in 4,167, and its setup repair then took out 3,497 of the
repair buffers and 106 of the port buffers and put in 1,511.

Repair buffers by net group
===========================

Each buffer's chain is traced back, through added buffers and the polarity inverters behind the
flops' inverted outputs, to its source, and forward to its loads. The broadcast nets of a
station feed both partitions of its column and the next station: a buffer that feeds only
partition pins counts as ``bc_*``, one on the way to the next station counts as spine. The merge
gates in front of a station's result register count with ``res_*``. The spine also holds the
host's head into station 0 and station 0's results into the result buffer.

.. list-table::
   :header-rows: 1

   * - net group
     - place
     - cts
     - route to final
     - of these ``load_slew`` / ``rebuffer``
     - hold buffers (final)
   * - ``bc_*``, station to partitions
     - 250
     - 250
     - 377
     - 377 / 0
     - 0
   * - ``res_*``, partitions to station registers
     - 152
     - 176
     - 472
     - 442 / 29
     - 79
   * - spine, broadcast east
     - 776
     - 776
     - 1,445
     - 1,444 / 0
     - 6
   * - spine, results west
     - 314
     - 316
     - 766
     - 763 / 2
     - 24
   * - streams ``s_*``, ``m_*``
     - 793
     - 1,336
     - 1,312
     - 413 / 779
     - 1
   * - AXI4-Lite ``axi_*``
     - 415
     - 541
     - 715
     - 336 / 322
     - 0
   * - scan chains, ``scan_en``, ``test_mode``
     - 472
     - 484
     - 605
     - 450 / 12
     - 6,645
   * - resets
     - 21
     - 37
     - 68
     - 43 / 23
     - 0
   * - other host logic
     - 132
     - 409
     - 746
     - 445 / 301
     - 387
   * - all
     - 3,325
     - 4,325
     - 6,506
     - 4,713 / 1,468
     - 7,142

The rest of the repair buffers are ``max_length`` (streams 81, AXI 51, scan 123) and ``wire``
(streams 39, scan 20, AXI 6).

.. list-table::
   :header-rows: 1

   * - net group (final)
     - source nets
     - buffers per source
     - loads (median)
     - extent of source and loads, median / largest (um)
   * - ``bc_*``
     - 271
     - 1.39
     - 3
     - 234 / 321
   * - ``res_*``
     - 293
     - 1.61
     - 1
     - 79 / 205
   * - spine, broadcast east
     - 427
     - 3.38
     - 3
     - 265 / 321
   * - spine, results west
     - 435
     - 1.76
     - 1
     - 134 / 211
   * - streams
     - 262
     - 5.01
     - 3
     - 153 / 197
   * - AXI4-Lite
     - 103
     - 6.94
     - 2
     - 155 / 184
   * - scan
     - 289
     - 2.09
     - 1
     - 128 / 751
   * - resets
     - 10
     - 6.80
     - 10
     - 174 / 323
   * - other host logic
     - 329
     - 2.27
     - 4
     - 30 / 221

Repeaters along the spine
=========================

Each bit is followed from a station's register to the register of the same name in the next
station, and to the partition pins of its column (the valid and target bits also to the next
station's partition valids). The stations' registers stand at x = 119.0, 319.4, 466.2 and
665.9 um, and the partition columns begin at 10.0, 216.1, 422.3 and 628.5 um (pitch 206.16 um).
Station 1's region begins at the middle of its column, east of the host's region, so its span to
station 2 is short. Path lengths are Manhattan, pin to pin, along the path. Slew is the worst on
the way and slack is the end pin's own, both at SS on the final database.

.. list-table::
   :header-rows: 1

   * - bus and span
     - bits
     - repeaters a bit, place
     - repeaters a bit, final (range)
     - path (um)
     - um per stage
     - worst slew (ps)
     - least slack (ps)
   * - broadcast, station 0 to 1
     - 143
     - 2.08
     - 4.10 (2 to 7)
     - 248.0
     - 51.1
     - 344.3
     - 145.2
   * - broadcast, station 1 to 2
     - 143
     - 1.10
     - 1.50 (1 to 4)
     - 129.0
     - 54.2
     - 122.6
     - 386.3
   * - broadcast, station 2 to 3
     - 143
     - 2.25
     - 4.59 (2 to 7)
     - 236.5
     - 43.3
     - 123.7
     - 222.7
   * - results, station 1 to 0
     - 123
     - 1.01
     - 2.63 (1 to 5)
     - 166.6
     - 50.1
     - 171.5
     - 176.3
   * - results, station 2 to 1
     - 123
     - 1.01
     - 2.15 (1 to 5)
     - 172.8
     - 57.7
     - 111.8
     - 207.0
   * - results, station 3 to 2
     - 123
     - 0.10
     - 1.89 (0 to 5)
     - 159.4
     - 59.3
     - 136.7
     - 224.7
   * - broadcast to partitions 0 to 5 (per partition)
     - 140
     - 0.45 to 0.69
     - 0.76 to 1.14 (0 to 3)
     - 38 to 64
     - 20 to 37
     - 103 to 256
     - 285 to 401
   * - broadcast to partitions 6 and 7
     - 140
     - 0.25, 0.06
     - 0.28, 0.11 (0 to 2)
     - 13, 20
     - 10, 19
     - 98, 99
     - 504, 509
   * - results from partitions 0 and 1
     - 123
     - 0.01
     - 0.95, 0.80 (0 to 3)
     - 31, 30
     - 19, 20
     - 118, 112
     - 176
   * - results from partitions 2 and 3
     - 123
     - 0.01
     - 0.10, 0.09 (0 to 2)
     - 51
     - 49
     - 100
     - 207
   * - results from partitions 4 and 5
     - 123
     - 0.03
     - 0.91, 0.90 (0 to 5)
     - 86
     - 48
     - 116
     - 225
   * - results from partitions 6 and 7
     - 123
     - 0.98
     - 1.88, 1.85 (1 to 5)
     - 135
     - 49
     - 114
     - 192.5

The routed wire of the nets on a bit's path, branches included, is 301, 172 and 260 um a bit on
the three broadcast spans and 180, 180 and 170 um on the result spans. The one slew over 320 ps
among these paths is bit 84 of station 0's broadcast (344 ps at a repair buffer, 256 ps at the
pins of partitions 0 and 1).

Every repair buffer on the bus and spine groups drives a routed net. By master, at SS:

.. list-table::
   :header-rows: 1

   * - master
     - stages
     - wire driven, mean / longest (um)
     - slew at its loads, mean / worst (ps)
   * - BUFx2_ASAP7_75t_R
     - 1,443
     - 39.0 / 77.5
     - 72.2 / 197.3
   * - BUFx3_ASAP7_75t_R
     - 563
     - 48.9 / 91.4
     - 70.5 / 142.8
   * - BUFx4_ASAP7_75t_R
     - 185
     - 87.6 / 121.2
     - 90.6 / 209.8
   * - BUFx6f_ASAP7_75t_R
     - 27
     - 90.7 / 106.2
     - 70.5 / 105.9
   * - BUFx16f_ASAP7_75t_R
     - 38
     - 106.5 / 122.6
     - 55.5 / 98.8

The other 804 stages use eleven further masters.

Hold buffers on the scan chains
===============================

Of the 7,142 hold buffers, 6,606 sit between a register and the scan input of the next one, and
6,603 of these join registers on different clock branches (the nearest clock gate or tap above
each). 5,435 lie inside the result buffer, whose 31 entries each sit behind their own clock gate
with delay pads ahead of it. Another 375 join the result buffer and station 0, and 260 lead from
the register file on ``axi_clk`` into the result buffer. The chains are stitched by location, so
they step from one gated entry to the next all along the result buffer.

Findings
========

- Hold buffers, not repair buffers, are the largest addition, and nearly all of them pad scan
  shift paths between clock branches. Chains stitched by clock branch, which change
  branch only a few times, are expected to need few of the 6,603. This was not tried.
- Of the 6,506 repair buffers, 3,060 (47%) sit on the buses: 1,445 on the broadcast spine, 766 on
  the result spine, 472 on ``res_*`` and 377 on ``bc_*``. They are there for length, not timing.
  Every spine path has at least 145 ps of setup slack, and the stages are short (43 to 59 um) and
  small (83% BUFx2 and BUFx3). The long spans of 200 um (stations 0 to 1 and 2 to 3) carry 4.1 and
  4.6 repeaters a bit, the 129 um span 1.5.
- The routing stage doubled the bus repeaters (place to final: 776 to 1,445, 314 to 766, 152 to
  472). Its design repair keeps a fifth of each slew and capacitance limit in hand, and its log
  counts 2,422 nets that run into or over the partitions and need sharper edges.
- The branches are long where a station's registers stand away from their pins: station 3's
  result registers are 135 um from the result pins of partitions 6 and 7 (1.9 repeaters a bit),
  station 1's broadcast registers 61 to 64 um from the broadcast pins of its partitions.
- Streams (1,312) and AXI4-Lite (715) are repaired for setup (779 and 322 ``rebuffer``) from the
  pins at the southwest corner to the host units about 150 um away, with 5 to 7 buffers a source
  on average. The routing stage's setup repair took out 106 of the input port buffers on these
  nets.
- The scan group's 605 repair buffers serve the scan inputs of the partitions, which enter at the
  die edge beside each partition, and the ``scan_en`` tree over the whole die (751 um).

Planned repeaters on the buses
==============================

The plan below is proposed and has not been run.

- Place each station's broadcast register of bit k over the ``bc_*`` pin of bit k of its column
  and each result register, with its merge gate, over the ``res_*`` pin of bit k, in the spine's
  middle rows. The pin's x comes from the partition instance's pin of bit k by query
  (``findITerm``, ``getAvgXY``). The partition pins then lie half the spine (15 um) from their
  register, no branch needs a repeater, and every span is the column pitch, 206.16 um.
- Put one BUFx6f_ASAP7_75t_R a bit a span at the middle of the span, 103 um from each register:
  143 broadcast bits east and 123 result bits west, 266 a span and 798 in all, where the buses
  carry 3,060 repair buffers now. BUFx6f_R stages of up to 106 um measured 106 ps of slew at
  worst at SS, where BUFx4_R reached 210 ps at 121 um. RVT keeps the SLVT share.
- The repeater is found and placed by query: the register by name
  (``gen_station[c].u_station.part_data[k]``), its output through the polarity inverter, and the
  load pin in the next station. The buffer is created at the span's middle on the bit's row, the
  next station's load moves to its output, and the buffer and both span nets get
  ``set_dont_touch``, so that later repair leaves them.
- The valid, target and reset bits fan out inside the station (a station's ``west_res_valid``
  masks all 121 data bits of the station west of it) and are left to repair behind their span
  repeater.

What was not counted
====================

- A kind is known only by its name. Setup repair at placement names its buffers as design repair
  does, so the place stage's ``load_slew`` and ``max_length`` include its 188 buffers (stage log).
- Buffers put in and taken out within one stage are not seen: the routing stage inserted 4,167
  and removed 3,603.
- A resized cell is one whose master differs from synthesis after the scan swap. The database
  cannot tell design repair's resizes from setup repair's, and the added buffers' own sizes are
  not counted.
- Groups follow the source and the loads. Gates are placed in a group by their spine region, and
  a tree that feeds both partitions and the next station counts with the spine.
- Slew and slack were read at SS in the functional mode with the flow's own extraction, not the
  sign-off's. Hold, the FF corner and the test modes were not timed, and the slack of a bit is
  its end pin's worst over every path into it.
- Clock cells, taps and fill were not traced to net groups, and the partitions' own cells are
  outside this count.
