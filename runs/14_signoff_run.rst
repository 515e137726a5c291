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
