Release run
===========

``make signoff THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone, with ``build``
a link to the machine's build cache, so that the partition's stages, which
no change touched, were kept by content. It carries the changes made for
this release:

* the output stream's pin stage (``rtl/link_output.sv``, review finding T1),
  with the pin stage's registers and mux placed at the ``out_*`` pins by
  ``flow/top/place.tcl``;
* the trunk rule on the nets between the delay buffers at the start of each
  clock branch, and two free sites on each side of every trunk buffer
  (``flow/top/cts.tcl``);
* the top's chains held to the length of a partition chain
  (``SCAN_MAX_LENGTH`` 1,825).

The run started at ``7d998cd``. The top's ECO stopped at its first step,
because sign-off refuses an output folder that holds files it did not write
(``build/top/eco_parasitics``, left by an earlier ECO):

.. code-block:: text

   SIGNOFF ERROR: /var/cache/rawenc-build/top/eco_parasitics holds files that signoff did not write; give another --out

``make top-eco`` and ``make plane-eco`` now empty that folder first
(``8ff4cbe``). The stage record of the top had not been written, since it is
written when the top is finished, so ``flow/scripts/stages.py record top
base`` recorded the stages that the run had built (synthesis to the
extraction before the ECO), from the same inputs, and ``make signoff`` ran
again at ``8ff4cbe``. Its last part, the top's sign-off and the own checks,
follows ``scripts/signoff.sh`` of ``a971102``, with ``RECORD=1``, since the
pin stage moves the top's recorded figures.

Partition
---------

Every stage was kept, and the partition's whole sign-off gave SIGNOFF PASS
with 30 checks (lock is not applicable in a clone without the locked
limits beside it), in 35 minutes beside the top's flow. Mutant 27, whose
set-aside proof had a processor-time limit, is now set aside by rule
without a proof (``signoff`` 1.6d), so the ``tool:`` row is gone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: all: set aside by rule, without proof, and redrawn: 27.
   SIGNOFF PASS rawenc_plane: 30 passed; not applicable: lock, rebuilt, levels, faults

Worst paths at sign-off (``build/signoff/rawenc_plane``, every mode; shift
and MBIST give the same hold paths as functional mode, and shift has 18 ns
of setup slack):

.. code-block:: text

   func slow setup   +0.296 ns  u_coder/u_lane1/u_code/out_select[6] -> u_coder/u_lane1/u_packer/g_slot[7].acc_value[12]
                     +0.309 ns  u_coder/u_lane1/u_code/out_select[6] -> u_coder/u_lane1/u_packer/g_slot[5].acc_value[12]
                     +0.309 ns  u_coder/u_lane1/u_code/out_select[6] -> u_coder/u_lane1/u_packer/g_slot[2].acc_value[12]
   func slow hold    +0.164 ns  u_level1_vertical/u_low/out_a[14] -> u_l1_rowbuf0/g_1024.u_macro
                     +0.171 ns  u_level1_vertical/u_low/out_a[15] -> u_l1_rowbuf0/g_1024.u_macro
                     +0.187 ns  u_level1_vertical/u_high/out_a[8] -> u_l1_rowbuf1/g_1024.u_macro
   func fast hold    +0.049 ns  u_coder/u_lane1/g_band[1].u_context/g_mean[3].mean_value[3] -> .../g_mean[2].mean_value[3]
                     +0.052 ns  u_coder/u_lane1/g_band[4].u_context/sum[18] -> u_coder/u_lane1/coef[6]
                     +0.054 ns  u_coder/u_lane1/g_band[1].u_context/g_mean[4].mean_value[4] -> .../g_mean[1].mean_value[6]

