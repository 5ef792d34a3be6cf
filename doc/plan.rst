=========================================
Tomintoul-EFA: specification and plan
=========================================

The Ewald-corrected force array (EFA) computes gravitational forces for one batch of a
tree-code walk. The host loads up to 8 x N_I i-particles and then streams j-particles.
Every j-particle is broadcast to eight identical partitions (``efa_part``), each of which
holds N_I i-particles and computes one pair per cycle. The array therefore computes eight
pairs per cycle and takes one j-particle every N_I cycles. Each pair adds the Newtonian
force and a periodic (Ewald) correction, read from a table of 11 x 11 x 11 grid points and
interpolated trilinearly, into a fixed-point accumulator. At the end of the batch the
accumulated forces are returned, one beat per i-particle.

The design is built in ASAP7 and signed off at SS 0.63 V 100 C for setup, with hold at SS
and FF, and 5% on-chip variation. The core clock is 1.063 GHz (0.941 ns).

N_I is fixed in ``rtl/efa_pkg.sv``. Its value and the reason for it are given under
`Size`_.

Ports and registers seen by a user of the block are specified in the interface notes
(``doc/interface.rst``). This document holds the arithmetic, the partition's operations,
the pipeline, the clocking, resets and the physical plan.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - value
   * - coordinate x, y, z
     - unsigned 32 bits
     - X / 2^32 of the box side (box side = 1)
   * - mass m
     - unsigned 32 bits
     - M / 2^32 (mass unit of the batch)
   * - softening eps^2
     - unsigned 32 bits (register ``EPS2``)
     - E / 2^40 (box side squared)
   * - force scale S
     - signed 6 bits, -32 to 31 (register ``SCALE``)
     - each pair's force is multiplied by 2^S
   * - table component
     - signed 16 bits
     - C / 2^12
   * - interpolation weight
     - unsigned 17 bits, 0 to 65536
     - W / 2^16 (one integer bit, so that 1.0 is exact)
   * - accumulator and result component
     - signed 40 bits, saturating
     - F / 2^16

The force on i-particle i is::

    f_i = sum over j of 2^S * m_j * ( d / (|d|^2 + eps^2)^(3/2) + c(d) )

where d is the minimum-image displacement from i to j (j minus i, each component in
[-0.5, 0.5)) and c(d) is the Ewald correction for unit mass, G = 1 and a box of side 1.
Both terms are multiplied by the j-particle's mass. A pair with d = 0 and eps^2 = 0 has no
Newtonian term (see ``rsqrt3``), and its correction is the table's value at the origin,
which the correction table holds as zero. The correction is not softened.

Reduced-precision floating point
--------------------------------

The Newtonian branch and the merge use a float of sign, a signed exponent e and a 17-bit
mantissa m with m[16] = 1, worth (-1)^sign * m * 2^(e - 16), or zero (a flag). There is
no NaN, infinity or denormal. Every operation rounds by truncation of the magnitude. In
hardware the exponent is 10 bits, two's complement; the ranges below never leave -512 to
511.

The operations are defined exactly as follows (Python integer arithmetic; ``>>`` is a
floor shift, ``bit_length`` the position of the leading one).

``norm(x, e0)``
    The float nearest below ``|x| * 2^e0`` for an integer x. Zero if x = 0. Otherwise
    L = ``bit_length(|x|)``, m = ``|x| >> (L - 17)`` when L > 17, else ``|x| << (17 - L)``, and
    e = e0 + L - 1. The sign is that of x.

``mul(a, b)``
    Zero if either is zero, else norm(a.m * b.m, a.e + b.e - 32) with sign a.sign xor b.sign.

``add(a, b)``
    If one is zero, the other. Otherwise let a be the operand with the larger exponent
    (either one when they are equal), k = a.e - b.e, and shift b's mantissa right by k with
    truncation (zero when k >= 17). Form the signed integer
    s = (+/-)a.m + (+/-)(b.m >> k) with the operands' signs. The result is
    norm(s, a.e - 16), zero when s = 0.

