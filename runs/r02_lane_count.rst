=====================
r02: lane count
=====================

The specification sets ``CORRECTOR_LANES`` after the first synthesis to the
value that brings the block nearest 50,000 cells. We synthesized the same RTL
at four and at five lanes, flat, and again with each unit kept apart to count
it. Counts are standard cells without the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - 4 lanes
     - 5 lanes
   * - input framer
     - 589
     - 577
   * - alignment buffer
     - 112
     - 112
   * - merge
     - 15,954
     - 15,336
   * - line-buffer pool and scheduler
     - 6,095
     - 6,152
   * - defect corrector
     - 13,274
     - 22,573
   * - binner and windows
     - 5,166
     - 8,415
   * - line sequencer and statistics
     - 726
     - 738
   * - register port and file, top
     - 2,562
     - 2,577
   * - sum, units kept apart
     - 44,478
     - 56,480
   * - flat synthesis
     - 42,966
     - 55,246

Five lanes is 5,246 cells from 50,000 and four lanes 7,034, so the count is
five. Most of the growth is in the corrector's gearbox and in the three-word
read queues that five lanes need, which the binner shares. A later synthesis,
after the release-margin measurement moved to the binner's granted reads, gave
43,058 and 56,767. Five lanes is still the nearer count, by 175 cells, and the
choice stays as made at the first synthesis.

The testbench passed all eleven runs at both counts (review finding R11). The
workload run printed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 5 lanes
   * - latency_cycles
     - 2880
     - 2880
   * - row_cycles
     - 1024
     - 820
   * - release_margin_cycles
     - 19
     - 1
   * - stall_row_write
     - 0
     - 0
   * - stall_corrector
     - 32
     - 23
   * - stall_binner
     - 29
     - 133
   * - stall_write_back
     - 30
     - 23

At five lanes the binner reads each word of row r+1 one cycle after its
write-back, through its queue, so the margin reads 1. The latency is held by
the release counter and by the RTL assertion that the queue head is valid at
every window load. The four-lane figures come from a run with the top's default
changed in a copy, because the testbench does not override parameters.
