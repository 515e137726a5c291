Clean rebuild
=============

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` in a fresh clone at
``48f538b``, with ``build`` a link to an empty folder under ``/var/cache``:
the machine had been replaced, so no stage was kept and both levels were
built from committed files alone. The partition's flow (synthesis to the
views, ECO included) took 100 minutes on 12 threads, from 06:00 to 07:40.

What the rebuild found
----------------------

The partition's synthesis gave 34,340 cells against 34,043 in the earlier
syntheses (``384f09c``), with the same 7,299 flip-flops, so the routed
partition was a new one. Its whole sign-off failed on two checks:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 286 s
           fail listed: 1 frozen.except names that match no change: fanout6369
   FAIL  electrical   19 of 28 items passed, 924 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_l1_rowbuf1/g_1024.u_macro/A_DIN[27] 0.7023 ns (at most 0.5952), u_l2_rowbuf/g_1024.u_macro/A_DIN[7] 0.6069 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_l1_rowbuf0/g_1024.u_macro/B_DOUT[24] 72.09 fF (at most 64), u_l1_rowbuf1/g_1024.u_macro/B_DOUT[27] 69.03 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_l1_rowbuf0/g_1024.u_macro/B_DOUT[24] 64.82 fF (at most 64)

The partition's ECO repaired setup and hold only, so nothing looked at an
SRAM data pin on a long net. The frozen exception named a reset buffer that
the earlier ECO had resized and moved, and that this ECO left alone.

``make signoff`` also marked the partition's sign-off failed whatever it
gave, because on a new ``build/`` the folder of its log did not exist yet
(``tee: build/signoff/rawenc_plane.log: No such file or directory``).

Changes
-------

* ``5a2b9c5``: ``scripts/signoff.sh`` makes ``build/signoff`` first.
* ``7c9336e``: the partition's ECO cuts every net with a pin at 90% of its
  slew or capacitance limit or more in sign-off's extraction, with the
  procedure of the top's ECO (a buffer beside an SRAM input pin, else
  buffers along the net to 60% of the limit), now shared by both levels in
  ``flow/scripts/eco_cut.tcl``. The frozen exception was dropped.

The ECO ran again on the same routed partition and the same extraction
(``flow/plane/eco.sh full build/plane/eco_parasitics/parasitics``; the
routed partition's stages were kept), and the views were written again.
From ``6_0_eco.log``:

.. code-block:: text

   [INFO FLW-0969] 17 pins near their slew or capacitance limit.
   [INFO FLW-0986] l1_high_data[27]: slew 0.702 against 0.595 at u_l1_rowbuf1/g_1024.u_macro/A_DIN[27], 1 buffers.
   [INFO FLW-0986] l2_data[7]: slew 0.607 against 0.595 at u_l2_rowbuf/g_1024.u_macro/A_DIN[7], 1 buffers.
   [INFO FLW-0986] l1_low_dout[24]: capacitance 0.072 against 0.064 at u_l1_rowbuf0/g_1024.u_macro/B_DOUT[24], 1 buffers.
   [INFO FLW-0986] l1_high_dout[27]: capacitance 0.069 against 0.064 at u_l1_rowbuf1/g_1024.u_macro/B_DOUT[27], 1 buffers.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0960] 21 cells added or resized by the ECO.
   [INFO FLW-0961] 42 nets to reroute.

Eleven nets were cut (the 17 pins share them). The ECO's router ended with
0 violations and 0 antenna violations.

Partition at ``7c9336e``
------------------------

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` in a fresh clone at
``7c9336e`` kept every partition stage (their inputs' content equals the
run above) and gave:

.. code-block:: text

   SIGNOFF PASS rawenc_plane: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Global route: overflow 0 on every layer (3.35 m of guides). Detailed route:
0 violations, 0 in the ECO. Sign-off: 0 DRC (main rules; the extra rules
were not run, as in every partition sign-off), LVS passed, 0 router
violations, 2.44 m of wire. Worst paths (``timing/MODE/CORNER``; MBIST gives
the functional paths, shift's setup paths are the reset's at 20 MHz):

