First synthesis and the sizing parameter
========================================

ORFS synthesis of the partition (``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``,
``REMOVE_ABC_BUFFERS = 1``, slow corner) and of the top with the partitions as
black boxes, at the RTL of commit ``bc8a631``.

The partition came to 36,992 cells with 8,577 flip-flops and 231 clock
gates, and 1,621,052 um2 of which the four SRAMs take 943,152 um2. That is
more than twice the planned 16,000 cells. The coder holds most of it: at 32
segments the segment means take 2,576 flip-flops and the 32-word output queue
2,048. Scan then adds about 15 um2 to every flip-flop.

.. list-table::
   :header-rows: 1

   * - level
     - NUM_SEGMENTS
     - cells
     - flip-flops
     - area (um2, SRAMs in)
   * - partition
     - 32
     - 36,992
     - 8,577
     - 1,621,052
   * - partition, coder alone (Yosys)
     - 16 / 32 / 64
     - 14,002 / 16,848 / 22,152
     - 5,213 / 6,491 / 9,057
     - 359,000 / 438,400 / 596,400
   * - top, partitions as black boxes
     - 
     - 22,938 (21,223 without synthesis buffers)
     - 3,400
     - 345,699

We set ``NUM_SEGMENTS`` to 16, its lower bound, which comes nearest to 16,000
cells. The partition still misses the plan by about a factor of two, because
the context file, the output queue and the column pipelines of three levels
need more flip-flops than the architecture's estimate of 6,000. No function
was cut to meet it. The locked planned size of 32,000 cells a partition
allows 48,000 synthesized cells, so the size check is not at risk.

The top misses its 9,000 cells for the same reason: the two packet writers
with their CRC networks take about 4,400 cells each, and the four stream
receivers, the status builder and the link output about 7,500 together.
