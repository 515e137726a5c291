Top ECO in passes, extraction in its own session
================================================

The ECO of the previous record left the routing check with 19,384 rule
violations, a second round that the router could not read (DRT-1010), and
three slew, three capacitance and three clock slew misses. All three have
one cause, found on the database before that ECO: ``extract_parasitics``
rewrites every wire of the session's database into its own ordered form.
The ECO extracted its result in its own session, to find nets that the
router had left open, and then wrote the database.

Cause
-----

A session that reads ``6_final_pre_eco.odb``, writes its DEF, runs
``extract_parasitics`` and writes the DEF again shows it. Before the
extraction the DEF holds 53,162 ``RECT`` patches, the router's fixes for
Metal2 to Metal4 minimum area at via stacks. After it, 177 are left, and
each net is one path with bends on one layer. Net ``net562`` before and
after:

.. code-block:: text

   + ROUTED Metal2 ( 2804155 140620 0 ) ( * 142380 )
     NEW Metal3 ( 2788800 142380 ) ( 2804155 * )
     NEW Metal2 ( 2804155 142380 ) Via2_YX
     NEW Metal1 ( 2788800 142380 ) Via1_YY
     NEW Metal2 ( 2788800 142380 ) Via2_YX
     NEW Metal2 ( 2788800 142380 ) RECT ( -100 -570 100 0 )  ;

   + ROUTED Metal1 ( 2788800 142380 ) Via1_YY Via2_YX ( 2804155 * ) Via2_YX ( * 140620 0 ) ;

The routing check's first Min_Area miss is this via stack's Metal2 at
(2,788.70, 142.24) um. The previous record's reading, that the checker
misreads the new form while the layout is whole, was wrong: the patches were
gone from the layout. The second round's DRT-1010 came from the same
ordered wires.

Fix
---

``eco.tcl`` now never extracts. After routing it writes ``5_4_eco.odb`` and
starts ``eco_check.tcl`` as a separate OpenROAD session, which extracts that
database, writes one SPEF for each corner with the capacitance scale of
sign-off's own SPEF of the corner (1.12 slow, 0.88 fast), and reports open
nets, pins near their limits and clock nets over the slew target. The ECO
session reads those SPEFs and starts its next pass from them. A pass:

* cuts each net with a pin at 90% or more of its slew or capacitance limit
  at the slow corner (``TOP_ECO_LIMIT_FRACTION``; it was 100% before, and
  routed nets came out longer than estimated),
* splits clock nets over fanout 8 as before, and then puts a buffer of the
  driver's size beside the registers more than 50 um from the driver of any
  register-tree clock net over 0.18 ns at the slow corner
  (``TOP_ECO_CLOCK_SLEW``; sign-off limits 150 ps at the typical corner),
* repairs design rules, setup (0.1 ns) and hold (0.05 ns),
* routes only the changed nets and the open ones again, with diodes where
  antennas need them.

``TOP_ECO_PASSES = 3``: two passes of edits and a third that only reads the
second one's extraction. A buffer place is now searched at every twentieth
of the way from driver to loads and up to 20 um beside it, since the first
try found no place for ``st_data[250]``.

Run
---

From ``6_final_pre_eco`` and sign-off's extraction of it
(``build/top/eco_parasitics``), 12 threads, 43 minutes
(``build/top/logs/.../5_4_eco.log``, report ``5_4_eco.rpt``).

.. list-table::
   :header-rows: 1

   * - pass
     - found before the edits
     - edits
     - routed again
   * - 1
     - 132 pins near a limit, 3 clock nets over 0.18 ns
     - 3 roots split onto 10 buffers, 51 nets cut for slew and 8 for
       capacitance, one clock leaf (``clknet_4_3__leaf_clock_link_clk_region_1``,
       0.211 ns) given a buffer by its 3 far registers, ``repair_design``
       51 buffers, hold 26 buffers: 152 cells
     - 298 nets
   * - 2
     - 66 open nets (the double-width trunks, as in the previous record), 11
       pins near a limit on 5 nets (the buffers that ``repair_design``
       placed by wire load models)
     - 5 nets cut for capacitance, ``repair_design`` 4 buffers and 3 resized, hold 7
       buffers: 22 cells
     - 103 nets
   * - 3 (reads only)
     - 0 open nets, 1 pin at 90.1% of its capacitance limit
       (``wire5188/X``, 270 fF)
     -
     -

The check session's extraction after pass 2 gave setup +0.182 ns at the
slow corner and hold +0.044 ns at the fast corner, with no pin over a slew,
capacitance or fanout limit. The finished database keeps 52,968 ``RECT``
patches in its DEF.

Sign-off of the first run
-------------------------

The whole top sign-off on this database (``build/signoff/rawenc_top``,
``--record``, at ``5824c44``) gave 26 checks passed. Against the previous
record:

.. list-table::
   :header-rows: 1

   * - item
     - previous ECO
     - ECO in passes
   * - routing check
     - 19,384 (15,770 Min_Area on Metal2)
     - 1 Metal2 spacing, ``clock_trunk_core_clk_region_7_1`` at
       (2,329.92, 1,763.76) um
   * - drc (main rules)
     - 17 (M2.a, M2.b, M3.a)
     - 2 M2.b at the same place
   * - lvs
     - passed
     - passed
   * - setup, slow, every mode
     - +0.209 ns
     - +0.203 ns
   * - hold, fast, every mode
     - +0.045 ns
     - +0.044 ns
   * - slew and capacitance
     - 3 slew and 3 capacitance misses
     - none
   * - clocks (clock slew 150 ps at typical)
     - 3 pins at 170.8 ps
     - passed
   * - electrical, ``port_buffers``
     - failed under the slew row, unseen
     - 32 ports meet logic with no buffer between (``core_rst_n``,
       ``link_rst_n``, ``out_ready``, ``out_valid``, ``out_data[2]``, the
       scan ports at the partitions)

