================================
Tomintoul-EFA: integration notes
================================

``efa_top`` is one hard macro of 824.688 x 281.61 um in ASAP7. It holds eight placements of
the hardened partition ``efa_part`` in two rows of four, the lower row in R0 and the upper
row mirrored about the x axis, and a 29.97 um spine between the rows with the stream units,
the register file, the table loader, the memory BIST and the TAP. The core clock is
0.941 ns (1.063 GHz), and the AXI4-Lite clock is made inside the block at half that rate.
Signal pins stand on the south and north edges on M7 and on the west edge on M6. Power
comes from bumps over the whole outline onto the block's M9 straps.

Release 1.3 (commit a345162) delivers the base layout of design 0x0EFA02. Both levels give
``SIGNOFF PASS`` at the release bars from a clean checkout, and the project's own checks pass
(``runs/release_7.rst``). The clock, port and power figures of the top below are from that
run. Where a figure comes from an earlier release, the release is named, and the partition's
layout and figures are those of release 1.2 (``runs/release_5.rst``).

Outline
=======

Coordinates are in um from the die's lower left corner, from the final database of the
release (the outline is unchanged since commit 1a27344).

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
   * - die
     - 0 to 824.688
     - 0 to 281.610
   * - lower row, partitions 0, 2, 4, 6 (R0)
     - from 9.984, 216.144, 422.304 and 628.464, each 196.182 wide
     - 2.160 to 125.820
   * - spine
     - 0 to 824.688
     - 125.820 to 155.790
   * - upper row, partitions 1, 3, 5, 7 (MX)
     - as the lower row
     - 155.790 to 279.450

The west channel, x = 0 to 9.984 beside the lower row, holds the clock's root. The channels
between columns are 9.978 um wide, and 2.16 um separate the partitions from the north and
south edges. Standard cells stand only in the spine and the west channel.

Pins
====

Signal pins are 0.032 x 0.070 um shapes on the die edge, placed by
``flow/top_floorplan.tcl``. On the south and north edges they sit on M7 at a step of 0.384 um
(six M7 tracks), and on the west edge on M6 at a step of 0.70 to 0.77 um. Positions are pin
centres in the final database of the release. The bits of a bus follow in order, lowest
first, from west to east or from south to north.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - position (um)
   * - ``clk``, ``rst_n``, ``axi_rst_n``
     - south, M7
     - x = 4.624, 5.008 and 5.392, in the west channel
   * - ``s_valid``, ``s_ready``, ``s_last``, ``s_data``
     - south, M7
     - x = 10.960 to 60.880 (``s_data[0]`` at 12.112)
   * - ``m_valid``, ``m_ready``, ``m_last``, ``m_data``
     - south, M7
     - x = 61.264 to 111.184 (``m_data[0]`` at 62.416)
   * - ``axi_*``, including ``axi_phase``, in name order
     - south, M7
     - x = 111.568 to 152.272
   * - scan data of the partitions
     - south for even, north for odd partitions, M7
     - see `Scan`_
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``scan_en``, ``test_mode``
     - west, M6
     - y = 126.800 to 131.856, in that order
   * - ``scan_in[120]`` to ``scan_in[135]`` and ``scan_out[120]`` to ``scan_out[135]``,
       in pairs
     - west, M6
     - y = 132.560 to 154.768

The host pins lie under partition 0, and the top carries their wires on M7 over it up to the
spine. No pin stands on the east edge. ``VDD`` and ``VSS`` have no signal pins and are described
under `Power`_.

Clock
=====

``clk`` enters at x = 4.624 on the south edge. The block's clock trunk of SLVT BUFx12f rises
about 140 um up the west channel, runs east along the spine to the middle of the array and
branches there to each half and each column, so that every column is reached through the same
buffers and about the same length of wire. ``axi_clk`` is
``clk`` through a clock gate that opens every other cycle, and ``axi_phase`` is high in the
core cycle that ends on an ``axi_clk`` rising edge. The host drives and samples AXI4-Lite on
``clk`` with ``axi_phase`` as its enable, as the interface notes describe. ``tck`` enters
on the west edge and is asynchronous to both.

