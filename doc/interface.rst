======================================
Tomintoul-EFA: interface notes
======================================

The array is one block, ``efa_top``, with a 128-bit input stream, a 128-bit result stream,
an AXI4-Lite register file, a JTAG TAP and scan ports. The arithmetic, the formats and the
reset rules are in the specification (``doc/plan.rst``). This note gives what is seen at
the ports and registers.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.941 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``s_valid``, ``s_ready``
     - in, out
     - 1, 1
     - clk
     - input stream handshake
   * - ``s_data``
     - in
     - 128
     - clk
     - input beat
   * - ``s_last``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``m_valid``, ``m_ready``
     - out, in
     - 1, 1
     - clk
     - result stream handshake
   * - ``m_data``
     - out
     - 128
     - clk
     - result beat
   * - ``m_last``
     - out
     - 1
     - clk
     - last result of the batch
   * - ``axi_*``
     - 
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``axi_phase``
     - out
     - 1
     - clk
     - high in the core cycle that ends on an axi_clk rising edge
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - 
     - 1 each
     - tck
     - IEEE 1149.1 TAP; ``tdo_en`` is high while TDO drives
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 136, 136
     - clk
     - scan chain inputs and outputs

``scan_out`` carries the chains' last flops and is not used in functional mode. The 136
chains are 15 in each partition and 16 in the top, so that no chain holds more than 450
flops (6,407 flops in a partition at the first synthesis).

Clocking of the ports
---------------------

Every stream port is sampled and driven on the rising edge of ``clk``. The AXI4-Lite
ports belong to ``axi_clk``, which is ``clk`` divided by two inside the block. The host
side runs on ``clk`` and uses ``axi_phase`` as its clock enable: it samples the block's AXI
outputs and changes its own AXI outputs only at a ``clk`` edge that ends a cycle in which
``axi_phase`` is high. ``axi_phase`` runs through every reset once the power-up reset has
been applied (both resets asserted together for at least 16 core cycles).

``rst_n`` must stay low for at least 4 ``clk`` cycles. A core reset takes effect at the
third ``clk`` edge after ``rst_n`` falls, through the reset synchronizer. That edge is the
last one at which a stream transfer can be taken, and ``s_ready`` and ``m_valid`` are low
from it until the reset ends. A transfer taken up to that edge belongs to the batch that the
reset aborts, and its ``sat`` or ``overflow`` is recorded. An AXI reset alone behaves likewise
on ``axi_clk``.

Input and output delays are counted from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. The external registers must therefore be clocked with
the same insertion delay as the block's own registers (given in the hand-off constraints
for each corner).

Input stream
============

Beats are transferred when ``s_valid`` and ``s_ready`` are both high at a ``clk`` edge.
A batch is two packets, each ended by a beat with ``s_last`` high:

