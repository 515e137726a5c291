Release run
===========

The partition's VSS drop
------------------------

The partition at ``7c9336e`` dropped 0.192% on VSS at the workload, against
0.075% on VDD and the partition's 0.2%, with the worst point at
``clkload285`` (an ``sg13g2_buf_16`` dummy load of the clock tree) at
(1739.04, 1372.14), in the row just below the halo of ``u_l1_rowbuf1``.
``runs/16_rail_vias.tcl`` measures, for every Metal1 rail, how far its
farthest point lies from a via stack to TopMetal1. On the final partition
database:

.. code-block:: text

   VDD: 236 rails, the farthest points from a via (distance um, rail y um, vias):
        69.56    419.58  14
   VSS: 237 rails, the farthest points from a via (distance um, rail y um, vias):
       712.16   1375.92   8
       189.00    423.36  17
        71.60   1791.72   4

Two VSS rails stand out. The rail at y = 1375.92 is the top rail of the
last row under the level 1 buffers' halos, and its only vias east of the
corridor are in the corridor itself, so the dummy load at x = 1739 is fed
over 700 um of Metal1. The rail at y = 423.36 is the bottom rail of the
first row above the south buffers' halos. In both, the TopVia1 of the via
stack (1.26 um tall, 0.63 um either side of the rail's centre) would reach
into the SRAM's halo, whose edge lies 0.24 um and 0.21 um from the rail, and
pdngen drops such stacks. The other rails are within 72 um of a via. The
earlier partition's grid came from the same scripts and floorplan, but it
was not measured, and the loads on these two rails then were not looked at.

``runs/16_pdn_halo.tcl`` builds the grid again on the partition's tapcell
database with the halos at 29 um while pdngen runs. Every rail is then
within 71.6 um of a via:

.. code-block:: text

   VSS: 237 rails, the farthest points from a via (distance um, rail y um, vias):
        71.60   1791.72   4

This trial was not routed or checked for DRC, and the fix is not in the
flow: it changes the partition's grid stage, so both levels would have to be
built again, which does not fit beside this release run. The partition
passes its IR limit with 0.008 points of margin, and the item stays open.
