==============
Static IR drop
==============

Static IR drop is judged at 1.25 times the power-virus load: the workload run of the bench
(every partition busy, every bank read every cycle), simulated on the final netlists for its
activity, with each SRAM set to exactly 3 mW. Power is taken at TT (0.7 V) and the drop is
solved at 1x and scaled by 1.25, which is exact for a static drop. The 3% per rail is shared
as 0.40% inside a partition, from its M6 pins, and 2.60% in the top, from the bumps to the
partition pins (``make check-ir``, ``scripts/ir_drop.tcl``). The maps of the release run of
commit a345162 are in ``doc/ir``, and the maps of the grid trial of commit 1a27344 are in
``doc/ir/estimate``.

Release 1.3, commit a345162
===========================

The release run of design 0x0EFA02 (``runs/release_7.rst``) gives at 1.25 times the load:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - partition
     - 2.165 mV (0.309%), tile 140,115
     - 2.380 mV (0.340%), tile 140,115
     - 0.40%
   * - top
     - 2.901 mV (0.414%), tile 80,125
     - 3.989 mV (0.570%), tile 315,150
     - 2.60%
   * - both levels
     - 0.724%
     - 0.910%
     - 3%

The partition's worst tile on both rails is a repair buffer in its port band (``rebuffer2101``,
BUFx6f), and the top's are leaf buffers of the spine's register trees. All 42 hot spots of
release 1.0 are cleared against that run's bars (``runs/release_7/ir_hot_spots_*.txt``). The
sign-off command gives the top 1.618% on VDD and 2.003% on VSS at 1x (limit 2.08%).

Partition straps by query, commit 3e641d0
=========================================

The short M5 straps of the partition stood on six tiles typed in from the run of 1a27344. The
tree stage now finds the cells that carry the drop and draws the straps over them
(``flow/cts.tcl``): the large clock cells (BUFx12f, BUFx8 and the clock gates), as before, and
the driver of every SRAM input but the clock, whose drivers are large leaf buffers already.
Those drivers stand at the end of the channel rows beside the SRAM pins, and the write-data
drivers each feed one bit to all eight SRAMs. Each cell gets a VDD and VSS strap pair on the
quarter of the grid's M5 pitch nearest its centre, from the M6 strap below it to the one above,
and a strap already on that track is extended over it instead. In the release run 154 straps
were added and 136 extended over 364 cells, 425 cells already had a strap over them and 13
were kept out of the pin band or an SRAM halo.

.. list-table:: Partition drop at 1.25x, own check
   :header-rows: 1

   * - rail
     - 72b8e01 (listed tiles)
     - 3e641d0 (straps by query)
   * - VDD
     - 1.685 mV (0.241%), tile 50,45
     - 1.765 mV (0.252%), tile 135,70 (a leaf buffer, BUFx12f)
   * - VSS
     - 1.673 mV (0.239%), tile 105,55
     - 1.896 mV (0.271%), tile 165,115 (a leaf buffer, BUFx12f)

Both stay under the partition's 0.40% share, and ``scripts/ir_hot_spots.py --before-list``
holds the 18 hot spots of release 1.0 (``runs/release_3/``) to that run's bars: all are
cleared (``runs/release_4/ir_hot_spots_efa_part.txt``). The worst tiles rose, though. The
VSS tile at 165,115 and the VDD tile at 140,115 (1.566 mV) lie in the rows above the
partition's last M6 strap, where the listed tiles of 1a27344 had put a strap every 1.4 um over
the whole band and the query puts one pair over each large cell. Straps over every cell of drive
8 and more as well left the band's worst tile at 1.976 mV and cost the top its setup margin
(``runs/release_4.rst``), so they were not kept.

The sign-off command, which now counts each partition at its own run's power, gives the top
1.616% on VDD and 2.001% on VSS at 1x (limit 2.08%). It draws each partition's current at the
node nearest the partition's centre, and the worst drop of both rails lies there (14.0 mV at
``gen_part[0]`` on VSS). The project's check, below, spreads the partition's current over its
supply pins.

Host leaves spread, commit 72b8e01
==================================

The two tiles that stayed over the bar at commit 2326bf0 hold leaf buffers of the host's
register tree. The host units are packed along the south edge of the spine under column 0,
over 90% of the rows in a 10 um window, while the spine's upper half there is nearly empty, and
each leaf buffer draws about 22 uW at 1x, the most of any cell there. In trials on the routed
database of 2326bf0, lossless M1 and M2 rails took those tiles under 1.1 mV, and lossless M5 or
a lossless M5 to M8 stack took them only to about 1.8 and 1.6 mV, so the rails beside the leaves
carried most of the drop. The earlier note that blamed the result stream's port buffers beside
them was wrong.