1. the i-packet, 1 to 8 x N_I beats of ``{32'h0, z, y, x}``;
2. the j-packet, one or more beats of ``{m, z, y, x}``.

Coordinates are unsigned fractions of the box (X / 2^32) and the mass is M / 2^32. i-beat
number k (from 0) goes to partition k / N_I, slot k mod N_I. Beats beyond 8 x N_I in an
i-packet are accepted and dropped, and set ``STATUS.overflow``. Bits 127:96 of an i-beat
are ignored.

During a j-packet the block takes one beat every N_I cycles, so the array computes eight
pairs per cycle. ``s_ready`` is low from the j-packet's last beat until the batch's last
result has been taken, and while the table loader or BIST owns the partitions, during a
core reset, and, for a batch's first beat, while the AXI domain is in reset. ``s_ready``
may be low for one cycle within the i-packet, while the start is issued.

The batch's eps^2 and force scale are copied from ``EPS2`` and ``SCALE`` when its first
i-beat is taken. A later write to them applies to the next batch.

Result stream
=============

After the j-packet the block returns one beat for each i-particle taken, in i order, as

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127
     - ``sat``: a component of this accumulator saturated
   * - 126:120
     - ``k``: i-particle number in the batch
   * - 119:80
     - fz, signed, F / 2^16
   * - 79:40
     - fy
   * - 39:0
     - fx

``m_last`` marks the last beat. ``m_valid`` stays high until the beat is taken, and
``m_data`` and ``m_last`` do not change meanwhile. The next i-packet is taken only after
the last result beat.

Per-batch overhead
------------------

A batch of n i-particles and J j-particles takes about n cycles of i-load, J x N_I cycles
of j-packet, the pipeline's depth plus the spine's round trip, and n + 2(c - 1) cycles of
result drain with ``m_ready`` high, where c is the number of columns that hold the batch's
i-particles. Only the j-packet runs at eight pairs per cycle. The exact
figure is in the specification's size section.

Registers
=========

AXI4-Lite, 12-bit byte address, 32-bit registers on word addresses. The slave takes one
write at a time and may take ``AW`` before ``W``. It takes one read at a time, and a read and a
write may be in progress together. ``wstrb`` selects the bytes written in read-write
registers. A write to a command register (``STATUS_CLEAR``, ``TABLE_Z`` and ``BIST_CTRL``)
acts whatever ``wstrb`` is. Bits not listed read as zero. A read of an address not listed, or not on a
word boundary, returns zero with DECERR, and a write to one has no effect and returns
DECERR. A write to a read-only register returns OKAY and has no effect, and a read of a
write-only register returns zero with OKAY. A write takes effect one axi_clk cycle after
its address and data are taken.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x0EFA0200
     - [31:8] design (0x0EFA02), [7:0] metal revision
   * - 0x004
     - ``PARAMS``
     - R
     -
     - [3:0] N_I, [7:4] partitions (8), [15:8] result buffer depth
   * - 0x008
     - ``EPS2``
     - RW
     - 0
     - E, eps^2 = E / 2^40
   * - 0x00C
     - ``SCALE``
     - RW
     - 0
     - [5:0] S, signed
   * - 0x010
     - ``STATUS``
     - R
     - see fields
     - [0] core_reset, [1] batch_open, [2] table_valid, [3] bist_busy, [4] bist_done,
       [5] bist_fail, [6] bist_refused, [7] sat, [8] overflow, [9] table_refused,
       [10] result_stall
   * - 0x014
     - ``STATUS_CLEAR``
     - W
     -
     - write 1 to clear the sticky bits [4], [6], [7], [8], [9], [10] of ``STATUS``
   * - 0x020
     - ``TABLE_POINT``
     - RW
     - 0
     - [3:0] gx, [11:8] gy, [19:16] gz, each 0 to 10
   * - 0x024
     - ``TABLE_XY``
     - RW
     - 0
     - [15:0] cx, [31:16] cy of the point being written
   * - 0x028
     - ``TABLE_Z``
     - W
     -
     - [15:0] cz; writes the point and advances ``TABLE_POINT``
   * - 0x030
     - ``BIST_CTRL``
     - W
     -
     - [0] start
   * - 0x034
     - ``BIST_FAIL_LO``
     - R
     - 0
     - fail bits of partitions 0 to 3, bit 8p + b for bank b
   * - 0x038
     - ``BIST_FAIL_HI``
     - R
     - 0
     - fail bits of partitions 4 to 7, bit 8(p - 4) + b
   * - 0x040
     - ``BATCH_COUNT``
     - R
     - 0
     - batches completed (last result taken) since core reset
   * - 0x044
     - ``J_COUNT``
     - R
     - 0
     - j-particles taken since core reset

``STATUS`` fields: ``core_reset`` is high while the core domain is in reset; ``batch_open``
from a batch's first i-beat until its last result is taken; ``table_valid`` is set when a
write of point (10, 10, 10) completes with OKAY and is cleared by a BIST run and by an AXI
reset; ``bist_busy`` while BIST runs; ``bist_done`` (sticky) when a run ends; ``bist_fail``
is high when any of the 64 fail bits of the last run is set; ``bist_refused`` (sticky)
when a BIST start came from AXI while a batch was open or the core was in reset, or from
the TAP while a batch was open; ``sat`` (sticky) when a result beat with ``sat`` set was
taken; ``overflow`` (sticky) as above; ``table_refused`` (sticky) when a ``TABLE_Z`` write
was refused because a batch was open or BIST was running.
``result_stall`` (sticky) is set by any ``clk`` cycle in which ``m_valid`` is high and
``m_ready`` is low. Because ``m_valid`` is held low while the core domain is in reset, such a
cycle lies outside a core reset. The result stream holds the event in a register that no reset
clears, and the register file takes it at the first ``axi_clk`` edge after the ``clk`` edge
that ends the stall, so a stall of a single ``clk`` cycle is recorded in either phase of
``axi_clk``, also when a core reset takes effect at that edge. Like the other sticky bits, it
is cleared by writing 1 to its bit of ``STATUS_CLEAR``, at the ``axi_clk`` edge at which the
write takes effect, and by an AXI reset. A stall taken at the same edge as the clearing write
wins, and the bit stays set. A stall whose ``axi_clk`` edge falls while the AXI domain is in
reset is not recorded.

The low byte of ``ID`` is the metal revision. It counts the changes made to the layout in
the metal layers alone, with spare cells, after the base layout, which reads 0x0EFA0200.
Every metal revision, of the top or of the partition, must change the low byte of ``ID``, so
a partition change brings a change of the top with it. The TAP's IDCODE (0x1EFA7001) does not
follow the metal revision.

Loading the table
-----------------

The table holds 1,331 grid points. The host writes ``TABLE_POINT`` once (normally 0), then
for each point ``TABLE_XY`` and ``TABLE_Z``. The ``TABLE_Z`` write sends the point to
every partition, and its write response comes once the point has been written into the
SRAMs of the farthest column. ``TABLE_POINT`` then advances gx first, then gy, then gz,
and wraps from (10, 10, 10) to (0, 0, 0). A write to ``TABLE_POINT`` with a field above 10
returns SLVERR and changes nothing. The check applies to the register as merged with
``wstrb``.

Points may be written in any order by setting ``TABLE_POINT`` before each. The
correction components are those of the specification's correction table.

BIST
----

A start (``BIST_CTRL`` bit 0, or the TAP's MBIST_CTRL) runs March C- on all 64 SRAMs at
once, first with a solid background (all zeros, with all ones as its complement) and then with a
checkerboard (0x5555...5 on even words, 0xAAAA...A on odd words, and their complements).
It clears ``table_valid`` and the fail bits as it starts, runs the march over words 0 to 255,
collects each partition's eight fail bits into ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` and sets
``bist_done``. A run aborted by a core reset sets no ``bist_done`` and leaves the fail bits at
zero. A run takes about 5,200 core cycles (10 operations a word for each background).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``TABLE_Z`` or ``TABLE_POINT`` write while a batch is open or BIST runs
     - SLVERR, no effect on the registers or the streams, ``table_refused`` set
       (``TABLE_POINT`` write: SLVERR only). A ``TABLE_POINT`` write is judged at the
       axi_clk edge at which it takes effect
   * - i-beat offered while a table write or BIST runs
     - not taken (``s_ready`` low) until it ends. A table write ends when the point has
       reached the SRAMs of the farthest column, before its write response
   * - ``TABLE_Z`` or ``BIST_CTRL`` write and a batch's first i-beat close together
     - whichever is taken first wins. The first beat of a batch is taken only at a ``clk``
       edge that is not an axi_clk edge, and a write taken at an axi_clk edge drops
       ``s_ready`` from that edge. A beat taken at the edge before opens the batch, and the
       write is then refused as above
   * - BIST start (AXI or TAP) while a batch is open, or from AXI while the core is in reset
     - refused, ``bist_refused`` set; an AXI start returns SLVERR. A refused ``BIST_CTRL``
       write has no effect on the streams
   * - TAP BIST start while the core is in reset
     - lost without a flag, since the core side of its crossing is held in reset
   * - TAP BIST start while a table write runs
     - the write completes with OKAY, then BIST runs
   * - BIST start while BIST runs
     - ignored, OKAY
   * - AXI and TAP BIST starts in the same cycle
     - one run
   * - TAP BIST start and a batch's first i-beat close together
     - whichever is taken first wins. A TAP start reaches the core at the fourth ``clk``
       edge after the rising TCK edge that ends Update-DR, or at the fifth if its
       synchronizer resolves late. It is taken at that edge if it is an axi_clk edge, and
       otherwise at the next one. Refusal (batch open) and loss (core in reset) are judged
       at the edge at which it is taken, so it meets a first beat as a ``BIST_CTRL`` write
       does: a beat taken at an earlier edge opens the batch and the start is refused. A
       TAP start does not depend on the AXI domain's reset
   * - TAP reset (``trst_n``) at any time
     - no BIST start, whatever the state of MBIST_CTRL. A TAP start still crossing to the
       core when ``trst_n`` falls may be lost
   * - write to ``TABLE_Z`` or ``BIST_CTRL`` during a core reset
     - SLVERR, no effect (a ``BIST_CTRL`` write with bit 0 set also sets ``bist_refused``)
   * - ``TABLE_Z`` or ``BIST_CTRL`` write in the first cycles after ``rst_n`` rises
     - SLVERR with no effect while the core is still in reset, which ends within 6
       ``clk`` cycles after ``rst_n`` rises; OKAY and the normal action after that
   * - core reset while a ``TABLE_Z`` response is pending
     - OKAY if the point was written before the reset took effect, and ``TABLE_POINT``
       advances. Otherwise SLVERR, and ``TABLE_POINT`` and ``TABLE_XY`` keep their values
   * - AXI read and write of one address in the same cycle
     - the read returns the value before the write
   * - core reset during a batch
     - the batch is dropped; no further result beats; the next batch starts from an
       i-packet after the reset
   * - AXI reset during a batch
     - the batch completes with the configuration copied at its start

TAP
===

IEEE 1149.1 with a 4-bit instruction register. Instructions not listed select BYPASS.
The instruction register captures 0b0001. TDO changes on the falling edge of TCK.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE (selected after Test-Logic-Reset)
     - 32 bits, 0x1EFA7001 (version 1, part 0xEFA7, no manufacturer code)
   * - 1000
     - MBIST_CTRL
     - 1 bit; Update-DR with 1 starts BIST
   * - 1001
     - MBIST_STATUS
     - 12 bits captured in Capture-DR: [0] busy, [1] done, [2] fail, [3] refused,
       [11:4] one fail bit for each partition (OR of its eight banks)
   * - 1111
     - BYPASS
     - 1 bit, captures 0

``trst_n`` must stay low for at least four ``clk`` cycles, so that the core side sees the
TAP reset. MBIST_STATUS is captured through synchronizers from stable core-domain bits; ``done`` and
``refused`` are the sticky bits of ``STATUS``.