.. code-block:: text

   func  slow setup  +0.372 ns  u_coder/u_lane1/u_code/out_select[2] -> u_coder/u_lane1/u_packer/g_slot[0].acc_value[47]
                     +0.373 ns  u_coder/u_lane1/u_code/out_select[2] -> u_coder/u_lane1/u_packer/g_slot[1].acc_value[47]
                     +0.375 ns  u_coder/u_lane1/u_code/out_select[2] -> u_coder/u_lane1/u_packer/g_slot[4].acc_value[47]
   func  slow hold   +0.070 ns  u_level1_vertical/u_high/out_a[10] -> u_l1_rowbuf1/g_1024.u_macro
                     +0.075 ns  u_level1_vertical/u_high/out_a[15] -> u_l1_rowbuf1/g_1024.u_macro
                     +0.077 ns  u_level1_vertical/u_high/out_a[14] -> u_l1_rowbuf1/g_1024.u_macro
   func  fast hold   +0.045 ns  u_coder/u_lane1/g_band[3].u_context/column[1] -> u_coder/u_lane1/context_line_end
                     +0.050 ns  u_coder/u_lane0/u_packer/g_slot[1].fill_value[0] -> u_coder/u_lane0/u_code/out_code[16]
                     +0.051 ns  u_coder/u_queue/g_entry[0].entry_value[20] -> u_coder/u_queue/g_entry[4].entry_value[20]
   shift slow setup  +18.616 ns core_rst_n -> u_coder/u_lane1/u_packer/g_slot[4].acc_value[6] (recovery)
   shift fast hold   +0.045 ns  as func

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run at ``e00582d``
     - this run
   * - synthesized cells, flip-flops
     - 34,043, 7,299
     - 34,340, 7,299
   * - setup, slow
     - +0.297 ns
     - +0.372 ns
   * - hold, slow and fast
     - +0.164 ns, +0.049 ns
     - +0.070 ns, +0.045 ns
   * - IR drop at the workload, VDD and VSS
     - 0.074%, 0.072%
     - 0.075%, 0.192% (2.3 mV at ``clkload285``, 1745.04, 1375.53)
   * - power at the workload
     - 38.6 mW
     - 38.8 mW
   * - cell area, utilization with macros
     - 866,492 um2, 56.8%
     - 868,940 um2, 56.9%
   * - mutants (all, control), coverage (lines, branches)
     - 86.7%, 85%; 99.7%, 96.7%
     - 86.7%, 85%; 99.7%, 96.7%

The VSS drop rose from 0.072% to 0.192% of the 0.2% limit, at a clock
tree dummy load near the partition's east edge. Its cause was not looked
into in this run; the margin is 0.008 points.

``runs/rawenc_plane_routed.png`` is now drawn from this partition, with the
partition command of ``make images``; the top's picture is still that of
``e00582d``.

``make utilization`` on the partition alone (``--top none``): 51.30% at the
floorplan (52% within one point), passed. ``make scan-shift-plane`` on the
final partition: four chains of 1,822, 1,823, 1,823 and 1,823 flip-flops,
every bit through, passed.

Top
---

The top's flow at ``7c9336e`` started at 09:22 beside the partition's
sign-off and rebuilds from synthesis, since the partition's views changed.
Synthesis to the clock tree took 16 minutes, and global routing with its
repairs 39 (overflow 0 on every layer, 3.58 m of guides); detailed routing
started at 10:18 beside this record's other runs and CI, and had reached its
third iteration (1,923 violations) at 11:20. No top figure of
this run is in this record.

Clock trunk, a third approach
-----------------------------

The trunk rule in the clock tree stage with free sites beside the trunk
buffers (run record *Release run*) and widening after routing (run record
*Trunk notch at a taper*) both left router tapers. The third approach
draws the trunk wide before the router sees it: every trunk path that does
not end on a partition pin, tapers included, is written again with the
trunk rule's width and wire type ``FIXED``, and ``detailed_route`` is left
to move the other nets (``runs/15_fixed_trunk.tcl``). It ran on the routed
top of the run at ``48f538b`` (``5_2_route.odb``, before the ECO; that top
was built against the first rebuilt partition and stopped after detailed
routing once the partition changed), on 3 threads.

.. code-block:: text

   clock trunk check on 5_2_route.odb:               FAIL clock_trunk 95 misses
   after the rewrite of 50 trunk nets:               FAIL clock_trunk 4 misses
     (the four partition clock pins on Metal4, 0.2 um for 1.78 to 1.99 um, kept at the pin's width)
   detailed_route, iterations 0 to 3, each:
     [INFO DRT-0199]   Number of violations = 887.
     Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
     Metal Spacing      274    507     64     24     17
     NS Metal             0      1      0      0      0

The wide trunk itself passes the width check, but the router did not lower
the 887 spacing violations in four iterations of 9 to 11 minutes, and the
run was stopped. A ``FIXED`` wire is one that the router never moves, so
every violation against one is left to the other net; the markers were not
examined one by one. The approach misses too, and the clock trunk row keeps
its best figure, 39 segments (64.8 um) in the final top of ``e00582d``, with
its cause: the router tapers a ruled net to the plain width at cell pins and
at every partition clock pin.

The rewritten experiment script was checked against the one that ran: on
the same database, both rewrites give the same trunk check report, line for
line.
