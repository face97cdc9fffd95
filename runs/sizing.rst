Sizing of the partition
=======================

The partition was synthesized at full size as soon as its RTL was complete, at
three values of ``NUM_STREAMS``, with the slow-corner libraries of all three
threshold flavours, registers kept as written and ideal clocks. Cell counts
include buffers and ties, and the area includes the twelve macros
(14,748 um2).

.. list-table::
   :header-rows: 1

   * - ``NUM_STREAMS``
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, ideal clocks (ps)
   * - 8
     - 72,844
     - 26,030
     - 27,064
     - -369
   * - 16
     - 95,972
     - 31,502
     - 30,543
     - -361
   * - 24
     - 121,628
     - 36,974
     - 34,241
     - -450

Each stream adds about 3,000 cells, most of them in its three queues' head and
next registers (175 flip-flops a queue) and their eligibility compares. The fixed
part is larger than the plan's estimate: the 512 x 9 link array, the egress
buffer, the bank-side and capture registers and the 256 x 8 order array alone
hold about 14,000 flip-flops. At the planned 24 streams the partition is 1.7
times the planned 70,000 cells, and 8 streams is the value within the allowed
range of 8 to 32 that comes nearest, so ``NUM_STREAMS`` is 8. The worst slack
before any repair is from paths that the placed-timing record takes up.

The fixes that the first bench runs and the first placement called for grew the
partition to 87,382 cells and 29,074 registers at 8 streams, most of it in two
more prefetch slots for each queue (about 12,000 cells), which let one queue
drain at the stores' ceiling. The value of ``NUM_STREAMS`` stays 8, still the
value nearest 70,000 within the range. The function is complete at that size,
and nothing was cut to reach it.
