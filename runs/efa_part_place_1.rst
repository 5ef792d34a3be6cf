=========================
efa_part: first placement
=========================

The first placement of the complete partition had no setup repair in the place stage, and
read WNS -1,260 ps at SS on the SRAM address paths: the address and chip-enable registers
of stage 3 drive 8 macros' pins across the cluster, and their nets were left unbuffered.
A setup repair (without pin swaps) was added after global placement, before legalization.

The next run (commit 5b53908, N_I = 2, ideal clocks, scan flops swapped and chains
stitched by location) met the period:

.. code-block:: text

   Design area 12300 um^2 50% utilization.
   threshold share: 10026 of 43378 cells SLVT (23.1%)
   u_interpolator.gen_component[2].gen_x[2].u_lerp.partial_low[13]$_DFF_P_/D  871.77  844.49  27.28 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after
   * - WNS at SS
     - -1.260 ns
     - +0.023 ns
   * - TNS
     -
     - 0
   * - utilization
     -
     - 50.1%

The tightest paths are the lerps' partial products (+23 to +30 ps), then the mass multiply
(+31 ps) and the rsqrt interpolation (+42 ps). They are likely to fail once the clock tree
(up to 80 ps of skew) and routed wires are in; the first remedy is a register between the
lerp's difference and its product, within the three stages left to the latency limit. The
SRAM read cycle has 77 ps to the BIST compare and more to the corner registers.

Not run: clock tree, routing, hold, the FF corner.
