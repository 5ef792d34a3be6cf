==================================
efa_part: first synthesis and N_I
==================================

The first synthesis of the complete partition RTL (commit 3e968d9, N_I = 4, SS libraries,
RVT and SLVT, registers kept) gave 42,709 cells, 6,847 of them flip-flops, against the
plan's estimate of 29,000. The estimate of the design review (about 40,000) was the nearer.

A synthesis that kept the hierarchy showed where the cells go:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - 21 lerps (about 910 each)
     - 19,100
   * - 9 float multiplies
     - 8,400
   * - 6 float adds
     - 3,200
   * - delay lines
     - 2,700
   * - accumulators
     - 2,500
   * - i-slots and difference
     - 2,300
   * - steering
     - 1,200

N_I only moves the slot registers and accumulators, about 640 cells a step. N_I was set to 2,
the value nearest the estimate, and the synthesis at commit 5b53908 gave 41,435 cells and
6,407 flops. The plan's size was corrected to 41,500 cells for the partition; no function
was cut. The same run showed that twelve scan chains would hold 534 flops each, over the
500-flop limit, so the partition now has fifteen (at most 428 flops).

The first synthesis also put 30.6% of the cells in SLVT, over the 28% limit. Pricing SLVT
cells higher and charging no clock-tree depth to port paths in the synthesis script brought
it to 14.8%.