The top's tree stage now moves each buffer of the register taps' trees whose 10 um by 10-row
window is over 85% full to the nearest place under 80% full, within 10 um and 5 um or more
from the other buffers (``flow/leaf_spreading.tcl``), after its repairs and before the clock
cell supply step. In the release run of commit 72b8e01 (``runs/release_3.rst``) 23 of 89
buffers moved.

.. list-table:: Worst drop per rail at 1.25x, release runs
   :header-rows: 1

   * - level, rail
     - b7c3106
     - 2326bf0
     - 72b8e01
   * - partition VDD, VSS
     - 0.351%, 0.326%
     - 0.241%, 0.239%
     - 0.241%, 0.239%
   * - top VDD, VSS
     - 0.527%, 0.909%
     - 0.419%, 0.514%
     - 0.392%, 0.515%
   * - both levels VDD, VSS
     - 0.879%, 1.235%
     - 0.659%, 0.753%
     - 0.633%, 0.754%

All 42 hot spots of release 1.0 are cleared against that run's bars: 18 in the partition, 13
top VDD and 11 top VSS. The host tiles 80,130 and 75,125 fell from 3.210 and 3.121 mV at
b7c3106 and 2.869 and 2.859 mV at 2326bf0 to 2.289 and 2.217 mV. The top's worst VDD tile is
now 315,125 at 2.747 mV, a leaf of column 1's register tap. The lists are in
``runs/release_3/``.

Hot spots cleared, commit 2326bf0
=================================

Two fixes clear the hot spots of release 1.0. In both levels the tree stage moves the large
clock cells off shared rails, centres them under an M5 strap pair and draws short M5 straps
over each (``flow/clock_supply.tcl``). At the top the M7 straps over the partitions stand each
net every 1.8 um, and every 5.4 um over partition 0, where the host wires climb on M7. They
stood every 10.8 um, and with M7 made lossless in a trial the far column's VSS pins fell from
6.4 to 4.0 mV, so M7 set most of that drop.

The release run of commit 2326bf0 (``runs/release_2.rst``) gives at 1.25 times the load
partition VDD 0.241% and VSS 0.239%, top VDD 0.419% and VSS 0.514%, and both levels 0.659% and
0.753%. ``scripts/ir_hot_spots.py --before`` holds each hot spot of release 1.0 to the bar of
that run and lists its drop before and after, in ``runs/release_2/``. All 18 partition hot
spots and all 11 top VSS hot spots are cleared, and 11 of the 13 top VDD hot spots. The tiles
80,130 and 75,125 of the host's register tree stay over the bar (2.869 and 2.859 mV against
2.839 mV, from 3.210 and 3.121 mV). The section above clears them.

Release 1.0, commit b7c3106
===========================

