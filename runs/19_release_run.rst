Release 1.1 run
===============

Release 1.1 rests on one ``make signoff RECORD=1`` in a clone of main
placed beside the folder of the locked limits, so that sign-off's lock and
record checks are judged, with ``build/`` linked to
``/var/cache/rawenc-build3``. The stages are kept by content and recorded
one by one, so the run resumes where it stopped. This record gives what the
run has built so far.

Partition
---------

The partition's stages through global routing had been built at
``99c4026`` in the same build folder. Their inputs are unchanged since, so
they were recorded and kept, and detailed routing, the finish stage, the
ECO and the views ran at ``113b207``. The ECO stopped at sign-off's
parasitics check on the clock entry's name (run record *Top trials from
synthesis and the partition's clock entry*), and the partition was built
again from its tree stage at ``78a69c7``. ``make signoff RECORD=1 THREADS=8
SIGNOFF_JOBS=5`` at ``4ccc57a`` then kept every partition stage and signed
it off beside the top's flow:

.. list-table::
   :header-rows: 1

   * - check
     - Release 1.0
     - Release 1.1 run
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (lock judged)
   * - synthesis
     - 34,340 cells, 7,299 flip-flops
     - 34,161 cells, 7,291 flip-flops
   * - setup, slow
     - +0.372 ns
     - +0.548 ns (``u_coder/u_lane1/u_code/out_select[1]`` to lane 1's packer)
   * - hold, slow and fast
     - +0.070 ns, +0.045 ns
     - +0.152 ns, +0.048 ns
   * - reset recovery and removal, slow
     - 
     - +0.962 ns, +0.962 ns
   * - IR drop at the workload current
     - 0.075% VDD, 0.192% VSS
     - 0.0985% VDD (1.18 mV), 0.0825% VSS (0.99 mV)
   * - power at the workload
     - 38.84 mW
     - 38.89 mW
   * - routing, DRC, LVS, antennas
     - clean
     - 0 router violations, 0 DRC (main rules, 590 KLayout rules), LVS passed, 0 antenna nets
   * - parasitics
     - every net
     - 0 of 42,587 loaded nets without parasitics
   * - clocks
     - 
     - worst clock pin slew 67.8 ps (typical), port skew 0.173 ns (slow)
   * - mutants
     - 86.7%, control 85%
     - 86.7% (26 of 30, one set aside), control 85%
   * - coverage
     - 99.7% lines, 96.7% branches
     - 99.75% lines, 96.77% branches

``runs/signoff.csv`` holds the partition's recorded figures of this run;
its top rows are still Release 1.0's. ``runs/19_paths_rawenc_plane.txt``
gives the three worst setup and hold paths of each mode and corner, written
by ``scripts/worst_paths.py``. The views of this run agree with sign-off's
register arrivals within 0.032 ns at every corner (``view_clocks.tcl`` on
the partition alone, since ``make handoff`` needs the top). The partition
picture in ``runs/`` is of this run's ``eco/6_final.odb``. Of the own
checks, ``make scan-shift-plane`` (every partition chain) and ``make
four-state-rtl`` passed in the same run.

Top
---

The same run built the top from synthesis against these views. The tree
stage ended at +0.191 ns setup and +0.157 ns hold at the slow corner and
+0.050 ns hold at the fast one. Global routing had no overflow, with setup
at -0.743 ns and hold at -0.228 ns slow and -0.269 ns fast on the routes'
estimate, which the ECO is left to mend. Detailed routing then stopped on
pins without access point (run record *Top trials from synthesis and the
partition's clock entry*): over four rounds of moves 25, 5, 1 and 1 such
pins, then 20 further east, more rounds than ``4ccc57a`` allowed. The
rounds now end on a cell's count of moves (``4689fa7``). That commit
changed ``flow/top/config.mk``, an input of the top's synthesis, and the
stage sync then removed every top result, so the top was started again
from synthesis at ``4689fa7``. It gave the same figures up to global
routing. In detailed routing the rounds moved 25, 5, 1, 1, 20, 8, 1, 1,
1, 1, 18, 6, 3, 23, 4, 3 and 1 cells in the first seventeen rounds, 122 in
all, each area's pins showing once the area before was clear. A round took
about 5 minutes at first and 10 by the seventeenth on 14 threads, since
each repeats the pin access step and reaches further into the first
iteration. An ``sg13g2_a22oi_1`` input
0.78 um south of a boundary needed two moves east. Detailed routing had
not passed its first iteration when this was written.

Detailed routing and the antenna check's wires
----------------------------------------------

The rounds did not converge. Each router run after the first began with
the violations of the run before (14,746,877 at the start of round 20),
so the access rounds were stopped. The 78 pins of the first rounds that
could be looked up in the database all cross a worker boundary (a
multiple of 50.4 um, seven global route cells, in x or y), against 3,458
of the 102,778 pins in the design. Moving every cell with such a pin
clear of the boundaries (``9638416``) took the first area's failing pins
from 25 to 1, and the route from synthesis at ``9638416`` then passed its
first iteration without DRT-1231, but with these figures::

  [INFO DRT-0199]   Number of violations = 3872942.
  Off Grid         28119      0  84335      0  24716   ...
  [ERROR DRT-1231] Pin u_pbuf/g_rx\[0\].u_rx/_1179_/Y does not have access point

against 11,692 after the first iteration in Release 1.0, and the second
iteration, whose workers are offset, named new pins. The global route
database held wires on 29,124 nets, where the tree stage's held 10 (the
drawn trunk) and Release 1.0's global route none. A replay of the stage's
commands on the tree database counted them::

  WIRES global_route: 10
  WIRES repair_antennas: 28835

``repair_antennas`` turns the global routes into wires to measure them and
leaves the wires in the database, where the detailed router takes them
for routed wires of its own. Release 1.0's stage ran a timing repair and
an incremental global route ahead of the same antenna commands, and its
database held no such wires; why it differs was not looked into. With
every wire but the drawn
trunk's removed from the same database, the first iteration read:

.. list-table::
   :header-rows: 1

   * - point of the first iteration
     - Release 1.0
     - wires left in
     - wires removed
   * - 20%
     - 556
     - 425,967
     - 513
   * - 60%
     - 
     - 1,906,584
     - 4,186
   * - 80%
     - 4,851
     - 2,934,419
     - 
   * - end of the first iteration
     - 11,692
     - 3,872,942
     - 14,208
   * - DRT-1231
     - none
     - in the first area and again in the second iteration
     - none

The global route stage now removes those wires after the antenna check
(``6acc015``), and the cell moves and the access rounds are taken out.
The run was started again from synthesis at ``25609e1``. Its global route
gave the same figures as before (overflow 0, setup -0.743 ns, hold
-0.228 ns slow and -0.269 ns fast) and removed the check's wires::

  [INFO FLW-0905] Wires of the antenna check removed from 29114 nets, 10 drawn nets kept.

Detailed routing then ran without DRT-1231. Its violations after each
iteration were:

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
iteration  0       1      2      3    4    5    6    7    8    9
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
count      14,208  2,742  1,986  682  430  362  303  215  175  160
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

and 112 after iteration 10, where Release 1.0 had 16 after iteration 4.
Iterations 8 to 10 each took 10 to 13 minutes with processor time
close to the elapsed time, so one area of the die sets the pace. The
report of iteration 10 puts the violations in two places:

* Metal2 spacing and shorts at the clock hub in the spine (x 2,600 to
  2,900 um, y 1,800 to 1,900 um), between top nets and the clock trunk's
  pad nets.
* Metal4 shorts with VSS and VDD over ``u_obuf2`` (x about 2,532 um, y 298
  to 338 um), where two nets (``u_pbuf/u_march_b/state[6]`` and
  ``u_pbuf/u_obuf0/net5783``) are routed on Metal4 between the SRAM's own
  supply stripes. The SRAM blocks Metal1 to Metal4, so the global route
  should not have led them over it on Metal4. This was not looked into
  further.

Partition mutants
-----------------

The partition's sign-off in the run at ``9638416`` failed its mutants at
83.3% (25 of 30), beside the top's 12-thread detailed route. Survivor 24's
set-aside analysis stopped at its 18 s processor-time limit; it had taken
13.7 s in the run at ``4ccc57a`` and 15.5 s in a run of the check beside
an 8-thread route. The configuration's ``patience`` does not scale that
limit (it read 18 s at patience 6 too). The release's partition figures
above stand from the run at ``4ccc57a``.

The route went on to 0 violations after iteration 29 (57 after
iteration 21, then 5 for five iterations, 1 and 0). Two antenna rounds
followed (8 and then 3 nets, each routed again to 0 violations), and the
stage ended at 21:15 with 0 violations, 0 antenna nets, 3.07 m of wire and
243,771 vias. It took 4 h 41 min on 12 threads.

Top ECO, first pass
-------------------

Before its edits, pass 1 read setup -0.599 ns and hold -0.107 ns on
sign-off's extraction, and 415 pins near their limits::

  [INFO FLW-0993] Pass 1: 415 pins near their limits, 7 clock nets over the slew target, setup -0.599 ns, hold -0.107 ns.
  [INFO FLW-0974] Pass 1: 72 ports given a buffer.
  [ERROR STA-0100] unsupported object type Port.

It then stopped in ``eco_cut_nets``, where ``get_nets -of_objects`` was
given a top port near its limit (OpenSTA takes pins there, not ports).
Among the worst pins (``report_check_types`` at the slow corner on the
same extraction, 306 over their limits):

* a net of ``u_pbuf`` named ``crc_taken_unused`` by synthesis, 77 pins
  driven by an ``sg13g2_inv_1`` from placement on, at 4.86 ns against
  1.0 ns; the repairs at the tree and global route stages left it alone,
  for a cause not found yet;
* ``B_DOUT`` pins of the output buffer SRAMs, up to 0.33 pF against
  0.06 pF (``u_obuf2`` ``B_DOUT[30]``).

``flow/scripts/eco_cut.tcl`` is also an input of the partition's ECO and
so of its views, which the top's synthesis reads, so a fix there would
rebuild every top stage. The top's own ECO script now passes pins only to
``eco_cut_nets`` (``88ec4ae``), since ``eco_port_buffers`` buffers the
port nets in the same pass. Started again from the recorded route, pass 1
got past that step and cut 114 nets, among them the two above::

  [INFO FLW-0986] u_pbuf/crc_taken_unused: slew 4.862 against 1.000 at u_pbuf/u_writer1/_3699_/A2, 2 buffers.

The ECO was stopped in its first pass, so it has not yet been run
through.

Rebuild with the packet writer's repair
---------------------------------------

The build folders of the runs above were lost with their machine, and the
packet writer's repair (run record *Packet writer under a slow and a held
link*) changed the top's RTL. ``make signoff RECORD=1 THREADS=12
SIGNOFF_JOBS=5`` therefore started again on an empty build folder, in a
clone beside the folder of the locked limits: the partition's stages at
``1f3cd9c`` (their inputs are those of ``78a69c7``), and from the views on
at ``94c130c``. The top's flow ran at ``nice`` 5 beside the partition's
sign-off, so that the mutants' set-aside analysis kept its processor time.

