Sign-off run after the release run
==================================

The release run (run record *Release run*) left three misses on the top,
each with a cause that the top's ECO stage can reach on the routed
database: the core reset into ``u_plane1`` (-0.958 ns), the link reader's
header path (-0.196 ns), four Metal4 shorts where two trunks kept their
double width onto a partition clock pin, and, in the own checks, unknown
``scan_out[18:16]`` in the four-state run. Every stage up to detailed
routing was kept by content, so ``make signoff RECORD=1`` redid the top
from its ECO.

ECO changes
-----------

Slow stages (``eco_slow_stages`` in ``flow/top/eco_procs.tcl``). On every
path within the ECO's setup margin, a stage whose load pin sees over
0.5 ns of slew at the slow corner is mended: a buffer is resized up to
``sg13g2_buf_16``, at least to ``sg13g2_buf_8``, and any other driver gets
an ``sg13g2_buf_8`` beside it that takes all its loads. On the release
run's final database with sign-off's parasitics, the rule picked exactly
the stages of the two failing paths:

.. code-block:: text

   Slow stage at u_core_reset/_7_/Y (sg13g2_nand2_2), slew 0.904 ns: eco_stage_1_0 takes its 2 loads.
   Slow stage at wire4983/X (sg13g2_buf_8), slew 0.544 ns: resized to sg13g2_buf_16.
   Slow stage at fanout5610/X (sg13g2_buf_1), slew 0.823 ns: resized to sg13g2_buf_8.
   Slow stage at fanout5609/X (sg13g2_buf_1), slew 0.922 ns: resized to sg13g2_buf_8.
   Slow stage at u_pbuf/u_reader/_0769_/Y (sg13g2_o21ai_1), slew 1.907 ns: eco_stage_1_1 takes its 1 loads.

Scan outputs (``eco_scan_out_gates``). Each chain now ends in an AND gate
with ``scan_en``: beside the last flip-flop of each top chain, with the
flip-flop's own ``SCE`` net, in front of the scan path to the pin, and
beside each partition's scan output pin with an ``sg13g2_buf_8`` after it.
The chain trace of ``make scan-shift-top`` passes the gate's ``A`` input.

Trunk ends at partition pins (``flow/top/narrow_pin_ends.tcl``, in the
finish stage). A ruled single-segment path that ends on a partition pin is
written again without the rule, as the router itself drew it at
``u_plane0`` and ``u_plane2``. The wire is decoded and encoded again; on the
routed top, all 675 ruled nets came out identical, and a path given the rule
on purpose came back as the router's taper.

Two tries that failed
---------------------

The first try (``2554ae3``) put the AND gates beside the ``scan_out`` pins,
with ``test_mode``, and routing blockages of 0.4 um beside each partition
clock pin, with those four trunks routed again. Its first detailed route
ended with 0 violations, but the antenna check then found 25 nets, and the
routing after the diodes stalled in its third iteration:

.. code-block:: text

   [INFO ANT-0002] Found 25 net violations.
   [INFO GRT-0015] Inserted 43 diodes.
   [INFO DRT-0199]   Number of violations = 1122.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 20% with 21 violations.

One thread ran for over 40 minutes in a single worker
(``drt::FlexDRWorker::initMazeCost_connFig`` under ``guideTilesFlow``, from
a stack sample), with 6.4 GB. A second try without the blockages, in its own
flow variant, reached the same 25 antenna nets and the same 1,122
violations, so the blockages were not the cause. The gates at the pins
were the likely cause: each put a gate input at the far end of a chain's
long net to the west edge, where the output pin had no gate area before.
Both tries were stopped. The gates now sit at the chain ends, where every
new net is short, and the partition pins are handled after routing. With
that, the antenna check after the ECO's first route found 10 nets instead
of 25 (15 diodes), and the antenna round routed to 0 violations.

