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
one change after freeze for review finding T1, the output stream's pin
stage. The partition was rebuilt from committed files alone by `make
signoff` at `7c9336e`, on a machine with no kept stage, and gives SIGNOFF
PASS (29 checks; run record *Clean rebuild*). The top's figures below are
still those of `make signoff` at `e00582d` and the top's whole sign-off at
`73b55dd` (SIGNOFF PASS, 29 checks; run record *Sign-off run after the
release run*), whose top was built against the earlier partition; the top's
rebuild against the new partition had reached detailed routing when this
README was written. Two own checks miss at `e00582d` and stand in
`signoff/pending`: flat timing by 0.070 ns on the core reset into
`u_plane1`, and the clock trunk width at 39 router tapers at cell and
partition pins. *Open items* gives the causes.

## Targets and results

The partition's figures come from `make signoff RECORD=1` at `7c9336e` in
a fresh clone with every stage rebuilt (run record *Clean rebuild*); the
top's from `make signoff RECORD=1` at `e00582d`, with the top's whole
sign-off at `73b55dd` on its database (run record *Sign-off run after the
release run*). Figures from other runs name their commit.

| target | specification | measured | run |
|---|---|---|---|
| row cycles, peak workload | 1,024 at most | 1,024, nothing lost | both sign-offs |
| bench runs | all pass, twelve at most | 12 of 12 on RTL and on the synthesized and final netlists | both sign-offs |
| mutants caught | 85% of 30, 70% of control | partition 86.7% (control 85%), top 86.7% (control 85%) | both sign-offs |
| coverage | 90% of lines and branches | partition 99.7% and 96.7%, top 98.8% and 96.2% | both sign-offs |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `make signoff` at `7c9336e`, every stage rebuilt from committed files |
| partition setup, slow, 5% OCV | no negative slack | +0.372 ns | same |
| partition hold, slow and fast | no negative slack | +0.070 ns slow, +0.045 ns fast | same |
| partition cells | about 16,000 estimated, 34,000 planned | 34,340 cells, 7,299 flip-flops at 16 segments (34,043 at `384f09c`, the plan, *Size*) | synthesis of the rebuild at `48f538b` |
| top cells | about 9,000 estimated, 23,000 planned | 23,220 cells, 3,468 flip-flops | top synthesis of the run at `7d998cd`, kept since |
| chip cells | about 73,000 estimated, 159,000 planned | 159,392 and 20 SRAMs | the two syntheses |
| partition outline | 52% starting utilization | 1,799.52 um, 51.1% at the floorplan | the plan, *Floorplan* |
| partition IR drop, workload current | 0.2% | 0.075% VDD, 0.192% VSS (2.3 mV at one clock dummy load on a rail without vias near the east edge) | partition sign-off at `7c9336e` |
| partition DRC, LVS, antennas | clean | 0 DRC (main rules), LVS passed, antennas passed | partition sign-off at `7c9336e` |
| scan chains | balanced within one flop, at most ceil(flops / 4); top chains no longer | partition 1,822 to 1,823 of at most 1,823; top 1,308, 1,309 and 851 | `make scan-shift-plane` at `7c9336e`; `make scan-shift-top` at `e00582d` |
| top routing | no violation, no overflow | global route overflow 0 (3.61 m); detailed route 0 violations; ECO in four passes, each routed to 0 violations and 0 antennas | run at `7d998cd` (kept), ECO at `e00582d` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | whole top sign-off at `73b55dd` |
| top setup, slow, 5% OCV | no negative slack | +0.248 ns (core reset to `u_plane1`) in func and mbist, +20.1 ns in shift | same |
| top hold, slow and fast | no negative slack | +0.166 ns slow, +0.055 ns fast, every mode | same |
| output stream port paths | budgets of the specification | `out_ready` to a register +1.659 ns; register to `out_*` +1.256 ns setup, +0.116 ns hold | same |
| top routing, DRC and LVS | clean | 0 routing violations, 0 DRC (main rules), LVS passed, 0 antennas | same |
| top power and IR drop, workload current | 1.4% | 207.9 mW; 1.10% VDD, 1.06% VSS | same |
| static IR drop at 1.25 times peak current, both levels | 2% per rail | 1.47% VDD, 1.41% VSS (top 1.38%, partition 0.09%) | `make ir-em` at `e00582d` |
| EM at 1.25 times peak current | 0.35 of the LEF DC limit | passes: worst TopMetal2 0.822, Metal1 0.812, TopMetal1 0.421, partition pins 0.163 by the flat solves | same (run record *EM at the east taps and at the clock hub* for the model) |
| supply taps | five a rail, three north, two east | east taps 71.5 and 70.5 mA, north 12.1, 9.9 and 9.3 mA (VDD, at the workload; 173.3 mA in all) | same |
| clock trunk width | twice minimum | 39 segments (64.8 um) at 0.2 um, router tapers at cell pins and the four partition clock pins | `make clock-trunk` on the final top of `e00582d` |
| utilization | 52% within one point at the floorplan | passed at both levels; the partition alone 51.30% at `7c9336e` | `make utilization` at `e00582d`; `scripts/utilization.sh --top none` at `7c9336e` |
| flat timing across the hierarchy | no negative slack | setup -0.070 ns slow (core reset into `u_plane1`, 8 endpoints), hold +0.049 ns fast | `make flat-timing` at `e00582d` |
| MBIST on the final netlists | stuck cell named at each level, clean run passes | `80048040` (u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2), then `80000000` | `make mbist-netlist` at `e00582d` |
| scan shift on final netlists | every bit through | partition passed (4 chains), top passed (19 chains, 54,091 shift edges) | `make scan-shift-plane scan-shift-top` at `e00582d` |
| four-state simulation | no unknown control output after reset | RTL and final top netlist passed | `make four-state-rtl four-state-netlist` at `e00582d` |

