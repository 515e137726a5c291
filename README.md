# liathach-rawenc

liathach-rawenc is a four-plane lossless raw-image wavelet encoder in IHP
SG13G2. It takes a Bayer sensor stream of four 12-bit pixels a cycle at
100 MHz, splits it into its four colour planes, codes each plane in a
hardened partition (three-level reversible 5/3 wavelet, two-lane
Golomb-Rice coder, ten subband packers) and sends length-tagged packets with
a CRC-32 to the serializer on a 133 MHz link clock. The die is an L of 5.56 by
3.81 mm with four partitions and 20 SRAMs.

![routed top: partitions, output buffer SRAMs, top cells, TopMetal1 and TopMetal2 grid, the ten supply taps and the clock trunks](runs/rawenc_top_routed.png)

**Status: not signed off.** The RTL is frozen (the plan, *RTL freeze*), with
one change after freeze for review finding T1: the output stream's pin
stage. In the release run, `make signoff` in a fresh clone at `8ff4cbe`,
the partition gave SIGNOFF PASS with 30 checks. The top's sign-off fails
`slack` (-0.958 ns on the core reset to `u_plane1`, left by its ECO, and
-0.196 ns on the link reader's header path) and `routing` (4 Metal4 shorts
of the last trunk nets at two partition clock pins). Own checks miss flat
timing on the same reset path, the clock trunk width at 35 router tapers
and the four-state run on the top's final netlist, where the top's scan
outputs are unknown in functional mode; IR drop and EM at 1.25 times the
peak-workload current pass. Each stands in
`signoff/pending` with its figure, and *Open items* gives the causes.

## Targets and results

The release run is `make signoff` at `8ff4cbe` in a fresh clone (run record
*Release run*). Figures from earlier runs name their commit.

| target | specification | measured | run |
|---|---|---|---|
| row cycles, peak workload | 1,024 at most | 1,024, nothing lost | partition sign-off, release run |
| bench runs | all pass, twelve at most | 12 of 12 on RTL and on the synthesized and final netlists | partition sign-off, release run |
| mutants caught | 85% of 30, 70% of control | partition 86.7% (control 85%), top 86.7% (control 85%) | both sign-offs, release run |
| coverage | 90% of lines and branches | partition 99.7% and 96.7%, top 98.8% and 96.2% | partition sign-off, release run; top run at `7d998cd` as above |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures within 2% of the record | partition sign-off, release run |
| partition setup, slow, 5% OCV | no negative slack | +0.297 ns | partition sign-off, release run |
| partition hold, slow and fast | no negative slack | +0.164 ns slow, +0.049 ns fast | partition sign-off, release run |
| partition cells | about 16,000 estimated, 34,000 planned | 34,043 cells, 7,299 flip-flops at 16 segments | synthesis at `384f09c` (the plan, *Size*) |
| top cells | about 9,000 estimated, 23,000 planned | 23,220 cells, 3,468 flip-flops | synthesis of the release run |
| chip cells | about 73,000 estimated, 159,000 planned | 159,392 and 20 SRAMs | the two syntheses |
| partition outline | 52% starting utilization | 1,799.52 um, 51.1% at the floorplan | the plan, *Floorplan* |
| partition IR drop, workload current | 0.2% | 0.074% VDD, 0.072% VSS | partition sign-off, release run |
| partition DRC, LVS, antennas | clean | 0 DRC (main rules), LVS passed, antennas passed | partition sign-off, release run |
| scan chains | balanced within one flop, at most ceil(flops / 4); top chains no longer | partition 1,822 to 1,823 of at most 1,823; top 1,308, 1,309 and 851 | placement check on the partition; placement log of the release run |
| top placement and tree | within 0.5 ns of the period placed | placed -0.26 ns (ideal clocks); after the tree +0.134 ns setup slow, +0.052 ns hold fast | release run, `3_place` and `4_cts` |
| top routing | no violation, no overflow | global route overflow 0 (3.61 m); detailed route 0 violations, 2.95 m, 224,162 vias, 0 antennas | release run, `5_1_grt` and `5_2_route` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass (drc, lvs, ir, power, mutants, gatesim, equiv, crossings, electrical, clocks and the rest), `slack` and `routing` fail | top sign-off, release run |
| top setup, slow, 5% OCV | no negative slack | -0.958 ns (core reset to `u_plane1`), -0.196 ns (link reader), 11 endpoints | top sign-off, release run |
| top hold, fast | no negative slack | +0.052 ns in every mode | top sign-off, release run |
| output stream port paths | budgets of the specification | `out_ready` to a register +1.654 ns (was +0.093 ns into the output register at `049782f`); register to `out_*` +1.260 ns setup, +0.113 ns hold | top sign-off, release run |
| top routing | no violation | 4 Metal4 shorts of trunk nets into the partitions' obstructions at two clock pins | top sign-off, release run |
| top DRC and LVS | clean | drc (main rules) and lvs pass | top sign-off, release run |
| top power and IR drop, workload current | 1.4% | 208 mW; 1.10% VDD, 1.06% VSS | top sign-off, release run |
| static IR drop at 1.25 times peak current, both levels | 2% per rail | 1.47% VDD, 1.41% VSS (top 1.38%, partition 0.09%) | `scripts/ir_em.py` on both sign-offs of the release run |
| EM at 1.25 times peak current | 0.35 of the LEF DC limit | passes: worst TopMetal2 0.822, Metal1 0.812, TopMetal1 0.421, partition pins 0.163 by the flat solves | `scripts/ir_em.py` on both sign-offs of the release run (run record *EM at the east taps and at the clock hub* for the model) |
| supply taps | five a rail, three north, two east | east taps 71.5 and 70.5 mA, north 12.1, 9.9 and 9.3 mA (VDD, at the workload; 173.3 mA in all) | `scripts/ir_em.py` on the release run's top sign-off |
| clock trunk width | twice minimum | 35 segments (60 um) at 0.2 um, router tapers at cell pins (83 and 137 um after detailed routing) | `scripts/clock_trunk.sh` on `6_final.odb` and `5_2_route.odb` of the release run |
| utilization | 52% within one point at the floorplan | passed at both levels | `make utilization`, release run |
| flat timing across the hierarchy | no negative slack | setup -1.276 ns slow (the core reset into `u_plane1`, 2,257 endpoints), hold +0.049 ns fast | `make flat-timing`, release run |
| MBIST on the final netlists | stuck cell named at each level, clean run passes | `80048040` (u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2), then `80000000` | `make mbist-netlist`, release run |
| scan shift on final netlists | every bit through | partition passed (4 chains), top passed (19 chains, 54,091 shift edges) | `make scan-shift-plane scan-shift-top`, release run |
| four-state simulation | no unknown control output after reset | RTL passed; final top netlist fails on `scan_out[18:16]`, unknown in functional mode | `make four-state-rtl four-state-netlist`, release run |