The ``port_buffers`` item had failed in the previous run as well, hidden by
that run's pending row for the slew misses. The top's flow never ran
``buffer_ports``. The ECO now gives each signal port whose net holds any
cell other than a buffer, a delay cell or a diode a ``sg13g2_buf_4`` about
20 um inside the die edge, before the other edits of pass 1.

Own checks on the first run's database
--------------------------------------

* Flat timing (``make flat-timing``) passed: setup +0.207 ns at slow and
  hold +0.044 ns at fast in every mode, every path through the partitions'
  pins met.
* Scan shift (``make scan-shift-top``) passed through all 19 chains of the
  final netlist, 54,091 shift edges from functional operation.
* IR and EM (``make ir-em``): drop 1.47% VDD and 1.40% VSS summed at 1.25
  times the current (limit 2%); EM unchanged from the previous record
  (TopMetal1 1.36 and 1.27, Metal1 1.20), since the grid is the same.
* Clock trunk width (``make clock-trunk``): 109 segments at 0.2 um, 325 um
  in all, as before. 78 of them are 2.5 um long or less; the longest is
  18 um. They are where the router leaves the trunk's rule to reach a
  buffer pin. The 66 trunk nets that the ECO routed again came out with the
  same figures.

Second run: port buffers and small repair margins
-------------------------------------------------

A run with the port buffers and ``repair_design`` at its old margins of
20% ended its last pass with two buffers that ``repair_design`` had placed
in pass 2 by wire load models routed to 3.40 ns and 540 fF
(``wire5307/X``). At 20% it buffers nets between 80% and 90% of their
limits, which the cuts leave alone. The margins are now 5%
(``TOP_ECO_SLEW_MARGIN``, ``TOP_ECO_CAP_MARGIN``), so that it mends fanout
and true misses only, and ``TOP_ECO_PASSES`` is 4.

The run at ``c31d937`` (8 threads, 41 minutes, from the same
``6_final_pre_eco`` and sign-off extraction):

.. list-table::
   :header-rows: 1

   * - pass
     - found before the edits
     - edits
     - routed again
   * - 1
     - 132 pins near a limit, 3 clock nets over 0.18 ns
     - 38 port buffers, 3 roots split onto 10 buffers, 59 nets cut, one
       clock leaf buffered, ``repair_design`` 44 buffers and 2 resized,
       hold 27 buffers: 182 cells
     - 315 nets
   * - 2
     - 67 open nets (the trunks and ``link_clk``), 9 pins near a limit
     - 5 nets cut, ``repair_design`` 2 buffers and 2 resized, hold 6
       buffers: 15 cells
     - 95 nets
   * - 3
     - 0 open nets, no pin near a limit, no clock net over the target
     - none, the ECO ends
     -

The check session after pass 2 gave setup +0.084 ns at slow (the path from
``out_ready``, now one buffer longer, into ``out_data[52]``) and hold
+0.027 ns at fast.

Top rebuilt in a fresh clone
----------------------------

``make top-final THREADS=6`` ran in a fresh clone of ``e8e9b6b`` whose
``build/`` held a copy of the partition's results. A first start rebuilt
the partition from synthesis: ORFS's ``clock_period.txt`` and the stage
logs (``6_report.log`` is a target) were older than the checkout, and the
stage sync did not date them. With both dated (``5824c44``) the
partition's stages were kept, only its GDS was merged again, and the top
was rebuilt from synthesis to GDS in about 2 hours 25 minutes, ECO
included. That ECO still had the 20% margins: its last pass left two
``repair_design`` buffers over their limits (2.58 ns slew, 402 fF), so it
is no candidate for sign-off, though the flow's own extraction of its
final database read setup +0.216 ns at slow and hold +0.053 ns at fast
(before its ECO, hold -0.016 ns). It was not signed off. It shows that the top's
stages run in sequence from a clean checkout; ``make signoff`` as a whole
has still not run.

Sign-off of the second run
--------------------------

Whole top sign-off at ``c31d937`` (``build/signoff/rawenc_top``,
``--record``): 27 checks passed, among them slack, electrical (slew,
capacitance, fanout and every port buffered), clocks, parasitics, ir, lvs,
equiv, gatesim, bench and mutants. ``electrical`` failed only because its
pending row had nothing left to hold, and the row is removed.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - setup, slow, every mode
     - +0.203 ns
     - +0.093 ns (``out_ready`` through its port buffer)
   * - hold, fast, every mode
     - +0.044 ns
     - +0.027 ns
   * - electrical
     - 32 ports without a buffer
     - passed
   * - routing check
     - 1 Metal2 spacing
     - the same one
   * - drc (main rules)
     - 2 M2.b
     - the same two
   * - lvs
     - passed
     - passed

Own checks on this database: flat timing passed (+0.099 ns setup at slow,
+0.027 ns hold at fast, every mode, no boundary path missed), scan shift
passed through all 19 chains, IR 1.47% VDD and 1.40% VSS summed at 1.25
times the current; EM as before (TopMetal1 1.36 and 1.27, Metal1 1.19), and
117 trunk segments at 0.2 um (329 um, 86 of them 2.5 um or shorter).

The one spot left is where ``clock_trunk_core_clk_region_7_1`` leaves its
0.4 um rule (``TAPER``) for the last 0.42 um to a ``Via2_YX`` at
(2,329.92, 1,763.58) um. The router counts it clean, and both ECO runs
routed it the same way. It was not mended in this run.