The release run (``runs/release_1.rst``) solved both levels with the activity simulated on
their own final netlists (100% of pins annotated at both levels). Power at 1x is 58.9 mW a
partition (cells 34.9 mW, SRAMs 24.0 mW) and 481.9 mW in all (the top's own cells 10.3 mW).

.. list-table:: Worst drop per rail at 1.25x, commit b7c3106 (7046325 in brackets)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - partition
     - 2.460 mV, 0.351% (0.296%)
     - 2.281 mV, 0.326% (0.280%)
     - 0.40%
   * - top
     - 3.691 mV, 0.527% (0.507%)
     - 6.362 mV, 0.909% (0.917%)
     - 2.60%
   * - both levels
     - 0.879% (0.803%)
     - 1.235% (1.197%)
     - 3%

``scripts/ir_hot_spots.py`` applies the rule under `Hot spots`_ to the run's voltage files.
The bars and lists below are its output on the release run, and "before" is the same tile in
the run of commit 7046325.

.. list-table:: Tiles at 1.25x, commit b7c3106 (mV)
   :header-rows: 1

   * - level, rail
     - tiles
     - median
     - 99th percentile
     - 3 x median
     - bar
     - hot spots
   * - partition VDD
     - 821
     - 0.581
     - 1.704
     - 1.744
     - 1.744
     - 9
   * - partition VSS
     - 821
     - 0.581
     - 1.782
     - 1.744
     - 1.782
     - 9
   * - top VDD
     - 1213
     - 0.756
     - 2.839
     - 2.269
     - 2.839
     - 13
   * - top VSS
     - 1059
     - 0.887
     - 3.681
     - 2.662
     - 3.681
     - 11

.. list-table:: Hot spots of the release run (drops at 1.25x in mV, tiles by their south-west corner)
   :header-rows: 1

   * - level, rail
     - tile (um) or partition
     - drop, b7c3106
     - before, 7046325
     - worst pin
   * - partition VDD
     - 35,100 / 165,105 / 125,45 / 95,100 / 165,75 / 150,50 / 50,115 / 60,95 / 60,85
     - 2.460 / 2.262 / 2.086 / 2.026 / 1.971 / 1.924 / 1.865 / 1.861 / 1.765
     - 1.211 / 0.799 / 0.594 / 1.314 / 1.271 / 0.992 / 1.196 / 1.475 / 1.027
     - the tree's level-4 SLVT buffers (``clkbuf_4_*``), a leaf and a level-2 buffer
   * - partition VSS
     - 35,100 / 165,105 / 60,95 / 100,25 / 5,40 / 50,40 / 95,100 / 125,45 / 165,75
     - 2.281 / 2.244 / 2.210 / 2.167 / 2.116 / 2.105 / 2.094 / 1.988 / 1.866
     - 1.044 / 0.826 / 1.757 / 1.209 / 0.935 / 1.719 / 1.581 / 0.641 / 1.201
     - the same level-4 buffers and two leaves
   * - top VDD
     - 415,140 / partitions 3, 2, 1, 0, 4, 5 / 80,130 / 75,125 / 85,130 / 70,130 / 315,125 / 60,130
     - 3.691 / 3.270, 3.259, 3.179, 3.161, 3.056, 3.044 / 3.210 / 3.121 / 3.061 / 3.039 / 2.974 /
       2.932
     - 3.552 / 3.301, 3.289, 3.209, 3.191, 3.085, 3.072 / 2.602 / 2.631 / 2.734 / 2.759 / 2.930 /
       2.151
     - the trunk's middle buffer, the partitions' supply pins, the leaves of the host's register
       tap (now SLVT) and column 1's register leaf
   * - top VSS
     - partitions 6, 7, 4, 2, 0, 5, 3, 1 / 5,0 / 315,125 / 0,0
     - 6.362, 6.122, 5.099, 5.050, 5.024, 4.787, 4.751, 4.699 / 3.958 / 3.938 / 3.726
     - 6.421, 6.180, 5.146, 5.098, 5.071, 4.833, 4.796, 4.742 / 3.985 / 4.061 / 3.754
     - the partitions' supply pins (the far column worst), the trunk's root, column 1's
       register leaf, a filler at the die's corner

These hot spots are not cleared locally. The SLVT clock tree of this release draws its current
at its buffers, so the partition's worst tiles moved from repair buffers and one leaf onto the
level-4 buffers of the tree, whose drop doubled. The top's worst VSS nodes stay at the far
column's supply pins, which the east corner bumps would relieve but which break the 50 um
array (see below). Spreading the partition's level-4 buffers and short M5 straps over their
tiles are the next fixes. Every rail is far within its share.

Final databases of commit 7046325
=================================

The flow run with the grid changes below, with the activity simulated on its own final
netlists (100% of the top's pins annotated), gives at 1.25 times the load:

.. list-table:: Worst drop per rail at 1.25x, commit 7046325 (1a27344 in brackets)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - partition
     - 0.296% (0.300%)
     - 0.280% (0.360%)
     - 0.40%
   * - top
     - 0.507% (0.692%)
     - 0.917% (0.932%)
     - 2.60%
   * - both levels
     - 0.803% (0.992%)
     - 1.197% (1.293%)
     - 3%

The partition's worst tiles moved with its placement: the short M5 straps stand over the tiles
of commit 1a27344, while the new worst tiles (165, 115 and 90, 95) hold repair buffers and a
leaf clock buffer elsewhere. At the top the spine under column 0 is cleared (its tiles no
longer reach the worst five), the new worst VDD tile holds the trunk's middle buffer
(415, 140, 3.552 mV), and the VSS pins of the far column's partitions stay the worst (6.421 and
6.180 mV), since the east corner bumps were left out. Listing the tiles of this run against the
rule and clearing them in turn is still open; the tables below are those of the trial on
1a27344.

Hot spots
=========

The drop of a rail is mapped on 5 um tiles, and a tile takes the worst drop of the cell pins
in it. At the top each partition counts as one tile, whose drop is that of the worst node on
its supply pins. A tile is a hot spot when its drop is above the 99th percentile of its rail's
tiles at its level and above three times that rail's median tile. The worst tile of each rail
at each level is always a hot spot.

The numbers come from the tiles of commit 1a27344. In the partition the 95th percentile lies
at 2.8 times the median on both rails, which is where the ordinary dense logic ends, so a hot
spot must be above three times the median. The 99th percentile is higher than that at both
levels, so it sets the bar. A fix is judged against the bar of the run before it, which is
held while the fixes are made, and the bars are drawn again from each full flow run.

.. list-table:: Tiles at 1.25x, commit 1a27344 (mV)
   :header-rows: 1

   * - level, rail
     - tiles
     - median
     - 95th percentile
     - 99th percentile
     - 3 x median
     - bar
     - hot spots
   * - partition VDD
     - 821
     - 0.599
     - 1.665
     - 1.926
     - 1.796
     - 1.926
     - 9
   * - partition VSS
     - 821
     - 0.596
     - 1.651
     - 1.951
     - 1.789
     - 1.951
     - 9
   * - top VDD
     - 1213
     - 0.780
     - 2.819
     - 3.962
     - 2.340
     - 3.962
     - 13
   * - top VSS
     - 1059
     - 0.935
     - 3.282
     - 4.919
     - 2.805
     - 4.919
     - 11

The lists below apply this rule to the voltage files of the runs. ``scripts/ir_drop_report.py``
still writes the ten worst tiles of each rail beside its maps.

The figures after the fixes are estimates, with every fix below in place. For them we removed
the supply wiring from copies of the final databases of commit 1a27344, rebuilt it with the grid
scripts of the working tree (``flow/power_grid.tcl``, ``flow/top_power_grid.tcl``), and ran the
IR script on them with the settings of ``make check-ir``. Placement and routing are those of
commit 1a27344, so the new straps sit over the old cells and wires. The top's analysis uses the
partition abstract of that commit, without the two new M6 pins. The flow has not been rerun with
the new grids.

Partition
=========

Final database of commit 0cb60ba, which the top of commit 1a27344 holds. 58.8 mW at 1x (cells
34.8 mW, SRAMs 24.0 mW).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at 1.25x, commit 0cb60ba
     - after the fixes (estimate)
     - share
   * - VDD
     - 2.100 mV (0.300%)
     - 1.895 mV (0.271%)
     - 0.40%
   * - VSS
     - 2.521 mV (0.360%)
     - 1.915 mV (0.274%)
     - 0.40%

Tiles are named by their south-west corner in the partition's coordinates. The cell share is
the area of the cells in the tile over its area (the partition averages 53%). The strap
distances run from the tile's worst pin to the nearest M5 and M6 strap of its rail.

.. list-table:: Partition hot spots (drops at 1.25x in mV)
   :header-rows: 1

   * - rail
     - tile (um)
     - before
     - after (estimate)
     - in the tile
     - cells
     - M5, M6 strap (um)
     - fix
   * - VDD
     - 140, 115
     - 2.100
     - 1.325
     - leaf buffer clkbuf_leaf_141 (BUFx12f), rebuffer2101, accumulators
     - 62%
     - 0.86, 0.99
     - north band straps
   * - VDD
     - 130, 115
     - 2.084
     - 1.302
     - clkbuf_leaf_139 (BUFx12f)
     - 70%
     - 1.05, 0.99
     - north band straps
   * - VDD
     - 75, 90
     - 2.045
     - 1.030
     - clkbuf_leaf_23 (BUFx12f), north of the SRAM cluster
     - 67%
     - 1.37, 1.71
     - straps
   * - VDD
     - 45, 50
     - 2.026
     - 1.060
     - address drivers rebuffer505 and rebuffer507 (BUFx8) in the channel of SRAM column 2
     - 17%
     - 1.28, 0.45
     - channel straps
   * - VDD
     - 150, 115
     - 1.997
     - 1.226
     - clkbuf_leaf_144 (BUFx12f)
     - 68%
     - 1.13, 2.61
     - north band straps
   * - VDD
     - 50, 50
     - 1.971
     - 1.207
     - clkbuf_leaf_9 (BUFx12f) in the channel of SRAM column 2
     - 15%
     - 1.19, 0.45
     - channel straps
   * - VDD
     - 70, 40
     - 1.945
     - 1.186
     - clkbuf_leaf_62 and clkbuf_leaf_63 (BUFx12f) at the seam of the SRAM rows
     - 35%
     - 0.38, 1.71
     - seam M6 pair, channel straps
   * - VDD
     - 150, 45
     - 1.942
     - 1.092
     - clkbuf_4_10 and clkbuf_leaf_95 (BUFx12f), Newtonian unit
     - 54%
     - 1.28, 2.61
     - straps
   * - VDD
     - 140, 110
     - 1.931
     - 0.922
     - clkbuf_leaf_142 (BUFx12f)
     - 63%
     - 1.39, 2.07
     - north band straps
   * - VSS
     - 50, 40
     - 2.521
     - 1.875
     - clkbuf_leaf_5 and clkbuf_leaf_6 (BUFx12f) at the seam, on one shared rail
     - 14%
     - 0.29, 1.59
     - seam M6 pair, channel straps
   * - VSS
     - 150, 110
     - 2.325
     - 1.471
     - clkbuf_4_15 and clkbuf_leaf_143 (BUFx12f)
     - 61%
     - 0.87, 1.11
     - north band straps
   * - VSS
     - 150, 115
     - 2.282
     - 1.163
     - clkbuf_leaf_144 (BUFx12f)
     - 68%
     - 1.32, 2.67
     - north band straps
   * - VSS
     - 140, 115
     - 2.107
     - 1.269
     - rebuffer2101, clkbuf_leaf_141 (BUFx12f)
     - 62%
     - 1.05, 1.11
     - north band straps
   * - VSS
     - 155, 45
     - 2.046
     - 1.107
     - clkbuf_4_10 and clkbuf_leaf_93 (BUFx12f)
     - 65%
     - 1.17, 1.11
     - straps
   * - VSS
     - 100, 20
     - 1.992
     - 1.110
     - clkbuf_4_7 (BUFx12f), east of the SRAM cluster
     - 69%
     - 1.32, 2.67
     - straps
   * - VSS
     - 75, 90
     - 1.979
     - 1.195
     - clkbuf_leaf_23 (BUFx12f)
     - 67%
     - 1.17, 1.59
     - straps
   * - VSS
     - 5, 40
     - 1.966
     - 1.820
     - clkbuf_leaf_0 and clkbuf_leaf_1 (BUFx12f) at the seam, on one shared rail
     - 3%
     - 0.13, 1.59
     - seam M6 pair
   * - VSS
     - 150, 45
     - 1.957
     - 1.238
     - clkbuf_4_10 and clkbuf_leaf_95 (BUFx12f)
     - 54%
     - 1.23, 1.11
     - straps

Every partition hot spot holds a leaf or tree clock buffer (BUFx12f) or a pair of large
address drivers. The drop is set by the thin M1 and M2 rails and the via stacks between such a
cell and the nearest M5 strap, and by the M5 strap's run to an M6 strap. Two patterns recur:

- The north band (130 to 155 um, 110 to 120 um) holds the accumulators beside the result pins
  and their leaf buffers, at 61 to 70% cell share.
- Both SRAM rows have their clock pins at the seam between the rows (43.2 um), so each
  channel gets two leaf buffers in the abutting rows there. In the channels of SRAM columns 0
  and 2 they share one VSS rail, and an M5 strap already stands within 0.3 um of them.

We fixed them with the grid:

- Short M5 straps halfway between the grid's own, over six listed areas that hold the hot
  tiles, each between the M6 straps of its net just south and north of the area. There are
  18 pairs, 378 um of strap in all. The last ones end 2.7 um below the north edge, clear of the
  pin band, and none stands over an SRAM or its halo.
- One more pair of M6 straps along the seam of the SRAM rows, across the whole partition. Like
  the other M6 straps it is a pair of supply pins, which the top's M7 straps reach with the
  cuts they already make at every M6 pin.

The M5 straps were placed by tile from this run, because the clock buffers are placed after
the grid. A grid change moves placement and the tree, so the next run will have hot spots
elsewhere. At the channel of SRAM column 0 an extra M5 strap changed nothing, and only the
seam pair helped (1.966 to 1.820 mV). Moving one of each pair of seam buffers a few rows away
from the other is the lasting fix there.

Global routing of the partition's netlist on the new grid (the router's own estimate, not
routed in detail) gives these costs. Routing resources drop by 0.5% on M5 and 0.8% on M6,
and by 0.2% on M3 and M4, where the stacks' pads stand. The seam pair takes about 13 M6 tracks
(42.8 to 43.5 um) across the partition. The first routes overflowed on 4,045 tracks, against
3,964 before, and both reached zero. The tightest area stays at the mouth of the channel of
SRAM column 3 at the seam, 116% of what detailed routing can fill against 114% before.