## Release 1.0

Release 1.0 is `48f538b`. It rests on `make
signoff RECORD=1` at `e00582d` (both flows, the partition's whole sign-off
and every own check) and on the top's whole sign-off at `73b55dd` on that
run's top database, with SIGNOFF PASS; `make handoff` at `73b55dd` wrote its
views. It is not signed off, since flat timing and the clock trunk width
miss (*Open items*).

After `e00582d` only the top's SDC and sign-off configuration changed, and
only for the scan outputs in functional and MBIST operation, which the flow
never reads (it runs in implement mode). `73b55dd` dropped three bounds that
matched no path once the ECO held the scan outputs low, and `7337056` gave
them the shift budget, for CI's early check of the synthesized netlist.
`signoff run --only sdc,constrained,exceptions,slack,clocks` with
`7337056`'s files passed on the same database. Because the stage record
keys the whole SDC file, `make signoff` at the release commit rebuilds the
top from synthesis, so its figures can differ from those above.

After the release, `make signoff` ran at `48f538b` on a machine with no kept
stage. Its partition synthesis gave 34,340 cells instead of 34,043, and the
new routed partition had SRAM data pins over their slew and capacitance
limits; `7c9336e` has the partition's ECO cut those nets, and the rebuilt
partition gives SIGNOFF PASS (run record *Clean rebuild*). The release's
top database was built against the earlier partition, so the next release
rests on one `make signoff` with both levels rebuilt at one commit.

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
A clean clone at `a4da319` (`.ci/run` as CI runs it, with an empty HOME)
passed all seven steps in 24 minutes, beside two detailed routes of the top.
Later commits change documents and run records only. `build/` should be a link to a folder outside the checkout.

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

- Flat timing: -0.070 ns on the core reset from `u_core_reset/stage_n[1]`
  into `u_plane1`'s coder queue (8 endpoints), through the top's reset
  buffers (`sg13g2_buf_2` and `_4`, 0.37 to 0.48 ns each) and the
  partition's own reset tree (4.7 ns). The top's sign-off times `u_plane1`
  by its Liberty view and gives +0.248 ns at `u_plane1/core_rst_n`, so the
  view's recovery time is 0.318 ns more optimistic than the flat path. The
  ECO repaired against the views. It now judges every check at a partition
  pin 11% longer, and a trial ECO with that rule, on the same routed
  database in a flow variant of its own, passed flat timing at +0.284 ns
  (run record *Sign-off run after the release run*). No sign-off ran on the
  trial, and the next `make signoff` applies the rule.
- Clock trunk width: 39 segments (64.8 um) at 0.2 um, 37 of them 2.5 um or
  shorter. The router tapers a ruled net to the plain width at some cell
  pins and at every partition clock pin. The trunk rule on every trunk net,
  two free sites at each trunk buffer and wires rewritten with the rule on
  every path (which broke spacing at 148 places) have been tried; the
  tapers remain. A third approach, the trunk drawn wide as `FIXED` wires
  before a repair route, left 887 spacing violations that the router did not
  lower in four iterations (run record *Clean rebuild*).
- The partition's VSS drop at the workload is 0.192% of the 0.2% limit at
  `7c9336e`, at one clock dummy load near the east edge (0.072% before the
  rebuild). Two VSS rails, each next to an SRAM halo's edge, lost their via
  stacks to TopMetal1, because pdngen drops a stack that reaches into a
  halo; the dummy load sits on one of them, 700 um of Metal1 from its
  nearest via. A grid built with the halos at 29 um during pdngen puts every
  rail within 72 um of a via, but it changes the partition's grid stage and
  was not put into the flow (run record *Release run*).
- The top's database was built at `e00582d`, against the partition of
  that time. `make signoff` at `7c9336e` rebuilds the top from synthesis
  against the rebuilt partition; that run had not finished when this README
  was written, so no top figure rests on it.
- Eight level 3 flip-flops drive nothing (`access_last`, `read_last` and
  bits 8 and 9 of three tag registers). The flow removes them, so the
  partition has 7,291 scan flip-flops against 7,299 synthesized.
- READ words during a frame at the peak workload: the interface allows at
  most four in any 128 cycles, which keeps plane 0's queue within 22 of 32
  words, but the region model shows regions 2 and 3 filling and packets
  dropped when bursts come every 512 cycles or faster.
- The partition's mutant survivors (registers without reset in lane 1's
  contexts, a queue entry overwritten only while the queue is full) are
  reached by no legal input; the top's survivors are listed in its
  sign-off.