Top flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 23,220 cells, 3,468 flip-flops (22,938 before the pin stage)
   * - placement (``3_place.odb``)
     - 118 port registers at their pins; chains 16, 17 and 18 of 1,308,
       1,309 and 851 flops; WNS -0.26 ns with ideal clocks, on the path from
       the reader's ``half2`` to the pin stage's word registers at the
       east pins
   * - clock tree (``4_cts.odb``)
     - setup +0.134 ns slow, hold +0.052 ns fast; partition clock pins at
       2.73 to 2.82 ns slow
   * - global route (``5_1_grt.odb``)
     - overflow 0, 3.61 m; setup -0.771 ns slow (``half2`` through the
       header length to the reader's ``word_pointer``), hold +0.033 ns fast;
       every trunk net kept its rule
   * - detailed route (``5_2_route.odb``)
     - 0 violations, 2.95 m of wire, 224,162 vias; three antenna rounds,
       0 antennas at the end
   * - extracted before the ECO (``6_final_pre_eco``)
     - setup -1.014 ns slow (``u_pbuf/u_march_a/expect_delay[1]`` to
       ``fail[2]``, through ``sg13g2_buf_1`` fan-out buffers of 1.1 to
       1.4 ns each), hold -0.037 ns fast

The clock trunk check on ``5_2_route.odb`` (``CLOCK_TRUNK_WORK=...
scripts/clock_trunk.sh 5_2_route.odb``) found 83 segments of 0.2 um,
136.6 um in all, 77 of them 2.5 um long or less, against 117 segments and
329 um at ``049782f``:

.. code-block:: text

   miss: clock_trunk_core_clk_trunk_0 on Metal2: 0.200 um wide at (453.500, 1769.360) to (453.700, 1771.240), needs 0.400 um
   miss: clock_trunk_u_plane3_clock_5 on Metal4: 0.200 um wide at (4617.980, 1841.070) to (4618.180, 1843.060), needs 0.400 um
   FAIL clock_trunk 83 misses

Every miss is a router taper at a cell pin, 79 on Metal2 and 4 on Metal4,
and 35 of them are on the delay buffers' nets, which carry the rule now.
The padding at the trunk buffers did not stop the tapers, so room beside
the buffers alone does not keep the router at the rule's width. A second approach
of a different kind is open: the trunk's pin access drawn by the flow at
the rule's width before detailed routing, or buffers whose pins are wide
enough for the rule.

Top ECO
-------

The ECO in passes (``flow/top/eco.tcl``) repaired the MBIST engine's paths
and the slew and clock slew misses, but not the link reader's header path.
From ``5_4_eco.rpt``:

.. code-block:: text

   Pass 1, before its edits
     slow  setup worst  -1.9850 ns at u_pbuf/u_march_a/fail[2]$_DFFE_PN0P_/D
   Pass 1, extracted after routing
     slow  setup worst  -0.2263 ns at u_pbuf/u_reader/word_pointer[31]$_DFF_PN0_/D
     fast  hold  worst   0.0148 ns at out_data[37]
   Pass 2, after the repairs, new wires estimated
     slow  setup worst  -0.2263 ns at u_pbuf/u_reader/word_pointer[31]$_DFF_PN0_/D

``repair_timing`` gave ``RSZ-0075 makeBufferedNet failed`` for the drivers on
that path. Pass 2 also split an over-fanout buffer on the core reset tree
(``fanout5535``, 13 loads against 8) with two ``sg13g2_buf_1``, which took
the reset to ``u_plane1/core_rst_n`` to -0.958 ns. Pass 3 only read,
because the ECO moved on to another pass only for open nets, slew,
capacitance or clock slew, not for setup or hold. The finish stage's own
extraction (nominal RC) then gave:

.. code-block:: text

   worst setup slack slow -0.535 ns
   worst hold slack slow 0.203 ns
   worst setup slack fast 2.669 ns
   worst hold slack fast 0.053 ns

   0.60    7.26 ^ fanout5610/X (sg13g2_buf_1)
   0.89    8.14 ^ fanout5609/X (sg13g2_buf_1)
   9.68   data arrival time at u_plane1/core_rst_n, required 9.15

``flow/top/eco.tcl`` now runs another pass while setup or hold is negative
(``fc4526a``); that change redoes the ECO and the finish in the next
``make signoff``. The path starts at the reader's ``half2``, which selects the
buffer word (``word_data``), runs through the header's length field
(``length_now``) and the issue decision to the next read address. The same
``word_data`` nets also reach the pin stage at the east pins, 3 mm away,
because ``place.tcl`` now fixes the pin stage's registers at the pins, so
the length logic hangs on long, heavily loaded nets. At the clock tree
stage the path still met timing (+0.134 ns); it was -0.771 ns at global
route. The fix is open: keep the length field on a short net of its own
(a copy of the low ``word_data`` bits for the reader, or the link queue
next to the reader, with only the pin stage at the pins).

Top sign-off
------------

The top's whole sign-off (``build/signoff/rawenc_top``, ``--record``) ends
``SIGNOFF FAIL rawenc_top (not signed off): 27 passed; failed: routing,
slack``. Mutants catch 26 of 30 (control 17 of 20), and drc, lvs, ir
(1.10% VDD, 1.06% VSS), power (208 mW), gatesim, equiv and crossings pass.
Its figures went to the clone's ``runs/signoff.csv`` and were not
committed, since the run does not sign off. It fails ``slack`` on the two
paths above, in functional and MBIST mode:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.95805 ns (at least 0), u_core_reset/stage_n[1]$_DFF_P_/Q to u_plane1/core_rst_n; 11 of 7714 endpoints miss, by 1.945 ns in all
         fail setup/mbist/slow_1p08V_125C: -0.95805 ns (at least 0), u_core_reset/stage_n[1]$_DFF_P_/Q to u_plane1/core_rst_n; 11 of 7714 endpoints miss, by 1.945 ns in all

It also fails ``routing`` on four Metal4 shorts, where the last trunk net
of two partition branches now reaches the partition's clock pin at the
rule's width and touches the partition's obstruction beside the pin. The
router's own check, which reads the obstruction differently, saw none, and
at ``049782f`` these nets tapered there instead:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Short/Metal4: 4 in .../routing/violations.txt: clock_trunk_u_plane1_clock_1 and inst:u_plane1 at 2778.570 1962.150 um, clock_trunk_u_plane1_clock_1 and inst:u_plane1 at 2778.870 1962.150 um, clock_trunk_u_plane3_clock_5 and inst:u_plane3 at 4617.930 1841.085 um and 1 more

Both misses stand in ``signoff/pending`` with their figures.

Worst paths by mode (from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``; MBIST gives the functional paths, and shift has 16 ns of
setup slack at ``scan_out[9]``):

.. code-block:: text

   func slow setup   -0.958 ns  u_core_reset/stage_n[1] -> u_plane1 (core_rst_n)
                     -0.196 ns  u_pbuf/u_reader/half2 -> u_pbuf/u_reader/word_pointer[31]
                     -0.184 ns  u_pbuf/u_reader/half2 -> u_pbuf/u_reader/word_pointer[15]
   func slow hold    +0.172 ns  u_pbuf/g_count_sync[0].u_count_sync/g_bit[5].u_sync/stage1 -> .../q
   func fast hold    +0.052 ns  u_pbuf/u_reader/read_pair[14] -> u_pbuf/u_reader/read_pair[18]
                     +0.052 ns  u_pbuf/g_rx[3].u_rx/entry[35] -> u_pbuf/g_rx[3].u_rx/entry[99]
                     +0.054 ns  u_pbuf/g_rx[3].u_rx/entry[113] -> u_pbuf/g_rx[3].u_rx/entry[51]

The output stream's port paths before and after the pin stage, from the
sign-off's ``sta.tsv`` in functional mode:

.. list-table::
   :header-rows: 1

   * - port path
     - ``049782f``, output register
     - release run, pin stage
   * - ``out_ready`` to a register, setup slow
     - +0.093 ns (``out_data[52]``'s register)
     - +1.654 ns (``pin_full[0]``)
   * - register to ``out_*``, setup slow
     - +1.674 ns (``out_data[19]``)
     - +1.260 ns (``pin_read`` through the mux to ``out_data[9]``)
   * - register to ``out_*``, hold fast
     - +0.222 ns (``out_data[2]``)
     - +0.113 ns (``out_data[37]``)

After the ECO and the finish, the clock trunk check on ``6_final.odb``
(``CLOCK_TRUNK_WORK=... scripts/clock_trunk.sh 6_final.odb``) found 35
segments of 0.2 um, 60.0 um in all, 33 of them 2.5 um long or less and 3 on
the delay buffers' nets:

.. code-block:: text

   FAIL clock_trunk 35 misses

Own checks on the final netlists
--------------------------------

They ran beside the top's sign-off, on the final databases of both levels:

.. code-block:: text

   scan_shift_plane   SCAN SHIFT plane PASS
   scan_shift_top     54091 shift edges in 8 sessions from functional operation, 19 chains
                      SCAN SHIFT top PASS
   mbist_netlist      MBIST result 1 80048040 at 358531.4 ns, failed: u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2
                      MBIST result 2 80000000 at 624068.9 ns, failed: none
                      MBIST NETLIST PASS
   four_state_rtl     FOUR STATE rtl PASS
   four_state_netlist FAIL scan_out first unknown at 190 ns
                      FAIL scan_out unknown in 698 samples
                      FOUR STATE netlist FAIL

The MBIST run puts the partition's final netlist in all four slots of the
top's final netlist, so a stuck cell in a partition SRAM and one in an
output buffer SRAM are both found by final gates. The four-state miss is
``scan_out[18:16]`` (``x00...`` from 190 ns): the top's three chains now end
on SRAM output registers (``u_pbuf/a_dout_q[16]``, ``a_dout_q[44]`` and
``u_reader/dout_q[63]``, from the placement log), which take the SRAMs'
unwritten output in functional mode. At ``c31d937`` the chains ended
elsewhere and the run passed. Every other control output is known.

Flat timing
-----------

``make flat-timing`` (both netlists with their parasitics) fails on the
same reset path, deeper into ``u_plane1``:

.. code-block:: text

   func   slow_1p08V_125C    -1.2763  -624.4230   2257    0.1718     0.0000      0            0
   func   fast_1p32V_m40C     2.6134     0.0000      0    0.0491     0.0000      0            0
   func   slow_1p08V_125C  u_plane1  setup      4.0397    323    -1.2763   7291    0.8922
   miss: setup slack -1.2763 ns in func at slow_1p08V_125C
   FAIL flat_timing top 2 misses

The worst path runs from ``u_core_reset/stage_n[1]`` to
``u_plane1/u_coder/u_queue/g_entry[23].entry_value[50]``. Hold is met,
+0.049 ns at the fast corner.

IR drop and EM
--------------

``scripts/ir_em.py`` on both levels' sign-offs of the release run (the
model of run record *EM at the east taps and at the clock hub*) passes:

.. code-block:: text

   sum            VDD                         17.675   1.4729  limit 2 %  ok
   sum            VSS                         16.937   1.4115  limit 2 %  ok
   rawenc_top     VDD   Metal1    wire     0.1251         0.440 um    0.1540  0.812  (5498.323, 1867.320)
   rawenc_top     VDD   TopMetal1 wire    26.5125        12.000 um   63.0000  0.421  (5535.040, 941.220)
   rawenc_top     VSS   TopMetal2 wire    55.2375        12.000 um   67.2000  0.822  (5542.420, 2871.260)
   PASS ir_em drop and current density within limits at 1.25 times the peak-workload current (rawenc_top rawenc_plane)

The Metal1 rail beside the ``core_clk`` hub, 1.016 at ``049782f``, is no
longer the worst Metal1 segment; the grid is unchanged, and the placement
around the hub differs (trunk buffers padded). The taps feed 173.3 mA a
rail, 71.5 and 70.5 mA at the east VDD taps.

Tally
-----

``make signoff`` ended with the tally of ``scripts/signoff.sh``:

.. code-block:: text

   FAIL clock_trunk (3 s)
   FAIL flat_timing (588 s)
   FAIL four_state_netlist (30 s)
   PASS four_state_rtl (6 s)
   PASS ir_em (501 s)
   PASS mbist_netlist (453 s)
   PASS plane_flow (17 s)
   PASS scan_shift_plane (119 s)
   PASS scan_shift_top (398 s)
   PASS signoff_plane (2129 s)
   FAIL signoff_top (3653 s)
   PASS top_flow (6961 s)
   PASS utilization (11 s)

The next run redoes the top from its ECO, since ``flow/top/eco.tcl``
changed; the reader's header path, the trunk at the partition clock pins
and the chain ends need their own fixes first (README, *Open items*).