Top
===

Final database of commit 1a27344, fed from the bumps (50 um pitch, VSS half a pitch from VDD).
482 mW at 1x: the top's own cells 11.5 mW and each partition at its own figure above. The top's
activity comes from the workload run on the top's netlist of commit 55d7a30, before the ECO
stage; 99.1% of the pins are annotated, and the cells that the ECO added (413 hold buffers, one
port buffer) take the default activity.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at 1.25x, commit 1a27344
     - after the fixes (estimate)
     - share
     - both levels, before and after (limit 3%)
   * - VDD
     - 4.845 mV (0.692%)
     - 3.909 mV (0.558%)
     - 2.60%
     - 0.992%, 0.829%
   * - VSS
     - 6.526 mV (0.932%)
     - 5.264 mV (0.752%)
     - 2.60%
     - 1.293%, 1.026%

The clock buffers counted in a tile are those of the top's own trees. The bump distance runs
from the tile's worst pin to the nearest bump of its rail. For a partition it is given from
the point of its outline farthest from a bump of its rail, since the solver reports the
partition's worst node without its place.

.. list-table:: Top hot spots (drops at 1.25x in mV)
   :header-rows: 1

   * - rail
     - tile (um)
     - before
     - after (estimate)
     - in the tile
     - cells
     - bump (um)
     - fix
   * - VDD
     - 55, 130
     - 4.845
     - 2.931
     - clkbuf_3_0, clkbuf_leaf_5 and clkbuf_leaf_6 of the host's register tree (BUFx12f)
     - 90%
     - 16.0
     - host spine straps
   * - VDD
     - 85, 125
     - 4.552
     - 3.281
     - clkbuf_leaf_17 and clkbuf_leaf_21 (BUFx12f)
     - 68%
     - 28.1
     - host spine straps
   * - VDD
     - 75, 125
     - 4.544
     - 2.980
     - clkbuf_leaf_13 and clkbuf_leaf_14 (BUFx12f)
     - 70%
     - 20.2
     - host spine straps
   * - VDD
     - 75, 130
     - 4.541
     - 3.062
     - clkbuf_leaf_13 and clkbuf_leaf_15 (BUFx12f), a BUFx8 of a gated tree
     - 95%
     - 24.0
     - host spine straps
   * - VDD
     - 80, 130
     - 4.484
     - 3.207
     - clkbuf_leaf_15 and clkbuf_leaf_16 (BUFx12f), two BUFx8 of a gated tree
     - 94%
     - 25.0
     - host spine straps
   * - VDD
     - 50, 130
     - 4.405
     - 2.727
     - clkbuf_3_0, clkbuf_leaf_3 and clkbuf_leaf_4 (BUFx12f)
     - 90%
     - 17.0
     - host spine straps
   * - VDD
     - 85, 130
     - 4.287
     - 3.220
     - clkbuf_3_2 and clkbuf_leaf_19 (BUFx12f), a BUFx8 of a gated tree
     - 97%
     - 29.6
     - host spine straps
   * - VDD
     - 115, 135
     - 4.195
     - 2.720
     - clkbuf_1_1_0 of the register tree, five more BUFx12f and two smaller buffers of the
       gated trees
     - 95%
     - 21.9
     - host spine straps
   * - VDD
     - 90, 125
     - 4.195
     - 3.020
     - clkbuf_leaf_21 (BUFx12f)
     - 71%
     - 24.8
     - host spine straps
   * - VDD
     - 105, 140
     - 4.150
     - 3.177
     - the column-0 tap: clk_trunk_0, clk_partition_tap_0, clk_local_registers_0,
       clk_local_gates_0 (BUFx12f), 13 BUFx4 delay pads and two more BUFx12f
     - 93%
     - 25.0
     - host spine straps
   * - VDD
     - 70, 125
     - 4.132
     - 2.680
     - clkbuf_leaf_11 and clkbuf_leaf_13 (BUFx12f)
     - 72%
     - 18.7
     - host spine straps
   * - VDD
     - 80, 135
     - 4.027
     - 2.959
     - clkbuf_1_0_0 and clkbuf_leaf_18 (BUFx12f), four buffers of the TCK tree
     - 94%
     - 29.7
     - host spine straps
   * - VDD
     - 65, 130
     - 3.964
     - 2.721
     - clkbuf_3_1, clkbuf_leaf_9 and clkbuf_leaf_10 (BUFx12f)
     - 91%
     - 18.8
     - host spine straps
   * - VSS
     - partition 6 pins
     - 6.526
     - not cleared
     - the far column, lower row, against the east edge
     - 
     - 53.7
     - not cleared (east corner bumps, trial only)
   * - VSS
     - partition 7 pins
     - 6.280
     - not cleared
     - the far column, upper row, against the east edge
     - 
     - 53.7
     - not cleared (east corner bumps, trial only)
   * - VSS
     - partition 4 pins
     - 5.265
     - 5.264
     - lower row
     - 
     - 46.0
     - not cleared
   * - VSS
     - partition 2 pins
     - 5.220
     - 5.220
     - lower row
     - 
     - 46.0
     - not cleared
   * - VSS
     - partition 0 pins
     - 5.195
     - 5.195
     - lower row
     - 
     - 47.3
     - not cleared
   * - VSS
     - 60, 125
     - 5.115
     - 3.206
     - clkbuf_leaf_8 (BUFx12f)
     - 67%
     - 26.3
     - host spine straps
   * - VSS
     - 75, 125
     - 5.103
     - 3.090
     - clkbuf_leaf_13 and clkbuf_leaf_14 (BUFx12f)
     - 70%
     - 15.0
     - host spine straps
   * - VSS
     - 55, 130
     - 5.050
     - 3.318
     - clkbuf_3_0, clkbuf_leaf_5 and clkbuf_leaf_6 (BUFx12f)
     - 90%
     - 20.7
     - host spine straps
   * - VSS
     - partition 5 pins
     - 4.946
     - 4.945
     - upper row
     - 
     - 46.0
     - not cleared
   * - VSS
     - 50, 130
     - 4.928
     - 3.230
     - clkbuf_3_0, clkbuf_leaf_3 and clkbuf_leaf_4 (BUFx12f)
     - 90%
     - 19.5
     - host spine straps
   * - VSS
     - 55, 125
     - 4.926
     - 3.206
     - port and repair buffers at partition 0's pin edge
     - 68%
     - 25.1
     - host spine straps

