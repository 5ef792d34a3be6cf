==========================================
efa_part: outline for the measured growth
==========================================

The routed partition read 50.9% utilization against the planned 53% (own check
``check-utilization-part``, within one point). The floorplan sizes the core from the
synthesized cells, with every flop at its scan flop's size, plus a growth to routing. The growth
had been assumed at 16%; the routed database of 4b2aff4 held 6,869 um2 of cells and taps
against 6,365 um2 at the floorplan, a growth of 7.9%. With ``growth`` set to 8% (commit e2c21f3)
the core shrank from 197.96 x 123.93 um to 194.02 x 121.50 um, and nothing else changed.

.. list-table::
   :header-rows: 1

   * - routed partition
     - 4b2aff4
     - e2c21f3
   * - die (um)
     - 200.124 x 126.090
     - 196.182 x 123.660
   * - utilization (cells, taps, SRAMs over the core)
     - 50.90%
     - 52.78%
   * - placed cells
     - 44,952
     - 44,822
   * - setup WNS at SS, sign-off
     - +22.4 ps
     - +18.5 ps
   * - hold WNS at FF, sign-off
     - +9.4 ps
     - +5.6 ps
   * - clock arrival at the registers, own check (limit 260 ps)
     - 242.6 to 257.6 ps
     - 247.4 to 266.1 ps
   * - IR drop at 1.25 times, own check (share 0.40%)
     - VDD 0.334%, VSS 0.311%
     - VDD 0.300%, VSS 0.360%

Whole sign-off
==============

``signoff run signoff/efa_part.toml -j 6 --record`` on commit 0cb60ba (the partition's files are
unchanged up to 6753e9e):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS efa_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The first run at this outline (commit e2c21f3) failed ``rtl``: the sign-off command as installed
now names bit 20 of all three ``displacement_2`` registers by its flat index (20, 48 and 76),
where it had named only the third before. The three are listed under ``[[retimed]]`` with the
reason, and the equivalence run of CI proves the placed netlist equal to the RTL.

Slack by mode: func and bist +18.5 ps setup at SS, +14.7 / +10.3 / +5.6 ps hold at SS, TT and FF;
shift +4,681 ps setup. IR drop 0.215% (1.51 mV at 0.7 V, limit 0.32%), clock skew 18.6 ps,
58.9 mW at TT over the workload, 20.6% SLVT cells.

What stays open
===============

- The partition's own tree now reaches 266.1 ps at its latest register against its 260 ps share
  of the array's 600 ps. The first record had left 1.8 ps of margin; the denser core took it.
  The array's own check (``check-clock-arrival``) is the one that the specification's 600 ps
  applies to, and the top's trunk is balanced against the partition's real tree.
- Hold at FF came down from +9.4 to +5.6 ps, and the project's flat timing of the partition
  alone (``check-flat-timing-part``) reads +0.5 ps at FF. It passes, with little margin for the
  top's flat timing, where each partition's ports meet the top's wiring.
