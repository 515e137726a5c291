Antennas through the SRAMs' own wiring
======================================

Sign-off's antenna check runs ``check_antennas`` on the routed wires. For an
SRAM input it reads the gate area and the Metal2 area that the macro's LEF
states, and none of the macro's other wiring. The kit's own deck
(``antenna.drc``) counts that wiring, but it credits a diffusion (a diode or
a driver's drain) to every layer once any layer joins it to the gate. A
stricter copy of the deck counts a diffusion only from the layer at which
the metal joins it and holds the limit without a diode (200) throughout.
On the partition's GDS at ``344dd39`` it marks SRAM inputs that both
other checks pass.

The own check ``scripts/antenna_gds.sh`` (``make antenna-gds-plane``,
``make antenna-gds-top``) writes that copy at run time, runs it on a
level's final GDS, groups the marked gates by net and names the instance
that holds each gate from the final database. ``make signoff`` runs it on
each level beside that level's sign-off. On a test layout of two
``sg13g2_inv_1`` with 60 um2 of Metal2 on each input, it marked the bare
inverter at 248.6 on Metal2 and passed the one with an
``sg13g2_antennanp`` joined on Metal1.

Faults at 344dd39
-----------------

``make plane-eco THREADS=6`` in a clean clone of ``344dd39``, then the
check on ``eco/6_final.gds`` (deck 570 s on four threads)::

    gates marked 24 times, on 2 nets
    net first over at Ant.b_Metal2, worst ratio 246.3, gate at (1447.13, 179.76): u_l3_rowbuf/g_512.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)
    net first over at Ant.b_Metal2, worst ratio 209.7, gate at (1312.15, 211.55): u_l3_rowbuf/g_512.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)
    FAIL antenna_gds plane

Both gates lie inside the level 3 row buffer. Another build of
``344dd39`` showed the fault at ``B_ADDR[5]`` of the same macro, 247 on
Metal2. The check names the macro but not the pin, since the gate lies
inside it.

Fix
---

``flow/scripts/block_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every
input pin of a hardened block and beside every gate that a block output
drives, unless the net already has a diode. The partition runs it before
global routing (``flow/plane/diodes.tcl``) and again in its ECO, for the
nets that the ECO's cuts give to an SRAM pin. The top runs it in its
global route stage, where it replaces the older step for the partitions'
pins and now covers the output buffer's SRAMs too. The deck stops adding a
net's metal at the layer that joins its diode, which for a diode beside
the pin is low in the stack.

Rebuild
-------

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=5`` in a clean clone of
``743b9a7`` from 20:26 (the folder of the check's report was taken from
the GDS's folder there, so ``22b514d`` fixed the path and the check was
run again on the same GDS):

.. list-table::
   :header-rows: 1

   * - figure
     - ``344dd39`` (``0ef9132``, ``c78d96e`` for sign-off)
     - ``743b9a7``
   * - diodes before global route
     - none
     - 1,516 (FLW 972)
   * - diodes from ``repair_antennas``
     - 
     - 94 and 3 at global route, 4 in the ECO
   * - diodes from the ECO's step
     - 
     - 10
   * - nets over in the strict deck, routed partition before the ECO
     - 
     - 0 (590 s)
   * - nets over in the strict deck, final partition
     - 2 (246.3 and 209.7 on Metal2)
     - 0 (687 s)
   * - cell area
     - 873,267 um2
     - 882,070 um2
   * - setup, hold (sign-off)
     - +0.548 ns, +0.048 ns
     - +0.527 ns, +0.044 ns
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, electrical

Sign-off failed on the slew at two SRAM pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_l2_rowbuf/g_1024.u_macro/B_REN 0.6397 ns (at most 0.5952), u_l2_rowbuf/g_1024.u_macro/A_WEN 0.6289 ns (at most 0.5952)