We count every port budget from the mean clock arrival at the block's own registers (a
reference register next to the mean), not from the clock pin. The table gives
that mean, midway between early and late arrival, with the early and late arrival that the
hand-off SDC gives, from the release run. In scan shift ``clk`` arrives within 0.6 ps of its
functional figures.

.. list-table::
   :header-rows: 1

   * - clock, modes
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - largest offset of a port register from the mean (SS, TT, FF)
   * - ``clk``, func and bist
     - 485.3 (451.2 to 519.4)
     - 402.5 (375.4 to 429.6)
     - 359.5 (336.0 to 383.0)
     - 17.6, 11.8, 10.4 ps
   * - ``axi_clk``, func and bist
     - 505.4 (471.4 to 539.4)
     - 414.4 (387.3 to 441.4)
     - 366.0 (342.6 to 389.4)
     - 0.9, 0.9, 1.0 ps
   * - ``tck``, every mode
     - 78.7 (72.9 to 84.4)
     - 57.7 (53.3 to 62.1)
     - 46.6 (43.1 to 50.0)
     - 42.4, 30.1, 23.2 ps (``tdo`` on the falling edge)

The tolerance that the budgets assume is the limit of sign-off's port skew check, 47.05 ps
(5% of the period) for ``clk``, 94.1 ps for ``axi_clk`` and 2 ns for ``tck``, and the table's
last column is what the block uses of it. The project's own arrival check on the same
database (late arrivals at SS) puts the latest core register 531.2 ps after the pin against
the 600 ps target, the latest AXI register at 517.3 ps against 715 ps, and the skew across the
array at 53.8 ps against 100 ps. Partition 0 arrives about 20 ps after the far columns, because
the west trunk net takes 6.8 um of M2 beside its column buffer.

Port budgets
============

A budget is the delay outside the block, counted from the clock edge at the mean arrival
above. An external register clocked with the same latency sees the budget as given.
Where the chip clocks it earlier or later, the difference comes out of or adds to the budget.
At SS, for example, an ``s_data`` bit launched by one edge must reach its pin no later than
485.3 + 425 = 910.3 ps after that edge reaches the ``clk`` pin. Every minimum delay is 0.
An input must therefore hold its value until the mean arrival of the edge that captures it,
and an output changes no earlier than the mean arrival of the edge that launches it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum input or output delay
   * - ``s_valid``, ``s_data``, ``s_last`` in, ``s_ready`` out
     - clk
     - 425 ps
   * - ``m_ready`` in, ``m_valid``, ``m_data``, ``m_last`` out
     - clk
     - 380 ps
   * - AXI4-Lite ports
     - axi_clk
     - 941 ps (half of 1.882 ns)
   * - ``axi_phase`` out
     - clk
     - 470.5 ps (half of 0.941 ns)
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - tck (outputs from its falling edge)
     - 20 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - clk
     - 5 ns in scan shift (10 ns period), 235.25 ps in func and bist
   * - ``rst_n``, ``axi_rst_n``, ``trst_n``
     - none
     - at most 941 ps from the pin to the first register, no hold check

In scan shift the stream ports keep their 425 ps and 380 ps, and the AXI ports take half of
the 10 ns period against ``clk``. The sign-off drives every input with a BUFx4_ASAP7_75t_R
and loads every output with 4 fF.

Resets
======

The three resets are active low and asynchronous at the pins. ``rst_n`` and ``axi_rst_n``
are sampled by two-flop synchronizers, and every register of the core and AXI domains is
reset synchronously, so ``clk`` must run while they are asserted. ``trst_n`` resets the TAP
asynchronously. The paths below are read from the RTL.

