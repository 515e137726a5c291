# liathach-rawenc

liathach-rawenc is a four-plane lossless raw-image wavelet encoder in IHP
SG13G2. It takes a Bayer sensor stream of four 12-bit pixels a cycle at
100 MHz, splits it into its four colour planes, codes each plane in a
hardened partition (three-level reversible 5/3 wavelet, two-lane
Golomb-Rice coder, ten subband packers) and sends length-tagged packets with
a CRC-32 to the serializer on a 133 MHz link clock. The die is an L of 5.56 by
3.81 mm with four partitions and 20 SRAMs.

![top level after placement](runs/rawenc_top_placed.png)

**Status: not signed off.** Both levels are placed on the designed floorplan.
The partition has been routed to GDS once and run through the whole
sign-off, which it failed on slack and on clock fanout
(`runs/05_partition_route.rst`). The top has no clock tree or routing yet.
The open items are listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| row cycles, peak workload | 1,024 at most | 1,024, nothing lost | bench `workload` at `384f09c` |
| bench runs | all pass | 11 of 11 | `make bench-top` at `384f09c` |
| mutants caught, top | 85% of 30, 70% of 20 | 83% of 30 (25), control passed | `make function-top` at `f83f3e3` |
| mutants caught, partition | 85% of 30, 70% of 20 | 80% of 30 (24), control passed | `make function-plane` at `700c6ba` |
| partition size | about 16,000 cells | 34,047 cells, 7,299 flip-flops at 16 segments | `runs/01_first_synthesis.rst` at `384f09c` |
| top size | about 9,000 cells | 22,938 cells | `runs/01_first_synthesis.rst` |
| partition side | 52% starting utilization | 1,799.52 um die, 51.1% at the floorplan | partition floorplan at `384f09c` |
| region high-water mark | under 128 words | 115 words at the peak | `runs/02_region_model.rst` |
| placed setup, partition | within 0.5 ns of 10 ns | +0.049 ns (32 segments) | `runs/03_partition_placement.rst` |
| placed setup, top | within 0.5 ns | -0.06 ns, TNS -0.28 ns | `runs/04_top_placement.rst` at `700c6ba` |
| scan chains | about 1,600 flip-flops at most | about 1,825 (four chains a partition) | listed in `signoff/pending` |
| setup, partition routed, slow, OCV 5% | no negative slack | -0.214 ns (packer loop), recovery -0.086 ns | `runs/05_partition_route.rst` at `7e7d417` |
| hold, partition routed, slow and fast | no negative slack | -0.005 ns at one SRAM input, slow | `runs/05_partition_route.rst` |
| hold at SRAM pins after the tree | no negative slack | +0.17 ns slow and fast | `runs/05_partition_route.rst` |
| static IR drop, partition, workload current | 0.2% | 0.07% VDD and VSS | `runs/05_partition_route.rst` |
| partition DRC (router), LVS, antennas | clean | 0 router violations, lvs passed, antenna passed | `runs/05_partition_route.rst` |
| static IR drop at 1.25 times peak current, both levels | 2% | not run (top not routed) | |
| EM at 1.25 times peak current | 0.35 of the LEF DC limit | not run | |
| clock trunk width | twice minimum | not run | |
| DRC (KLayout deck) | clean | run not finished | |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the coded stream (`coding.rst`), the interface (`interface.rst`) and the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, decoder, width derivation and region model |
| `tests/cases/` | test frames and expected streams written by `model/gen_cases.py` |
| `flow/` | constraints by mode (`flow/sdc`), the partition flow (`flow/plane`), the top flow (`flow/top`) and shared scripts |
| `signoff/` | sign-off configuration of both levels, the locked limits and the open items |
| `runs/` | records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with NumPy.

## Test command

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the partition flow through global placement with its
constraint, macro, supply, floorplan and scan checks, the top's synthesis,
and `signoff run --early` at both levels. `build/` should be a link to a
folder outside the checkout.

## Open items

- Scan chains hold about 1,825 flip-flops against about 1,600, because a
  partition holds 7,299 flip-flops and the architecture fixes four chains a
  partition.
- The partition is about twice its planned 16,000 cells at the lowest
  `NUM_SEGMENTS`, and the top about 2.4 times its 9,000 cells.
- Mutants at the top: 25 of 30 caught against 26 needed.
- `out_ready` selects the output registers' next state directly instead of
  through a register at the pin.
- The routed partition misses setup by 0.214 ns in the packer loop, recovery
  by 0.086 ns and hold by 0.005 ns, and three gated clock roots drive 16
  sinks against a fanout limit of 8.
- The top has no clock tree, routing, GDS or sign-off run. Its chains 16 to
  18 are not stitched.
- The own checks for flat timing, IR and EM at 1.25 times the current, the
  clock trunk width and the clock slew are not written. The scan shift and
  four-state simulations are (`make scan-shift-plane`, `make four-state-rtl`).
- A burst of four status packets can hold plane 0's `st_ready` low for about
  40 cycles, more than the 16 that the interface allows; the 32-word queue
  absorbed it in the bench.
