# liathach-rawenc

liathach-rawenc is a four-plane lossless raw-image wavelet encoder in IHP
SG13G2. It takes a Bayer sensor stream of four 12-bit pixels a cycle at
100 MHz, splits it into its four colour planes, codes each plane in a
hardened partition (three-level reversible 5/3 wavelet, two-lane
Golomb-Rice coder, ten subband packers) and sends length-tagged packets with
a CRC-32 to the serializer on a 133 MHz link clock. The die is an L of 5.56 by
3.81 mm with four partitions and 20 SRAMs.

![top level after routing](runs/rawenc_top_routed.png)

**Status: not signed off.** The RTL is frozen (see the plan, *RTL freeze*).
Both levels give SIGNOFF PASS: the partition `rawenc_plane` on its routed
and ECO-repaired layout, and the top `rawenc_top` on its layout after an ECO
in passes against sign-off's own extraction and a patch at one trunk taper.
Three of the project's own checks still fail or miss their targets: EM at
1.25 times the peak-workload current, the clock trunk width at tapers, and
the scan chain length (see *Open items* and `signoff/pending`). `make
signoff` has not run end to end.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| row cycles, peak workload | 1,024 at most | 1,024, nothing lost | partition sign-off at `ec04658` |
| bench runs | all pass | 12 of 12 on RTL, synthesized and final netlists | partition sign-off at `ec04658` |
| mutants caught | 85% of 30, 70% of control | partition 86.7% (control 85%), top 86.7% (control 90%) | partition sign-off at `ec04658`, top sign-off at `049782f` |
| coverage | 90% of lines and branches | partition 99.7% and 96.7%, top 98.5% and 97.4% | partition sign-off at `ec04658`; `make function-top` at `35797af` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (29 at `ec04658`), figures within 2% of the record | partition sign-off at `e079645`; *Partition ECO* record |
| partition setup, slow, 5% OCV | no negative slack | +0.297 ns (recovery +0.436 ns) | *Partition ECO* record |
| partition hold, slow and fast | no negative slack | +0.164 ns slow, +0.049 ns fast | *Partition ECO* record |
| SRAM clock lead and hold at SRAM pins | about 0.8 ns early, no hold miss | 0.86 to 0.92 ns; hold +0.162 ns slow, +0.135 ns fast at worst | *Partition run 3* record |
| partition size | about 16,000 cells | 34,043 cells, 7,299 flip-flops at 16 segments | partition sign-off |
| partition outline | 52% starting utilization | 1,799.52 um, 51.26% at the floorplan, 56.8% routed | `scripts/utilization.sh` on run 3 |
| partition IR drop, workload current | 0.2% | 0.074% | partition sign-off |
| partition DRC, LVS, antennas | clean | 0 DRC (main rules), LVS passed, antennas passed | partition sign-off |
| top size | about 9,000 cells | 22,938 cells | top synthesis at `c94e2f6` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | *Trunk notch at a taper* record, top sign-off at `049782f` |
| top routing | no violation | router 0 violations and 0 antennas, sign-off's routing check passed (1 Metal2 spacing at a trunk taper before the patch) | top sign-off at `049782f` |
| top DRC and LVS | clean | drc (main rules) and lvs passed | top sign-off at `049782f` |
| top setup, slow, 5% OCV | no negative slack | +0.093 ns in every mode | top sign-off at `049782f` |
| top hold, fast | no negative slack | +0.027 ns in every mode | top sign-off at `049782f` |
| top slew, capacitance, fanout, port buffers | within the Liberty limits, a buffer at every port | passed (`electrical`) | top sign-off at `049782f` |
| top clock slew, typical | 150 ps | passed (`clocks`) | top sign-off at `049782f` |
| top IR drop, workload current | 1.4% | 1.10% VDD, 1.05% VSS, five taps a rail on TopMetal2 | top sign-off at `049782f` |
| static IR drop at 1.25 times peak current, both levels | 2% per rail | 1.47% VDD, 1.40% VSS (top 1.37% and partition 0.09%) | `make ir-em` on the sign-off at `049782f` |
| EM at 1.25 times peak current | 0.35 of the LEF DC limit | 1.36 of it on the easternmost partition TopMetal1 pin at the east VDD tap, Metal1 1.19 (partition at most 0.666) | `make ir-em` on the sign-off at `049782f` |
| clock trunk width | twice minimum | trunk wires 0.4 um, but 117 segments (329 um) at 0.2 um, 86 of them 2.5 um long or less: router tapers at cell pins, and the nets between the partitions' clock pad buffers | `make clock-trunk` on the sign-off at `049782f` |
| flat timing across the hierarchy | no negative slack | +0.099 ns setup (slow), +0.027 ns hold (fast) in every mode; all partition boundary paths met | `make flat-timing` on the sign-off at `049782f` |
| scan chains | about 1,600 flip-flops at most | 1,822 to 1,823 in a partition chain, 783 to 1,309 at the top | listed in `signoff/pending` |
| scan shift on final netlists | every bit through | partition passed (ECO netlist), top passed (19 chains, 54,091 shift edges) | `make scan-shift-plane` at `ec04658`, `make scan-shift-top` on the netlist of `c31d937`, which the patch at `049782f` left unchanged |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the coded stream (`coding.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, decoder, width derivation and region model |
| `tests/` | test frames and expected streams written by `model/gen_cases.py` (`cases/`), SRAM fault models and the scan and four-state benches |
| `flow/` | constraints by mode (`flow/sdc`), the partition flow (`flow/plane`), the top flow (`flow/top`) and shared scripts |
| `scripts/` | CI, `make signoff` and the own sign-off checks |
| `signoff/` | sign-off configuration of both levels, the locked limits and the open items |
| `runs/` | the run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, OpenSTA, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with NumPy.

## Test command

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through global placement with its constraint, macro, supply, floorplan and
scan checks, the top's synthesis, and `signoff run --early` at both levels.
The partition's mutants run first in their lane and the flow after them,
because the set-aside proof of mutant 27 (a register without reset) has a
processor-time limit that a loaded machine can exceed (see *Open items*).
A clean clone at `04cc2ca` passed all seven steps in 21 minutes. `build/`
should be a link to a folder outside the checkout.

## Sign-off and hand-off

`make signoff` rebuilds both levels to GDS (partition route, ECO and views,
then the top and its ECO), runs `signoff run` whole at each level and the own checks,
and fails unless every level gives SIGNOFF PASS and every check passes. It
takes hours. A stage is redone only when the content of its inputs changes
(`flow/scripts/stages.py`). The own checks are:

| check | command | limit |
|---|---|---|
| flat timing across the hierarchy, every mode, slow and fast | `make flat-timing` | no negative slack |
| IR drop and EM at 1.25 times the peak-workload current | `make ir-em` | 2% per rail, top and partition added; 0.35 of `DCCURRENTDENSITY` |
| clock trunk width | `make clock-trunk` | twice the layer's minimum width |
| utilization | `make utilization` | 52% within one point at the floorplan |
| scan shift through every chain of the final netlists | `make scan-shift-plane scan-shift-top` | every bit through |
| four-state simulation, no unknown control output after reset | `make four-state-rtl four-state-netlist` | none unknown |

No clock-path slew is measured by an own script, because neither SDC limits
clock-path slew.

`make handoff` writes the hand-off views of the final databases to
`build/handoff`: the top's GDS, LEF abstract, netlist, Liberty and SPEF of
each corner and SDC of each mode, the partition's views, and the IR and EM
report of `make ir-em`. The integration notes (`doc/integration.rst`) say
how they are made and what the chip must provide.

## Open items

- EM at 1.25 times the current is over its limit on the partitions'
  easternmost TopMetal1 pins at the east taps (1.36), where the top's
  analysis ties each partition's pins to one node, and on one Metal1 stub
  (1.19).
- 117 clock trunk segments are at minimum width: 62 where the router
  tapers a ruled net to a cell pin, and 55 on the nets between the delay
  buffers that pad the partitions' clock branches, which the clock tree
  stage leaves at the default rule. Drawing them again at the trunk width
  after routing met the width but broke spacing in 148 places and shorted
  8 times into the partitions (run record *Trunk notch at a taper*).
- Scan chains hold about 1,825 flip-flops against about 1,600, because a
  partition holds 7,299 flip-flops and the architecture fixes four chains a
  partition.
- The partition is about twice its planned 16,000 cells at the lowest
  `NUM_SEGMENTS`, and the top about 2.4 times its 9,000 cells.
- `out_ready` selects the output registers' next state directly instead of
  through a register at the pin.
- A burst of four status packets can hold plane 0's `st_ready` low for about
  40 cycles, more than the 16 that the interface allows; the 32-word queue
  absorbed it in the bench.
- `make signoff` has not yet run end to end from a clean build. In a fresh
  clone the partition's stages were first rebuilt from synthesis, because
  the stage sync left `clock_period.txt` and the stage logs older than the
  checkout; that is mended, and the partition's results were then kept.
  `make top-final` then rebuilt the top from synthesis to GDS in that clone
  (run record *Top ECO in passes*), with the ECO settings of that commit.
  The top database in the table above came from the commands of `make
  top-eco` run at 8 threads on base stages built before `pdn.tcl` cut the
  rails, followed by the finish stage with the trunk notch patch, so `make
  signoff` will rebuild the top, and its figures can differ.
- The partition's mutant score sits at the 85% bar (26 of 30) only when
  sign-off sets mutant 27 aside. Its proof runs under a fixed processor-time
  limit of 18 s. Its last step took 9.6 to 12.3 s in five runs here, and
  in two CI runs (one here, stopped at the limit after 14.1 s) it was left a
  survivor, so those runs counted 25 of 30. This stands in
  `signoff/pending` as a `tool:` row (`rawenc_plane:mutants:all`), with no
  own check in its place, since a second run of that proof would copy
  sign-off's check. The other four survivors are registers without reset
  that the frame start clears before any output depends on them, and a
  queue entry that is overwritten only while the queue is full, which no
  legal input reaches.