.. list-table::
   :header-rows: 1

   * - reset
     - path in the block
     - minimum low
     - timing
   * - ``rst_n``
     - two flops on clk, then a register that stretches the reset to at least three cycles
     - 4 clk cycles
     - the core's reset falls at the third clk edge after ``rst_n`` falls, the last edge at
       which a stream transfer can be taken (interface notes), lasts at least three cycles,
       and ends within 6 clk cycles after ``rst_n`` rises
   * - ``axi_rst_n``
     - two flops on axi_clk. Their input is held low after a joint reset until the divider
       runs at half rate, and its release is delayed by two flops and three registers on clk
     - 4 axi_clk cycles
     - the register file's reset falls at the second axi_clk edge after ``axi_rst_n`` falls
       and ends at an axi_clk edge, the eighth or ninth clk edge after ``axi_rst_n`` rises
       (one later if a synchronizer resolves late), or later after a joint reset
   * - ``trst_n``
     - TAP: asynchronous assertion and release through two flops on tck. BIST side: two
       flops on clk
     - 4 clk cycles, so that the BIST side sees it
     - the TAP is in Test-Logic-Reset at once and leaves reset at the second tck edge after
       ``trst_n`` rises

At power-up ``rst_n`` and ``axi_rst_n`` must be asserted together for at least 16 core cycles
with ``clk`` running. The divider's phase flop has no reset of its own. While both resets are
asserted it is held high, so ``axi_clk`` runs at the core rate, the AXI domain takes its
reset, and the divider leaves the joint reset at a known phase. The two may then be released
in either order, and either may later begin while the other ends. ``trst_n`` must be asserted
at power-up as well. The bench asserts all three resets for 20 core cycles and releases
``trst_n`` after two TCK edges. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - aborts the batch and clears the partitions, stations, loader and BIST. ``s_ready`` and
       ``m_valid`` stay low. AXI stays up with ``STATUS.core_reset`` set, and writes to
       ``TABLE_Z`` and ``BIST_CTRL`` complete with SLVERR and no effect. The SRAMs keep the
       table, except a point whose ``TABLE_Z`` the reset answers with SLVERR, which is then
       undefined, and the words that an aborted BIST run has written.
   * - ``axi_rst_n``
     - clears the register file, including the table's grid index. AXI ready outputs are low.
       A running batch finishes with its copied configuration, and a new batch's first beat
       waits until the AXI domain is out of reset. ``BATCH_COUNT`` and ``J_COUNT`` are kept.
       ``axi_rst_n`` is the ARESETn of the AXI4-Lite interface and resets the host's master
       with the register file.
   * - ``trst_n``
     - returns the TAP to Test-Logic-Reset with IDCODE selected and never starts BIST. The
       core and a running BIST are left alone.

Power
=====

The block takes both rails from bumps at a 50 um pitch over the whole die, placed by
``flow/top_power_grid.tcl``. Each rail's bumps stand on a grid centred on
the die, and the VSS grid is shifted by half a pitch in x and y. The block draws no bump pads
and no V9 cuts, and the chip places them over the M9 straps of each net. Sign-off feeds each
bump at three points on every M9 strap of its net within its 16 um pad
(``signoff/efa_top.power.toml``).

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres x (um)
     - bump centres y (um)
     - bumps
   * - VDD
     - 12.344 + 50 k, k = 0 to 16 (to 812.344)
     - 15.805 + 50 j, j = 0 to 5 (to 265.805)
     - 102
   * - VSS
     - 37.344 + 50 k, k = 0 to 15 (to 787.344)
     - 40.805 + 50 j, j = 0 to 4 (to 240.805)
     - 80

M9 straps run north and south and M8 straps east and west, 1.6 um wide with VDD and VSS
alternating and each net every 5.2 um. M8 and M9 carry power only. Below them, M7 straps
(0.544 um, each net every 1.8 um, and every 5.4 um over partition 0, where the host wires
climb on M7) reach the partitions' M6 supply pins, and M5 straps every 2.7 um (1.35 um under
the host units) feed the cell rails of the spine.

