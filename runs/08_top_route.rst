Top to GDS and its first whole sign-off run
===========================================

The top went from synthesis to GDS on the partition's routed views
(``build/plane/views``): those of run 3 through placement, and those of its
ECO, with the same abstract, from the clock tree on. The GDS holds the ECO
partition's GDS, which is the one that the partition signs off. The stages
are ``flow/top/floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``cts.tcl``,
``global_route.tcl``, ``detail_route.tcl``, ``post_route.tcl`` and
``finish.tcl``, then ORFS's GDS merge. The whole sign-off then ran on it.

Scan
----

The top's flip-flops are stitched after placement by
``flow/scripts/scan_stitch.tcl``, which now takes a clock port, a first chain
and a number of chains for each clock domain (``SCAN_GROUPS``). The
partition keeps its four chains as before.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 to 15
     - ``core_clk``, one a partition chain
     - 1,822 or 1,823
   * - 16, 17
     - ``core_clk``
     - 1,308 and 1,309
   * - 18
     - ``link_clk``
     - 783

Clock tree
----------

The partitions' views carry their internal clock latency in every arc, so
the top's registers must follow the partition clock pins by about that
latency. A single tree from the tree builder could not give that, and over
the top's scattered registers it left leaf nets of up to 2.5 mm (one
``link_clk`` leaf took 1.5 ns at the fast corner). The tree is therefore
built in ``cts.tcl`` as follows:

* Both clocks run from the west pins along the spine to a hub midway
  between the outer partition clock pins, on ``sg13g2_buf_16`` every 400 um.
* From the hub, a branch runs to each partition's clock pin, one to each
  clock's four output buffer macros, and one to each register region.
* The registers of each clock are split into regions of at most 800 um
  (18 for ``core_clk``, 9 for ``link_clk``), cut at the widest gap, and the
  tree builder builds one tree in each region (cluster size 8, buffers every
  200 um).
* Branches are padded with ``sg13g2_buf_2`` at their start: the partitions
  to one arrival, the regions to one mean arrival, then the regions or the
  partitions until the hold slack into the partitions equals the hold slack
  out of them at the fast corner, and the macro branches until they lead the
  registers by 1.0 ns at the slow corner.
* Every trunk and branch net has a rule of twice the minimum width and
  spacing, except the short nets between pads.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - partition clock pins
     - 2.739 to 2.811 ns
     - 1.413 to 1.542 ns
   * - top registers after the partition pins
     - 1.683 ns
     - 0.669 ns
   * - ``core_clk`` register mean
     - 4.351 ns
     - 1.997 ns
   * - ``link_clk`` register mean
     - 3.470 ns
     - 1.660 ns
   * - output buffer lead, ``core_clk`` and ``link_clk``
     - 1.006 and 1.016 ns
     -

Routing
-------

Global routing ran with the layer adjustments of placement (0.65 on Metal2,
0.5 on Metal3, 0.15 above). Before it, ``global_route.tcl`` put an
``sg13g2_antennanp`` beside every partition input and every gate that a
partition drives (540 diodes).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (``3_place.odb``)
     - WNS -2.56 ns at ``scan_out[9]``, ideal clocks, implement mode
   * - clock tree (``4_cts.odb``)
     - setup +0.176 ns slow, hold +0.050 ns fast
   * - global route (``5_1_grt.odb``)
     - overflow 0, 3.45 m; setup -0.080 ns slow, hold +0.049 ns fast;
       antennas 0; every trunk net kept its rule
   * - detailed route (``5_2_route.odb``)
     - 0 violations, 2.83 m of wire, 218,041 vias; 17 antenna nets after the
       first pass, 22 diodes, 0 at the end
   * - extracted, nominal RC (``6_final.spef``)
     - setup +0.508 ns slow, hold +0.009 ns fast

The figures of the flow's own stages come from ``build/top/reports`` and the
stage logs. Sign-off extracts again with its own max and min RC corners.

First sign-off run
------------------

The whole sign-off (``build/signoff/rawenc_top``) on this database passed
lock, design, size, structure, equiv, antenna, placement, grid, bench,
parasitics, corners, macros, coverage, power, constrained, exceptions, sdc,
gatesim, rtl and ir (five taps a rail on TopMetal2 as the only sources).
It failed these::

    fail unlisted/func: 79 crossings with no [[crossing]] entry
    fail slew/func/slow_1p08V_125C: 33 pins over; worst u_pbuf/g_rx[2].u_rx/_1440_/A
         3.427 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: clkbuf_0_clock_core_clk_region_7/X 32 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.18489 ns, u_pbuf/u_march_a/expect_delay[1]
         to u_pbuf/u_march_a/fail[2]; 1 of 7578 endpoints
    fail hold/func/fast_1p32V_m40C: -0.01974 ns, u_pbuf/u_writer1/overflow[1]
         to u_status/status_word0[39]/SCD; 1 endpoint
    fail shorts: 8 shorts: VDD to the obstruction of u_plane0 on Metal1
    fail slew/func/typ_1p20V_25C (clocks): 170.37 ps (at most 150),
         u_pbuf/u_reader/dout_q[86]/CLK; 3 of 3400 pins