``l2_read_enable`` drives ``B_REN`` and ``B_MEN`` of ``u_l2_rowbuf`` from
an ``sg13g2_nor2b_1``, and the two diodes added to its load. The ECO cuts
such a net with a buffer beside the pin, but only at its worst pin
(``B_MEN``, 0.694 ns), so ``B_REN`` kept the weak driver, now loaded with
the buffer's input and both diodes. ``A_WEN`` and ``A_MEN`` share
``l2_write_enable`` in the same way. Since ``0c6443c`` the buffer takes
every pin of the same macro on the net that is at 90% of its limit.

ECO again at 0c6443c
--------------------

The partition's stages up to the finish were copied from the rebuild into
a clean clone of ``0c6443c``, whose stage records kept them, and ``make
plane-final THREADS=8``, ``make signoff-plane SIGNOFF_JOBS=5`` and ``make
antenna-gds-plane`` ran from the ECO on::

    [INFO FLW-0986] l1_low_write_enable: slew 0.696 against 0.595 at u_l1_rowbuf0/g_1024.u_macro/A_WEN, 1 buffers, 2 loads moved.
    [INFO FLW-0986] l2_read_enable: slew 0.694 against 0.595 at u_l2_rowbuf/g_1024.u_macro/B_MEN, 1 buffers, 2 loads moved.
    [INFO FLW-0986] l2_write_enable: slew 0.682 against 0.595 at u_l2_rowbuf/g_1024.u_macro/A_MEN, 1 buffers, 2 loads moved.
    [INFO FLW-0973] 13 antenna diodes added beside SRAM inputs and the gates they drive.
    [INFO FLW-0960] 72 cells added or resized by the ECO.
    SIGNOFF PASS rawenc_plane: 31 passed; not applicable: rebuilt, levels, faults
    gates marked 0 times, on 0 nets
    PASS antenna_gds plane

.. list-table::
   :header-rows: 1

   * - figure
     - ``c78d96e``
     - ``0c6443c``
   * - strict antenna deck, final GDS
     - not run (``344dd39``, the same partition flow: 2 nets over)
     - 0 nets (755 s on three threads)
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup, hold
     - +0.548 ns, +0.048 ns
     - +0.527 ns, +0.044 ns
   * - IR drop, VDD and VSS
     - 0.0985%, 0.0825%
     - 0.0988%, 0.081%
   * - power
     - 38.888 mW
     - 38.904 mW
   * - cell area
     - 873,267 um2
     - 882,090 um2
   * - mutants, coverage
     - 86.7% (26 of 30), 99.75% and 96.77%
     - 86.7% (26 of 30), 99.75% and 96.77%

``make scan-shift-plane`` on the final partition passed (four chains of
1,822 to 1,823 flops). Not run on this partition: the own checks that read the top
(flat timing, clock slew, IR and EM at 1.25 times, clock trunk, MBIST on
both levels).

The top
-------

The top of the rebuild at ``743b9a7`` placed 2,033 diodes (FLW 970),
beside the partitions' pins and the gates they drive as before and now
beside the output buffer SRAMs' inputs and loads too. It was built against
the partition of ``743b9a7``, not that of ``0c6443c``. Its global route
had no overflow (3.78 m), with setup at -1.447 ns and hold at -0.348 ns
slow and -0.166 ns fast on the routes' estimate. The detailed route read
13,245, 2,640, 2,148, 914, 786, 711, 623, 579, 550, 536, 444, 387, 363,
363, 353, 299, 289 and 882 violations after iterations 0 to 17 (the
rebuild at ``c78d96e``: 631, then 1,713, after iterations 16 and 17).
After iteration 10, 309 of the 444 lay within x 2,500 to 2,750 um and y
250 to 500 um, over ``u_obuf2``, where the route of ``c78d96e`` stalled
too. The run was still in iteration 18 at 00:35 and is not recorded
further, so no ECO, GDS or sign-off of the top followed.
No top GDS has been measured by the strict deck, and the top's ECO does
not run ``block_diodes.tcl`` after its cuts.
