Top placement on the L-shaped die
=================================

The top flow ran through detailed placement at commit ``bc8a631`` plus the
flow scripts, with an abstract of the placed partition (1,860 um side).

The die is a polygon at every stage: (0, 1572.48) (1899.84, 1572.48)
(1899.84, 0) (5739.36, 0) (5739.36, 3927.42) (0, 3927.42) um. The bounding box
is 5,739.36 by 3,927.42 um (22.54 mm2, ratio 1.461) and the notch 0.331 W by
0.400 H, which leaves 19.55 mm2 of L. Channels are 39.84 um, the spine
120.96 um and the output buffer's shared channel 101.17 um.

.. image:: rawenc_top_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - placed cells
     - 25,975 (3,815 buffers, 3,400 scan flip-flops)
   * - setup WNS, ``link_clk``
     - -0.123 ns (``u_reader/valid0`` to ``word_pointer[15]``)
   * - setup WNS, ``core_clk``
     - -0.040 ns (stream receiver count to the status queue, about 40 levels)
   * - setup TNS
     - -1.62 ns
   * - hold before the clock tree
     - -0.19 ns
   * - TopMetal2 density
     - 39.7%

Timing is at the slow corner with 5% OCV and the uncertainties, ideal clocks
and placement parasitics, and within the 0.5 ns gate. Paths into and out of
the partitions are not timed yet, since the partition has no Liberty view.
The chains of the top's own flip-flops (16 to 18) are not stitched.

The supply taps on TopMetal2 are VDD (969.84, 3895.64), (2869.68, 3895.64),
(4769.52, 3895.64) on the north side and (5711.44, 984.40), (5711.44,
2964.40) on the east side, and VSS 16 um beside each.