Host spine
----------

The top's VDD hot spots, and its hot VSS tiles in the spine, are the clock tree of the host's
registers (``clk_local_registers_0``). All but three of its 58 buffers are BUFx12f, and 27 of
them stand between 44 and 94 um in x and 127 and 137 um in y, the southern third of the spine
under column 0. The tiles (50, 130), (55, 130) and (65, 130) hold three BUFx12f of that tree
each, and (70, 125), (75, 125), (75, 130), (80, 130), (80, 135), (85, 125) and (85, 130) two
each. The column-0 tap at (105, 140) holds 19 clock buffers. The roots of the result buffer's
gated trees put 16 and 18 clock buffers into (120, 135) and (125, 135), but these trees are
mostly gated off in the workload and drop less. Spreading the register tree's leaf buffers is
the fix that the clock tree can make.

The drop there lies more in the rails and in the via stacks below M8 than in the mesh. With
every M5 to M8 stack given the full height of cuts, the worst tile fell from 4.845 to
3.531 mV. We
gave the spine under column 0 a second set of M5 straps halfway between the first (72 pairs,
from 12.45 to 204.15 um in x over the spine's height). This doubles the stacks to M8 and halves
the rails' run to a strap, and brings the worst VDD tile there to 3.281 mV. The new worst VDD
tile of the top is (310, 140), the column-1 tap (clk_trunk_1 and its pads), at 3.909 mV, as
before the fix and under the bar.

The new straps take M5 tracks only. Each pair blocks about 9.5 of the 56 M5 tracks in its 2.7
um, which brings the straps' share of M5 under column 0 from 17% to 34%. M5 wiring there used 16
to 39% of the tracks at commit 1a27344, the most near partition 0's pins. The new stacks' pads
on M6 stand on the M6 tracks under the M8 straps that the first set's pads already break every
2.7 um, and no M7 strap is added. Global routing of the top's netlist on the new grid cuts
routing resources by 2.9% on M5, 1.1% on M3 and M4, 0.4% on M6 and under 0.1% on M7 over the
whole die. The first routes overflowed on 52,926 tracks against 49,526, the router needed one
more pass, and both ended without overflow, with 1.3% of the die above what detailed routing can
fill against 1.2%.

East edge
---------

Each rail's bumps are centred on the die, so VDD has a column 12 um from each side edge and a
row 16 um from the south and north edges, while VSS, half a pitch away, keeps 37 um from the
side edges and 41 um from the south and north edges. The far column's partitions reach the
east edge, where the corner of each is 54 um from a VSS bump (47 um at the west corners,
where the west channel keeps partitions 0 and 1 10 um in). The east column's VSS pins were the
worst of the top.

In a trial on a grid rebuilt on the database of commit 1a27344, a VSS bump in the east VDD
column, in the first and the last VSS row (812.344, 40.805 and 812.344, 240.805), took
partitions 6 and 7 to 4.831 and 4.525 mV. A VSS bump in every VSS row of that column gave 4.826
and 4.499 mV, no better. Each such bump stands 25 um from the VDD bumps above and below it,
closer than the 35 um between neighbours of the regular 50 um array that the bump plan
follows, so we did not put it into the flow until the package's rules allow it. Partitions 6
and 7 stay on the list of hot spots that are not cleared.

Turning VDD bumps of the east column into VSS bumps instead lowered VSS but raised VDD at
partitions 6 and 7 from 2.7 mV to between 4.9 and 8.0 mV, so no bump changes rail.

Not cleared
-----------

The VSS pins of partitions 0, 2, 4 and 5 stay just above the bar (4.945 to 5.264 mV against
4.919 mV). Their drop comes from the 41 um between the VSS bumps and the south and north
edges, along the whole die. VSS bumps along those edges clear them: one in the VDD edge row at
every second VSS column and the two east corner bumps (18 in all) put every partition's VSS
pins at 3.8 to 4.6 mV and the top's worst VSS at 0.656%, and one at every VSS column (37 in
all) at 3.2 to 3.7 mV. Both change the bump plan along two whole edges with bumps 25 um from VDD
bumps, so we left them out until the package's rules are known.

