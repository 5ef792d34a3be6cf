=============
Design review
=============

The plan was reviewed before any RTL by readers who had only the requirements and the
plan, and later a second time from the same two documents. Each finding below was shown
with a concrete failing case. The fix is in the specification (``doc/plan.rst``) or the
interface notes. The last column names the bench run (``+test=NAME`` of
``designs/efa_top.json``), flow run or script that covers the case. Every bench run named
here passes on the RTL; items marked "not built yet" have no test so far.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Partitions have no identity, so a load or drain addressed by slot is taken by all
       eight and drains collide.
     - high
     - 3-bit target on the spine; each station raises ``bc_valid`` only at the addressed
       partition for load and drain.
     - random, short
   * - 2
     - A clock-gate enable of pairs, table, BIST and drain only leaves every partition
       gated after batch 1, so batch 2's start and loads are lost. The enable is X after
       reset in four-state simulation.
     - high
     - Enable is reset OR any valid op in the port register OR anything in flight; valid
       bits and slot flags on the free clock.
     - short; four-state reset run
   * - 3
     - Single-port SRAMs are read every cycle; a table write or a TAP BIST in a j-packet
       loses reads and sets false fail bits.
     - high
     - One owner at a time; loader and BIST only with no batch open and partitions idle;
       SLVERR or refusal otherwise; BIST clears ``table_valid``.
     - conflicts, bist
   * - 4
     - A divider flop reset by ``rst_n`` cuts an axi_clk pulse and stops AXI during a core
       reset.
     - high
     - Toggle and ICG on the core tree; the toggle runs through a reset of either domain.
     - reset_core, reset_axi
   * - 5
     - Writes during a core reset are answered OKAY and lost; an AXI reset leaves the core's
       grid index stale; a batch started in an AXI reset copies defaults.
     - high
     - SLVERR for core-side writes in a core reset; grid index and half point in the AXI
       domain; ``s_ready`` low for a first beat during an AXI reset.
     - reset_core, reset_axi
   * - 6
     - Core insertion delay of a 380 ps trunk and a 250 ps partition tree exceeds 600 ps.
     - high
     - Trunk at most 320 ps in SLVT BUFx12f; partition tree at most 260 ps.
     - clock arrival check (``make check-clock-arrival``)
   * - 7
     - A flop divider clocked at the partitions' arrival puts axi_clk 790 ps after the pin.
     - high
     - axi_clk from an ICG on the core tree.
     - clock arrival check (``make check-clock-arrival``)
   * - 8
     - Saturation is not visible at the ports, so a clipped force looks valid.
     - medium
     - ``sat`` in ``res_data[120]`` and ``m_data[127]``, sticky copy in ``STATUS``.
     - directed
   * - 9
     - Results in flight are lost when ``m_ready`` is low; drains read before the last
       pairs are summed.
     - medium
     - Drains travel the pair pipeline; result buffer at least the round trip; drains
       against credits.
     - overflow_one_j
   * - 10
     - eps^2 and the force scale have no path into the partitions.
     - medium
     - The start op carries them.
     - random
   * - 11
     - The top's grid share of the IR budget is too small for the planned density.
     - medium
     - 0.4% partition and 2.6% top at 1.25 times; M8 and M9 straps sized for it.
     - IR script (not built yet)
   * - 12
     - Adding 3 mW per macro on top of its Liberty power counts it twice.
     - medium
     - No extra macro power in sign-off; the IR script sets exactly 3 mW per macro.
     - IR script (not built yet)
   * - 13
     - An outline sized at 53% from synthesized area ends above 55% after routing.
     - medium
     - Outline from the first synthesis with the measured growth.
     - floorplan check script
   * - 14
     - The pipeline's multipliers suggest about 40,000 cells per partition, not 29,000.
     - medium
     - Count at the first synthesis, set N_I, correct the planned size.
     - first synthesis (plan, Size)
   * - 15
     - Throughput counted from accumulator writes reads 7.99 pairs per cycle.
     - low
     - The figure counts pairs per j accepted over the j-packet's window.
     - workload
   * - 16
     - Read registers in the pin channels would split the one-cycle read and steer.
     - low
     - Channels hold the address drivers and the first mux level only.
     - placed timing
   * - 17
     - At abs(d) = 0.5 a 16-bit weight reads 0 instead of 1.0.
     - low
     - 17-bit weights, clamp to cell 9 with weight 65536.
     - directed
   * - 18
     - 64 BIST fail bits and 8 busy bits do not fit the westward bus.
     - low
     - BIST status read by a drain; busy ORed along the spine.
     - bist
   * - 19
     - A 17 x 17 multiply does not fit one stage at SS.
     - low
     - Two stages per multiply, latency kept at 22 or fewer.
     - placed timing
   * - 20
     - Eight pairs per cycle hold only inside a j-packet.
     - low
     - The rate is stated for the j-packet and the overhead is given.
     - workload

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The correction from the table is for unit mass but was never multiplied by m_j. At
       d = (-0.5, 0, 0), where the periodic force is zero, m = 2 gave 4 and m = 0 gave -4.
       A model written from the same plan repeats the error.
     - high
     - The correction is added to d (r^2 + eps^2)^(-3/2) first and the sum is multiplied
       by the mass (plan, Merge and accumulation).
     - directed (mass case, compared with float64 in the model's self-test)
   * - 22
     - With both resets asserted and the toggle held in reset, axi_clk has no edges, so
       the register file never sees its reset.
     - high
     - The phase flop is held high while both resets are asserted (seen through a
       synchronizer of their gate), so axi_clk runs at the core rate. The AXI domain stays in
       reset until the divider runs at half rate again, and the release of ``axi_rst_n``
       into its synchronizer is delayed by five clk edges, so that a joint reset of one or
       two cycles is seen first. Power-up reset at least 16 core cycles.
     - every run's power-up, in four states (``make bench-four-state``); reset_axi ends with 26
       joint resets, the AXI reset released from 13 cycles before to 12 after the core reset,
       and puts the core reset 1 and 2 cycles before the AXI reset's end, in both phases of
       axi_clk, with an access at the first axi_clk edge after it
   * - 23
     - An asynchronously asserted core reset changes loader flops inside the setup window
       of the running AXI state machine.
     - high
     - Core and AXI resets are both synchronized in assertion and release; every register
       resets synchronously.
     - reset_core; crossings check
   * - 24
     - A table write answered OKAY can be lost in the far columns when a core reset comes
       while it travels the spine.
     - high
     - OKAY only after the write reached the farthest column's SRAMs; SLVERR and no index
       advance if a core reset comes first.
     - reset_core
   * - 25
     - Port budgets taken from the ``clk`` pin fail by up to 600 ps of insertion delay.
     - medium
     - Budgets count from the mean clock arrival at the block's registers; the interface
       notes say so, and the hand-off constraints give the latency per corner.
     - sign-off sdc and timing checks; hand-off SDC of each level and corner
       (``make abstracts``)

Found during the work
=====================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - At N_I = 2 the result credit counter took a credit away for each result taken
       outside a drain, and the drain stalled. At N_I = 4 it wrapped back to full.
     - high
     - Counter corrected (``runs/bench_n_i_2.rst``).
     - overflow_one_j
   * - 27
     - A core reset of one or two cycles acts after ``rst_n`` has risen, so an i-beat taken
       just after it is dropped.
     - medium
     - The interface notes give the minimum width (4 cycles) and when a reset takes effect.
     - reset_core (resets of 4 cycles and more)
   * - 28
     - From a random power-up state the TAP start crossing made an event, so
       ``bist_refused`` read 1 before any BIST.
     - medium
     - The core side of the crossing follows the TAP value during a core reset.
     - four-state and random-start runs of smoke
   * - 29
     - A TAP BIST start that reaches the core in the same cycle as a batch's first i-beat
       may start BIST with the batch open, since the TAP start does not hold ``s_ready``.
       Found by reading the RTL, then shown by a test (the beat was taken with BIST running).
     - medium
     - A TAP start is taken at an axi_clk edge, as an AXI start is, so a first beat is
       either taken at an earlier edge (start refused) or held back (BIST runs).
     - tap_bist_vs_batch, at the end of conflicts
   * - 30
     - A TAP reset clears the TAP's start toggle; after an odd number of TAP BIST starts the
       core side sees the change as a new start, and BIST overwrites the table.
     - high
     - The core side synchronizes ``trst_n`` one flop ahead of the toggle and ignores the
       toggle while the TAP is in reset; ``trst_n`` must stay low for four ``clk`` cycles.
     - tap_reset_after_start, at the end of both bist runs
   * - 31
     - The TAP synchronized ``bist_busy`` on tck straight from a decode of the BIST state,
       which can glitch between clk edges. Found by the top's crossings check.
     - low
     - The busy bit leaves for the TAP from a flop of its own.
     - crossings check of the top's sign-off
   * - 32
     - With RVT buffers and gates below the trunk, the partition's tree took 253 to 273 ps and
       the core clock reached the latest partition registers at 604.8 ps (commit 7046325).
       Found by the clock arrival check.
     - high
     - The partition's tree and the top's local trees use SLVT buffers and SLVT clock gates,
       like the trunk. An SLVT tree behind an RVT gate was balanced at SS only, and its free
       branch came 23 ps late at FF.
     - clock arrival check, flat timing at SS and FF

Review of metal revision 1
==========================

The spare cells, the metal-only ECO and the specification of revision 1 were reviewed from the
requirements, the plan and the interface notes alone, by a reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - A one-cycle stall in the cycle at which a core reset takes effect is lost if the
       register that holds it until an ``axi_clk`` edge is reset with the core.
     - medium
     - The held event has no reset; the interface notes say that such a stall is recorded.
     - not tested: the bench treats stalls within 8 cycles of a reset as unknown
   * - 34
     - "An event in the same ``axi_clk`` cycle as the clearing write" has two readings (the
       cycle of the handshake or of the write's effect), and both designs meet it.
     - medium
     - The interface notes say that the register file takes a stall at the first ``axi_clk``
       edge after its ``clk`` edge, and that a stall taken at the edge at which the clearing
       write takes effect wins.
     - not tested: the bench treats stalls near a clearing write as unknown
   * - 35
     - A stall whose sampling edge falls in an AXI reset alone is either lost or recorded, and
       the specification did not say which.
     - medium
     - The interface notes say that it is not recorded.
     - reset_axi (a stall before the reset is cleared by it); the edge case itself is not
       tested
   * - 36
     - A change made with ``LEVEL=efa_part`` alone leaves the top's ``ID`` unchanged, and the
       ID bits are folded constants, so each revision builds its bit from spare gates.
     - medium
     - Every metal revision must change the top's ID, so a partition change brings a top change
       with it. The base layout of design 0x0EFA02 has no tie cells for the revision bits
       either.
     - open
   * - 37
     - The TAP's IDCODE is the same on every revision, and the ``ID`` reset column gives
       revision 1's value for a base that reads 0x0EFA0100.
     - low
     - The interface notes give the base's ID and say that IDCODE does not follow the
       metal revision.
     - smoke (ID 0x0EFA0200 of design 0x0EFA02)
   * - 38
     - A partition ECO would be judged only through the partition's timing views at the top;
       its own timing, DRC and antennas would go unchecked.
     - high
     - The plan states that a partition change needs its own sign-off configuration with a
       ``[frozen]`` table, and views and flat timing rebuilt from it; revision 1 changes only
       the top.
     - not built yet
   * - 39
     - If only the touched nets were extracted again, the router's moves of neighbouring wires
       would leave stale parasitics.
     - medium
     - None needed: the stage extracts the whole layout, and sign-off extracts again; the plan
       now says so.
     - metal-eco stage, the revision's sign-off run
   * - 40
     - A metal-only change cannot take the flow's antenna diodes, and the stage's antenna check
       does not stop it.
     - low
     - Antennas are mended with metal jumps in the router; any left are reported. Making the
       stage fail on them is open.
     - final_antennas.rpt of the revision (0 violations)
   * - 41
     - An edit that takes the last load from an existing gate is refused as a driver without a
       load, though it is a valid change.
     - low
     - Left as it is for revision 1, which has no such edit; the plan names the limit.
     - open
   * - 42
     - A compare of the layers below M1 by a fixed list would miss gate cut, selects and other
       mask layers.
     - medium
     - The comparison takes every layer but M1 to M9 and their vias; the plan lists the layer
       groups.
     - check-metal-only; check-metal-only-bad (a LISD box added)
   * - 43
     - "The nearest leaf" may be a gated leaf or lie 40 um away, where the wire adds about 7 ps
       to the flop and 5 ps to its leaf.
     - low
     - The change list names the leaf net behind the right clock gate; the plan gives the
       figure, and hold is judged on the extracted revision.
     - the revision's sign-off run (slack), eco_paths.rpt

Surviving mutants
=================

The partition's mutant check, on the RTL of commit e20de45 with the partition testbench
(``tb/part/efa_part_tb.sv``) added, catches 30 of 30 mutants and 18 of 20 control mutants.
The two survivors below change an output only after an input that the specification's
Operations section excludes, so they are equivalent in context and get no test of their own.
A release counts the top's testbench alone, which catches 17 of the 20 control mutants. The
18th, a ``busy`` that ignores the port register's operation, shows only in the ``busy`` run of
the partition testbench, since the top reads ``busy`` only while its loader or BIST waits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - #
     - mutant
     - effect
     - why no specified input shows it
   * - 98
     - ``clear`` stuck at 0 in the update of the accumulators (``efa_accumulator.sv``,
       line 37)
     - A pair of slot 1 that reaches the accumulate stage in the same cycle as a clear is
       added to one force component, which should be cleared.
     - A clear meets a pair only when a start follows a ``j`` within N_I cycles or a reset
       pulse is one cycle long. The top sends neither, and a reset of two cycles or more
       clears the sum again in its second cycle.
   * - 101
     - ``reset`` stuck at 0 for the BIST clear's stage valid bits (``efa_part_control.sv``,
       line 109)
     - A BIST clear in flight when a reset begins is still in flight after it, so ``busy``
       rises for a cycle and the fail bits are cleared once more.
     - The valid bits are three stages deep, and a reset of three cycles or more flushes
       them. Every partition reset lasts at least three cycles.

The top's mutant check, on the RTL of commit a345162 with the top's testbench, catches 28 of
30 mutants and 16 of 20 control mutants. Each of its six survivors was applied to a copy of
the RTL and every bench run was repeated in Verilator: all pass. These copies, and the
instrumented runs and sweeps quoted below, were scratch work and are not kept in the
repository. None of them changes a
result, a register or a response beyond timing that the interface notes leave free, so none
gets a test of its own. Mutant 23 leaves the loaded table as it is, because the
bit it sets lies above the three components and the partition does not store it. Mutant 104
only adds edges to the partition clock.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - #
     - mutant
     - effect
     - why no specified input shows it
   * - 17
     - ``valid_product`` stuck at 1 in the slope stage of partition 0's ``rsqrt3``
       (``efa_rsqrt.sv``, line 50)
     - For s = 0 the inverse cube keeps the mantissa of T0[0] instead of being zero.
     - s is zero only for d = 0 with eps^2 = 0. Every fd_k is then zero, and
       n_k = mul(fd_k, y) is zero with the same exponent whatever the mantissa of y is. A
       wrong force needs s = 0 with a nonzero d_k, which the specification's Newtonian branch
       excludes, since the float has no underflow and a sum of positive squares is never
       zero. The directed run sends d = 0 with eps^2 = 0 to every slot of partition 0 and
       passes with the mutant.
   * - 23
     - ``op_data[52]`` of the table loader inverted (``efa_loader.sv``, line 91)
     - Every table write carries a 1 in bit 52 of the bus word, which lies in bits 63:48,
       above the three components.
     - A table write stores ``{16'h0, cz, cy, cx}`` whatever bits 63:48 of the bus hold (the
       specification's Operations, code 3, and Correction branch, step 5), and no later
       operation reads the bit from a pipeline register. After a full table load and four
       more ``TABLE_Z`` writes, all 64 SRAMs held the same words with and without the mutant.
       Only a partition that stored bits 63:48 would show it.
   * - 93
     - ``west_busy`` stuck at 0 in the spine station of column 1 (``efa_spine_station.sv``,
       line 71)
     - The top never sees columns 1 to 3 busy, so the loader and BIST issue their first
       operation without waiting for those partitions' busy.
     - The partitions' busy outlasts its owner only after a table write. A batch closes with
       its last result, which follows all of its operations, and a BIST run ends with the
       results of its status drains. The loader's response count covers the write's arrival
       at the farthest SRAMs, but its busy still travels west through the stations for up to
       five cycles after the loader is idle. A second ``TABLE_Z`` write reaches the loader
       only after that, even when offered during the first one's response, so only a TAP
       BIST start can fall in this window. BIST then starts up to five cycles sooner, and
       its operations follow the table write down the spine in order. In sweeps of TAP
       starts against a ``TABLE_Z`` write, BIST waited up to five cycles for this busy
       without the mutant, its end as polled through ``STATUS`` came up to six cycles
       sooner with it, and ``STATUS`` and the fail bits after each run were the same. The
       interface notes give a BIST run as about 5,200 cycles and fix no start latency. A
       busy partition that the loader or BIST could meet needs an open batch, which refuses
       both (the specification's Ownership of the partitions).
   * - 96
     - ``meta`` of the TAP start's synchronizer in BIST inverted (``efa_sync.sv``, line 10)
     - The synchronized start toggle has the opposite level but changes in the same cycles,
       so every TAP start is seen as before. Only start-up differs: from a start state of
       all zeros or all ones it shows, in the third clk cycle, one change that the toggle
       did not make.
     - BIST starts on a change of the toggle, so only that change could start a run, and it
       comes before the power-up reset that the specification requires (both resets
       together for at least 16 core cycles, Resets). From all zeros the core reset's own
       synchronizer still holds BIST in reset then. From all ones, with the resets high at
       first, a run starts, and the power-up reset returns BIST and the register file to
       idle, as it does from any state that the unmutated design powers up in. With
       ``rst_n`` and ``trst_n`` low from time 0, as in the bench, nothing starts. A lasting
       difference would need a TAP start in the first cycles of power-up that no power-up
       reset follows.
   * - 104
     - ``pair`` inverted in the clock enable of partition 6 (``efa_part_control.sv``,
       line 161)
     - The pipeline clock also runs in cycles with no pair, idle ones included. In a cycle
       with a pair it runs only when another term of the enable is true.
     - Loads fill each partition's slots from slot 0 (the interface notes' Input stream), so
       from the top a pair always comes with another term: slot 0's pair with the ``j`` in
       the port register, and a later slot's pair with the previous slot's pair in stage 1.
       An instrumented copy saw no pair without another term in the twelve runs. The
       mutant therefore only adds edges, in cycles where each register behind the gate either
       holds by its own enable (slot coordinates, j hold, E, S, accumulators, SRAM chip
       enables) or carries data that no valid stage uses. No port or register shows the
       gating, so the added edges show only in power. A lost edge needs a ``j`` to a
       partition with slot 1 loaded and slot 0 not, which only a partition-level bench can
       send.
   * - 105
     - ``!part_busy`` stuck at 1 in BIST's wait for idle partitions (``efa_mbist.sv``,
       line 178)
     - BIST waits only for the loader, not for the partitions' busy.
     - As for mutant 93, which has the same effect on BIST: the partitions can be busy then
       only with the last table write, which has already reached every SRAM, and BIST starts
       up to five cycles sooner.
