======================================================================
Release 1.3: reset and request repairs, base layout of design 0x0EFA02
======================================================================

Simulation of the delivered top (metal revision 1 of design 0x0EFA01) showed three defects of
``efa_top`` with legal input. They were repaired in the RTL and the top was laid out again as a
new base, design 0x0EFA02 (``ID`` 0x0EFA0200), which also holds revision 1's ``result_stall``
in its RTL. The partition's RTL, constraints and layout scripts did not change, and every figure of its
sign-off run equals that of release 1.2.

Defects and repairs
===================

**A joint reset of one or two cycles hung the AXI4-Lite slave.** The joint reset's hold reached
the AXI reset synchronizer three clk edges after the overlap began, but ``axi_rst_n`` entered it
at once. With ``rst_n`` falling one or two cycles before ``axi_rst_n`` rose, the register file
left reset for one axi_clk cycle, took AR, AW and W, and was reset again, so neither R nor B
came. The release of ``axi_rst_n`` into that synchronizer now passes a two-flop synchronizer on
clk and three registers (five edges), one edge of margin for each synchronizer (e2eb19a).

**A refused ``TABLE_Z`` or ``BIST_CTRL`` write stalled the input stream.** The register file's
request held ``s_ready`` low for every such write, refused ones included, and a j-packet lost
one or two cycles for each. The request now holds the stream only while no batch is open,
since an open batch refuses it (e2eb19a).

**Transfers after the core's reset fell, and events lost at a core reset.** ``s_ready`` and
``m_valid`` come from registers that the reset clears one edge after it falls, so a beat could
be taken at e1 + 3, and the events that wait for an axi_clk edge (overflow, sat, the loader's
and BIST's done, the TAP refusal) were cleared by the reset before the register file took
them. Both ports and the result handshake are now gated by the core reset, and the event
registers have no reset and are raised only before the reset acts. A table write whose point
was written before the reset acts is answered OKAY (e2eb19a).

Each defect has a test in the top's testbench, written from the defect reports and the
interface notes, that fails on the RTL of 7e090d6 (the folded revision 1, before the repair):

.. list-table::
   :header-rows: 1

   * - defect
     - run
     - failure on 7e090d6
   * - joint reset
     - reset_axi
     - "joint reset of 1 cycle, axi_rst_n released with axi_phase 0, one request at a time:
       read 0 ... no response after 100 cycles"; 6 of 8 cases
   * - refused writes
     - conflicts
     - "j-beat 16 of 100 taken 4 cycles after the one before"; 9 of 99 spacings
   * - core reset edges
     - reset_core
     - "result beat with m_ready high only at e1 + 3 ...: the beat was taken at e1 + 3", sat,
       overflow and bist_done not set for events at e1 + 1 and e1 + 2
   * - table write at a core reset
     - reset_core
     - "TABLE_Z write of point 682, core reset falling at edge 13, with the write ended at
       R - 2 or R - 1 (R = 14): response 2 at edge 14, expected OKAY"

All twelve runs pass on the repaired RTL in Verilator, and reset_core, reset_axi and conflicts
in four states.

Layout
======

The first layout of the repaired RTL (e2eb19a) missed setup. Sign-off's slack check
(``--only timing``) gave -49.5 ps at SS on 64 endpoints and -0.3 ps of hold at FF:

.. code-block:: text

   fail setup/func/SS: -0.04948 ns (at least 0), s_valid to u_stream_in.batch_scale[3]$_DFFE_PP_/D;
        64 of 13421 endpoints miss, by 1.561 ns in all
   fail hold/func/FF: -0.000303 ns (at least 0), s_data[80] to u_stream_in.skid_data[80]$_DFFE_PP_/D

The 64 endpoints were the input stream's head, skid and batch configuration registers, whose
enables took ``s_valid``. The path ran from ``s_valid`` (425 ps of input delay) through its hold
delay buffer (60 ps), the accept gates and the enable's fanout buffers, then through two or three
hold buffers at the D pins (75 to 110 ps) that the ECO stage had put in for the registers' other
hold paths. In 59aefb3 ``s_valid`` drives only the valid flags: the data registers load
``s_data`` whenever their entry will not hold a beat, and the batch's eps^2 and scale are copied
at every edge without a batch. The function is unchanged, and the twelve runs pass. Laid out
again, sign-off's slack check passed in every mode and corner.

.. list-table:: Top, sign-off, worst slack (ps)
   :header-rows: 1

   * - layout
     - setup SS
     - hold FF
   * - release 1.2, base (9ed691b)
     - +39.3
     - +3.7
   * - repaired RTL (e2eb19a)
     - -49.5
     - -0.3
   * - ``s_valid`` out of the data enables (59aefb3, release)
     - +25.8
     - +4.2

The worst setup path is now ``m_ready`` to ``u_result_out.stored[5]``. The top's figures in
``runs/signoff.csv`` were renewed with ``--record`` from that layout (a345162).

The release run
===============

``make release`` was run once in a clean clone of commit a345162, beside the project's other
checkouts so that the lock check could read the locked limits, with an empty build folder. It
started at 01:04:33 and ended at 03:21:17 (137 minutes) with exit 0. The partition's and the
top's DEF equal those of the working build byte for byte.

- ``efa_part``: ``SIGNOFF PASS`` at the release bars, 29 checks, lock among them. Not
  applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.
- ``efa_top``: ``SIGNOFF PASS`` at the release bars, 30 checks, ``levels`` and lock among them.
  Not applicable: frozen, antenna, rebuilt, faults. ``equiv`` proves 6,121 of 6,121 registers
  and 175 of 175 outputs equal to the synthesized netlist, and ``crossings`` finds every
  crossing listed (the reset entry now names the release synchronizer).
- The project's own checks: flat timing with views against flat (worst difference 10.6 ps at
  SS and 8.5 ps at FF, tolerance 12 ps), clock arrival, utilization and SLVT share, spare
  coverage at both levels, scan shift through the top's 16 chains and the partitions' 120,
  resets in four states, BIST and TAP on the final netlists, and IR at 1.25 times: all pass.