The load is the bench's power-virus workload, simulated on the final netlists for its
activity, with each SRAM
set to 3 mW. Power is taken at TT (0.7 V), and we give drops as a
share of 0.7 V. The current per rail is the power over 0.7 V. Every power, current and drop
figure in this section is an estimate (see `Estimates`_).

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current per rail
     - mean current per bump (VDD, VSS)
   * - 1x
     - 480.8 mW (the top's own cells 10.48 mW, eight partitions at 58.79 mW)
     - 687 mA
     - 6.7 mA, 8.6 mA
   * - 1.25x
     - 601.0 mW
     - 859 mA
     - 8.4 mA, 10.7 mA

The project's IR script (``make check-ir``) gives the static drop at 1.25 times that load.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
     - share of the 3%
   * - partition, from its M6 pins
     - a345162
     - 2.165 mV (0.309%)
     - 2.380 mV (0.340%)
     - 0.40%
   * - top, from the bumps to the partition pins
     - a345162
     - 2.901 mV (0.414%)
     - 3.989 mV (0.570%)
     - 2.60%
   * - both levels
     - a345162
     - 0.724%
     - 0.910%
     - 3%

The worst top tiles lie at leaf buffers of the register trees in the spine, under column 0
on VDD and column 1 on VSS, and the far column's VSS pins follow at 3.48 mV. The partition's
worst tile is a repair buffer in its port band.
Maps and hot-spot lists are in ``doc/ir_drop.rst``. The chip's own grid and package drop come
on top of these figures.

The sign-off command's own IR check of the top counts each partition's own power, the
58.88 mW of the partition's sign-off run, beside the top's own 6.9 mW. At 1x it gives 1.618%
(11.3 mV) on VDD and 2.003% (14.0 mV) on VSS, against its limit of 2.08%, which is the top's
2.60% share taken back to 1x. The command puts each partition's current at one node, the grid
node nearest the partition's centre, and that is where its worst drop lies on both rails (the
node of partition 0, at x = 108.075 um). The project's script spreads each partition's current
over the partition's M6 supply pins instead, so the two sets of figures are not comparable.

Routing layers
==============

- M1 carries cell pins and rails only, at both levels.
- The partition routes signals on M2 to M6, with its signal pins on M5 along the edge that
  faces the spine and its supply pins on M6. It uses nothing above M6.
- The top routes signals on M2 to M7. Its pins are on M7 and M6 as listed, and its clock
  trunk runs on M6 and M7. M7 also carries supply straps over the partitions.
- M8 and M9 carry the power mesh only.

Every signal layer, M1 to M7, is closed over the whole block, so the chip routes no wires
across it. M8 and M9 carry the block's own supply straps.

Scan
====

The block has 136 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 119 are
the partitions' own, 15 for each partition, wired from their pins straight to the partition,
and chains 120 to 135 hold the top's flops. The lengths were traced on the final netlists of
the release by ``scripts/scan_chains.py``. Nine chains invert, so
that a flush of zeros leaves a one at their ``scan_out``. There are no lockup latches.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - inverting
   * - 15 p to 15 p + 13 of partition p
     - 428
     - no
   * - 15 p + 14 of partition p (14, 29, ... 119)
     - 415
     - yes
   * - 120 to 134
     - 378
     - no
   * - 135
     - 371
     - yes

That is 57,297 flops, and the longest chain holds 428 against the limit of 500. The scan
shift simulation flushed every chain on the final netlists of the release.

.. list-table::
   :header-rows: 1

   * - partition (chains)
     - edge
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0 (0 to 14)
     - south
     - 154.704 to 160.080
     - 161.424 to 166.800
   * - 1 (15 to 29)
     - north
     - 11.984 to 17.360
     - 198.416 to 203.792
   * - 2 and 3 (30 to 59)
     - south and north
     - 218.128 to 223.504
     - 404.560 to 409.936
   * - 4 and 5 (60 to 89)
     - south and north
     - 424.336 to 429.712
     - 610.704 to 616.080
   * - 6 and 7 (90 to 119)
     - south and north
     - 630.480 to 635.856
     - 816.912 to 822.288