The partition took 39 minutes from synthesis to its finish stage on 12
threads, and 42 minutes for its ECO and views. Its sign-off gave SIGNOFF
PASS with 30 checks in 30 minutes, with every figure equal to the run at
``4ccc57a``: setup +0.548 ns, hold +0.048 ns fast and +0.152 ns slow, IR
drop 0.0985%, 38.89 mW, mutants 86.7% (control 85%), coverage 99.75% of
lines and 96.77% of branches, 34,161 cells and 7,291 flip-flops at
synthesis, DRC 0 and LVS passed.

The top took 17 minutes from synthesis to the end of global routing, with
no overflow. On the routes' estimate setup reads -0.687 ns and hold
-0.061 ns slow and -0.072 ns fast (-0.743 ns, -0.228 ns and -0.269 ns at
``25609e1``). The antenna check's wires were removed from 28,951 nets
before the detailed route, which started at 07:18. It reached 0
violations after iteration 35, at 10:40:

  13,634, 2,735, 2,073, 830, 679, 574, 399, 365, 335, 309, 293, 270, 182,
  182, 176, 145, 140, 236, 153, 111, 52, 37 (four times), 90, 47, 47, 11
  (four times), 2 (three times), 0

From iteration 14 on each iteration took 3 to 5 minutes with its
processor time about equal to its elapsed time, since only a few workers
held violations. The antenna check then found 11 nets, which were repaired
and routed again (167 violations after that route's first iteration).

The 77-pin net ``crc_taken_unused`` of the earlier route is writer 1's
``crc_word_taken``. Its ``crc_word_valid`` input is tied low in
``packet_buffer``, and the hierarchical synthesis keeps the writer's logic,
so the net is a logic constant that feeds the 64 selects of the write data
(65 pins at placement in this run). OpenSTA gives its driver the logic
value 0, which is the likely reason that the repairs leave it: they time
no arc through it, while sign-off's check reads its slew. Removing it is a
change of the RTL or the synthesis, which this rebuild does not make, so
the ECO cuts it as before.

Top ECO of the rebuild
----------------------

The detailed route and its antenna round were recorded, and ``make
top-final THREADS=12`` at ``94c130c`` ran the ECO from that route in a
later session (14:31). Each pass reads sign-off's extraction of the
database before it:

.. list-table::
   :header-rows: 1

   * - pass
     - read before its edits (slow setup, hold slow and fast)
     - edits
     - routing
   * - 1
     - -0.473 ns (``u_pbuf/u_output/pin_word[52]``), -0.406 ns and
       -0.283 ns (``u_reader/status_word[7]`` reset pin); 433 pins near
       their limits, 6 clock nets over the slew target
     - 72 port buffers, 19 gated scan outputs, 365 cells, 658 nets
     - three routes: 112 and then 1 net open in the extraction, routed again
   * - 2
     - -1.412 ns at ``u_plane1/core_rst_n``, +0.194 ns and +0.037 ns; 69
       pins, 1 clock net
     - 33 cells, 57 nets
     - one route
   * - 3
     - -0.293 ns (``u_pbuf/u_output/pin_word[1]``), +0.209 ns and
       +0.059 ns; three ``B_DOUT`` nets of ``u_obuf2`` at 0.058 to 0.065 pF
       against 0.064 pF, two fanouts of 9 and 10
     - 8 cells, 13 nets
     - stopped: four shorts left after 60 iterations

The router's count in pass 3 went from 77 through 47, 33 and 9 to 4, and
the ECO stopped at 17:22::

  violation type: Short
        srcs: net:u_pbuf/b_dout\[81\] net:VSS
        bbox = (2518.4800, 355.9200) - (2518.6800, 357.9200) on Layer Metal5
  [ERROR FLW-0989] The router left violations in .../5_4_eco_drc.rpt.

All four shorts lie on Metal5 over ``u_obuf2`` (x 2,502 to 2,535 um, y 276
to 378 um), where nets cross the SRAM against its supply straps. The nets
are ``u_pbuf/b_dout[81]``, an A_DIN net of ``u_obuf0``, one of
``u_march_a`` and a fanout net of ``u_march_b``, each with pins on both
sides of the macro. A count of the port B ``DOUT`` loads on the pass 2
database shows why so many nets cross there:

.. list-table::
   :header-rows: 1

   * - SRAM
     - loads north of the macro
     - loads south of the macro
     - pin to load, median and worst
   * - ``u_obuf0`` (MX, pins north)
     - 32
     - 0
     - 39 um, 130 um
   * - ``u_obuf1`` (MX, pins north)
     - 32
     - 0
     - 43 um, 154 um
   * - ``u_obuf2`` (R0, pins south)
     - 23
     - 9
     - 176 um, 271 um
   * - ``u_obuf3`` (R0, pins south)
     - 8
     - 24
     - 33 um, 168 um

The placer put 23 of ``u_obuf2``'s port B registers (``u_reader/dout_q``)
north of the macro, away from its pins in the shared channel, so their
nets run 137 um over the SRAM. That is also where the ``B_DOUT`` loads
near the 0.064 pF limit come from. The top's placement does not hold the
``DOUT`` registers in the channel, as the plan's floorplan intends, and no
check measures it at the top. Mending it moves cells, so it is work for a
rebuild from placement, which this run does not make.

The ECO now sends the nets of any violation that a route leaves back
through global and detailed routing, within the pass's five routes
(``ae39664``). The parsing of the report and the incremental global route
were run on the pass 2 database with this report: the four nets were
found and their wires removed. The ECO was started again from the
recorded route at ``ae39664`` (17:30), with the same thread count.

Passes 1 and 2 repeated the first run's figures and edits exactly, and
pass 3 again ended its route with the same four shorts. The new step then
routed their nets again, without success::

  [WARNING FLW-0906] Pass 3, route 1: violations left on 4 nets, given new guides and routed again: u_pbuf/u_march_a/_203_ u_pbuf/u_obuf0/net5677 {u_pbuf/b_dout\[81\]} net6408
  [WARNING FLW-0906] Pass 3, route 2: violations left on 5 nets, given new guides and routed again: u_pbuf/u_march_a/_203_ u_pbuf/u_obuf0/net5677 {u_pbuf/b_dout\[81\]} net6408 u_pbuf/u_obuf0/net5681

The second route went from 97 violations to 8 in about 50 iterations,
with swings up to 284 on the way. Every one of these nets has pins on
both sides of ``u_obuf2``: the ``u_march_a`` net runs from y 215 um to
389 um, the ``u_obuf0`` nets come from buffers near y 684 um down to their
``A_DIN`` pins at y 141 um, ``b_dout[81]`` goes to the pass 2 buffer
north of the macro, and ``net6408`` is a fanout net from y 397 um to cells
at y 215 to 227 um. New guides alone do not find room for them over the
macro. The ECO of this run had not ended when this was written.

The cure lies in the placement. The top's ``place.tcl`` moves the port
registers next to their pins and fixes them before a second global
placement. The registers on each 256x32's ``DOUT`` pins need the same
treatment, so that the port B data and the logic behind it stay in the
channel. That change rebuilds the top from placement.

``runs/19_dout_registers.patch`` (against ``49d0644``) adds that step to
``flow/top/place.tcl``: each register on a 256x32 ``DOUT`` pin moves straight out from the pin, 4 um past the halo, and is
fixed with the port registers before the second global placement. Run on
the rebuild's ``2_pdn.odb``, it moved 256 registers. The port B loads and
the placed timing (``estimate_parasitics -placement``, ideal clocks, slow
corner) compare as follows:

.. list-table::
   :header-rows: 1

   * - placed top
     - ``u_obuf2`` port B loads north of the macro
     - pin to load, median and worst, ``u_obuf2``
     - worst setup, ``link_clk``
     - worst setup, ``core_clk``
   * - rebuild at ``94c130c``
     - 30 of 32
     - 251 um, 275 um
     - +0.019 ns (``u_output/pin_word[78]``)
     - -0.089 ns (``u_status/entries[247]``)
   * - with the patch
     - 0 of 32
     - 15.5 um, 19.2 um
     - -0.215 ns (``u_output/pin_word[94]``)
     - -0.013 ns (``u_status/entries[252]``)

Every load of the four SRAMs lies within 23 um of its pin with the patch.
The path from the port B registers through the link reader's select to
the output pin stage on the east edge, however, loses 0.23 ns, since the
registers that the placer had put north of ``u_obuf2`` were nearer the
spine. That path already needed the ECO in this run (-0.473 ns before it),
so the patch was first kept outside the flow. The place stage's timing report
stopped with STA-0574 on ``report_worst_slack -min >> $report`` in this
trial session, which the recorded stage of the same script did not, and
the trial wrote its database ahead of that report.

The trunk check's script (``scripts/clock_trunk.sh``) was run on the
finished route ahead of the ECO (``6_final_pre_eco.odb``)::

  clock_trunk_core_clk_east                    Metal4        0.800    0.400    0.800      1  clock_spine 0.800/0.420
  clock_trunk_u_plane3_clock                   Metal5        0.400    0.400    0.400      1  clock_spine 0.400/0.420
  PASS clock_trunk every trunk segment from core_clk to u_plane*/core_clk is at least 2 times the minimum width

The drawn trunk (``a3cfcf3``) thus comes through the route with no taper,
against 59 in Release 1.0. The ECO's final database has not been measured.

Top rebuilt from placement
--------------------------

The patch's step went into ``flow/top/place.tcl`` at ``4a21f32``, with
one more. The trial's worst ``link_clk`` path did not start at a ``DOUT``
register but at ``u_reader/half2``, the select between the two halves of
``word_data``. Global placement had left that register at (2,578 um,
900 um), beside the reader's control logic, although the median of its
128 loads lies at y 214 um in the channel, and an inverter of the select
stood at (3,441 um, 900 um). The fanout tree therefore ran 860 um east,
980 um back west and then south into the channel, and took 1.86 ns of the
7.5 ns link cycle from the register's output to the select gate. The new
step moves every link reader register with 64 loads or more, and each
inverter or buffer that it drives, to the median of its own loads::

  [INFO FLW-0909] 256 registers moved beside their SRAM DOUT pins.
  [INFO FLW-0904] u_pbuf/u_reader/_1788_ moved to the median of its 58 loads, 2734.5 204.5 um.
  [INFO FLW-0904] u_pbuf/u_reader/half2$_DFF_PN0_ moved to the median of its 128 loads, 2825.9 213.8 um.
  [INFO FLW-0904] u_pbuf/u_reader/_1784_ moved to the median of its 22 loads, 3337.6 197.7 um.
  [INFO FLW-0904] u_pbuf/u_reader/status2$_DFF_PN0_ moved to the median of its 109 loads, 2702.4 220.1 um.

In a trial that moved the two registers alone, the inverter stayed in the
north and the placement's setup repair ended at -1.041 ns. With the
inverters moved too, it ended at -0.168 ns, and the recorded stage
repeated that trial exactly. The setup repair's result varies a lot with
small changes here: before it, the three placements stood at -2.833,
-3.244 and -4.305 ns.

``DOUT`` loads on the recorded ``3_place.odb`` (pin to register):

.. list-table::
   :header-rows: 1

   * - SRAM
     - loads
     - median
     - worst
     - on the far side of the macro
   * - ``u_obuf0`` (MX)
     - 64
     - 14.4 um
     - 14.6 um
     - 0
   * - ``u_obuf1`` (MX)
     - 64
     - 14.4 um
     - 14.6 um
     - 0
   * - ``u_obuf2`` (R0)
     - 64
     - 15.5 um
     - 19.2 um
     - 0
   * - ``u_obuf3`` (R0)
     - 64
     - 19.0 um
     - 23.0 um
     - 0

``make top-final THREADS=12`` in the clone at ``4a21f32`` kept the
partition and the top's synthesis, floorplan and grid, and ran the top
again from placement (22:48). Worst slack by stage, slow corner unless
named:

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild at ``94c130c``
     - at ``4a21f32``
   * - placement, ideal clocks, setup
     - +0.019 ns ``link_clk``, -0.089 ns ``core_clk``
     - -0.182 ns ``link_clk`` (``pin_word[19]``), -0.013 ns ``core_clk``
   * - clock tree, setup
     - +0.052 ns
     - +0.176 ns
   * - clock tree, hold slow and fast
     - +0.189 ns, +0.050 ns
     - +0.162 ns, +0.051 ns
   * - global route, setup
     - -0.687 ns
     - -2.005 ns
   * - global route, hold slow and fast
     - -0.061 ns, -0.072 ns
     - -0.302 ns, -0.160 ns
   * - global route overflow
     - 0
     - 0

The two worst paths at global route (-2.01 and -1.98 ns) run from
``u_reader/status_word[12]`` through an ``sg13g2_inv_1`` (1.07 ns) and an
``sg13g2_a22oi_1`` (2.63 ns) whose nets were left unbuffered, so they are
slew faults for the ECO's electrical repair. Behind them come
``status_word[9]`` (-0.90 ns), ``half2`` to ``pin_word[6]`` (-0.83 ns,
launched at 4.10 ns and captured at 3.63 ns) and writer 1's
``sequence_number`` on ``core_clk`` (-0.54 ns, against -0.49 ns before).
The hold misses are on ``a_dout_q`` at the fast corner (-0.16 ns), now
that those registers sit at the SRAM pins, and on ``pin_word[129]``
(-0.12 ns). The detailed route started at 23:06 with these figures,
since the route of the rebuild at ``94c130c`` went into its ECO at
-0.687 ns and the fault that stopped that ECO lies in the layout.

The detailed route of this placement converged much faster than the
rebuild's before it. It reached 0 violations after iteration 21 and took
two antenna rounds (6 nets, then 1), each routed again to 0. It ran from
22:57 to 00:33, 1 h 36 min on 12 threads, against 4 h 41 min for the
route of ``25609e1``, and left 3.03 m of wire and 243,347 vias. The
violations after each iteration were 13,116, 2,592, 2,009, 519, 389,
302, 238, 211, 133, 95, 73, 73, 30, 28, 28, 28, 16, 16, 16, 13, 13 and 0.

The ECO began at 00:40 from sign-off's extraction of this route::

  [INFO FLW-0993] Pass 1: 517 pins near their limits, 4 clock nets over the slew target, setup -2.009 ns, hold -0.203 ns.

The ECO ran from 00:40 to about 02:25 with 12 threads, and the finish and
GDS followed. Sign-off's extraction, then the check session's, read before
each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - pins near their limits
     - setup
     - hold
     - edits
   * - 1
     - 517, and 4 clock nets over the slew target
     - -2.009 ns
     - -0.203 ns
     - 72 port buffers, 19 slow stages, 439 cells added or resized, 771 nets routed again (then 101, 6 and 5 nets open in the extraction)
   * - 2
     - 56
     - +0.051 ns
     - +0.042 ns
     - 24 cells, 44 nets
   * - 3
     - 2
     - +0.001 ns
     - +0.052 ns
     - 4 cells, 6 nets
   * - 4 (reads only)
     - 0
     - -0.275 ns (``u_output/pin_word[3]``)
     - +0.052 ns
     -

Pass 1 closed the two unbuffered ``status_word`` nets and the link path,
and every route of the ECO ended without a violation. Pass 3, however,
made things worse. Its setup repair, with its 0.1 ns margin, saw
``pin_word[3]`` at -0.086 ns on estimated wires and sized up two gates,
and once their nets were routed again the extraction put the same
endpoint at -0.275 ns. Since the last pass only reads, that became the
ECO's output::

  [WARNING FLW-0976] Left after the ECO:  , setup -0.275 ns, hold 0.052 ns

From ``3454c0b`` the ECO keeps each routed pass's database while it is
the best so far, judged by the pins over their limits and then by the
sum of negative setup and hold slack, and its output is the best one
(FLW 916 names it). On this route that is the database after pass 2 (or
pass 1), with setup +0.001 ns or better by the check session's
extraction. The ECO was started again at ``3454c0b`` from the recorded
route in a second clone, with 12 threads.

Sign-off of the rebuild at ``4a21f32``
--------------------------------------

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` ran in the clone at
``4a21f32`` from 02:29 on the recorded stages. The partition gave SIGNOFF
PASS with 30 checks again (02:57). The top's sign-off read the ECO's
output above, and its failures name three faults besides the setup miss:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's line
     - cause and fix
   * - ``slack``
     - setup -0.27476 ns in ``func`` and ``mbist``, ``half2`` to ``pin_word[3]``, 10 of 8,369 endpoints
     - the ECO's last pass, as above; the ECO keeps its best pass from ``3454c0b``. The ECO's check session read the same figure, so its extraction agrees with sign-off's.
   * - ``grid``, ``ir``
     - 18 supply pins on no net; the current of ``clock_buffer_u_plane0_clock`` and 8 more can't be counted
     - ``global_connect`` skips cells marked do-not-touch, which the tree stage gives the drawn trunk's nine buffers. The finish lifts the mark while it ties them (``eae1db4``): on this final database a plain ``global_connect`` left the 18 pins open, and the mended step left 0.
   * - ``crossings``
     - ``u_writer0.count`` and ``u_writer1.count`` match no crossing
     - the writers' binary counts no longer cross, only their Gray copies; the names left the list (``eae1db4``), and ``signoff run --only crossings`` then passed 10 of 10 on the same final database
   * - ``lvs``
     - the partition inside the top not shown clean
     - the top's sign-off began with the partition's, since both flows were recorded, and its LVS ran before the partition had signed off. ``make signoff`` now starts the top's sign-off after the partition's (``6e7807f``). ``signoff run --only lvs`` on the same final database, with the partition signed off, then passed 11 of 11.

The other checks that had ended by 03:45 passed, among them equivalence,
electrical, clocks, constraints, routing, bench (16 items), coverage,
gate-level simulation and power. The ECO was started again at
``eae1db4`` in a second clone at 03:00, since the finish is one of its
inputs.

``make clock-trunk`` on this final database passed: every trunk segment
from ``core_clk`` to the four partition pins is at least twice the
minimum width, after the ECO as before it.

Top ECO stopped on a freed file name
------------------------------------

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` ran in a clone of
``f6875d8`` from 04:53, on the stages recorded at ``4a21f32`` up to the
detailed route. The partition gave SIGNOFF PASS with 30 checks at 05:24,
with the same figures as before. The ECO's first three passes read
exactly as in the run at ``4a21f32`` (517 pins, -2.009 ns and -0.203 ns;
56 pins, +0.051 ns and +0.042 ns; 2 pins, +0.001 ns and +0.052 ns). After
pass 3's edits its incremental global route stopped::

  [INFO FLW-0995] Pass 3: 6 nets to route again.
  [ERROR ODB-0269] Unable to open u_pbuf/u_status/sequence_number[2]$_DFFE_PN0P_/Q    0.3000    0.0262    0.2738 (MET) to write markers

The file name is a line of the max slew report that the pass had just
read. The clone's checkout also held a file of 105,349 bytes under a name
of binary bytes, written at 06:18 in pass 2, and equal byte for byte to
the global route stage's ``congestion.rpt``. The router keeps the
congestion report's name as a pointer into the Tcl string of an earlier
call, so from the second pass on it wrote the stage's congestion markers
under whatever that freed string then held. In pass 3 the string held a
slash, and the file could not be opened. The run at ``4a21f32`` passed
the same point by chance, and its clone is gone, so whatever it wrote is
not known. No report under the ECO's own names was written in either run.
From ``e767731`` no incremental global route of the ECO names a congestion
report.

Scratch sign-off of the pass 2 database
---------------------------------------

The ECO had written its database after pass 2's route, which is also the
output that the best-pass rule picks when pass 3 leaves timing worse, as
at ``4a21f32``. While the ECO ran again, that database was taken through
the finish and GDS in a scratch clone of ``e767731`` and signed off there
with ``signoff run signoff/rawenc_top.toml -j 4``. All 30 checks that
compare with the limits passed. Only ``record`` failed, since a run
without ``--record`` compares its figures with ``runs/signoff.csv`` of
Release 1.0 (setup 0.000519 ns against 0.43663 ns, 24,548 cells against
23,220). The own checks on that database passed, except the clock slew.

Clock slew at the drawn trunk
-----------------------------

``make clock-slew`` finds 57 pins over the SDC's 0.25 ns clock-path
limit. They are the inputs of the eight buffers of the drawn ``core_clk``
trunk, at the slow and typical corners in every mode and at three of them
at the fast corner::

  over: func slow_1p08V_125C clock_buffer_u_plane3_clock/A 0.3855 ns
  FAIL clock_slew 57 clock pins over the limit

The own checks of the stopped run read the final database of ``4a21f32``
at 06:47 and found the same 57 pins. The drawn trunk (``a3cfcf3``) runs
as fixed wires at twice the minimum width from the repeater at x = 1,398
um to the hub at x = 2,730 to 2,805 um, and from the hub 1,815 um west to
``u_plane0``'s entry buffer and 1,840 um east to those of ``u_plane2``
and ``u_plane3``. Every buffer on it is already ``sg13g2_buf_16``, the
kit's largest, so the fix is more repeaters along the drawn segments. That
changes the tree stage, and the top is then built again from it (*Repeaters
on the drawn trunk*).

Sign-off at ``e767731``
-----------------------

``make signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` ran again in the
clone at ``e767731`` from 07:55. The partition signed off again (SIGNOFF
PASS, 30 checks, 08:20). The ECO's first three passes read as before, and
pass 3's route and check went through. Pass 4 read setup -0.275 ns, so
the ECO gave the database of pass 2 as its output::

  [INFO FLW-0993] Pass 4: 0 pins near their limits, 0 clock nets over the slew target, setup -0.275 ns, hold 0.052 ns.
  [WARNING FLW-0916] The ECO's output is the database of pass 2 (0 pins over their limits, negative slack 0.000 ns), since the passes after it left timing worse.

The top then gave SIGNOFF PASS with 30 checks at 10:27: setup
+0.000519 ns (``u_reader/half2`` to ``u_output/pin_word[3]``), hold
+0.0515 ns fast and +0.2215 ns slow, 212.74 mW, 24,548 cells from
synthesis, 565,619 um2 of cells and 3.0285 m of wire. Scan shift at both
levels, MBIST and the four-state runs on the final netlists passed. The
flat timing had started when the session's runs ended, so this run's own
checks on the sign-off did not finish. The scratch sign-off above had
taken the same pass 2 result through the same finish, and its own checks
give the figures of that database: flat timing setup +0.0005 ns and hold
+0.0482 ns fast; IR drop at 1.25 times the peak current 1.5167% VDD and
1.4360% VSS (top 1.3935% and 1.3329%, partition 0.1231% and 0.1031%); EM
worst Metal1 0.841, TopMetal2 0.830 and TopMetal1 0.436 of the limit,
partition pins 0.164; trunk width and utilization passed; clock slew
failed on the 57 pins above. ``make handoff`` passed there too, with every
view's clock insertion within 0.060 ns of sign-off.

The machine was then replaced, and no database of this run is left.

Repeaters on the drawn trunk
----------------------------

``c78d96e`` cuts the drawn ``core_clk`` trunk into shorter segments. The
feed from the root to the hub gets a repeater at least every
``TOP_TRUNK_STEP`` um (700 um, three repeaters, four segments of about
690 um), and each arm gets one repeater halfway. The turning arm's
repeater sits where the arm used to turn, in the row below the spine, so
the arm runs out to it and comes back on the next row, and the drawn
wires no longer need a turn. The arms are balanced as before, by a dead
end past the last buffer.

The tree stage was judged with ``runs/21_trunk_slew.tcl``, which reads the
slew at every load pin of the trunk at the slow corner on the stage's own
extraction of the trunk. It is an estimate, not a check: that extraction
sees no neighbouring wires, and sign-off's extraction of the routed top
reads about 2.3 times higher on the same pins. The machine had been
replaced, so the placement of the new run at ``0ef9132`` (the stage inputs
of ``e767731`` with comments changed in the ECO) was used for both trees:

.. list-table::
   :header-rows: 1

   * - tree stage
     - worst trunk slew (ns)
     - at
     - setup / hold after the tree (ns)
     - arm arrivals, slow (ns)
   * - drawn trunk without repeaters (``0ef9132``)
     - 0.177
     - ``clock_buffer_u_plane1_clock/A``; hub buffers 0.150 to 0.152, ``u_plane3`` 0.167
     - +0.176 / +0.051 fast
     - 0.848, 0.853, 0.854
   * - feed step 1,000 um, two feed repeaters (trial, 3 threads)
     - 0.104
     - hub buffers 0.102 to 0.104; ``u_plane3`` 0.077
     - +0.176 / +0.051 fast
     - 0.957, 0.965, 0.958
   * - feed step 700 um, three feed repeaters (``c78d96e``, the run below)
     - 0.084
     - hub buffers 0.083 to 0.084; ``u_plane3`` 0.077
     - +0.176 / +0.051 fast
     - 1.031, 1.039, 1.033

On sign-off's extraction the pins of the first row read up to 0.386 ns,
2.3 times the stage's 0.167 ns at ``u_plane3``. The same ratio puts the
hub buffers of the 1,000 um trial near 0.24 ns, too close to the 0.25 ns
limit, so the step is 700 um. The partitions' clock pins now arrive about
0.24 ns later at the slow corner (0.964 to 0.979 ns against 0.724 to
0.741 ns), and the tree pads the top's registers to follow them by
2.069 ns slow and 0.953 ns fast (2.148 ns and 0.979 ns before).

Rebuild with the trunk repeaters
--------------------------------

The machine was replaced before this run, so nothing was kept. ``make
signoff RECORD=1 THREADS=12 SIGNOFF_JOBS=5`` started in a clean clone of
``0ef9132`` at 00:04. The partition's flow, ECO and views took 66 minutes,
and its sign-off gave SIGNOFF PASS with 30 checks at about 01:36, with the
figures of the runs before (setup +0.54771 ns, hold +0.048162 ns, IR drop
0.0985% VDD and 0.0825% VSS, 38.888 mW, 34,161 cells). The top reached
its detailed route at 01:23, with the tree stage of the first row of the
table in *Repeaters on the drawn trunk*.

The run was stopped there, and started again at ``c78d96e`` at 01:37 in
the same clone. The partition's stages were kept, and its sign-off gave
SIGNOFF PASS with 30 checks again at 02:02 (mutants 86.7%, 26 of 30, with
survivor 24 set aside; coverage 99.75% of lines and 96.77% of branches).
The top was built again from synthesis, since ``flow/top/config.mk`` is an
input of it, and came to the same placement. Its tree stage is the last
row of that table. Global routing ended without overflow (3.75 m),
with setup -0.911 ns (``u_core_reset/stage_n[1]`` to an entry of a
stream receiver) and hold -0.410 ns slow and -0.193 ns fast on the
routes' estimate.

The detailed route started at about 01:58. Its violations after each
iteration were::

  13,561, 3,385, 3,151, 1,711, 1,437, 1,280, 1,167, 1,099, 1,082, 1,073,
  1,019, 947, 930, 916, 862, 787, 631, 1,713

so after iteration 17, at 04:51, it was moving away from 0 again. With
the ECO, finish and sign-off taking about three hours after the route,
the top could not be signed off in the session's time, and its stages
from the detailed route on did not run.

Against the route of the same placement without the repeaters (0 after
iteration 21, run at ``4a21f32``), it stalled. The report of iteration 10
puts 1,009 of its 1,019 violations within x 2,494 to 2,673 um and y 240
to 376 um, over the east half of ``u_obuf2`` (x 2,056 to 2,759 um, y 242
to 379 um): 380 Metal4 shorts against supply shapes, 109 Metal5 spacing
and 62 Metal5 shorts against supply shapes, 53 Via4 cut spacing against
supply vias, 179 TopMetal1 spacing and shorts between signal wires, and
64 Metal4 spacing and shorts against the macro. The SRAM's Metal4 is its
own supply stripes, 4.42 um wide every 17.7 um, and obstructions over
333 um of its 703 um width, so few gaps are left for signal wires there.
The nets involved run over the macro from the channel between the two
rows of SRAMs (y 141 to 242 um) to logic just north of ``u_obuf2`` (y 390
to 430 um): the output stage's repair buffers (``u_output/wire3124``,
``wire3188``, ``wire3206``), the port B march controller, whose gates
lie on both sides of the macro, the leaf net of a register tree with
sinks on both sides, and the data inputs of ``u_obuf0`` and ``u_obuf2``
driven from far north.

The tree stage without the repeaters was made again from the same
placement and compared with the run's, in a listing of every cell with
its place: 108 of 31,591 lines differ, the six new trunk buffers, 86
hold delay cells and a few gates, and none of the 1,009 cells in x 2,400
to 2,800 um and y 150 to 450 um moved. The route over
``u_obuf2`` therefore succeeds or stalls on small changes elsewhere.

The signal wires of the Metal4 shorts run in those gaps, at x 2,627 um
for example, against the macro's VDD stripe. A trial global route from
the same tree stage, on 8 threads beside the run, set the global router's
Metal4 capacity over the four output buffer SRAMs to nothing
(``set_global_routing_region_adjustment``, adjustment 1.0). It gave the
same resources, usage and wire length on every layer as the run, so that
setting does not reach these gaps, and the trial was stopped. A second
trial closes Metal4 over the four SRAMs to the top's signals with an
obstruction, which both routers respect; the SRAMs' signal pins are all
on Metal2. Its global route too equals the run's on every layer, so the
global router already gives Metal4 over the macros no capacity, and the
detailed router puts wires into the gaps only while it mends violations.
Its detailed route, from 03:53, read::

  13,219, 2,883, 2,403, 1,036, 844, 791, 698, 668

against 1,099 after iteration 7 in the run. After iteration 5, 508 of
its 791 violations still lay over ``u_obuf2``, but now 362 on TopMetal1,
120 on Metal4 and 26 on Metal5: the crossings had moved up to TopMetal1
and met each other there. It was stopped at 04:52. The patch is kept as
``runs/21_sram_metal4_obstruction.patch`` (on ``flow/top/global_route.tcl``
of ``c78d96e``) and is not in the flow.

The crossings come from the placement. 54 nets have pins both in the
channel south of ``u_obuf2`` (y 141 to 242 um) and within 100 um north of
it, over the macro's width: 9 of the port B march controller, 8 of the
output stage and 4 of ``u_obuf2``'s own logic among them, besides nets
that pass over from farther away. The violations above show where such
crossings run: in the gaps of the macro's Metal4 stripes, against the
top's Metal5 straps (20 um apart) and their Via4 stacks, and on
TopMetal1. Which of these nets each violation belongs to was not counted.
The pins of ``u_obuf2`` (R0) lie on its south edge and those of
``u_obuf0`` (MX) on its north edge, so both face that channel, while the
logic that drives them lies north of ``u_obuf2``. Keeping those cells on
one side of the macro at placement, as the ``DOUT`` registers are held
beside their pins, or turning the north row of SRAMs so that their pins
face the logic, is the fix that this points to; neither is made yet.