ECO passes
----------

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` in a fresh clone at
``e00582d`` kept every partition stage and every top stage up to detailed
routing, finished and extracted the routed top again, and ran the ECO in
four passes (``5_4_eco.log`` and ``5_4_eco.rpt``):

.. code-block:: text

   Pass 1: 0 open nets, 117 pins near their limits, 14 clock nets over the slew target, setup -1.985 ns, hold -0.032 ns.
   Pass 1: 80 ports given a buffer.
   Pass 1: 1 slow stages, 0 buffers resized, 1 buffers added.
   Pass 1: 281 cells added or resized.
   Pass 2: 108 open nets, 10 pins near their limits, 0 clock nets over the slew target, setup -0.143 ns, hold 0.024 ns.
   Pass 2: 19 cells added or resized.
   Pass 3: 0 open nets, 2 pins near their limits, 0 clock nets over the slew target, setup -0.994 ns, hold 0.047 ns.
   Pass 3: 8 cells added or resized.
   Pass 4: 0 open nets, 0 pins near their limits, 0 clock nets over the slew target, setup 0.248 ns, hold 0.055 ns.

The slow-stage rule took the link reader's header path in pass 1
(``u_pbuf/u_reader/_0769_``, 2.074 ns of slew), and after pass 1 the worst
setup path was the pin stage's word register (-0.143 ns). Pass 2's repairs
brought the core reset into ``u_plane1`` back to -0.994 ns, as in the
release run, and pass 3, which now runs because slack was negative, repaired
it to +0.248 ns. Each pass's router ended with 0 violations and 0 antennas.
The finish stage narrowed exactly the two trunk ends of the release run's
shorts:

.. code-block:: text

   clock_trunk_u_plane1_clock_1: 1 wide path ends on a partition pin drawn at the layer's width.
   clock_trunk_u_plane3_clock_5: 1 wide path ends on a partition pin drawn at the layer's width.
   Worst setup slack at the slow corner, extracted: 0.560 ns.
   Worst hold slack at the fast corner, extracted: 0.058 ns.

Partition
---------

Every partition stage was kept, and its whole sign-off gave
``SIGNOFF PASS rawenc_plane: 29 passed`` (record not compared, since the run
wrote its figures with ``--record``; they equal the committed ones), with
setup +0.297 ns and hold +0.049 ns as in the release run.

Top sign-off
------------

The top's whole sign-off in the run at ``e00582d`` ended ``SIGNOFF FAIL
rawenc_top (not signed off): 26 passed; failed: routing, slack,
exceptions``. Slack and routing failed only on their pending rows, under
which nothing failed any more:

.. code-block:: text

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rawenc_top:slack:setup/func/slow_1p08V_125C: remove the row
   fail pending/rules/Short/Metal4: nothing fails under the pending row rawenc_top:routing:rules/Short/Metal4: remove the row
   fail paths: 3 of 17 exceptions match no path in any mode: set_max_delay at flow/sdc/rawenc_top.sdc:127, set_max_delay at flow/sdc/rawenc_top.sdc:129, set_false_path at flow/sdc/rawenc_top.sdc:132

The three exceptions bounded the scan outputs in functional and MBIST
operation, where the chain-end gates now hold them low. ``73b55dd`` removed
them and the three pending rows, and the top's whole sign-off ran again on
the same database (``signoff run signoff/rawenc_top.toml -j 6 --record
--out build/signoff/rawenc_top_73b55dd``, in a clone at ``73b55dd``). The
flow never reads those SDC lines, since it runs in implement mode, but the
stage record keys the whole SDC file, so ``make signoff`` at ``73b55dd``
would rebuild the top from synthesis.

CI's early check of the top then failed on ``sdc``, because in the
synthesized netlist the partitions' scan outputs reach their pins and had
an output delay of 0 with no port budget. ``7337056`` gives them the shift
budget, 40% of their clock's period, in functional and MBIST operation too,
listed as a port budget in ``signoff/rawenc_top.toml``.

Worst paths by mode on the final database (``timing/MODE/CORNER``; MBIST
gives the functional paths):

.. code-block:: text

   func slow setup   +0.248 ns  u_core_reset/stage_n[1] -> u_plane1 (core_rst_n)
                     +0.285 ns  u_pbuf/u_output/fill[1] -> u_pbuf/u_output/pin_word[56]
                     +0.291 ns  u_pbuf/u_output/fill[1] -> u_pbuf/u_output/pin_word[19]
   func slow hold    +0.166 ns  u_pbuf/g_count_sync[0].u_count_sync/g_bit[5].u_sync/stage1 -> .../q
   func fast hold    +0.055 ns  u_pbuf/g_rx[0].u_rx/entry[173] -> u_pbuf/g_rx[0].u_rx/entry[128]
                     +0.056 ns  u_pbuf/u_reader/read_pair[14] -> u_pbuf/u_reader/read_pair[18]
                     +0.056 ns  u_pbuf/g_rx[3].u_rx/entry[41] -> u_pbuf/g_rx[3].u_rx/entry[217]
   shift slow setup  +20.105 ns u_plane2 -> scan_out[9]

.. list-table::
   :header-rows: 1

   * - figure
     - release run (``8ff4cbe``)
     - this run
   * - setup, slow
     - -0.958 ns (11 endpoints)
     - +0.248 ns
   * - hold, fast
     - +0.052 ns
     - +0.055 ns
   * - ``out_ready`` to a register / register to ``out_*``
     - +1.654 / +1.260 ns
     - +1.659 / +1.256 ns
   * - routing check
     - 4 Metal4 shorts
     - 0
   * - power, IR at the workload
     - 208 mW, 1.10% / 1.06%
     - 207.9 mW, 1.10% / 1.06%
   * - mutants (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - clock trunk misses
     - 35 (60 um)
     - 39 (64.8 um)
   * - flat timing, setup
     - -1.276 ns
     - -0.070 ns
   * - four-state run on the final netlist
     - fails on ``scan_out[18:16]``
     - passes

Own checks
----------

.. code-block:: text

   FAIL clock_trunk (2 s)
   FAIL flat_timing (571 s)
   PASS four_state_netlist (25 s)
   PASS four_state_rtl (4 s)
   PASS ir_em (440 s)
   PASS mbist_netlist (371 s)
   PASS plane_flow (15 s)
   PASS scan_shift_plane (107 s)
   PASS scan_shift_top (330 s)
   PASS signoff_plane (2109 s)
   FAIL signoff_top (3405 s)
   PASS top_flow (4654 s)
   PASS utilization (9 s)

Scan shift passed through all 19 chains of the final top netlist (chains
16, 17 and 18 of 1,308, 1,309 and 851 flip-flops, 54,091 shift edges), and
the MBIST run on the final netlists named the stuck cells in ``u_plane1``,
``u_plane3`` and ``u_obuf2`` (``80048040``) and then passed clean
(``80000000``). IR and EM are those of the release run, since neither the
grid nor the placement around the hub changed: 1.47% VDD and 1.41% VSS
summed at 1.25 times the peak current, worst EM 0.822 on TopMetal2 at the
east VSS tap.

Flat timing misses by 0.070 ns on the core reset into ``u_plane1``:

.. code-block:: text

   func   slow_1p08V_125C    -0.0700    -0.3054      8    0.1659     0.0000      0            0
   func   slow_1p08V_125C  u_plane1  setup      5.6277    319    -0.0700   7291    0.8893

The path runs from ``u_core_reset/stage_n[1]`` through the top's reset
buffers, which the ECO left at ``sg13g2_buf_2`` and ``sg13g2_buf_4``
(0.37 to 0.48 ns each), into ``u_plane1``'s own reset tree (4.7 ns of
``sg13g2_buf_1`` and ``_2``) and ends at a coder queue entry. The top's
sign-off times ``u_plane1`` by its Liberty view and sees +0.248 ns at
``core_rst_n``, so the view's recovery time is 0.318 ns more optimistic than
the flat path. The ECO repairs against the views; the fix is a larger
margin on the partition reset pins or larger buffers on that branch. It
stands in ``signoff/pending``.

The clock trunk check found 39 segments (64.8 um) at 0.2 um, 37 of them
2.5 um or shorter: the release run's 35 router tapers at cell pins and the
four partition clock pins, which now all taper, as the router drew two of
them and the finish stage the other two.

Trial of the flat-timing fix
----------------------------

The ECO repairs against the partitions' Liberty views, whose recovery time
at ``core_rst_n`` is 0.318 ns shorter than the flat path through the
partition's own reset tree. ``flow/top/eco.tcl`` now sets
``set_timing_derate -cell_check -late 1.11`` on the partition's library
cell in the ECO session, so every check at a partition pin is judged 11%
longer (0.34 ns at the reset pins). The trial ran the ECO in a flow variant
of its own (``eco5``) from the same ``6_final_pre_eco.odb`` and parasitics,
then the finish stage, sign-off's extraction (``--only parasitics``) and
``scripts/flat_timing.sh``:

.. code-block:: text

   Pass 2: 108 open nets, 10 pins near their limits, 0 clock nets over the slew target, setup -0.415 ns, hold 0.024 ns.
   Pass 3: 0 open nets, 2 pins near their limits, 0 clock nets over the slew target, setup -1.238 ns, hold 0.047 ns.
   Pass 4: 0 open nets, 0 pins near their limits, 0 clock nets over the slew target, setup 0.284 ns, hold 0.055 ns.

   func   slow_1p08V_125C     0.2838     0.0000      0    0.1629     0.0000      0            0
   func   fast_1p32V_m40C     2.6113     0.0000      0    0.0491     0.0000      0            0
   func   slow_1p08V_125C  u_plane1  setup      5.6278    319     0.3649   7291    0.8916
   PASS flat_timing top setup and hold met in func, shift and mbist at slow and fast

The slacks of pass 2 and 3 include the derate. Flat timing passes on that
database, +0.284 ns setup and +0.049 ns hold, with the reset into
``u_plane1`` at +0.365 ns. The trial database had no other check: neither
the top's sign-off nor the own checks ran on it, and it is not the release
database. The next ``make signoff`` applies the change.

Not run
-------

``make signoff`` has not run at ``73b55dd`` or later, where it rebuilds the
top from synthesis because the SDC changed. The top's whole sign-off at
``73b55dd`` ended ``SIGNOFF PASS rawenc_top: 29 passed`` (record not
compared, since it wrote the figures now in ``runs/signoff.csv``). With
``7337056``'s SDC only ``signoff run --only
sdc,constrained,exceptions,slack,clocks`` ran on the same database
(``build/signoff/top-sdc-check``), and all five passed.