Shift runs at 100 MHz (10 ns) with ``scan_en`` and ``test_mode`` both high. ``test_mode``
holds every clock gate open, the partitions' datapath gates and the AXI divider's gate
included, so the AXI registers shift on ``clk``. Both inputs are low in functional use. In
the shift mode of the release setup has +525.5 ps at SS and hold +4.4 ps at FF. Capture
(``scan_en`` low, ``test_mode`` high) is not a mode of the sign-off and is not timed, and the
equivalence checks compare the netlists only with ``scan_en`` low.

BIST and TAP
============

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register that captures
0001. It has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided, and
every code not listed selects BYPASS. TDO and ``tdo_en`` change on the falling edge of TCK,
and ``tdo_en`` is high in Shift-IR and Shift-DR, for the chip's TDO pad enable.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE, selected after Test-Logic-Reset
     - 32 bits, 0x1EFA7001 (version 1, part number 0xEFA7, manufacturer code 0)
   * - 1000
     - MBIST_CTRL
     - 1 bit, captures 0. Update-DR with 1 starts BIST
   * - 1001
     - MBIST_STATUS
     - 12 bits captured in Capture-DR: [0] busy, [1] done (the sticky ``STATUS.bist_done``),
       [2] fail (any of the 64 fail bits of the last run), [3] refused (the sticky
       ``STATUS.bist_refused``), [11:4] one bit for each partition (OR of its eight banks)
   * - 1111 and every other code
     - BYPASS
     - 1 bit, captures 0

BIST runs March C- on all 64 SRAMs at once, with a solid and then a checkerboard background,
in about 5,200 core cycles (4.9 us). It runs only with no batch open and every partition idle,
and ``s_ready`` is low meanwhile. It overwrites the correction table and clears
``STATUS.table_valid``, so the host loads the table again afterwards. The outcome of each
request that meets a batch, a table write or a reset is given in the interface notes.

From AXI4-Lite:

1. Clear ``bist_done`` and ``bist_refused`` by writing 0x50 to ``STATUS_CLEAR`` (0x014).
2. Write 1 to ``BIST_CTRL`` (0x030). The write returns SLVERR, and sets ``bist_refused``, if
   a batch is open or the core is in reset.
3. Poll ``STATUS`` (0x010) until ``bist_done`` (bit 4) is set and ``bist_busy`` (bit 3) is
   low.
4. Read ``BIST_FAIL_LO`` (0x034) for partitions 0 to 3 and ``BIST_FAIL_HI`` (0x038) for
   partitions 4 to 7. Bank b of partition p is bit 8 p + b of the pair.

From the TAP:

1. Shift 1000 into the instruction register, then shift a 1 through the data register and
   pass Update-DR.
2. Shift 1001 into the instruction register and read the 12 status bits, least significant
   first, until busy has risen and fallen again. ``done`` and ``refused`` are sticky, and only
   an AXI write or reset clears them, so a test without AXI watches ``busy``. Where
   ``refused`` rises instead, a batch was open.
3. Bits 11 to 4 give the failing partitions. The bank of a failure is read over AXI.

A TAP start during a batch is refused and flagged, and one during a core reset is lost
without a flag. On the final netlists of the release the BIST runs pass in the sign-off's
gate-level simulation, and the BIST and both TAP runs pass in the project's four-state
netlist simulations.

Spare cells and metal revisions
===============================

The block is delivered as the base layout of design 0x0EFA02, metal revision 0, which reads
``ID`` 0x0EFA0200. The sticky ``STATUS`` bit ``result_stall`` (interface notes) is part of its
RTL. Every spare cell is unused.

Both levels hold groups of spare cells for later fixes (the plan gives their content):

