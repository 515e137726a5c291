Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``01_first_synthesis``, 32 segments
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,621,052 (SRAMs in)
   * - ``01_first_synthesis``, 16 segments
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,540,522 (SRAMs in)
   * - ``03_partition_placement``, 32 segments
     - partition
     - detailed placement
     - +0.049
     - 0
     - -0.22 (ideal clocks)
     - 
     - 
     - 839,198 cells
   * - ``04_top_placement``, 32 segments
     - top
     - detailed placement
     - -0.123
     - -1.62
     - -0.19 (ideal clocks)
     - 
     - 
     - 
   * - ``04_top_placement``, 16 segments
     - top
     - detailed placement
     - -0.06
     - -0.28
     - -0.13 (ideal clocks)
     - 
     - 
     - 418,294 cells
   * - ``05_partition_route``, run 1
     - partition
     - GDS, whole sign-off
     - -0.214
     - -11.59
     - -0.005
     - 0
     - 0 (router)
     - 57% utilization
   * - ``06_partition_run3``
     - partition
     - GDS, whole sign-off
     - +0.046 (recovery), +0.294 (setup)
     - 0
     - +0.035
     - 0
     - 0 (router and DRC)
     - 866,180 cells, 57% utilization
   * - ``07_partition_eco``
     - partition
     - ECO on run 3 to GDS, whole sign-off
     - +0.297 (setup), +0.436 (recovery)
     - 0
     - +0.049
     - 0
     - 0 (router and DRC)
     - 866,492 cells, 57% utilization
   * - ``08_top_route``, first database
     - top
     - GDS, whole sign-off
     - -0.185
     - -0.185
     - -0.020
     - 0
     - 0 (router), 8 shorts
     - 66% utilization
   * - ``08_top_route``, after the post-route repair
     - top
     - GDS, whole sign-off stopped before drc and lvs
     - -0.200 (sign-off), +0.309 (flow extraction)
     - -0.327
     - -0.045 (sign-off), -0.046 (flow extraction)
     - 0
     - 0 (router)
     - 66% utilization
   * - ``09_top_eco``, ECO against sign-off's extraction
     - top
     - GDS, whole sign-off
     - +0.209
     - 0
     - +0.045
     - 0
     - 0 (router), 19,384 at the sign-off routing check
     - 66% utilization
   * - ``10_top_eco_passes``, first run
     - top
     - GDS, whole sign-off
     - +0.203
     - 0
     - +0.044
     - 0
     - 0 (router), 1 at the sign-off routing check, 2 M2.b
     - 66% utilization
   * - ``10_top_eco_passes``, second run (port buffers)
     - top
     - GDS, whole sign-off
     - +0.093
     - 0
     - +0.027
     - 0
     - 0 (router), 1 at the sign-off routing check, 2 M2.b
     - 66% utilization
   * - ``11_trunk_notch``, patch at one trunk taper
     - top
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.093
     - 0
     - +0.027
     - 0
     - 0 (router), 0 at the sign-off routing check, 0 in drc
     - 66% utilization
   * - ``12_em_study``, EM model against a flat solve
     - top
     - own check only
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``13_release_run``, partition
     - partition
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.297
     - 0
     - +0.049
     - 0
     - 0
     - 56.8% routed
   * - ``13_release_run``, top to the ECO
     - top
     - extraction before the ECO
     - -1.014
     - -2.00
     - -0.037
     - 0
     - 0 (router)
     - 66% utilization
   * - ``13_release_run``, top
     - top
     - GDS, whole sign-off, fails slack and routing
     - -0.958
     - -1.945
     - +0.052
     - 0
     - 0 (router), 4 Metal4 shorts at the sign-off routing check, 0 in drc
     - 66% utilization
   * - ``14_signoff_run``, first try with gates at the pins
     - top
     - ECO stopped in the antenna round's routing
     - 
     - 
     - 
     - 
     - 21 (router, stalled)
     - 
   * - ``14_signoff_run``, partition
     - partition
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.297
     - 0
     - +0.049
     - 0
     - 0
     - 56.8% routed
   * - ``14_signoff_run``, top
     - top
     - GDS, whole sign-off at ``73b55dd``, SIGNOFF PASS
     - +0.248
     - 0
     - +0.055
     - 0
     - 0 (router), 0 at the sign-off routing check, 0 in drc
     - 66% utilization
   * - ``15_clean_rebuild``, partition at ``48f538b``
     - partition
     - GDS, whole sign-off, fails frozen and electrical (SRAM data pins)
     - +0.374
     - 0
     - +0.045
     - 0
     - 0
     - 
   * - ``15_clean_rebuild``, partition at ``7c9336e``
     - partition
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.372
     - 0
     - +0.045
     - 0
     - 0
     - 56.9% routed
   * - ``16_release``, partition (stages of ``7c9336e``)
     - partition
     - GDS, whole sign-off at ``46a4574``, SIGNOFF PASS
     - +0.372
     - 0
     - +0.045
     - 0
     - 0
     - 56.9% routed
   * - ``16_release``, top (built at ``7c9336e``, ECO at ``46a4574``)
     - top
     - GDS, whole sign-off, SIGNOFF PASS; flat timing passes, clock trunk misses
     - +0.437
     - 0
     - +0.052
     - 0
     - 0 (router), 0 at the sign-off routing check, 0 in drc
     - 65.6% utilization
   * - ``17_review_fixes``, partition at ``84575fa``
     - partition
     - GDS, whole sign-off: SIGNOFF FAIL on the sdc check only (buf_16 driver on ``core_clk``)
     - +0.447
     - 0
     - +0.048
     - 0
     - 0
     - 57.1% routed
   * - ``17_review_fixes``, top trial at ``40fac09``
     - top
     - clock tree (global route in progress)
     - -1.131 (link reset recovery)
     - 
     - +0.050
     - 
     - 
     - 
   * - ``17_review_fixes``, drawn trunk on Release 1.0's placement
     - top
     - clock tree; global route only with a reordered repair; detailed route stopped (DRT-1231)
     - 
     - 
     - 
     - 0 (reordered repair)
     - trunk band 0 (KLayout main rules)
     - 
   * - ``18_top_trial`` at ``113b207``
     - top
     - global route, stopped (no convergence)
     - -0.626 after the tree (link reader)
     - 
     - +0.051 (fast, after the tree)
     - about 1,900 in the 25th rip-up round
     - 
     - 
   * - ``18_top_trial`` at ``bd45fbe``
     - top
     - global route, stopped in the repair after it (GRT-0232)
     - -0.940 after the tree (link reader)
     - 
     - +0.050 (fast, after the tree)
     - 0 before the repair
     - 
     - 
   * - ``18_top_trial`` at ``c5abfc3``
     - top
     - detailed route, stopped (DRT-1231)
     - +0.191 after the tree, -0.602 at global route
     - -16.05 at global route
     - +0.050 after the tree, -0.258 at global route (fast)
     - 0
     - 
     - 66% utilization
   * - ``19_release_run``, partition at ``78a69c7``
     - partition
     - GDS, whole sign-off (SIGNOFF PASS, 30 checks)
     - +0.548
     - 0
     - +0.048
     - 0
     - 0 (router and DRC)
     - 873,267 cells
   * - ``19_release_run``, top at ``4689fa7``
     - top
     - detailed route, access rounds stopped (20 rounds, 153 cells moved, no convergence)
     - +0.191 after the tree, -0.743 at global route
     - 
     - +0.050 after the tree, -0.269 at global route (fast)
     - 0
     - 
     - 
   * - ``19_release_run``, top at ``9638416``
     - top
     - detailed route, stopped after its first iteration (3,872,942 violations, the antenna check's wires on 29,114 nets)
     - -0.743 at global route
     - 
     - -0.269 at global route (fast)
     - 0
     - 
     - 
   * - ``19_release_run``, top at ``25609e1``
     - top
     - ECO pass 1, stopped (STA-0100 on a port); detailed route 0 violations after iteration 29
     - -0.599 before the ECO
     - 
     - -0.107 before the ECO
     - 0
     - 0 (router)
     - 
   * - ``19_release_run``, rebuild, partition at ``1f3cd9c`` and ``94c130c``
     - partition
     - GDS, whole sign-off (SIGNOFF PASS, 30 checks)
     - +0.548
     - 0
     - +0.048
     - 0
     - 0 (router and DRC)
     - 873,267 cells
   * - ``19_release_run``, rebuild, top at ``94c130c`` (packet writer repaired)
     - top
     - ECO pass 3, stopped on four Metal5 shorts over ``u_obuf2`` (FLW-0989); detailed route 0 violations after iteration 35
     - -0.687 at global route, -0.473 before the ECO, -0.293 before pass 3
     - 
     - -0.072 at global route (fast), -0.406 before the ECO (slow), +0.059 before pass 3 (fast)
     - 0
     - 0 (router, before the ECO)
     - 
   * - ``19_release_run``, rebuild, top ECO at ``ae39664``
     - top
     - ECO pass 3: the same four shorts, and routes 1 and 2 of the violations' nets again left violations on them
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``19_release_run``, rebuild, top from placement at ``4a21f32`` (``DOUT`` and select registers placed)
     - top
     - GDS and top sign-off, failed (setup, grid, ir, crossings, lvs); partition SIGNOFF PASS, 30 checks
     - -0.182 placed (ideal clocks), +0.176 at the tree, -2.005 at global route, -2.009 before the ECO, +0.001 after pass 2, -0.275 at sign-off
     - 1.872 ns over 10 endpoints at sign-off
     - +0.051 at the tree (fast), -0.302 at global route (slow), -0.203 before the ECO, +0.052 after it (fast)
     - 0
     - 0 (router, each ECO route)
     - 
   * - ``19_release_run``, top ECO at ``eae1db4`` from the recorded route
     - top
     - ECO pass 3, stopped on ODB-0269 in its incremental global route; partition SIGNOFF PASS, 30 checks
     - -2.009 before the ECO, +0.001 after pass 2
     - 
     - -0.203 before the ECO, +0.052 after pass 2 (fast)
     - 0
     - 0 (router, each ECO route)
     - 
   * - ``19_release_run``, ``make signoff`` at ``e767731`` from the recorded route
     - top
     - GDS, whole sign-off at both levels (SIGNOFF PASS, 30 checks each); own checks of the same pass 2 database in a scratch clone pass but clock slew (57 pins, worst 0.386 ns)
     - +0.0005 at sign-off (ECO output: pass 2)
     - 0
     - +0.221 slow, +0.052 fast
     - 0
     - 0 (router and DRC)
     - 565,619 cells
   * - ``19_release_run``, tree stage with the trunk repeaters (``c78d96e``), on the placement of ``0ef9132``
     - top
     - tree stage; worst drawn-trunk slew on the stage's own extraction 0.084 ns (0.177 ns without the repeaters)
     - +0.176 at the tree
     - 
     - +0.051 at the tree (fast)
     - 
     - 
     - 
   * - ``19_release_run``, rebuild from committed files at ``c78d96e``
     - both
     - partition SIGNOFF PASS, 30 checks; top detailed route, stalled over ``u_obuf2``
     - partition +0.548; top +0.176 at the tree, -0.911 at global route
     - 
     - partition +0.048 fast; top -0.410 slow and -0.193 fast at global route
     - 0
     - 787 after iteration 15 of the detailed route, 1,713 after iteration 17 (1,009 of 1,019 over ``u_obuf2`` after iteration 10); stopped unfinished
     - 
   * - ``19_release_run``, trial route at ``c78d96e`` with Metal4 closed over the output buffer SRAMs (``runs/21_sram_metal4_obstruction.patch``)
     - top
     - detailed route, stopped after iteration 7
     - -0.911 at global route
     - 
     - -0.410 slow, -0.193 fast at global route
     - 0
     - 668 after iteration 7 (run: 1,099); over ``u_obuf2`` the violations moved to TopMetal1
     - 
   * - ``22_antenna_diodes``, partition at ``344dd39`` (``make plane-eco THREADS=6``)
     - partition
     - ECO and GDS; strict antenna deck: 2 nets over (246.3 and 209.7 on Metal2, into ``u_l3_rowbuf``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``22_antenna_diodes``, ``make signoff`` at ``743b9a7`` (diodes at every SRAM input)
     - partition
     - SIGNOFF FAIL, electrical (slew at ``B_REN`` and ``A_WEN`` of ``u_l2_rowbuf``); strict antenna deck 0 nets
     - +0.527
     - 
     - +0.044
     - 0
     - 0
     - 882,070 (cells)
   * - ``22_antenna_diodes``, ECO again at ``0c6443c``
     - partition
     - SIGNOFF PASS, 31 checks; strict antenna deck 0 nets; scan shift passed
     - +0.527
     - 
     - +0.044
     - 0
     - 0
     - 882,090 (cells)
   * - ``22_antenna_diodes``, ``make signoff`` at ``743b9a7``
     - top
     - detailed route, unfinished (882 violations after iteration 17, most over ``u_obuf2``)
     - -1.447 at global route
     - 
     - -0.348 slow, -0.166 fast at global route
     - 0
     - 289 after iteration 16, 882 after iteration 17
     - 
   * - ``23_top_route_round_buffers``, ``make signoff RECORD=1`` at ``0e48182``
     - partition
     - SIGNOFF PASS, 30 checks; strict antenna deck passed
     - +0.527
     - 
     - +0.044
     - 0
     - 0
     - 882,091 (cells)
   * - ``23_top_route_round_buffers``, global route at ``85b8997``
     - top
     - global route
     - -1.643
     - -44.51
     - -0.214 slow, -0.160 fast
     - 0
     - 
     - 
   * - ``23_top_route_round_buffers``, ``make top-final`` at ``85b8997``
     - top
     - detailed route, 0 violations after iteration 16 and 0 after the antenna repair; ECO stopped in pass 3 on FLW 998 (one net over check_antennas' limit after three diode rounds)
     - -3.482 before the ECO, -0.012 after its second pass
     - 
     - -0.215 before the ECO, -0.032 after its second pass
     - 0
     - 0
     - 
   * - ``24_antenna_rounds``, trial on the routed partition at ``2b2eb9c``, Metal2 and Metal3 cumulative limit cut to 100 and to 60
     - partition
     - nets over at 100: 74, 3 after ``repair_antennas``; then 1 and 0 with ``gate_diodes.tcl``, and 1 and 0 with ``repair_antennas`` only. At 60: 296, 36; then 4 and 0, against 5, 1 and 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``24_antenna_rounds``, ``make signoff RECORD=1`` at ``2b2eb9c``
     - partition
     - SIGNOFF FAIL, mutants 83.3% (25 of 30), 29 checks passed; strict antenna deck passed
     - +0.527
     - 
     - +0.044
     - 0
     - 0
     - 882,091 (cells)
   * - ``24_antenna_rounds``, ``make signoff RECORD=1`` at ``2b2eb9c``
     - top
     - detailed route, 0 violations after iteration 16 (as at ``85b8997``), 10 antenna diodes, then 0 violations and 0 antennas; ECO started, no GDS or sign-off yet
     - -1.643 at global route
     - 
     - -0.214 slow, -0.160 fast at global route
     - 0
     - 0
     - 
