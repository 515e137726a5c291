Release 1.0 run
===============

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` started at ``7c9336e``
in a fresh clone (run record *Clean rebuild*) and was stopped while the
top's ECO ran. The top's stages up to detailed
routing were then recorded from the same inputs (``python3
flow/scripts/stages.py record top base``), the ECO's partial results were
removed, and the same command ran again at ``46a4574``, whose stage inputs
equal those of ``7c9336e``. It kept every partition stage and the top's
synthesis to detailed routing, and redid the top's ECO, both sign-offs and
every own check. This is the run that the release rests on.

Partition
---------

The partition's sign-off ran again on the same database and gave the same
figures as at ``7c9336e``: SIGNOFF PASS with 29 checks, setup +0.372 ns,
hold +0.070 ns slow and +0.045 ns fast, 38.84 mW, IR drop 0.075% VDD and
0.192% VSS. ``make scan-shift-plane`` passed again.

Top route and ECO
-----------------

Global route (at ``7c9336e``): overflow 0 on every layer, 3.58 m of guides.
Detailed route: 0 violations, 0 antenna nets, 2.94 m of wire. The ECO ran
four passes, each pass's timing read from the extraction of the pass before
it, with the 11% derate at partition pins. From ``5_4_eco.log``:

.. code-block:: text

   [INFO FLW-0993] Pass 1: 0 open nets, 116 pins near their limits, 12 clock nets over the slew target, setup -1.193 ns, hold 0.004 ns.
   [INFO FLW-0994] Pass 1: 287 cells added or resized.
   [INFO FLW-0993] Pass 2: 95 open nets, 4 pins near their limits, 0 clock nets over the slew target, setup -3.202 ns, hold 0.015 ns.
   [INFO FLW-0994] Pass 2: 14 cells added or resized.
   [INFO FLW-0993] Pass 3: 2 open nets, 3 pins near their limits, 0 clock nets over the slew target, setup -1.884 ns, hold 0.037 ns.
   [INFO FLW-0994] Pass 3: 10 cells added or resized.
   [INFO FLW-0993] Pass 4: 0 open nets, 2 pins near their limits, 0 clock nets over the slew target, setup 0.393 ns, hold 0.052 ns.
   [WARNING FLW-0976] Left after the ECO: {u_pbuf/u_writer0/_2535_/A2 2.5074 2.3756 slew} {u_pbuf/u_writer0/_2532_/Y 2.5074 2.3739 slew} , setup 0.393 ns, hold 0.052 ns

Each pass's route ended with 0 violations, and its antenna round with 0
antenna nets. The negative setup of passes 2 and 3 is at
``u_plane1/core_rst_n``, and both passes saw nets that the extraction of
the pass before left open (95 and 2), which the timing then reads without
wires. Each pass repaired the reset path to positive slack on estimated
wires (+0.225 ns in pass 3, in ``5_4_eco.rpt``), and pass 3 also gave the
reset's NAND gate in ``u_core_reset`` (0.972 ns of slew) a buffer for its
two loads. The two pins left are at 95% of their slew limit, above the 90%
at which the ECO cuts a net. Pass 4 only reads, so they stayed, and
sign-off's electrical check judges them against the limit itself. Which nets were open, and why the extraction left them open,
was not examined.

Top sign-off
------------

.. code-block:: text

   SIGNOFF PASS rawenc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Routing 0 violations, DRC 0 (main rules, partitions and SRAMs as black
boxes), LVS passed, antennas passed, 208.7 mW at the workload, IR drop
1.11% VDD and 1.06% VSS, mutants 86.7% (control 85%), coverage 98.8% of
lines and 96.2% of branches. Worst three paths of each mode
(``timing/MODE/CORNER``; MBIST gives the same paths as func, and the
partition's are those of run record *Clean rebuild*, since its database and
sign-off figures are unchanged):

.. code-block:: text

   func   slow  setup +0.437 ns  u_pbuf/u_output/fill[1] -> u_pbuf/u_output/pin_word[15]
                      +0.438 ns  u_pbuf/u_output/fill[1] -> u_pbuf/u_output/pin_word[10]
                      +0.460 ns  u_pbuf/u_reader/half2 -> u_pbuf/u_reader/word_pointer[15]
   func   slow  hold  +0.181 ns  u_pbuf/g_rx[3].u_rx/entry[16] -> u_pbuf/g_rx[1].u_rx/entry[73]
                      +0.194 ns  u_pbuf/g_rx[3].u_rx/entry[20] -> u_pbuf/g_rx[1].u_rx/entry[65]
                      +0.199 ns  u_pbuf/g_rx[3].u_rx/entry[182] -> u_pbuf/g_rx[1].u_rx/entry[194]
   func   fast  setup +2.595 ns  u_pbuf/u_output/pin_read -> out_data[5]
                      +2.600 ns  u_pbuf/u_output/pin_read -> out_data[4]
                      +2.600 ns  u_pbuf/u_output/pin_read -> out_data[7]
   func   fast  hold  +0.052 ns  u_pbuf/g_rx[3].u_rx/entry[16] -> u_pbuf/g_rx[1].u_rx/entry[73]
                      +0.056 ns  u_pbuf/u_output/entry[54] -> u_pbuf/u_output/entry[167]
                      +0.056 ns  u_pbuf/g_rx[3].u_rx/entry[20] -> u_pbuf/g_rx[1].u_rx/entry[65]
   shift  slow  setup +20.540 ns  scan_in[12] -> u_plane3
                      +20.599 ns  scan_in[13] -> u_plane3
                      +20.608 ns  scan_in[14] -> u_plane3
   shift  slow  hold  +0.181 ns  u_pbuf/g_rx[3].u_rx/entry[16] -> u_pbuf/g_rx[1].u_rx/entry[73]
                      +0.194 ns  u_pbuf/g_rx[3].u_rx/entry[20] -> u_pbuf/g_rx[1].u_rx/entry[65]
                      +0.199 ns  u_pbuf/g_rx[3].u_rx/entry[182] -> u_pbuf/g_rx[1].u_rx/entry[194]
   shift  fast  setup +22.112 ns  u_plane2 -> scan_out[9]
                      +22.259 ns  u_plane2 -> scan_out[11]
                      +22.292 ns  scan_in[14] -> u_plane3
   shift  fast  hold  +0.052 ns  u_pbuf/g_rx[3].u_rx/entry[16] -> u_pbuf/g_rx[1].u_rx/entry[73]
                      +0.056 ns  u_pbuf/u_output/entry[54] -> u_pbuf/u_output/entry[167]
                      +0.056 ns  u_pbuf/g_rx[3].u_rx/entry[20] -> u_pbuf/g_rx[1].u_rx/entry[65]

The core reset into ``u_plane1``, the top's worst path in run records
*Release run* and *Sign-off run after the release run*, has +0.714 ns at
sign-off (``u_core_reset/stage_n[1]`` to ``u_plane1/core_rst_n``, slow).
The output stream's port paths: ``out_ready`` to a register +1.651 ns,
register to ``out_*`` +1.199 ns setup at slow and +0.124 ns hold at fast.

Own checks
----------

The tally of ``make signoff`` (``build/signoff-all``):

.. code-block:: text

   FAIL clock_trunk (2 s), see build/signoff-all/clock_trunk.log
   PASS flat_timing (834 s)
   PASS four_state_netlist (31 s)
   PASS four_state_rtl (7 s)
   PASS ir_em (616 s)
   PASS mbist_netlist (462 s)
   PASS plane_flow (24 s)
   PASS scan_shift_plane (103 s)
   PASS scan_shift_top (340 s)
   PASS signoff_plane (3331 s)
   PASS signoff_top (4632 s)
   PASS top_flow (12857 s)
   PASS utilization (14 s)

The figures of each check:

.. code-block:: text

   PASS scan_shift_plane    4 chains, 54,091 shift edges in 8 sessions from functional operation
   PASS scan_shift_top      19 chains, 54,091 shift edges
   PASS mbist_netlist       MBIST result 1 80048040, failed: u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2
                            MBIST result 2 80000000, failed: none
   PASS four_state_rtl, four_state_netlist
   PASS flat_timing         setup +0.396 ns slow (u_plane0/u_coder/u_lane1/u_code/out_select[2] -> u_packer/g_slot[0].acc_value[47]),
                            hold +0.051 ns fast (u_plane0 lane 1 context means), every mode
   PASS ir_em               1.48% VDD, 1.57% VSS summed at 1.25 times; worst EM ratio 0.832 (top Metal1, VDD)
   FAIL clock_trunk         59 misses
   PASS utilization

Flat timing passes for the first time in a whole run. The core reset into
``u_plane1`` has +0.411 ns there, against -0.070 ns at ``e00582d``, since
the ECO now judges every check at a partition pin 11% longer. The flat
setup figure is the partition's own worst path, 0.024 ns better than in the
partition's sign-off (+0.372 ns), and the flat hold figure 0.006 ns better
than the partition's +0.045 ns.

The partition's worst VSS Metal1 segment in ``make ir-em`` (0.529 of the
limit, at (675.13, 423.36)) lies on the rail at y = 423.36 that has lost
its via stacks (below).

The clock trunk check gives 59 segments (85.9 um) at 0.2 um, 58 of them
2.5 um or shorter, where the router tapers the trunk at cell pins and at
the four partition clock pins. That is more than the 39 at ``e00582d``
from the same scripts, because the routing is a new one; the row in
``signoff/pending`` keeps the best figure and its cause.

.. list-table::
   :header-rows: 1

   * - figure
     - ``e00582d`` and ``73b55dd``
     - this run
   * - top setup, slow
     - +0.248 ns (core reset into ``u_plane1``)
     - +0.437 ns (output pin stage); core reset +0.714 ns
   * - top hold, slow and fast
     - +0.166 ns, +0.055 ns
     - +0.181 ns, +0.052 ns
   * - flat timing, setup and hold
     - -0.070 ns, +0.049 ns
     - +0.396 ns, +0.051 ns
   * - top power, IR drop VDD and VSS
     - 207.9 mW, 1.10%, 1.06%
     - 208.7 mW, 1.11%, 1.06%
   * - IR summed at 1.25 times, VDD and VSS
     - 1.47%, 1.41%
     - 1.48%, 1.57%
   * - worst EM ratio
     - 0.822 (TopMetal2)
     - 0.832 (Metal1)
   * - clock trunk tapers
     - 39 (64.8 um)
     - 59 (85.9 um)

Not run in this record: the kit's extra DRC rules and density (sign-off
leaves them out at this size), scan capture, and any check of the views
against the database beyond what ``make handoff`` does.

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
