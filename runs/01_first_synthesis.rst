First synthesis and the choice of OFFSETS
=========================================

The partition was synthesized at full size with the flow's settings
(hierarchical, ``ABC_AREA = 1``, clock gates on slgcp cells) at the planned 32
offsets, then again at 24.

.. list-table::
   :header-rows: 1

   * - ``OFFSETS``
     - cells
     - without buffers
     - flops
     - clock gates
     - cell area after scan (um2)
   * - 32
     - 44,193
     - 41,444
     - 5,786
     - 106
     - 682,527
   * - 24
     - 39,920
     - 37,257
     - 5,610
     - 102
     - 632,606

At 32 offsets one track took about 9,460 cells: correlator 3,653, best-offset
search 2,480, detector 2,448 and the rest of the track about 880. The write
packer with its boundary FIFO took 4,395. Both counts include one tie cell on
the reset pin of every flop without a reset, because every IHP flop has one.

The estimate is 18,000 cells for the partition, and the sizing parameter may
take 24 to 48. Every legal value is above the estimate, so ``OFFSETS`` is 24,
the value nearest it. Acquisition then covers plus or minus 12 bits of
head-to-head latency uncertainty in one pass. The partition stays under the
sign-off size bar, which allows 1.5 times the locked 36,000 cells without
buffers and ties.

The top synthesized to 13,148 cells (12,350 without buffers, 2,781 flops, 134
clock gates) against its estimate of 11,000. Unique logic is therefore about
49,600 cells against the estimate of 29,000.

Not checked: how far the count could fall by restructuring the correlator and
the detector without changing their function. That is a design change and is
open.
