=====================================================================
Release 1.2: the whole release run at commit 9ed691b
=====================================================================

``make release`` was run once in a clean clone of commit 9ed691b, placed beside the project's
other checkouts so that the lock check could read the locked limits, with an empty build
folder. It started at 10:17:50 and ended at 13:55:57 (218 minutes) with exit 0.

Commit 9ed691b holds the hand-off rule of 05bb9a0 (the hand-off matches the sign-off report by
the DEF name that the revision's configuration gives). Against 1024eed, whose release run
(``release_5.rst``) exited 2 at that rule, it changes the release and hand-off recipes, the
documents, the pictures and the run records; the RTL, testbench, constraints, layout scripts,
ECO change list and sign-off configurations are those of 1024eed.

Verdicts
========

- ``efa_part``, base: ``SIGNOFF PASS`` at the release bars, 29 checks, lock among them. Not
  applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.
- ``efa_top``, base: ``SIGNOFF PASS`` at the release bars, 30 checks, ``levels`` and lock among
  them. Not applicable: frozen, antenna, rebuilt, faults.
- ``efa_top_eco``, metal revision 1: ``SIGNOFF PASS`` at the release bars, 31 checks, ``frozen``
  (placement, base layers, ports, pins, outline) among them. Not applicable: antenna, rebuilt,
  faults.

The verdict and note lines are in ``release_6/signoff_verdicts.txt``.

The project's own checks passed in the same run, on the base and on the revision: flat
timing with views against flat (worst difference 8.8 ps at SS and 6.3 ps at FF, tolerance
12 ps), clock arrival, utilization and SLVT share, spare coverage at both levels, the
metal-only comparison ("layers below M1 and every cell's master and placement as in the
base"), scan shift through the top's 16 chains and the 120 chains of the partitions, resets
in four states, BIST and TAP on the final netlists, and IR at 1.25 times.

The hand-off was built from the revised top, every view was read back, and the comparison with
sign-off passed: the hand-off SDC's worst setup and hold and every port group's figure are
within 0.1 ps of sign-off's, in every mode and corner.

Same results as the run of 1024eed
==================================

The flow runs with a fixed thread count, and this run repeats the one of 1024eed:

- Every figure in the three sign-off reports equals the one of ``release_5.rst`` (101, 119 and
  124 figures), except the bench's run time (``rtl_simulation_s``).
- The reports' input hashes are equal for every RTL, netlist, DEF, constraint, LEF and Liberty
  file that sign-off read (sign-off extracts its own parasitics). The GDS files differ in their
  hashes only: with the date records (BGNLIB, BGNSTR) left out, the
  partition's, the base top's and the revision's GDS are equal record for record to those of
  the run of 1024eed.
- The hand-off comparison table is the same as the rerun of the hand-off on the build of
  1024eed.
- The layout pictures are equal byte for byte; the IR maps are the same images, and their
  text now names commit 9ed691b.

So every figure, table and list in ``release_5.rst`` (timing, spares, the ECO's nets and
paths, IR drop and hot spots, mutants) stands for this run, and is not copied here.

What failed or was not run
==========================

Nothing in this run failed. The items that are open are those of ``release_5.rst`` and of the
README's Release 1.2 section: the top's hold margin at FF (+3.7 ps), the clock moved by the
spares, the hot spot at 315,125 on VSS, the open review items of the metal revision, the
command's IR margin at the top, and the SRAM estimates.