- The partition has 18 groups (306 cells, 36 of them flops), spread over its logic and its
  SRAM channels, in each of the eight placements.
- The top has 17 groups (289 cells, 34 flops) along the spine, from the west channel to the
  east end, clear of the clock trunk's line.
- Every register lies within 40 um (Manhattan) of a spare flop and of a group's gates, which
  ``make check-spares`` measures. ``build/LEVEL/spares.tsv`` lists every spare with its cell
  and place.

A metal-only change is made by the block's owner, not at integration. Its edits go into a
change list, and ``make metal-eco LEVEL=efa_top ECO_CHANGES=FILE`` writes the revised top to
``build/efa_top_eco``, which ``make check-metal-only`` compares with the base: every cell, its
place and every layer below M1 must be equal. A change to the partition is made the same way
with ``LEVEL=efa_part``, and its GDS then replaces the partition's in the top
(``ECO_PARTITION_GDS``). The revision needs its own sign-off configuration, with its RTL and
bench changes as patches applied to a copy, and its hand-off views are built from its own
folder and sign-off run. Revision 1 of design 0x0EFA01 was made this way, and its files
(``eco/`` and ``signoff/efa_top_eco.toml``) run at commit 9ed691b.

Estimates
=========

The SRAM macro has a typical timing view only, and its power is an estimate. These figures
rest on it and are estimates:

- Paths that start or end at an SRAM are timed at SS and FF from the typical view with 10%
  derates each way. They lie inside the partition. No port path of ``efa_top`` passes an
  SRAM, so the port budgets and clock figures above do not rest on them.
- The SRAMs take 192 mW of the 480.8 mW load (8 x 3 mW in each partition). The partition's
  sign-off run of the release gives 58.88 mW at TT, with the SRAMs' power from their Liberty,
  within 0.2% of the 58.79 mW that the IR check takes with 3 mW each.
- Every IR drop, rail current and bump current under `Power`_ follows from that load.
- BIST on the SRAMs was simulated against the project's own model of the macro.

Sign-off state
==============

Both levels pass their whole sign-off runs at the release bars in the release run of commit
a345162 (``SIGNOFF PASS``, 29 checks for the partition and 30 for the top, lock and the top's
``levels`` among them), and no miss is pending. The partition has a worst setup slack of
+23.5 ps at SS and a worst hold slack of +10.2 ps at FF over its modes. The top, with the
partitions timed by their views, has +25.8 ps of setup at SS and +4.2 ps of hold at FF (func
and bist, +4.4 ps in shift), with every port register of ``clk`` within 17.6 ps of the mean
arrival and no pin over the slew limit. The project's flat timing across both levels has
+11.4 ps of setup at SS and +10.8 ps of hold at FF, and the partition's views agree with flat
timing on every boundary path within 10.6 ps against a tolerance of 12 ps. The core clock
reaches its latest register 531.2 ps after the pin. The project's other checks pass as well:
utilization, spare coverage, scan shift and resets in four states at both levels, the BIST and
TAP runs on the top's final netlists, and IR at 1.25 times the load.

Hand-off views
==============

``make handoff`` builds the views for chip integration from the final databases of both
levels:

- the merged GDS of the top with its eight partitions
- the LEF abstract of ``efa_top``
- Liberty models of ``efa_top`` at SS, TT and FF
- the partition's Liberty models at SS, TT and FF, in the layout mode and in each test mode
- the netlists of ``efa_top`` and ``efa_part``
- SPEF for each corner
- a hand-off SDC for each mode (func, shift and bist) and each corner

The top's LEF keeps M1 to M7 closed over the block and gives the M8 and M9 straps of ``VDD``
and ``VSS`` as supply pins, so that bumps can be placed from it. The top's SPEF is sign-off's
own extraction, the one that its timing judged. The flow's extraction of the same layout puts
the core clock about 15 ps earlier at SS.

Timing views
------------

