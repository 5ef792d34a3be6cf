=====================================
efa_part: clock tree and whole sign-off
=====================================

The partition's tree missed its 260 ps share of the array's insertion delay (285.0 ps at the
latest clock pin, routed, SS). The delay of the slowest path was read stage by stage on the
routed database, and two avoidable costs were found: the port drove 51 um of wire to a root
buffer at the core's centre, and the tree builder put a buffer behind the clock gate whose only
load was the gate's branch. The tree stage (``flow/cts.tcl``, commit 5969849) now moves the
root under the clock pin, removes that buffer and sizes the gate to ICGx8DC so that it drives
its branch itself, and takes one delay buffer out of the free branch to keep the two balanced.

.. list-table::
   :header-rows: 1

   * - routed, SS (ps)
     - before
     - after
   * - latest clock pin
     - 285.0
     - 258.2
   * - earliest clock pin
     - 270.8
     - 243.4
   * - SRAM clock pins
     - 278.4 to 285.0
     - 250.1 to 256.9
   * - setup WNS
     - +15.8
     - +16.5
   * - hold WNS at FF
     - +10.9
     - +11.0

The clock arrival was read at every register and SRAM clock pin with extracted parasitics and
the 5% late derate. Each level of the tree still costs 45 to 50 ps at SS, and the margin to
260 ps is 1.8 ps, so a later change of placement can take it over again.

Whole sign-off
==============

``signoff run signoff/efa_part.toml -j 8 --record`` on commit 5969849 passed 27 checks in
about 20 minutes and failed only ``record``, because the pending list still held a row for it:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 488 s
   PASS  clocks       15 of 15 items passed, 853 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1214 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row efa_part:record: remove the row

Figures of that run: setup slack +23.7 ps (func, SS), hold slack +10.9 ps (FF), clock latency
227 ps (mean, SS), skew 18.5 ps, IR drop 0.219% (1.53 mV, limit 0.32%), 59.1 mW at TT over
the workload, 50.8% utilization, die 200.124 x 126.090 um, 41,671 cells after synthesis.
The SRAM has a typical view only, so paths through it and its power are estimates. The
``rtl`` check passes with one register listed under ``[[retimed]]``: the RTL reading names
bit 20 of ``displacement_2[2]`` as ``displacement_2[20]``, and the equivalence run proves the
netlist equal to the RTL.

Second run: SIGNOFF PASS
========================

With the pending row removed and the bench's new runs in (commit fed309e), the same command
gave the verdict that the top's ``levels`` check needs:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1365 s
   SIGNOFF PASS efa_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The layout was unchanged, so every figure above stands. Coverage reads 100% of lines and
branches, mutants 100% (control mutants 85%). Slack by mode at SS setup and FF hold: func and
bist +23.7 / +10.9 ps, shift +4,679 / +10.9 ps. ``runs/signoff.csv`` holds the run's figures,
written by the sign-off command's ``--record`` option.

Third run, after the pin-edge strip
===================================

The top's vias onto the partition's pins shorted to the partition's closed M6 (see the top's
record), so the partition's router now keeps M6 free within 0.3 um of the pin edge and the LEF
keeps real shapes within 1 um of the edge (commit 4b2aff4). Re-routed and signed off whole
again: ``SIGNOFF PASS efa_part: 28 passed``, with the record check comparing against the
figures above. Setup +22.4 ps (SS), hold +9.4 ps (FF), clock latency 226.8 ps, skew 20.5 ps,
IR drop 0.230%, 59.3 mW, utilization 50.9%, no router or DRC violation.
