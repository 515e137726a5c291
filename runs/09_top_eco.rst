Top ECO against sign-off's extraction
=====================================

The post-route repair of the previous record worked on placement estimates
and made the top worse. It is gone from the flow. The routed database
(``5_2_route.odb``) is now finished as ``6_final_pre_eco``, sign-off extracts
it (``signoff run ... -D final=6_final_pre_eco --only parasitics``), and
``flow/top/eco.tcl`` repairs it against that extraction (``make top-eco``).
``finish.tcl`` then builds the final database from the ECO's
``5_4_eco.odb``.

What the extraction showed
--------------------------

The nets over the slew limit are long nets along the crowded spine, from
the partitions to the stream receivers and from the output logic to the
output buffer. The router takes them three to five times their length
around the crowding, which the Steiner estimates of ``repair_design`` never
see. From the final database of the previous record (DEF of ``6_final``):

.. list-table::
   :header-rows: 1

   * - net
     - bounding box (um)
     - routed length (um)
     - wire capacitance (pF)
     - slew, slow (ns)
   * - ``net5332`` (to ``u_plane3/scan_in[2]``)
     - 1,479 x 76
     - 6,908
     - 1.53
     - 5.30
   * - ``u_pbuf/u_output/net5226``
     - 1,558 x 639
     - 5,267
     - 1.25
     - 3.41
   * - ``u_pbuf/u_obuf1/net3559`` (to an SRAM's ``A_DIN[12]``)
     - 60 x 250
     - 1,310
     - 0.36
     - 0.85 (limit 0.595)

``repair_design`` with sign-off's SPEF loaded still judges a net by its
Steiner tree, so in a first trial it left all of these. The ECO therefore
cuts each net over its slew or capacitance limit in the extraction itself:
a buffer at the nearest free place 8 um or more outside the macro edge where the pin's own limit is below
1 ns (the SRAM inputs), else buffers spaced evenly from the driver towards
the loads, as many as reach 60% of the limit when slew grows with the square
of the length. It also splits the three region roots of 16 and 32 sinks onto
buffers of eight, and then runs ``repair_design``, ``repair_timing`` for
setup (0.1 ns margin) and hold (0.05 ns). Unchanged cells are locked during
detailed placement, and only changed nets are routed again.

Opens left by the router
------------------------

After every incremental detailed route on the routed top, the 65 clock trunk
nets that carry the double-width rule came out open: ``link_clk`` lost its
Metal3 wire from the port to the first trunk buffer, though the router
reported no violation and the nets were not among those routed again. The
previous record's 65 nets without parasitics had this cause. The ECO now
extracts its own result, and routes every net that the extraction leaves
partly unannotated again from its guides, twice at most. The trunk nets
came out whole after one such round.

A first run of the ECO created its buffers before ``global_route
-start_incremental``, so nine new nets got no guides and were never routed,
and the check stopped the run. The incremental global route now starts
ahead of the first edit.

Results
-------

The ECO (``build/top/logs/.../5_4_eco.log``) split the three region roots
onto ten buffers and cut 22 nets for slew and 3 for capacitance.
``repair_design`` then added 80 buffers and resized 3 cells, setup repair
resized one and hold repair added 26 buffers: 145 cells in all, 284 nets
routed again. Detailed routing reached 0 violations,
two rounds of diodes left 0 antenna nets, and one round of the open check
mended the 66 open nets. The whole sign-off then ran on the final database
(``build/signoff/rawenc_top``).

.. list-table::
   :header-rows: 1

   * - item at sign-off
     - routed database, before the ECO
     - final database, after the ECO
   * - setup, slow, every mode
     - -0.185 ns
     - +0.209 ns
   * - hold, fast, every mode
     - -0.020 ns
     - +0.045 ns
   * - pins over slew, slow
     - 33 (worst 3.43 ns)
     - 3 (worst 2.569 ns against 2.507)
   * - pins over 300 fF, slow
     - 3 (worst 381.6 fF)
     - 3 (worst 398.1 fF, on buffers that the ECO added)
   * - fanout over 8
     - 3 clock roots (32)
     - none
   * - nets without full parasitics
     - 0
     - 0
   * - clock slew at typical, 150 ps
     - 3 pins at 170 ps
     - 3 pins at 170.8 ps (``u_pbuf/u_reader/dout_q[81,82,86]``)
   * - IR drop, workload, five taps a rail
     - 1.09% VDD
     - passed (``ir``)

The figures before the ECO are those of the first sign-off run in the
*Top to GDS* record, on the same routed database. The three clock pins sit
on one leaf net that a ``sg13g2_buf_16`` drives 235 um across to the
registers past the output buffer's SRAMs, with 0.217 pF of wire (0.211 ns
at the slow corner).

Own checks on the final database
--------------------------------

* Flat timing across the hierarchy (``make flat-timing``) passed: setup
  +0.214 ns at slow and hold +0.045 ns at fast in every mode, with every
  path through the partitions' pins met.