## Release 1.0

No release has been made. Release 1.0 will name the commit and the
`make signoff` run that gives SIGNOFF PASS at both levels with every own
check passing or listed.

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
A clean clone at `208c250` passed all seven steps in 24 minutes, beside a
running flow. `build/` should be a link to a folder outside the checkout.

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
| flat timing across the hierarchy, every mode, slow and fast | `make flat-timing` | no negative slack |
| IR drop and EM at 1.25 times the peak-workload current, and the current of each tap | `make ir-em` | 2% per rail, top and partition added; 0.35 of `DCCURRENTDENSITY` |
| clock trunk width | `make clock-trunk` | twice the layer's minimum width |
| utilization | `make utilization` | 52% within one point at the floorplan |
| scan shift through every chain of the final netlists | `make scan-shift-plane scan-shift-top` | every bit through |
| the bench's MBIST run on the final netlists of both levels together | `make mbist-netlist` | stuck cells named at both levels, clean run passes |
| four-state simulation, no unknown control output after reset | `make four-state-rtl four-state-netlist` | none unknown |

No clock-path slew is measured by an own script, because neither SDC limits
clock-path slew.

`make handoff` writes the hand-off views of the final databases to
`build/handoff`: the top's GDS, LEF abstract (the L, with the notch free),
netlist, Liberty and SPEF of each corner and SDC of each mode, the
partition's views, and the IR and EM report of `make ir-em`. `make images`
draws the two routed levels into `runs/`. The integration notes
(`doc/integration.rst`) say how the views are made and what the chip must
provide.

## Open items

- Top setup: -0.958 ns on the core reset to `u_plane1/core_rst_n`. The
  ECO's second pass split an over-fanout buffer on the reset tree with two
  `sg13g2_buf_1`, and its third pass only read, because it went on only for
  open nets, slew, capacitance or clock slew. `flow/top/eco.tcl` now repairs
  again while slack is negative, which the next `make signoff` applies.
- Top setup: -0.196 ns on the link reader's path from `half2` through the
  header's length to the read address. The `word_data` nets that carry the
  length also reach the pin stage at the east pins, 3 mm away, and the ECO
  could not buffer them (RSZ-0075). The length field needs a short net of
  its own, or the link queue placed beside the reader with only the pin
  stage at the pins.
- Top routing: 4 Metal4 shorts where the last trunk net of two partition
  branches reaches the partition's clock pin at the rule's width and
  touches the partition's obstruction; at `049782f` the router tapered
  there instead.
- Four-state run on the final top netlist: the top's three chains now end
  on SRAM output registers, which take the SRAMs' unwritten output, so
  `scan_out[18:16]` is unknown in functional mode. No chain should end on
  an SRAM output register, as none ends on a synchronizer's first stage.
- EM passes on the release run (worst 0.822 of the limit). The TopMetal1
  misses of 1.36 at `049782f` were the solver's single attach node for a
  partition, shown by a flat solve (0.149), and the check now judges
  partition pins that way (run record *EM at the east taps and at the
  clock hub*). The Metal1 rail beside the `core_clk` hub, at 1.016 on
  `049782f`, reads 0.812 on the release run's placement, in which the trunk
  buffers keep two sites clear. The rail itself was not changed, so the
  figure rests on that placement.
- Clock trunk width: the trunk rule now covers the nets between the delay
  buffers and the trunk buffers keep two sites clear, which took the misses
  from 117 (329 um) to 35 (60 um) on the final database, but the router
  still tapers a ruled net to 0.2 um within about 2.5 um of some cell pins.
  A second approach, different in kind, is still to be made.
- Eight level 3 flip-flops drive nothing (`access_last`, `read_last` and
  bits 8 and 9 of three tag registers). The flow removes them, so the
  partition has 7,291 scan flip-flops against 7,299 synthesized.
- READ words during a frame at the peak workload: the interface now allows
  at most four in any 128 cycles, which keeps plane 0's queue within 22 of
  32 words, but the region model shows regions 2 and 3 filling and packets
  dropped when bursts come every 512 cycles or faster.
- The partition's mutant survivors (registers without reset in lane 1's
  contexts, a queue entry overwritten only while the queue is full) are
  reached by no legal input; the top's survivors are listed in its
  sign-off.
- The hand-off views in `build/handoff` are those of `049782f` and are to be
  written again from a signed-off run.
