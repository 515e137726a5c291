# liathach-rawenc

liathach-rawenc is a four-plane lossless raw-image wavelet encoder in IHP
SG13G2. It takes a Bayer sensor stream of four 12-bit pixels a cycle at
100 MHz, splits it into its four colour planes, codes each plane in a
hardened partition (three-level reversible 5/3 wavelet, two-lane
Golomb-Rice coder, ten subband packers) and sends length-tagged packets with
a CRC-32 to the serializer on a 133 MHz link clock. The die is an L of 5.56 by
3.81 mm with four partitions and 20 SRAMs.

![routed top: partitions, output buffer SRAMs, top cells, TopMetal1 and TopMetal2 grid, the ten supply taps and the clock trunks](runs/rawenc_top_routed.png)

**Status: not signed off.** No signed-off layout carries the packet
writer's repair (`7d38043`, `40841e0`), the repeaters on the drawn
`core_clk` trunk (`c78d96e`), the diodes at the hardened blocks' inputs
(`9eeea95`, `743b9a7`, `0c6443c`, `85b8997`) or the ECOs' antenna rounds
against the gates (`2b2eb9c`). The last layout whose whole `make signoff`
finished is Release 1.0 (`aaa1a8e`). The table below is that run's, and
its antenna figures cover the routed wires only, not the SRAMs' own
wiring. The rebuild at `85b8997` stopped in the top's ECO on an antenna
that its diodes did not reach, and `2b2eb9c` changes the ECOs' later
antenna rounds for the cause that was found. In `make
signoff RECORD=1` at `2b2eb9c` the partition passed the strict antenna
check and every sign-off check but `mutants` (83.3%, 25 of 30, run beside
the top's detailed route). The top's detailed route reached 0 violations
after iteration 16, with the same counts as at `85b8997`, and 0 again
after 10 antenna diodes. Its ECO had just started when this status was
last changed, so the top's GDS, sign-off and own checks have not run at
`2b2eb9c` (run record *Antenna rounds of the ECOs*).
The RTL is frozen (the plan, *RTL freeze*), with changes after freeze for
review findings T1, U4, U5, U8, V1 and V2.

## Targets and results

Unless a row names another run, every figure comes from `make signoff
RECORD=1` at `7c9336e`, resumed at `46a4574` (run record *Release 1.0 run*).
The partition's stages, and the top's up to detailed routing, were built at
`7c9336e`; the top's ECO, both sign-offs and the own checks ran at
`46a4574`.

| target | specification | measured | run |
|---|---|---|---|
| row cycles, peak workload | 1,024 at most | 1,024, nothing lost | both sign-offs |
| bench runs | all pass, twelve at most | 12 of 12 on RTL and on the synthesized and final netlists | both sign-offs |
| mutants caught | 85% of 30, 70% of control | partition 86.7% (control 85%), top 86.7% (control 85%) | both sign-offs |
| coverage | 90% of lines and branches | partition 99.7% and 96.7%, top 98.8% and 96.2% | both sign-offs |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | partition sign-off |
| partition setup, slow, 5% OCV | no negative slack | +0.372 ns | same |
| partition hold, slow and fast | no negative slack | +0.070 ns slow, +0.045 ns fast | same |
| partition cells | about 16,000 estimated, 34,000 planned | 34,340 cells, 7,299 flip-flops at 16 segments (34,043 at `384f09c`, the plan, *Size*) | partition synthesis |
| top cells | about 9,000 estimated, 23,000 planned | 23,220 cells, 3,468 flip-flops | top synthesis |
| chip cells | about 73,000 estimated, 159,000 planned | 160,580 and 20 SRAMs | the two syntheses |
| partition outline | 52% starting utilization | 1,799.52 um, 51.30% at the floorplan | `make utilization` |
| partition IR drop, workload current | 0.2% | 0.075% VDD, 0.192% VSS (2.3 mV on a rail without vias, *Open items*) | partition sign-off |
| partition DRC, LVS, antennas | clean | 0 DRC (main rules), LVS passed, antennas passed on the routed wires (the GDS was not measured with the SRAMs' own wiring) | partition sign-off |
| scan chains | balanced within one flop, at most ceil(flops / 4); top chains no longer | partition 1,822 to 1,823 of at most 1,823; top 1,308, 1,309 and 851 | `make scan-shift-plane scan-shift-top` |
| top routing | no violation, no overflow | global route overflow 0 (3.58 m); detailed route 0 violations, 0 antennas; ECO in four passes, each routed to 0 violations and 0 antennas | top flow |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |
| top setup, slow, 5% OCV | no negative slack | +0.437 ns in func and mbist (output pin stage), +20.5 ns in shift | same |
| top hold, slow and fast | no negative slack | +0.181 ns slow, +0.052 ns fast, every mode | same |
| output stream port paths | budgets of the specification | `out_ready` to a register +1.651 ns; register to `out_*` +1.199 ns setup, +0.124 ns hold | same |
| top routing, DRC and LVS | clean | 0 routing violations, 0 DRC (main rules), LVS passed, 0 antennas on the routed wires (the GDS was not measured with the macros' own wiring) | same |
| top power and IR drop, workload current | 1.4% | 208.7 mW; 1.11% VDD, 1.06% VSS | same |
| static IR drop at 1.25 times peak current, both levels | 2% per rail | 1.48% VDD, 1.57% VSS (top 1.39% and 1.33%, partition 0.09% and 0.24%) | `make ir-em` |
| EM at 1.25 times peak current | 0.35 of the LEF DC limit | passes: worst TopMetal2 0.825, Metal1 0.832, TopMetal1 0.422, partition pins 0.199 by the flat solves | same (run record *EM at the east taps and at the clock hub* for the model) |
| supply taps | five a rail, three north, two east | east taps 71.7 and 70.8 mA, north 12.1, 10.0 and 9.3 mA (VDD, at the workload; 173.9 mA in all) | same |
| clock trunk width | twice minimum | 59 segments (85.9 um) at 0.2 um, router tapers at cell pins and the four partition clock pins; best 39 (64.8 um) at `e00582d` | `make clock-trunk` |
| utilization | 52% within one point at the floorplan | passed at both levels | `make utilization` |
| flat timing across the hierarchy | no negative slack | setup +0.396 ns slow (lane 1's packer inside `u_plane0` and `u_plane1`; the core reset into `u_plane1` +0.411 ns), hold +0.051 ns fast, every mode | `make flat-timing` |
| MBIST on the final netlists | stuck cell named at each level, clean run passes | `80048040` (u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2), then `80000000` | `make mbist-netlist` |
| scan shift on final netlists | every bit through | partition passed (4 chains), top passed (19 chains, 54,091 shift edges) | `make scan-shift-plane scan-shift-top` |
| four-state simulation | no unknown control output after reset | RTL and final top netlist passed | `make four-state-rtl four-state-netlist` |

## Release 1.0

Release 1.0 is `aaa1a8e`. It rests on `make signoff RECORD=1` started
at `7c9336e` and resumed at `46a4574` (run record *Release 1.0 run*): both
levels built from committed files, both whole sign-offs with SIGNOFF PASS,
and every own check, of which only the clock trunk width misses. `make
handoff` on that run's databases wrote the views. Commits after `46a4574`
change documents, run records, `runs/signoff.csv` and `signoff/pending`
only, so the stage inputs of the release commit equal those of the run. The block is not
signed off while the clock trunk width misses.

The earlier Release 1.0 note named `48f538b`, whose top had been built
against the partition before its rebuild; this release replaces it.

## After Release 1.0

Main carries the changes below, made for the review of Release 1.0 as a
hand-off (rows U1 to U8 of the review table), for the packet writer (rows
V1 to V4) and for the faults that the top's trials and rebuilds showed.
No whole run with every check passing has built them yet, so the table
above still gives Release 1.0. Release 1.1 will rest on one `make
signoff` of them in which every level signs off and every own check
passes.

| change | before | after, and the run that shows it |
|---|---|---|
| partition grid built with the SRAM halos 1 um narrower | two VSS rails 712 um and 189 um from a via stack; VSS drop 0.192% | every rail within 71.60 um of a stack and IR drop 0.099% in the partition rebuilt at `84575fa` (run record *Fixes of the Release 1.0 review*); the floorplan checks of both levels hold every rail to one strap pitch and fail on the Release 1.0 partition |
| status packets in a store of their own, READ bound four in 1,024 cycles | bursts of four READs every 512 cycles dropped 2 plane packets in 32 runs at the peak | no plane packet lost and no longer wait than without READs at the bound and at twice it (region model at `8c73eea`, the interface, *Status packets*); bench run `status_peak` |
| level 3 without its unused row-edge flags | 7,299 flip-flops synthesized, 8 removed by the flow | 7,291 at synthesis (`84575fa`) |
| transition limits in both SDCs, clock slew measured at every clock pin | no limit (2.37 ns left at two pins) | 1.0 ns data, 0.25 ns clock; `make clock-slew` on Release 1.0: worst 0.225 ns, fails at a 0.20 ns limit |
| views' clock insertion from the level's own registers, derated check arcs | top fast view max 1.096 ns below min 1.349 ns; reset recovery 0.318 ns optimistic | views written again from the Release 1.0 databases within 0.06 ns of sign-off; `make handoff` checks it and fails on the Release 1.0 views |
| partition `core_clk` pin 0.8 um wide on Metal4, one entry buffer behind it | 0.2 um, a taper at every partition pin | pin from `84575fa`, entry buffer from `99c4026` |
| clock trunk drawn as fixed wires (fourth approach) | 59 tapers | 0 tapers on the final top of the run at `e767731` (`make clock-trunk` in a scratch clone of its ECO result) |
| ECO routes open nets again in the same pass and stops on a net without parasitics; no 11% derate | passes 2 and 3 timed 95 and 2 open trunk nets | in the ECO of the run at `e767731`, pass 1 closed 101, 6 and 5 open nets in three more routes |
| locked `cells` goals at the planned sizes | 32,000 and 18,000 | 34,000 and 23,000 |
| link reader: header length with selects of its own, status words held in a register at the DOUT stage (U8) | with the other changes above, the top's tree stage at -0.626 ns (`status2` to `word_pointer`), then -0.940 ns (`received` to `pin_word`) | tree stage at +0.191 ns setup, +0.163 ns and +0.050 ns hold in a top trial at `c5abfc3` against the partition views of `84575fa`; proven equivalent with the status data held (run record *Top trials from synthesis and the partition's clock entry*) |
| spine tunnel between `u_plane2` and `u_plane3` kept free of logic in global placement | 1,448 cells in the tunnel's first 800 um, global route diverging into the partitions | 463 repair buffers there; global route with no overflow (same run record) |
| electrical repair ahead of the top's global route | repair after the route stopped with GRT-0232 at the clock hub | route and repair pass |
| wires of the antenna check removed ahead of the detailed route | `repair_antennas` left wires made from the global routes on 29,114 nets, and the detailed router took them for its own: 3,872,942 violations after its first iteration and pins without access point (DRT-1231) where a pin crosses a worker boundary | 14,208 violations after the first iteration (Release 1.0: 11,692) and no DRT-1231 on the same global route with those wires removed (run record *Release 1.1 run*) |
| partition clock entry buffer renamed `clock_entry_buffer` | buffer and net both `clock_entry`, so sign-off read no parasitics on the net | partition rebuilt from its tree stage |
| packet writer: refusals for room add up until the plane queue is seen empty (V1, V4) | `out_ready` high 2 of every 10 cycles overflowed `u_plane0`'s word queue, and a packet left with a wrong word under a good CRC | bench run `backpressure`, slow-link case: loss only as whole packets with the overflow bit and a gap; region model `--ready-sweep` at `40841e0`: plane queues at most 14 of 32 words under 214 `out_ready` patterns (162 before) |
| packet writer: room from the length after the cycle's write (V2) | with the link held, planes 1 to 3 dropped their second full packet | bench run `backpressure`, held-link case: every plane delivers sequence numbers 0 and 1 whole; region model: two full packets committed in every region (before: 2, 1, 1, 1) |
| output buffer's same-address check in the 256x32 SRAM model (V3) | only the partitions' row buffers checked | every functional port A write outside, and port B read inside, the region's committed unread words, in every bench run; fires at address 65 of all four macros with the room bound raised to 130 |
| output buffer `DOUT` registers held beside their SRAM pins in the top's placement (`4a21f32`) | 23 of `u_obuf2`'s 32 port B registers on the far side of the macro, at a median of 176 um; Metal5 shorts over it that stopped the ECO | median 14.4 to 19.0 um, worst 23.0 um, none on the far side; the detailed route reached 0 violations in 1 h 36 min against 4 h 41 min (run record *Release 1.1 run*, *Top rebuilt from placement*) |
| ECO keeps its best routed pass (`3454c0b`) | pass 3 left -0.275 ns, which became the output | the database of pass 2 is the output (FLW 916), +0.0005 ns at the top's sign-off at `e767731` |
| drawn trunk buffers tied to the supplies in the finish (`eae1db4`) | 18 supply pins on no net, `grid` and `ir` failed | 0 open; `grid` and `ir` pass at `e767731` |
| top sign-off starts after the partition's (`6e7807f`) | the top's LVS ran before the partition was shown clean | LVS passes at `e767731` |
| incremental global routes of the ECO name no congestion report (`e767731`) | the router wrote under a freed name from pass 2 on and stopped pass 3 on ODB-0269 | the ECO ends at `e767731` |
| a diode beside every SRAM input and every gate that an SRAM drives (`9eeea95`, also after the partition's ECO cuts from `743b9a7`); the ECO's buffer beside an SRAM pin takes the macro's other pins on the net near their limit (`0c6443c`) | partition GDS at `344dd39`: 2 nets over the kit's antenna limit of 200 with the SRAM's own wiring, 246.3 and 209.7 on Metal2, both into `u_l3_rowbuf` | partition routed at `743b9a7`, ECO at `0c6443c`: 0 nets over; SIGNOFF PASS, 31 checks, setup +0.527 ns, hold +0.044 ns; without `0c6443c` sign-off failed on the slew at `B_REN` and `A_WEN` of `u_l2_rowbuf` (0.640 and 0.629 ns against 0.595 ns) (run record *Antennas through the SRAMs' own wiring*); the top not yet measured |
| repeaters along the drawn `core_clk` trunk (`c78d96e`) | 1.3 mm and 1.8 mm drawn segments; at sign-off, 57 clock pins over 0.25 ns, worst 0.386 ns | segments of at most about 0.93 mm; on the tree stage's own extraction the worst trunk slew fell from 0.177 ns to 0.084 ns, with setup and hold after the tree unchanged; not yet through a route and sign-off (run record *Repeaters on the drawn trunk*) |
| signals kept off Metal4 to TopMetal1 over the inner pair of output buffer SRAMs (`85b8997`) | the top's detailed route stalled over `u_obuf2`: at `743b9a7`, 289 violations after iteration 16 and 882 after iteration 17, most over that macro | 0 violations after iteration 16, none over the output buffer from iteration 5 on; global route without overflow (3.876 m against 3.78 m), setup at global route -1.643 ns against -1.447 ns (run record *Top route round the inner output buffer SRAMs*) |
| the top's ECO gives a diode to each block input net that its repairs make (`85b8997`) | only the partition's ECO did | 70, 6 and 5 diodes in passes 1 to 3 of the same run; no top GDS measured yet |
| the ECOs' antenna rounds after the first put a diode in the gate pin's column in a row next to the gate (`2b2eb9c`) | the top's ECO at `85b8997` stopped on FLW 998, one net at the same ratio after three rounds of `repair_antennas`; in a trial on the partition, its diodes lay beside another pin of the net, up to 513 um from the gate, joined to it only above the layer over its limit | on the routed partition with the Metal2 and Metal3 cumulative limit cut to 100, 3 nets over after the first round, then 1 and 0 with the new rounds and also with `repair_antennas` only; with the limit at 60, 36 nets, then 4 and 0 against 5, 1 and 0; neither shows the stall (run record *Antenna rounds of the ECOs*); not yet run in the top's ECO |

## Scripts outside the flow

These scripts ran on databases of trial or earlier layouts and are
kept with the run records. Neither the build nor CI runs them.

| script | what it did | commit at which it runs |
|---|---|---|
| `runs/15_fixed_trunk.tcl` | trunk drawn at the rule's width as fixed wires before a repair route (run record *Clean rebuild*) | `121085a` |
| `runs/16_rail_vias.tcl`, `runs/16_pdn_halo.tcl` | rail to via distance, and the partition grid rebuilt with narrower SRAM halos (run record *Release 1.0 run*) | `62e9972` |
| `runs/17_trunk_wires_trial.tcl`, `runs/17_trunk_band.py` | the drawn `core_clk` trunk on the placed top of Release 1.0 (run record *Fixes of the Release 1.0 review*) | `a3cfcf3` |
| `runs/19_dout_registers.patch` | output buffer `DOUT` registers held beside their pins in the top's placement, a trial on the rebuild's grid database (run record *Release 1.1 run*); the flow has the step since `4a21f32` | applies to `49d0644` |
| `runs/21_sram_metal4_obstruction.patch` | Metal4 closed to the top's signals over the output buffer SRAMs, a trial global and detailed route (run record *Release 1.1 run*, *Rebuild with the trunk repeaters*) | applies to `c78d96e` |
| `runs/21_trunk_slew.tcl` | slew at the drawn `core_clk` trunk's pins on the tree stage's own extraction, an estimate for the tree stage (run record *Release 1.1 run*, *Repeaters on the drawn trunk*) | `c78d96e`, on any `4_cts.odb` of the top |
| `runs/24_antenna_rounds.tcl` | antenna rounds on the routed partition with the Metal2 and Metal3 cumulative limit cut in memory, by `repair_antennas` alone or with `gate_diodes.tcl` (run record *Antenna rounds of the ECOs*) | from the commit that adds it, on the partition's `5_2_route.odb` |
| `runs/18_link_reader_equiv.sh` | equivalence of the link reader with the one of `1489d6a` (run record *Top trials from synthesis and the partition's clock entry*) | `b2e852f` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the coded stream (`coding.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, decoder, width derivation and region model |
| `tests/` | test frames and expected streams written by `model/gen_cases.py` (`cases/`), SRAM fault models, and the scan, four-state and MBIST netlist benches |
| `flow/` | constraints by mode (`flow/sdc`), the partition flow (`flow/plane`), the top flow (`flow/top`) and shared scripts |
| `scripts/` | CI, `make signoff` and the own sign-off checks |
| `signoff/` | sign-off configuration of both levels, the locked limits and the open items |
| `runs/` | the run table, records of the runs that decided something, the layout pictures and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, OpenSTA, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with NumPy,
and ImageMagick for `make images`.

## Test command

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through global placement with its constraint, macro, supply, floorplan and
scan checks, the top's synthesis, and `signoff run --early` at both levels.
The partition's mutants run first, on three jobs with nothing beside them,
then the rest in two lanes. The CI run of `e45542e` passed six of the seven
steps in 32 minutes and failed the partition's mutants at 83.3% (25 of 30),
since survivor 24's set-aside analysis ran past its processor-time limit
with the partition's coverage beside it (*Open items*). With the new
order, `.ci/run` in a clean clone of `c5a462e`, as root with an empty HOME
and CI=true beside the top's 12-thread detailed route, passed all eight
steps in 36 minutes (the partition's mutants 961 s, survivor 24 set
aside). The same check at `012d8b4`, with the packet writer's repair and
the bench's new cases, passed all eight in 28 minutes beside the
rebuild's detailed route (the partition's mutants 625 s, the top's
function checks 971 s). At `ef0a644` it passed all eight in a clean clone
beside the top's detailed route. `build/` should be a link to a folder outside the checkout.

## Sign-off and hand-off

`make signoff` rebuilds both levels to GDS (partition route, ECO and views,
then the top and its ECO), runs `signoff run` whole at each level and the
own checks, and fails unless every level gives SIGNOFF PASS and every check
passes. It takes hours. A stage is redone only when the content of its
inputs changes (`flow/scripts/stages.py`). `make signoff RECORD=1` renews
`runs/signoff.csv`, as after a change that moves the figures. The own
checks are:

| check | command | limit |
|---|---|---|
| flat timing across the hierarchy, every mode, slow, typical and fast | `make flat-timing` | no negative slack |
| slew at every pin of the clock network, top and partitions, every mode and corner | `make clock-slew` (after `make flat-timing`) | the SDC's clock-path limit, 0.25 ns |
| IR drop and EM at 1.25 times the peak-workload current, and the current of each tap | `make ir-em` | 2% per rail, top and partition added; 0.35 of `DCCURRENTDENSITY` |
| clock trunk width | `make clock-trunk` | twice the layer's minimum width |
| utilization | `make utilization` | 52% within one point at the floorplan |
| scan shift through every chain of the final netlists | `make scan-shift-plane scan-shift-top` | every bit through |
| the bench's MBIST run on the final netlists of both levels together | `make mbist-netlist` | stuck cells named at both levels, clean run passes |
| four-state simulation, no unknown control output after reset | `make four-state-rtl four-state-netlist` | none unknown |
| the kit's antenna rules on the final GDS with the macros' own wiring, a diffusion counted from the layer that joins it | `make antenna-gds-plane antenna-gds-top` | no net at the kit's ratio of 200 or over |

Both SDCs limit transitions to 1.0 ns for data and 0.25 ns on clock paths
(the plan, *Timing budgets*).

`make handoff` writes the hand-off views of the final databases to
`build/handoff`: the top's GDS, LEF abstract (the L, with the notch free),
netlist, Liberty and SPEF of each corner and SDC of each mode, the
partition's views, and the IR and EM report of `make ir-em`. `make images`
draws the two routed levels into `runs/`, and `make worst-paths` writes the
three worst setup and hold paths of each mode and corner of both sign-offs
there. The integration notes say how the views are made and what the
chip must provide. `make handoff` fails if a view's clock insertion
differs from sign-off's register arrivals by more than 0.06 ns (the
integration notes, *Views*).

## Open items

- Antennas: sign-off's antenna check reads `check_antennas` on the routed
  wires, which weighs an SRAM input by the part of the macro's wiring that
  its LEF states and a partition pin by nothing. The own check
  `make antenna-gds-plane` (and `-top`) stands in for the rest. No top
  GDS has been measured by it.

- Clock slew: in the run at `e767731`, `make clock-slew` found 57 pins
  over the SDC's 0.25 ns clock-path limit, every one the input of one of
  the eight buffers of the drawn `core_clk` trunk, worst 0.386 ns at
  `clock_buffer_u_plane3_clock/A` at the slow corner. The drawn segments
  ran 1.3 mm from the repeater to the hub and 1.8 mm from the hub to the
  west and east partitions, between `sg13g2_buf_16` buffers, the kit's
  largest. `c78d96e` adds three repeaters on the feed and one on each
  arm, and the tree stage's own extraction reads the worst trunk slew at
  0.084 ns against 0.177 ns before. Sign-off's extraction of the routed
  top read 2.3 times the stage's figure on the same pins, which would put
  the new trunk near 0.19 ns; that is an estimate until a routed top is
  measured. The miss stands in `signoff/pending` until then (run record
  *Release 1.1 run*, *Clock slew at the drawn trunk* and *Repeaters on
  the drawn trunk*).
- Nets between the output buffer's channel and the logic north of it go
  round `u_obuf2` and `u_obuf3`, so the repair ahead of the route, which
  sees the placement's straight estimate, leaves their drivers too weak.
  In `make top-final` at `85b8997` the ECO's first pass found 608 pins near
  their limits and setup at -3.482 ns, and its third pass 15 pins and
  -0.012 ns (run record *Top route round the inner output buffer SRAMs*).
- The ECOs' antenna rounds after the first put their diodes against the
  gates (`2b2eb9c`, run record *Antenna rounds of the ECOs*), because the
  diodes of `repair_antennas` joined the gate above the layer over its
  limit. The top's ECO, which stopped on FLW 998 at `85b8997`, has not
  yet run with it.
- Clock trunk width passed with the drawn trunk in the run at `e767731`,
  after three approaches that left the router's tapers at cell and
  partition clock pins (best 39 segments, 64.8 um, at `e00582d`; run
  records *Release run*, *Trunk notch at a taper* and *Clean rebuild*).
- In the run at `e767731` the top's setup slack was 0.5 ps, on the link
  path from the reader's select (`half2`) to the output register
  `pin_word[3]`, which crosses about 4.6 mm in the 7.5 ns cycle. A
  repair pass that sizes up its gates made it worse once their nets were
  routed again (run record *Release 1.1 run*, *Top rebuilt from
  placement*). Setup repair at placement varied widely between runs
  (-0.168 ns to -1.041 ns after repair).
- The routed top holds a 77-pin net from an `sg13g2_inv_1` at 4.86 ns of
  slew (writer 1's `crc_word_taken`, a logic constant that the repairs
  skip), which the ECO cuts. Removing it is an RTL change.
- With `out_ready` held low, answers to READs wait as long as the link
  does.
- That no `out_ready` pattern overflows a plane queue rests on reasoning
  and on the region model's 214 patterns with the coder's own schedule
  (at most 14 of 32 words), not on a proof. A search in an abstract model
  of the writer, with the partner plane's backlog at 36 words, reached 36
  words in a queue. The bench runs one slow pattern (2 of every 10
  cycles).
- The views check's 0.06 ns tolerance rests on one run's measurement, and
  the check reads the driver delay from sign-off's report text.
- The partition's mutants stand at the 85% bar and depend on the machine's
  load. Sign-off sets survivor 24 (`above_mean` of a lane 1 context,
  without reset) aside only when its analysis ends within 18 s of
  processor time, a limit that `patience` does not scale. It took 13.7 s
  and 15.5 s in two runs beside the top's flow (86.7%, 26 of 30), and ran
  out beside a 12-thread detailed route (83.3%), as on CI at `e45542e`.
  It was set aside in the run at `e767731` (90.0%, 27 of 30) and in the
  rebuild at `c78d96e` (86.7%, 26 of 30). In `make signoff` at `2b2eb9c`,
  beside the top's 12-thread detailed route, it was not set aside again
  (83.3%, 25 of 30), so `make signoff` now finishes the partition's
  sign-off before the top's flow starts (`75898b8`). CI runs the
  partition's mutants first, on three jobs, and its coverage later.
  Survivor 27 (`out_low` of level 2 without reset) and the other survivors (registers without reset in lane 1's
  contexts, a queue entry overwritten only while the queue is full) are,
  by reasoning and not by proof, reached by no input that the interface
  allows, and their proofs run past the limit. For the queue entry this
  rests on the packet writer's refusal count since `7d38043`, which
  drops a plane's open packet before a slow link can fill its queue, and
  on the region model's sweep of 214 `out_ready` patterns (at most 14 of
  32 words); a slow link did fill the queue before. The top's survivors are
  listed in its sign-off.