* IR and EM at 1.25 times the current (``make ir-em``): drop 1.47% VDD and
  1.40% VSS summed over both levels (limit 2%), EM over its limit as below.
* Scan shift (``make scan-shift-top``) passed through all 19 chains of the
  final netlist, 54,091 shift edges from functional operation (602 s).
* Clock trunk width (``make clock-trunk``): 109 segments of 0.2 um, 325 um
  in all, the longest 18 um, against 0.4 um.

Grid electromigration
---------------------

``scripts/ir_em.py`` on sign-off's IR run of the database before the ECO
(``build/signoff/ir-pre``) gave TopMetal1 1.36 of the limit on VDD and 1.27
on VSS, on the partitions' easternmost TopMetal1 pins (x = 5,440.84 and
5,478.64 um). The current solver ties each partition's supply pins to one
node at their midpoints (y = 941.46 and 2,861.70 um), which lie 6 um from the
TopMetal2 straps of the east taps (y = 935.26 and 2,855.26 um). The east
pins' short stub to that node then carries 12.5 mA at the workload, while
the pins at the partitions' west edge carry current back out. The partition
acts as an ideal conductor in this model, so the figure is an upper bound.

With the east taps moved one strap pitch (60 um) away from those midpoints,
on a copy of the configuration and the same database
(``build/signoff/ir-try``), TopMetal1 came to 1.06 (VDD) and 1.00 (VSS), and
the summed drop at 1.25 times the current rose from 1.47% to 1.53%. Neither
passes, so the taps stay where the plan puts them and the item stays open.

The Metal1 figure (1.06 before the ECO, 1.20 after it) is on a short stub
from a rail node to a clock buffer's supply pin node in the spine
(``sg13g2_buf_16``, 78 uA at the workload), which the script takes at
0.26 um. Whether that stub stands for the rail or for the cell's own pin was
not resolved.

Failed or not checked
---------------------

* A second round of the ECO, on the final database with sign-off's
  extraction of it, was tried for the three capacitance pins, the three
  slew pins and the clock leaf (a buffer beside its three registers). Its
  repairs went in (16 cells, 25 nets), but the router stopped on the first
  round's wiring with DRT-1010 (a non-orthogonal wire) on 35 nets, among
  them ``scan_out[4]`` and ``px_data[14]``. The first round writes the
  database's wires back as longer paths with bends on one layer, which a
  later incremental route reads wrongly. No second round is in the flow.
* The ECO's log shows that ``repair_design`` added 80 buffers under wire
  load models (EST-0027), since the SPEF leaves it no estimates. They
  routed clean, and three of them carry the three capacitance misses.
* The top's base stages (floorplan to detailed route) were built before
  ``pdn.tcl`` cut the Metal1 rails. ``finish.tcl`` cuts them on each
  finished database, so the results are the same, but a rebuild on another
  machine cuts them at the grid stage.
* Sign-off's routing check (the router's own checker) found 19,384 rule
  violations on the final database: 15,770 Min_Area on Metal2, 2,703 on
  Metal3, 902 on Metal4, 3 Metal2 spacing and 6 NS_Metal. The routed
  database before the ECO had none of them. The ECO's detailed route wrote
  every net's wires back in another form, as longer paths with stacked vias
  and bends on one layer: the DEF's NETS section shrank from 500,254 to
  127,006 lines, and 13,770 nets now bend on one layer against none before.
  Net ``_01_``, the first one listed, has the same via stack at
  (1,896.00, 1,441.02) um in both forms. Whether the checker misreads the
  new form, as the router did in the second round (DRT-1010), or the
  layout lost its patches, was not settled. KLayout's DRC on the GDS would
  settle it and had not reported.
* The whole run's drc (590 KLayout rules, main rules only) found 66,877
  violations: 60,524 M1.b and 6,336 M1.e at the output buffer's SRAMs, and
  3 M2.a, 4 M2.b and 10 M3.a at a few wires near the SRAM pins, one clock
  net of the split region 7 and the east edge's ``out_data`` pins. No
  Min_Area rule fired, so the routing check's 19,384 Min_Area counts come
  from how its reader takes the new wire form. lvs matched the top (294,087
  instances, 28,727 nets, 0 opens, 0 shorts) but found 125,398 faults where
  wires touch the SRAMs' inner Metal1. Both come from the top's Metal1
  rails, which ran across the SRAMs: ``cut_rails.tcl`` cut them only at the
  partitions. It now cuts every rail 1 um outside every macro
  (``TOP_RAIL_CUT_MARGIN``), 2,869 rails on the final database, and
  ``finish.tcl`` applies it. On the database with these cuts
  (``signoff run --only drc,lvs``, ``build/signoff/top-drc-lvs``) lvs
  passed and drc left only the 17 Metal2 and Metal3 violations, which are
  not mended.
* mutants of the top passed in the whole run.
* The strict antenna deck of the kit was not run on the top's GDS.