- Hand-off from the base top: every view built and read back, and the hand-off SDC within
  0.1 ps of sign-off on the worst slacks and on every port group (135 figures).

The verdict and note lines are in ``release_7/signoff_verdicts.txt``.

.. list-table:: Worst slack by mode and corner (ps), sign-off, setup / hold
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - partition, func and bist
     - +23.5 / +37.0
     - +198.2 / +21.6
     - +238.2 / +10.2
   * - top, func and bist
     - +25.8 / +34.1
     - +175.1 / +19.4
     - +250.9 / +4.2
   * - top, shift
     - +525.5 / +32.6
     - +667.6 / +16.9
     - +751.3 / +4.4

TNS is 0 everywhere. Flat timing across both levels gives +11.4 ps of setup at SS and +10.8 ps of
hold at FF. Clocks: core insertion 531.2 ps (limit 600), AXI 517.3 ps (715), array skew 53.8 ps
(100), port register skew 17.6 ps on clk (47.05).

.. list-table:: Top against release 1.2's base
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells (without partitions)
     - 12,999
     - 12,808
   * - placed cells, cell area
     - 19,900, 3,627.3 um2
     - 19,264, 3,659.9 um2
   * - SLVT share, top and all levels
     - 15.6%, 19.1%
     - 12.8%, 19.0%
   * - power (workload, eight partitions at 58.88 mW)
     - 477.5 mW
     - 478.0 mW
   * - command IR at 1x, VDD / VSS (limit 2.08%)
     - 1.618% / 2.003%
     - 1.618% / 2.003%
   * - own IR at 1.25x, top VDD / VSS (share 2.60%)
     - 0.417% / 0.537%
     - 0.414% / 0.570%
   * - both levels, VDD / VSS (3%)
     - 0.726% / 0.877%
     - 0.724% / 0.910%
   * - hot spots of release 1.0 cleared
     - 41 of 42
     - 42 of 42
   * - worst register to a spare flop, to a gate group
     - 31.8 um, 32.3 um
     - 31.6 um, 32.1 um
   * - line and branch coverage, top bench
     - 98.0%, 95.8%
     - 98.5%, 95.7%

The top's worst VSS tile at 1.25 times is now 315,150 (3.989 mV, a leaf buffer of column 1's
register tree), within the share; 315,125, which stood over its bar at release 1.2, reads
3.629 mV against 3.681 mV. The hot-spot lists are the output of ``scripts/ir_hot_spots.py
--folder build/checks/ir_LEVEL --before-list runs/release_5/ir_hot_spots_LEVEL.txt --scale
1.25`` on this run's IR folders (``release_7/ir_hot_spots_*.txt``).

Mutants: the top's bench catches 28 of 30 and 16 of 20 control mutants (bars 26 and 14). The
survivors are those of release 1.2 under new numbers (17, 23, 93, 96, 104 and 105), since the
repair added a mutation site; the design review's table follows them. The partition's run
catches 30 of 30 and 17 of 20.

What failed or was not run
==========================

- The first layout of the repair missed setup (above) and was not carried further.
- The four-state runs of the new tests were made for reset_core, reset_axi and conflicts only;
  the release's four-state netlist checks ran as listed above.
- Not tested: a core reset one edge after a table write ends, a table write that ends in the
  other axi_clk phase, the i-packet case of a refused write, and a BIST end in the other phase,
  which the bench cannot place from the ports.
- The test of refused writes uses a packet of the reset case's four j-particles among
  zero-mass copies, so a lost or doubled zero-mass particle would show in ``J_COUNT`` only.
- One joint-reset case (overlap 2, ``axi_rst_n`` rising between axi_clk edges) passes on the
  unrepaired RTL as well.