The causes and fixes:

* Crossings. The configuration had no ``[[crossing]]`` entries. They are
  now listed: the synchronizers of the output buffer, both reset pins, the
  two reset flags, and ``scan_in[0]`` to ``scan_in[15]`` into the
  partitions, which carry nothing while ``scan_en`` is 0.
* Shorts. The top's Metal1 followpins ran across the partitions, where the
  abstract blocks only part of Metal1, so in the GDS they lay on the
  partitions' own cells. ``cut_rails.tcl`` cuts them back to the partition
  outlines after ``pdngen`` (953 rails), and ``finish.tcl`` applies it to a
  database built before.
* Slew, capacitance and fanout. The partitions' outputs drive the stream
  receivers over long nets with diodes, and some output buffer inputs sat
  behind hold buffers. The tree builder gave three region roots 16 to 32
  sinks. A post-route stage (``post_route.tcl``) splits those roots onto
  buffers of eight sinks, repairs slew and capacitance with margins of 40%
  and 25% and setup and hold with 0.3 and 0.08 ns, and routes the touched
  nets again.
* The three clock pins at 170 ps at the typical corner were not mended.

A netlist that gave a buffer and its output net one name stopped Yosys in
this run, so ``cts.tcl`` now names its buffers ``clock_buffer_*`` and its nets
``clock_trunk_*``. The routed database of this run was renamed by a one-off
script before fill.

Final database
--------------

The post-route repair split ``clknet_0_clock_core_clk_region_2`` (16 sinks),
``region_7`` and ``clknet_0_clock_link_clk_region_5`` (32 each), added 260
buffers for slew and capacitance and 42 hold buffers, and routed 1,043 nets
again (``5_3_repair.odb``), with 0 violations and, after three rounds of
diodes, 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - item
     - first database
     - after the post-route repair
   * - setup, flow extraction, slow
     - +0.508 ns
     - +0.309 ns
   * - hold, flow extraction, fast
     - +0.009 ns (-0.020 in a second extraction)
     - -0.046 ns
   * - setup at sign-off, slow
     - -0.185 ns (1 endpoint)
     - -0.200 ns (2 endpoints)
   * - hold at sign-off, fast
     - -0.020 ns
     - -0.045 ns
   * - pins over slew at sign-off, slow
     - 33 (worst 3.43 ns)
     - 45 (worst 5.30 ns)
   * - nets without full parasitics at sign-off
     - 0
     - 65 (``core_clk``, ``link_clk``, trunk nets)
   * - router violations
     - 0
     - 0
   * - Metal1 shorts to the partitions
     - 8
     - rails cut, not read yet
   * - utilization (macros in)
     - 66%
     - 66%

The flow's extraction is nominal. The worst hold path of the final database
is the one that failed at sign-off, ``u_pbuf/u_writer1/overflow[1]`` to
``u_status/status_word0[39]/SCD`` (-0.05 ns), which the repair on placement
estimates did not see.

.. image:: rawenc_top_routed.png
   :width: 600

Failed or not checked
---------------------

* The whole sign-off on the final database was started at the end of this
  work. When this record was written it had failed parasitics (65 nets,
  among them both clock ports and the trunk nets, without full
  parasitics after the post-route reroute), electrical (45 pins over slew at
  slow, the worst at ``partition_antenna_467``, 3 over capacitance) and slack
  (setup -0.200 ns from ``u_pbuf/u_reader/half2`` to
  ``u_pbuf/u_output/out_data[63]``, hold -0.045 ns), and its crossings check
  failed only on the pending row that it no longer needs. drc, lvs, routing,
  clocks, ir and the rest had not reported. The post-route repair on
  placement estimates made slew and setup worse than in the first database.
* Hold from ``u_pbuf/u_writer1/overflow[1]`` to
  ``u_status/status_word0[39]/SCD`` at the fast corner (-0.046 ns in the
  flow's extraction, -0.020 ns at the first sign-off).
* Three ``link_clk`` clock pins at 170 ps at the typical corner (limit
  150 ps), ``u_pbuf/u_reader/dout_q[86]`` the worst, at the first sign-off.
* The strict antenna deck of the kit was not run on the top's GDS.
* Scan shift passed through all 19 chains on the first final netlist
  (``make scan-shift-top``, 536 s).
