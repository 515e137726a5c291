Integration notes
=================

These notes are for placing ``rawenc_top`` on the companion chip. The block
is a hard macro: an L-shaped outline with its own power grid on TopMetal1
and TopMetal2, four hardened ``rawenc_plane`` partitions and four output
buffer SRAMs inside. The ports, registers and packets are specified in
*Interface*, and the floorplan and clocking in the plan.

Status
------

Both levels give SIGNOFF PASS, but the block is not signed off. EM at 1.25
times the peak-workload current, the clock trunk width at tapers and the
scan chain length miss their targets (README, *Open items*). The figures
below name the run that made them.

Views
-----

``make handoff`` collects the views of the final databases in
``build/handoff``. It needs the routed databases of both levels and the
report of ``make ir-em``, which reads a whole sign-off run.

=================================  ==============================================
file                               content
=================================  ==============================================
``rawenc_top.gds``                 layout, partitions and SRAMs merged in
``rawenc_top.lef``                 abstract: outline, pins, obstructions
``rawenc_top.v``                   final netlist, scan inserted
``rawenc_top_{slow,typ,fast}.lib`` timing model, one corner a file
``rawenc_top_{slow,typ,fast}.spef`` parasitics of the top's own nets
``rawenc_top_{func,shift,mbist}.sdc`` constraints of each mode, resolved
``rawenc_plane/``                  the partition's GDS, LEF, netlist, Liberty
                                   and SPEF of each corner
``ir_em.txt``                      IR drop and EM at 1.25 times the peak
                                   current, worst wire per layer
=================================  ==============================================

Each Liberty view is written in a session that holds its corner alone. The
SPEF uses the kit's nominal extraction rules with 12% more capacitance at
slow and 12% less at fast. The Liberty views take ``scan_en`` and
``test_mode`` as free inputs, so they hold the functional and the shift
arcs together. The SDC of each mode is written out from
``flow/sdc/rawenc_top.sdc``, so it needs none of the project's scripts.

Outline and pins
----------------

The outline's bounding box is 5,557.92 by 3,806.46 um (21.16 mm2). The
southwest notch, about 1,839 by 1,523 um, is left for the sensor receiver,
and the L covers 18.35 mm2.

==================================  ============================  ========
pins                                edge                          layer
==================================  ============================  ========
``core_clk``, ``link_clk``          west, above the notch         Metal3
``core_rst_n``, ``link_rst_n``      west, above the notch         Metal3
``scan_en``, ``test_mode``,         west, above the notch         Metal3
``scan_in``, ``scan_out``
``pix_data[47:26]``, ``pix_valid``, the notch's east edge         Metal3
``pix_type``, ``pix_sof``,
``pix_sol``
``pix_data[25:0]``                  the notch's north edge        Metal4
``out_*``                           east                          Metal3
``VDD``, ``VSS``                    straps over the whole block   TopMetal2
==================================  ============================  ========

The block routes signals up to TopMetal1 and carries power on TopMetal2.
Its abstract obstructs every layer from Metal1 to TopMetal2 over the whole
L, so no chip signal can cross the block.

Clocks, resets and test
-----------------------

``core_clk`` runs at 100 MHz and ``link_clk`` at 133.33 MHz. The two are
asynchronous and cross only inside the output buffer, so no constraint
between them is needed at the chip level. Both resets are asynchronous at
their pins, and each is synchronized on both edges in its own clock inside
the block. Their minimum lengths are in *Interface*, resets.

In functional and MBIST operation ``scan_en`` and ``test_mode`` must be
held low. For scan shift both are high and both clocks run at 25 MHz.
``scan_in[18:0]`` and ``scan_out[18:0]`` are chains 0 to 18 of
*Interface*, top-level ports. MBIST is started by a configuration word on
the pixel bus and needs no test pin.

Timing at the pins
------------------

The block was closed with these budgets, all taken from the mean clock
arrival at the block's registers and with ``sg13g2_buf_4`` drivers and
20 fF loads:

=====================  ==============================  =================
pins                   budget outside the block        clock
=====================  ==============================  =================
``pix_*``              3.5 ns input delay              ``core_clk``
``out_data``,          3.75 ns output delay            ``link_clk``
``out_valid``,
``out_last``
``out_ready``          3.4 ns input delay              ``link_clk``
=====================  ==============================  =================

Both clocks enter at their west-edge pins, where the block's own trees
start. At the top's sign-off at ``049782f`` the
worst setup slack was +0.093 ns at slow (``out_ready`` into
``out_data[52]``'s register) and the worst hold slack +0.027 ns at fast.

Supply
------

Each rail is fed at five taps on the block's TopMetal2 straps, where the
chip's rings cross them: three on the north edge and two on the east edge.

=======  =========================================================
rail     taps (um, block origin at the bounding box's southwest)
=======  =========================================================
VDD      (939.60, 3,774.68), (2,778.96, 3,774.68), (4,618.32, 3,774.68),
         (5,530.00, 935.26), (5,530.00, 2,855.26)
VSS      (939.60, 3,790.68), (2,778.96, 3,790.68), (4,618.32, 3,790.68),
         (5,546.00, 951.26), (5,546.00, 2,871.26)
=======  =========================================================

The static drop inside the block at the peak workload's current is 1.10%
on VDD and 1.05% on VSS (top sign-off at ``049782f``), and 1.47% and 1.40%
with the partition added at 1.25 times that current (``make ir-em`` on
that run). The chip's rings and bumps must keep their own drop to the taps
within what is left of the specification's 2%. The workload power is
206.6 mW for the block, each partition counted at 38.6 mW from its own run.