``rsqrt3(s)``
    (s)^(-3/2) for a positive float s, by table and linear interpolation. Let p = s.e & 1
    and h = s.e >> 1 (floor), so that s = q * 2^(2h) with q in [1, 4). The table index is
    i = 64 * p + m[15:10] (7 bits) and the fraction is f = m[9:0]. Two tables of 128 entries
    hold T0[i] = floor(2^19 * q_i^(-3/2) + 0.5) and D[i] = T0[i] - T1[i], with
    T1[i] = floor(2^19 * (q_i + step)^(-3/2) + 0.5), q_i = (1 + (i & 63) / 64) * 2^p and
    step = 2^p / 64. Then y = T0[i] - ((D[i] * f) >> 10), and the result is
    norm(y, -19 - 3h). The relative error against exact arithmetic is below 1.2e-4
    (worst near q = 2.016, from the model's self-test).
    T0 fits 20 bits and D 14 bits. Both tables are generated into
    ``rtl/efa_rsqrt_table.sv`` by ``model/efa_tables.py``.

Newtonian branch
----------------

For each pair (i-slot coordinates xi, yi, zi; j-particle xj, yj, zj, M):

1. ``d_k = (k_j - k_i) mod 2^32``, read as a signed 32-bit number, for k in x, y, z.
   This is the minimum image, with d_k / 2^32 in [-0.5, 0.5).
2. ``fd_k = norm(d_k, -32)``.
3. ``q_k = mul(fd_k, fd_k)``, ``e2 = norm(E, -40)``.
4. ``s = add(add(q_x, q_y), add(q_z, e2))``, in this order.
5. ``y = rsqrt3(s)``, or zero when s is zero.
6. ``n_k = mul(fd_k, y)``.

Correction branch
-----------------

1. Fold: ``a_k = |d_k|``, 0 to 2^31, and the sign ``neg_k = d_k < 0``.
2. Index: ``p_k = 20 * a_k`` (36 bits), cell ``g_k = p_k >> 32`` and weight
   ``w_k = (p_k >> 16) & 0xffff``. When g_k = 10, which happens only at a_k = 2^31
   (``|d| = 0.5``), the cell is clamped to 9 and w_k = 65536.
3. The cell's eight corners are grid points (g_x + o_x, g_y + o_y, g_z + o_z) for the
   corner number o = {o_z, o_y, o_x} in 0 to 7.
4. Grid point (gx, gy, gz) is stored in bank ``{gz[0], gy[0], gx[0]}`` at word
   ``(gx >> 1) * 36 + (gy >> 1) * 6 + (gz >> 1)``, 0 to 215. Words 216 to 255 are unused.
   For a cell with parity c = {g_z[0], g_y[0], g_x[0]}, corner o is in bank o xor c, and
   bank b reads word ``X_b * 36 + Y_b * 6 + Z_b`` with
   ``X_b = (g_x >> 1) + (g_x[0] & ~b[0])``, and likewise Y_b from g_y and bit 1 and Z_b
   from g_z and bit 2.
5. A word holds the x, y and z components in bits 15:0, 31:16 and 47:32. Bits 63:48 are
   written as zero by the table loader and are not read by the datapath.
6. Steering: corner o takes bank o xor c, built as three levels of 2:1 multiplexers
   (x, then y, then z bit of c).
7. Interpolation, for each component separately, with
   ``lerp(a, b, w) = a + (((b - a) * w) >> 16)``:
   ``A[z][y] = lerp(V[{z,y,0}], V[{z,y,1}], w_x)``, then ``B[z] = lerp(A[z][0], A[z][1], w_y)``,
   then ``C = lerp(B[0], B[1], w_z)``. Every result stays within the signed 16-bit range.
8. Sign restore: component k of the correction is ``-C_k`` when neg_k, else ``C_k``
   (17 bits signed). A correction component is odd in its own axis and even in the others.
9. ``cf_k = norm(c_k, -12)``.

Merge and accumulation
----------------------

1. ``t_k = add(n_k, cf_k)``.
2. ``u_k = mul(t_k, norm(M, -32))``.
3. Term: with x = u_k.e + S, the magnitude is ``u_k.m << x`` for x >= 0 and
   ``u_k.m >> -x`` otherwise. When x >= 23 the magnitude is 2^39 - 1 and the term is
   marked saturated. The term takes u_k's sign, so a saturated negative term is
   -(2^39 - 1). A zero u_k gives zero.
4. ``acc_k = clamp(acc_k + term_k, -2^39, 2^39 - 1)``. The slot's ``sat`` flag is set when
   a term is saturated or the sum is clamped, and stays set until the next start.

Correction table
----------------

The table holds, at grid point (gx, gy, gz), the correction
``c = F_periodic(r) - r / |r|^3`` at ``r = 0.05 * (gx, gy, gz)``, where F_periodic is the
force of a unit mass and all its periodic images on a unit mass, with a uniform
neutralizing background, computed by Ewald summation. The stored component is
``clamp(floor(4096 * c + 0.5), -32768, 32767)``. At r = 0 the stored value is zero. At
(10, 0, 0) the periodic force is zero by symmetry, so the stored x component is -4 * 4096.
The reference model computes the table (``model/efa_ewald.py``) and the host loads it
through the register file. The array does not depend on the table's content: any values
can be loaded.

Partition
=========

Operations
----------

The partition sees one broadcast operation a cycle on ``bc_valid``, ``bc_op``,
``bc_addr`` and ``bc_data``. Every operation except ``j`` is taken in one cycle. A ``j``
operation starts N_I pairs in the N_I cycles that follow it, one for each slot in order 0
to N_I - 1, and the top sends the next operation no earlier than N_I cycles after it.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - fields
     - action
   * - 0
     - start
     - bc_data[31:0] = E, bc_data[37:32] = S
     - clears the accumulators, sat flags and slot-loaded flags, and holds E and S for the batch
   * - 1
     - load
     - bc_addr[2:0] = slot, bc_data[95:0] = {z, y, x}
     - writes the slot's coordinates and marks it loaded
   * - 2
     - j
     - bc_data = {m, z, y, x}
     - runs one pair for each slot; pairs of slots not loaded are dropped at the first stage
   * - 3
     - table write
     - bc_addr = word, bc_data[66:64] = bank, bc_data[47:0] = {cz, cy, cx}
     - writes ``{16'h0, cz, cy, cx}`` to the word of one bank
   * - 4
     - BIST write
     - bc_addr = word, bc_data[63:0] = data
     - writes the data to the word of all eight banks
   * - 5
     - BIST read
     - bc_addr = word, bc_data[63:0] = expected
     - reads the word of all eight banks and sets bank b's sticky fail bit when its 64 bits differ
   * - 6
     - drain
     - bc_addr[7] = 0: bc_addr[2:0] = slot; bc_addr[7] = 1: BIST status
     - returns the slot's ``{sat, fz, fy, fx}``, or the fail bits in res_data[7:0] with the rest zero
   * - 7
     - BIST clear
     - none
     - clears the eight fail bits

A drain travels the pair pipeline behind every pair started before it and reads the
accumulator in the accumulate stage, so its result includes all of them. Operations that
reach the SRAMs (table write, BIST write and read) are taken in the same stage as a pair's
address, so they never meet a pair at a bank. A start clears the accumulators in the
accumulate stage, behind the drains of the previous batch.

A core reset reaches every partition as a pulse of at least three cycles on its ``rst_n``,
because the top holds its own core reset low for at least three cycles and the spine
stations pass it on through one register each. The partition is specified only for such
pulses.

Pipeline
--------

One pair enters per cycle. Stage 0 is the port register, loaded at clock edge T, and the
logic of stage s ends at edge T + s. The accumulate stage ``ACC_STAGE`` is 19 and the
drain's result is on ``res_valid`` in stage 20 (``RES_LATENCY`` = 20 edges after the port
register), well inside the limit of 22. The depth is set by the arithmetic, two stages for
every multiply and every float add.

.. list-table::
   :header-rows: 1

   * - stage
     - correction branch
     - Newtonian branch and control
   * - 0
     - port registers, ``rst_n`` included
     -
   * - 1
     - slot select and wrapped difference (slot 0 from the port register, later slots
       from the j hold)
     - mass to float; start, load and memory operations decoded
   * - 2
     - fold, cell (20 a) and 17-bit weight
     - fixed to float
   * - 3
     - bank words and chip enables registered at the SRAM pins
     - squares, first half
   * - 4
     - SRAM read, three-level steering, 384-bit corner registers, BIST compare
     - squares, second half
   * - 5, 6
     - x lerps
     - q_x + q_y and q_z + eps^2
   * - 7, 8
     - y lerps
     - final sum s
   * - 9 to 11
     - z lerps (C ready in stage 10, held in 11)
     - rsqrt3: table in 9, slope times fraction in 10, subtract and normalize in 11
   * - 12, 13
     - sign restore, fixed to float in 13
     - n = fd * y
   * - 14, 15
     - merge t = n + c
     -
   * - 16, 17
     - t * m
     -
   * - 18
     - term with S, to fixed point
     -
   * - 19
     - accumulator read, add with saturation, write; start clears; drain reads
     -
   * - 20
     - ``res_valid`` and ``res_data`` output register
     -

A start takes effect down the pipe: its eps^2 is used from stage 5 and its S from stage 18,
so pairs of the previous batch still in flight keep their own values. Two starts less than
18 cycles apart are not sent by the top. Fail bits are set and cleared in stage 4, and a
BIST status drain copies them there, so it sees exactly the reads and clears before it.
``busy`` is the registered OR of the port register's operation, the j sequencing and every
stage's valid bit. A load to a slot at or above N_I is ignored.

Clock gate
----------

The pipeline registers and the SRAMs sit behind one clock gate (``efa_clock_gate``, an ICG
whose test enable is ``test_mode``). Its enable is the OR of the reset, a valid operation of
any code in the port register (a ``j`` only when some slot is loaded), and any valid pair or
operation in flight. The port registers, stage valid bits, slot-loaded flags and control
stay on the free clock, so the enable is known from the first cycle of reset. An idle
partition, and one with no loaded slot during a j-packet, is gated. The SRAM chip enables
are low in every cycle with no pair or operation in stage 3.

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``efa_stream_in``
     - clk
     - input skid buffer, framing, start and load ops, j pacing (one j every N_I cycles)
   * - ``efa_spine_station`` x 4
     - clk
     - one for each column of two partitions: broadcast register eastward with a valid
       for each partition, result merge register and busy OR westward
   * - ``efa_result_out``
     - clk
     - drains against credits, result buffer, ``m_*`` stream
   * - ``efa_regfile``
     - axi_clk
     - AXI4-Lite slave, configuration, status, counters
   * - ``efa_loader``
     - clk
     - table writes from the register file to all partitions
   * - ``efa_mbist``
     - clk
     - March C- with solid and checkerboard backgrounds on all 64 SRAMs at once
   * - ``efa_tap``
     - tck
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS
   * - ``efa_clock_divider``
     - clk
     - toggle and ICG that make axi_clk
   * - ``efa_reset_sync``, ``efa_sync``, ``efa_clock_gate``
     -
     - wrappers of the synchronizers and the clock gate

Broadcast and results
---------------------

The spine carries ``bc_valid``, a 3-bit target, ``bc_op``, ``bc_addr`` and ``bc_data``
eastward through one register in each station. Station c serves partitions 2c (lower row)
and 2c + 1 (upper row). For load and drain it raises ``bc_valid`` only at the partition
named by the target, and for every other code at both. Results travel westward through one
merge register in each station, which ORs its partitions' results into the stream from the
east. ``busy`` is ORed the same way.

Drains are issued in order of increasing partition number, at most one a cycle. A drain to
column c issued at cycle t returns at t + 2c + K for a constant K, so a later drain to the
same or a farther column always returns later, and two results never meet in a merge
register. An assertion in ``efa_spine_station`` checks this in every bench run.

An operation reaches the port register of a column-c partition c + 2 edges after it
leaves its source's register. A drain's result comes back to the result buffer
2c + RES_LATENCY + 4 edges after the drain leaves ``efa_result_out``, which is 30 edges for
column 3. ``efa_result_out`` issues drains against 32 credits of a 31-entry result buffer
and an output register, so drains run at one a cycle while ``m_ready`` is high and no
result is lost while it is low. The plan's first estimate of about 16 entries left out the
pipeline's own depth. A table write reaches the SRAMs of column 3 eight edges after the
loader issues it, and the write response follows one or two cycles later.

Ownership of the partitions
---------------------------

One client owns the broadcast bus and the SRAMs at a time: a batch (from its first i-beat
until its last result is taken), the table loader, or BIST. Table writes and BIST run only
with no batch open and every partition idle, and ``s_ready`` is low while they run. The
interface notes give the outcome of each request that meets another.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func, bist
     - shift
   * - ``clk``
     - port, southwest corner
     - 0.941 ns
     - 10 ns
   * - ``axi_clk``
     - clk through an ICG that opens every other cycle
     - 1.882 ns
     - the ICG's test enable passes clk
   * - ``tck``
     - port, asynchronous to both
     - 40 ns
     - 40 ns

The period is 0.941 ns rather than 0.943 ns because axi_clk is exactly half of clk and
must reach 531 MHz.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are sampled by two-flop synchronizers on clk and
axi_clk, and every register of their domains is reset synchronously, in assertion as well
as release. No register that the other domain samples can then change between clock edges.
``trst_n`` resets the TAP asynchronously and is released through a synchronizer on tck.

The divider's phase flop toggles on every clk edge and drives the enable of the clock
gate. While both resets are asserted together (seen through its own synchronizer) the flop
is held high, so the gate stays open and axi_clk runs at the core rate. The AXI domain's
synchronizer and registers therefore see edges and take their reset, and the divider
leaves the joint reset at a known phase. A clear by a single pulse was not used because it
cannot leave an unknown start state in four-state or gate-level simulation. The AXI domain
is held in reset until the divider has resumed, so no AXI register leaves reset while
axi_clk runs at the core rate. The hold reaches the AXI reset synchronizer three clk edges
after the joint reset begins, so the release of ``axi_rst_n`` into that synchronizer is
delayed by five clk edges (a two-flop synchronizer and three registers). A joint reset that
begins one or two cycles before ``axi_rst_n`` rises is then seen before the AXI domain
leaves reset, with one edge to spare for each synchronizer. In any other reset axi_clk keeps its normal rate. At
power-up both resets must be asserted together for at least 16 core cycles.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - aborts the batch, clears partitions, stations, loader and BIST, holds ``s_ready``
       and ``m_valid`` low. AXI stays up. ``STATUS.core_reset`` shows it. Writes to
       ``TABLE_Z`` and ``BIST_CTRL`` complete with SLVERR and have no effect. A table write
       whose response is pending completes with SLVERR, and the grid index and the half
       point stay as they were, unless the point was written before the reset took effect.
   * - ``axi_rst_n``
     - clears the register file, including the grid index and any half-written point.
       AXI ready outputs are low. A running batch finishes with its copied configuration,
       and ``s_ready`` is low for a batch's first beat until the AXI domain is out of reset.
   * - ``trst_n``
     - returns the TAP to Test-Logic-Reset with IDCODE selected and leaves BIST and the
       core alone.

Size
====

The first synthesis of the complete RTL gave 42,709 cells for ``efa_part`` at N_I = 4
(6,847 flip-flops), against the planned 29,000. The multipliers set the size: the 21 lerps
take about 19,100 cells, the nine float multiplies 8,400, the six float adds 3,200, and N_I
moves only about 640 cells a step. We therefore set N_I = 2, the value that brings the
partition nearest its estimate, and corrected the planned size rather than cut function.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - cell area
     - run
   * - ``efa_part`` (N_I = 4)
     - 42,709
     - 6,847
     -
     - first synthesis, commit 3e968d9
   * - ``efa_part`` (N_I = 2)
     - 41,435
     - 6,407
     - 5,770 um2 and 5,618 um2 of SRAM
     - synthesis at commit 5b53908
   * - ``efa_top`` without partitions
     - 12,850
     - 6,108
     -
     - synthesis at commit 5b53908

The planned sizes are now 41,500 cells for the partition and 12,900 for the top, about
345,000 cells for the array. The locked cell limits (58,000 and 30,000) still hold.

At N_I = 2 a batch holds up to 16 i-particles. It takes one cycle for the start, one cycle
for each i-beat, two cycles for each j-beat (eight pairs a cycle), then the pipeline and the
spine (about 30 cycles to the first result) and, with ``m_ready`` high, n + 2(c - 1) cycles
of result drain for n results from c columns, since each further column's results come two
cycles after the previous column's (16 results take 22 cycles). The 16-particle power-virus batch of 10,000 j-particles spends 20,000 of its 20,100
cycles in the j-packet.

Floorplan
=========

Partition
---------

The first synthesis at N_I = 2 gives 5,770 um2 of cells, or 6,365 um2 with every flop at the
size of its scan flop. Routing added 7.9% of cell and tap area on the first routed partition,
so the core is sized for 8% growth, 5,618 um2 of SRAM and 53% utilization (cells, taps and
macros over the core, on the routed database): 194.0 x 121.5 um (1.60:1), and a die of
196.2 x 123.7 um. This is about 8% larger in each direction than the plan's 181 x 113 um.

- The eight SRAMs form a 2 x 4 cluster against the south edge in the west half, bottom row
  R0 and top row MX, so that every macro keeps its pins on its west side. Each column has a
  6 um channel on that side for the address drivers and the first steering level.
- The rest of the logic is left to timing-driven global placement, without fences.
- Every signal pin is on M5 along the north edge: scan inputs at the west end, then the
  broadcast bus and reset over the west half, the clock in the middle, the results and
  ``busy`` over the east half and the scan outputs at the east end. Power pins are on M6.
- Signals route on M2 to M6.
- Scan: 15 chains of at most 428 flops (6,407 flops), stitched by location after global
  placement.

The first placement (commit 5b53908, SS, ideal clocks) met 941 ps by 22.6 ps at 50.1%
utilization, with 21.6% SLVT cells. The tightest paths are the lerps' partial products.

Top
---

With the larger partition the top's die is 824.7 x 281.6 um: two rows of four partitions
with 10 um channels, a 10 um channel up the west edge, a 30 um spine, and 8 rows (2.16 um)
between the partitions and the north and south edges, where the pins on M7 are reached. The
clock travels about 140 um up the west channel and about 730 um along the spine to the far
column. The spine was first 24 um, which holds the two buses three times over, but under
column 0 the host units, their hold buffers and partition 0's pin escapes overflowed it, and
the router left shorts there; at 30 um the top routes without a violation.

- The spine under column 0 and the west half of column 1 hold the host units and station 0;
  each other station stands under its column. The west channel holds only the clock's root:
  host logic placed there left more nets to leave through its 10 um mouth than it has tracks.
- The partitions keep M6 free within 0.3 um of their pin edge, so that the top's vias onto
  their M5 pins land clear of them.

Top clock
---------

The trunk is a chain of SLVT BUFx12f at twice the width and spacing, held to M6 and M7. It
rises from the clock pin up the west channel to the spine, runs east along the spine's middle
to the middle of the array, and there splits into a branch for each half and a leaf for each
column. Every column is reached through the same buffers and about the same length of wire,
so the columns stay in line at every corner. Each leaf drives its column's two partition
clock pins and the local taps beside it: one for the column's own registers, one for its
clock gates and, in column 0, one for the AXI clock's gate. The host's gate taps take the
clock one buffer ahead of the leaf, from the branch that feeds it, since the trees behind the
result buffer's clock gates are the deepest.

The local trees below the taps, their clock gates and the partition's own tree are SLVT as
well. In RVT the partition's tree took 253 to 273 ps and the array reached its latest
registers at 604.8 ps (commit 7046325). An SLVT tree behind an RVT gate was balanced at SS and
came 23 ps late at FF in its free branch, which missed hold at the port registers, so the gates
follow the buffers.

The top's registers are aimed at the mean late arrival of the partitions' registers: the
mean of the partition pins plus the partition's own mean, measured on its extracted database
and written beside its timing view. Local taps take RVT BUFx4 pads (about 35 ps each at SS)
until their registers arrive there. Arrivals are judged on global routes, and the ECO stage
measures them again on extracted wires and takes back a pad that overshoots by more than
half its delay.

On the routed and extracted top of release 1.0 (commit b7c3106) the partition registers
arrive at 483.9 to 518.2 ps, the top's own at 461.4 to 492.2 ps and the AXI registers at
502.8 to 507.0 ps at SS. The core insertion is 517.5 ps against 600, the array skew 56.2 ps
against 100 and the AXI insertion 507.0 ps against 715. The trunk reaches the partition pins
at 333 ps on average, 13 ps over its planned 320 ps share, and the partition's own tree spans
160.5 to 176.9 ps against its 260 ps share, so the split of the 600 ps holds with 82 ps to
spare.

Partition port budgets
======================

Every partition port is registered inside the partition. The broadcast inputs and the reset
come from the broadcast register of the partition's spine station, and the results and
``busy`` go to the station's merge register, so each port path runs from one register to
another across the partition's edge. Both levels count port delays from the mean clock
arrival at the partition's registers (``at_mean_arrival clk``), so neither level's clock
tree is charged to the other.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay at the partition (top's share)
     - minimum delay
     - left to the partition
   * - ``rst_n``, ``bc_valid``, ``bc_op``, ``bc_addr``, ``bc_data``
     - in
     - 565 ps (60% of 941 ps)
     - 0
     - 348 ps after 28 ps of uncertainty
   * - ``res_valid``, ``res_data``, ``busy``
     - out
     - 565 ps (60%)
     - 0
     - 348 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 50% of the period (5 ns in shift)
     - 0
     - 50%

The top takes the larger share because its side of each path is the longer one. A station
register drives the next station and both of its partitions, up to about 180 um apart. That
is about 60 ps of clock to output, two or three buffers (about 150 ps at SS with derates)
and up to 100 ps of skew between the station's clock and the partition's mean arrival,
about 310 ps in all. A result bit crosses the spine to the merge register through one OR
level, which takes about as long. The partition's side is one wire between the pin and the
port register and the scan flop's setup (up to 80 ps at SS). On the first placed partition
the worst broadcast input had 271 ps of slack and the worst output 133 ps.

The minimum delays are 0. The partition meets hold at its port registers against an
arrival at the mean clock edge, and the top repairs its station registers against the
partition's earliest clock to output.

Timing views against flat timing
--------------------------------

The top's sign-off times each partition by its timing view. The project's flat timing check
times the top alone with the partition's view of each mode, then again with both netlists. On
the boundary paths of every partition it compares the worst setup and hold slack of the two
sessions for each group of pins (broadcast and reset, results and ``busy``, scan inputs, scan
outputs, test inputs), and fails when they differ by more than 12 ps. The tolerance comes from
these sources:

- Input load. The view gives each input one capacitance, which the top's timer places at the end
  of its own wire. Flat, the partition's wire from the pin to its first cell shields part of
  that load from the top's driver, and its delay is also counted inside the view's setup and
  hold arcs. The error is bounded by that wire's delay, about R C / 2, which is at most 11.6 ps
  on the routed partition (``rst_n``, 1.35 kOhm and 17.2 fF). It makes the view pessimistic for
  setup and optimistic for hold.
- Tables and derates. The view's arcs are interpolated in slew and load, and carry the
  partition's derates. On the outputs, where the input load does not arise, the two agree within
  0.6 ps at SS and FF, derates included.
- Common-point credit. The two registers of a boundary path sit in different levels, so their
  clock paths part in the top's tree and both sessions give the same credit. The port delays are
  the exception, because they count from the register nearest the mean clock arrival, which flat
  can be a partition's register. Partition 6's scan outputs then got 51.5 ps of credit flat
  against 28.7 ps with the views, and their setup slack differed by 27.6 ps, none of it the
  view's. The check therefore counts the flat session's port delays from the top alone's
  reference registers for the comparison, after the flat figures are taken.

R C / 2 is an upper bound. On a build of commit 833d860, ``bc_data[35]`` (2.0 kOhm and 10.0 fF
inside the partition, R C / 2 = 10.1 ps) read 9.2 ps less setup slack with the view than flat
at SS and 7.7 ps at FF, so the bound leaves room for the tables' 0.6 ps. The figures below are
the largest differences (view minus flat) over the eight partitions and the three modes in the
release run of commit 3e641d0 (``runs/release_4.rst``):

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - broadcast and reset
     - -8.3 ps
     - +3.3 ps
     - -7.3 ps
     - +2.9 ps
   * - results and ``busy``
     - -0.6 ps
     - +0.1 ps
     - -0.2 ps
     - -0.1 ps
   * - scan inputs
     - -7.0 ps
     - +3.5 ps
     - -5.8 ps
     - +2.8 ps
   * - scan outputs
     - +0.1 ps
     - -0.2 ps
     - +0.7 ps
     - -0.1 ps
   * - ``scan_en``, ``test_mode``
     - no path
     - no path
     - no path
     - no path

The test inputs have no path in either session, because every sign-off mode holds them constant.
The tolerance rests on the partition's input wires as routed, so it must be derived again when a
partition input's wire grows past about 11 ps of R C / 2.

Partition power grid
====================

The partition takes its supplies on its M6 straps (0.288 um every 5.4 um for each net),
which are its supply pins. Its own drop is that of the M5 straps (0.12 um every 5.4 um) and
of the M1 and M2 rails under every row. The SRAMs' M4 rails join the M5 straps that cross
them.

At the plan's 2.3 W/mm2 and 0.63 V the current density is 3.7 A/mm2. Each rail pair (M1 and
M2 in parallel, about 28 ohm/um) feeds 0.54 um of height between M5 straps 5.4 um apart and
drops I L^2 R / 8 = 0.2 mV. Each M5 strap (about 4 ohm/um) feeds 5.4 um of width between M6
straps and drops 0.3 mV. The sum, about 0.5 mV (0.08%), is 0.1% at 1.25 times the load and
0.14% over the SRAM cluster (3.1 W/mm2), against the partition's share of 0.4% at 1.25
times. This hand estimate leaves out the vias. The routed partition read 0.23% in sign-off
(commit 4b2aff4) and 0.334% (VDD) and 0.311% (VSS) at 1.25 times the workload in the
project's own run; the M5 straps stand every 2.842 um, eight to each SRAM column, so that
every channel row ends near a strap.

Spare cells and metal-only changes
==================================

Both levels carry groups of spare cells in their base layout, so that a late fix can be made
in the metal layers alone. Each group holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one
AOI22x1, one OAI22x1, one XOR2x1 and two SDFHx1, the scan flop that the registers use, with
four TIELOx1 cells that tie every input low (at most 8 inputs to a tie cell). The cells stand
in four rows about 2.2 um wide, so that a group also fits into the 4 um rows of the
partition's SRAM channels, which hold registers too. Every output is left open.

- The groups are placed after global placement, where the registers are. Group centres are
  picked greedily until every register lies within 32 um (Manhattan, cell centre to group
  centre) of one. Detailed placement legalises them, and they are then fixed and set
  dont_touch, so that no later stage moves, resizes or removes them.
- At the top the groups keep six rows clear on each side of the spine's middle line, where
  the clock trunk, its column buffers and the local taps stand. With a group under that line
  the router carried the west half's trunk 30 um on M2 and M3, and partition 0's clock came
  55 ps late.
- ``make check-spares`` measures the routed databases and fails when a register lies more
  than 40 um from a spare flop or from the centre of a group's gates, when a group is
  incomplete, or when a spare has moved, changed, lost its tie or gained a load.

The spares are RVT, as are the registers and most of the logic. A spare gate mends the
function of a path that has ordinary slack, and RVT keeps its leakage low and leaves the SLVT
share untouched. A fix that needs SLVT speed needs a base-layer change in any case.

A spare flop gets its clock in an ECO by moving its CLK pin from the tie net to a leaf net of
the clock that it needs, behind the same clock gate as the registers that it works with (the
change list names the leaf net). That adds one pin (0.45 fF) and a wire to the leaf, so the
leaf's registers arrive a little later. On the partition, with placement estimates, the
nearest leaf to three spare flops lay under 1 um away with 32 to 38 registers, and the flop
made them 0.2 to 0.4 ps later at SS, with 0.5 to 0.9 ps more clock slew. A leaf 40 um away, the
most that the coverage rule allows, would add about 7 ps to the new flop and 5 ps to its leaf
(Elmore, at the flow's clock wire estimate), so the revision's hold is judged on its extracted
layout. In revision 1 of design 0x0EFA01 the two flops' leaves lay 10.9 and 1.7 um from their
groups. A flop on a
leaf that arrives well after the port reference needs its inputs from ports delayed for hold,
and the group's buffers serve for that.

The spare flops are not in the scan chains: their scan enable and scan input are tied low. A
flop used in an ECO is therefore a flop without scan. The chains keep their lengths, and the
test coverage loses the faults that only that flop would observe or control.

Metal-only ECO
--------------

A metal-only change is a list of edits, one a line, ``connect INSTANCE PIN NET``, applied by
``make metal-eco LEVEL=... ECO_CHANGES=FILE`` to the level's routed database. The stage moves
each listed pin to the named net (a new net where none exists), routes the nets that it
touched with incremental global routing and the detailed router, extracts the whole layout
again, and writes the database, DEF, netlist, SPEF, merged GDS and timing views to
``build/LEVEL_eco``. The router may move the wires of neighbouring nets, which the whole
extraction covers. Antennas are mended with metal jumps only, and the stage reports any that
remain without stopping. It fails when a net ends with two drivers, or with a driver and no
load (so an edit that takes the last load away from an existing gate is refused, which a
later change may need to allow), when the router leaves a violation, and when any cell, fill and taps
included, differs from the base in master, place or orientation. ``make check-metal-only``
then compares the GDS with the base's on every layer but M1 to M9 and their vias (wells, fins,
active, gate and gate cut, selects, local interconnect, V0, the VT and boundary layers) and
the DEF's cells, and lists the nets whose wires changed.

A change of the partition runs the same stage with ``LEVEL=efa_part``. It needs a sign-off
configuration of its own for the partition, with a ``[frozen]`` table, and views and flat
timing rebuilt from it, which are not written yet. The
revision's number is held in the top's ``ID``, so a partition change brings a top change with
it. The ID bits are constants that synthesis folds into the read multiplexer, so each revision
builds its bit from spare gates. Tie cells kept for the revision bits would make that a change
of one via, and the base layout of design 0x0EFA02 has none.

A functional change is first made to the specification, the RTL and the testbench as patches
in ``eco/``, which a make include applies to a copy in ``build/eco_src`` (``eco/eco.mk``, of
revision 1 of design 0x0EFA01, which runs at commit 9ed691b). The base's RTL and scripts stay
as they are, so that make rebuilds the base that the masks were made from. The
patched RTL is synthesised as the reference for equivalence, and its netlist shows which
registers and cones changed. The nets that the change must tap are found in the base's netlist
with ``scripts/eco_trace.py``, which prints a net's driver cone and finds the nets that equal
a given function of ports and registers by simulating the netlist from biased random states.
The edits are then written by hand onto the nearest groups. Every register keeps the polarity
of the RTL (a spare flop holds D, and its QN gives the complement), because sign-off proves the
netlist register by register. The revision has its own sign-off configuration
(``signoff/efa_top_eco.toml``), with the same limits and a ``[frozen]`` table that holds the
base's placement and base layers.
