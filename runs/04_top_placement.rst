Top placement on the L-shaped die
=================================

The top flow ran through detailed placement (``make top-place``) at commit
``700c6ba``, with an abstract of the placed partition at 16 segments
(1,799.52 um side). A first run at 32 segments had a 1,860 um partition and
a 5,739 by 3,927 um die.

The die is a polygon at every stage, 5,557.92 by 3,806.46 um (1.46 to 1),
with a notch of 1,839.36 by 1,523.34 um in the southwest corner. Channels are
39.84 um, the spine 120.96 um and the output buffer's shared channel
101.17 um. The floorplan check passes every item::

    PASS every partition pin corridor faces the spine
    PASS output buffer orientations MX MX R0 R0
    PASS output buffer pins face a shared channel of 101.17 um
    PASS all 163 signal pins on their edges
    PASS 118 port registers within 100.0 um of their pins
    NOTE ports without a register at the pin: out_ready
    PASS supply only on TopMetal2, density 39.7%

.. image:: rawenc_top_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - item
     - 32 segments (1,860 um partition)
     - 16 segments (1,800 um partition)
   * - placed cells
     - 25,975
     - 25,789
   * - setup WNS
     - -0.123 ns (``link_clk``)
     - -0.06 ns
   * - setup TNS
     - -1.62 ns
     - -0.28 ns
   * - hold before the clock tree
     - -0.19 ns
     - -0.13 ns

Timing is at the slow corner with 5% OCV and the uncertainties, ideal clocks
and placement parasitics, and within the 0.5 ns gate. Paths into and out of
the partitions are not timed yet, since the partition has no Liberty view.
The worst asynchronous path is the core reset's tree of ``buf_1`` cells
from ``u_core_reset`` to the stream receivers, with 0.5 ns left. The chains
of the top's own flip-flops (16 to 18) are not stitched yet.

``out_ready`` feeds the select of the output registers' next state directly,
one 2:1 multiplexer from their D pins, since a register at the pin would let
the link move a word only every other cycle.

The supply taps on TopMetal2 are VDD (939.60, 3774.68), (2778.96, 3774.68),
(4618.32, 3774.68) on the north side and (5530.00, 935.26), (5530.00,
2855.26) on the east side, with VSS 16 um beside each.