Changes tried and not kept
--------------------------

- M8 and M9 can take no more straps. The 1.6 um straps with the 1 um spacing of wide metal
  fill the 5.2 um pitch, and the kit allows 2 um at most. Straps of 2 um at a 6 um pitch raised
  the host spine's worst VDD tile to 5.024 mV and its worst VSS tiles to 5.95 to 6.46 mV, as
  fewer M8 straps cross the M5 straps.
- Denser M8 to M9 cuts (16 by 16 at a 98 nm pitch, against 14 by 14 at 114 nm) moved no drop
  by more than 0.05 mV.
- Four rows of cuts in every M5 to M8 stack brought the worst VDD tile to 4.287 mV, and full
  stacks to 3.531 mV. Each extra row takes one more M6 track under every M8 strap in the
  spine, where M6 wiring used 70 to 84% of the tracks beside partition 0's pins, so we kept
  two rows.
- In the partition, M6 straps at half the pitch everywhere gave 1.994 and 2.349 mV, and M5
  straps at half the pitch everywhere 1.429 and 2.059 mV. The short straps over the hot tiles
  reach the same drops there for a small part of the tracks.

Grid rules
==========

We checked the cut pitches that the grid scripts set against the kit's DRC deck and the cuts
that pdngen made:

- The top's M5 to M8 stacks (two rows at a 78 nm pitch) have V5, V6 and V7 cuts 46 nm apart.
  The deck asks 33 nm for V5 and 45 nm for V6 and V7. The technology LEF asks only 34 nm for
  V6, and without the cut pitch pdngen set V6 cuts 34 nm apart in both grids, as the script
  says.
- The partitions' M6 to M7 cuts (a pitch of 340 by 80 nm) are 308 and 48 nm apart.
- The M8 to M9 cuts (114 nm pitch) are 74 nm apart with 20 nm of enclosure on two opposite
  sides, against 57 nm and 20 nm in the deck. The script says that denser arrays break the
  kit's rules. pdngen's default array (98 nm pitch, 58 nm apart) meets the spacing and
  enclosure rules as we read them, and we ran no DRC on it, so that note stays unconfirmed.
- The new straps and stacks use the grid's own widths, spacings and vias.

No DRC was run on the rebuilt grids.