Every Liberty model comes from the timer's model writer, in a session of one corner, from
constraints without the port drivers. The writer leaves out exceptions given with
``-through`` or ``-to``, so a model may be tighter than the block.

.. list-table::
   :header-rows: 1

   * - model
     - written with
     - read by
   * - ``efa_top_CORNER.lib``
     - the layout mode, whose constraints take ``scan_en`` and ``test_mode`` as false-path
       starts, so neither pin has a timing check
     - chip integration in every mode
   * - ``efa_part_CORNER.lib``
     - the layout mode, with the test inputs free and no case analysis
     - the top's flow and the sign-off command
   * - ``efa_part_func_CORNER.lib``
     - the functional mode's constraints, with ``scan_en`` and ``test_mode`` held low
     - timing the top in func and bist (bist has the functional constraints)
   * - ``efa_part_shift_CORNER.lib``
     - the shift mode's constraints, with ``scan_en`` and ``test_mode`` held high
     - timing the top in shift

The layout-mode view of the partition does carry setup and hold checks on ``scan_en`` and
``test_mode`` against the rising edge of ``clk``, because these inputs are free while it is
written. The per-mode views hold both inputs constant by case analysis, so they have no arc on
either pin. The hand-off reads every view back: the LEF's signal pins must all have a timing
pin, and each set links as one instance of each block.

Hand-off constraints
--------------------

The hand-off SDC is plain SDC and sources nothing, one file for each mode and corner. The
block's own constraints count each budget from a register nearest the mean clock arrival,
given as the reference pin of the port delays. The hand-off file counts it from a virtual
clock (``clk_outside``, ``axi_clk_outside``, ``tck_outside``) whose early and late source
latency is the arrival of the register that sign-off counted from at that corner. Several
registers lie within a fraction of a ps of the mean, and sign-off, with its own extraction,
may take another one than the flow, so the hand-off takes sign-off's, as its constraints read
them.

Sign-off's timer does not time a port delay at a reference pin as it times one at a virtual
clock:

- An output delay counts from the reference's late arrival in a setup check and from its
  early arrival in a hold check. A virtual clock gives the opposite, so each output's maximum
  delay in the hand-off file is lower, and its minimum higher, than its budget by the
  reference's early to late spread (68.3 ps for ``clk`` at SS).
- An input delay of ``axi_clk``, whose reference path begins at the clock port, earns
  reconvergence credit for the clock path that the reference shares with the AXI registers
  (55.9 ps at SS at release 1.1). The hand-off file gives that credit to the AXI inputs in the same way.
  The inputs of ``clk`` and ``tck`` earn none.

The hand-off target applies each file alone to the final netlist and SPEF, in the open timer
that sign-off runs, and takes the worst path of every endpoint, as sign-off's own table of
endpoints (``timing/MODE/CORNER/sta.tsv`` beside its report) does. The comparison groups both
tables by one rule. An output group takes the endpoints at its ports, and an input group takes
the endpoints whose worst path starts at one of its ports. The worst setup and hold are the
figures of sign-off's report. A difference over 5 ps, or a group with a figure on one side only,
fails the target. In the release run every mode, corner and group agrees within 0.1 ps, the
scan group included. On the working tree on 2dd8cc0 the scan group's setup was 2.7 to 4.8 ps
worse than sign-off's table on the paths into the partitions' ``scan_in`` pins
(``runs/efa_top_handoff_3.rst``). We have not found the cause of that difference, and the
release run does not show it.

The timing session reads sign-off's own copy of the ASAP7 sequential views. The clock arc of the
stock clock-gate view carries a condition on its enables, and the timer gives the gate's output
no clock while ``test_mode`` holds it open. With the stock views, every register behind one of
the top's clock gates drops out of shift timing (5,740 setup endpoints at SS in the session of
``runs/efa_top_handoff_3.rst``, against the 13,768 of sign-off's table), and so does the
register that the shift budgets count from. An integrator who times the hand-off file in shift
needs a clock-gate view without that condition as well.
