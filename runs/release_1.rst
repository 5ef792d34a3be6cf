=====================
Release 1.0: the run
=====================

``make release`` was run once in a clean clone of commit b7c3106 with an empty build folder,
next to the working checkout so that the lock check could read the locked limits. It built both
levels from the RTL to GDS, ran both whole sign-off runs at the release bars (``--release``),
the project's own checks and netlist runs, then ``make handoff`` and ``make pictures``, and
exited 0 after 93 minutes (07:17 to 08:50 UTC, 732 CPU minutes).

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - partition to GDS and views (synthesis to abstracts)
     - 4
     - 44,620 cells placed (taps aside), 52.71% utilization
   * - top to GDS and views, beside the partition's sign-off run
     - 5
     - 18,886 cells placed (taps aside)
   * - ``signoff run --release signoff/efa_part.toml`` (4 threads)
     - 35
     - ``SIGNOFF PASS efa_part: 29 passed``; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run --release signoff/efa_top.toml`` (8 threads)
     - 54
     - ``SIGNOFF PASS efa_top: 29 passed``; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - partition: activity, clock arrival, flat timing, scan shift, resets
     - 29
     - all pass
   * - top: flat timing, clock arrival, utilization, scan shift, resets, BIST and TAP
     - 4
     - all pass
   * - top activity (netlist build 40 min, workload window 38 min) and IR of both levels
     - 80
     - both pass
   * - hand-off views, pictures
     - 4
     - every view built and read back (``efa_top_handoff_2.rst``)

Sign-off
========

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - level, modes
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - efa_part, func and bist
     - +24.3
     - +197.6
     - +239.0
     - +34.1
     - +19.5
     - +8.9
   * - efa_part, shift
     - +4,727.6
     - +4,809.7
     - +4,854.2
     - +34.1
     - +19.5
     - +8.9
   * - efa_top, func and bist
     - +81.2
     - +188.3
     - +242.3
     - +40.6
     - +24.0
     - +8.4
   * - efa_top, shift
     - +574.2
     - +695.4
     - +763.7
     - +28.7
     - +13.9
     - +4.8

TNS is 0 everywhere. The worst port register lies 12.4 ps (partition) and 14.2 ps (top, func
and bist) from its clock's mean arrival against 47.05 ps, and the worst slew is 283 ps at SS
against 320 ps. At the release bars the partition's benches catch 30 of 30 mutants and 17 of
20 control mutants, the top's 28 of 30 and 16 of 20 (bars 26 and 14). Line and branch coverage
is 100% in the partition and 98.0% and 95.8% at the top. DRC ran 258 rules on 52 of the
partition's 260 windows and 482 of the top's 2,407, drawn by the command, with no violation;
LVS traced every net with no open or short, and routing has 0 violations. Sign-off's own IR at
1x is 0.206% (VDD) and 0.209% (VSS) in the partition and 0.294% and 0.261% at the top, which it
solves with the top's own power only.

Sign-off excerpts
=================

Some of the checks and the verdicts of both sign-off runs, partition first, from the run's
``build/signoff_logs``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 199 s
   PASS  slack        54 of 54 items passed, 1295 s
   PASS  routing      6 of 6 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  clocks       15 of 15 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 2080 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        72 of 72 items passed, 505 s
   PASS  clocks       30 of 30 items passed, 689 s
   PASS  routing      6 of 6 items passed, 869 s
   PASS  lvs          7 of 7 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 3205 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efa_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists and SPEFs, every mode
     - setup +17.5 ps at SS, hold +8.9 ps at FF; the partition alone +17.5 ps and +8.8 ps
   * - clock arrival at SS
     - core 517.5 ps (limit 600), AXI 507.0 ps (715), array skew 56.2 ps (100); partition's
       tree 160.5 to 176.9 ps (260), skew 16.4 ps (80)
   * - utilization and SLVT share
     - partition 52.71% (53 +/- 1), SLVT 23.08%; top 12.89%; all levels 22.57% (28)
   * - IR at 1.25 times the workload
     - partition VDD 0.351%, VSS 0.326% (0.40%); top VDD 0.527%, VSS 0.909% (2.60%); both
       levels 0.879% and 1.235% (3%); 100% of pins annotated at both levels
   * - scan shift on the final netlists
     - 136 chains, 57,297 flops, longest 428, every chain flushed
   * - resets in four states
     - no unknown control output in any phase, at both levels
   * - BIST and TAP on the final netlists
     - bist, bist_all, smoke, conflicts, reset_axi, tap_bist_vs_batch, tap_reset_after_start
       pass

What was not run
================

- The sign-off command's DRC draws a sample of windows (above); the others were not checked.
- The antenna check is not applicable, since the kit has no antenna rules.
- No fault was planted (``faults`` not applicable), and nothing is frozen or rebuilt.
