#!/usr/bin/env bash
set -uo pipefail
arguments=()
for argument in "$@"; do
  case $argument in
    *.odb | *.v) arguments+=("$(realpath -m -s "$argument")") ;;
    *) arguments+=("$argument") ;;
  esac
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh plane NETLIST" >&2
  echo "       scripts/scan_shift.sh top NETLIST PLANE_NETLIST" >&2
  echo "NETLIST is a .odb or a .v" >&2
  echo "SCAN SHIFT FAIL: usage"
  exit 2
}

level=${1:-}
case $level in
  plane)
    [ $# -eq 2 ] || usage
    chains=4
    design=rawenc_plane
    ;;
  top)
    [ $# -eq 3 ] || usage
    chains=19
    design=rawenc_top
    ;;
  *)
    usage
    ;;
esac
shift

work=${SCAN_WORK:-build/dft/scan_shift_$level}
seconds=${SCAN_TIMEOUT:-1800}
jobs=${SCAN_JOBS:-4}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$*"
  echo "SCAN SHIFT $level FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# NETLISTS AND CELL MODELS
source scripts/gate_netlists.sh
gate_netlists "$@"

# NETLIST COUNTS
SCAN_NETLISTS="${netlists[*]}" SCAN_DESIGN=$design SCAN_CHAINS=$chains \
  openroad -no_init -exit scripts/scan_chains.tcl >"$work/chains.log" 2>&1
status=$?
grep -E '^(chain|scan flops|plain flops|chained flops) ' "$work/chains.log"
[ $status -eq 0 ] || fail "chain tracing stopped (status $status), see $work/chains.log"
problems=0
scan_flops=$(awk '/^scan flops /{print $3}' "$work/chains.log")
plain_flops=$(awk '/^plain flops /{print $3}' "$work/chains.log")
chained=$(awk '/^chained flops /{print $3}' "$work/chains.log")
[ -n "$scan_flops" ] && [ -n "$plain_flops" ] && [ -n "$chained" ] || fail "no flop counts in $work/chains.log"
if [ "$plain_flops" -ne 0 ]; then
  echo "FAIL $plain_flops flops have no scan"
  problems=$((problems + 1))
fi
if [ "$chained" -ne "$scan_flops" ]; then
  echo "FAIL chains hold $chained of $scan_flops scan flops"
  problems=$((problems + 1))
fi
problems=$((problems + $(grep -c '^chain [0-9]* broken' "$work/chains.log")))

# One hex line a chain, 0 where the trace broke.
awk -v chains=$chains '$1 == "chain" && NF == 3 && $3 ~ /^[0-9]+$/ {length_of[$2] = $3}
  END {for (chain = 0; chain < chains; chain++) printf "%x\n", length_of[chain] + 0}' \
  "$work/chains.log" >"$work/lengths.hex"

# BUILD
defines=+define+FUNCTIONAL
[ "$level" = top ] && defines="$defines +define+LEVEL_TOP"
sram=$kit/sg13g2_sram/verilog
timeout "$seconds" verilator --binary --timing -j $jobs --build-jobs $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_shift_tb --Mdir "$work/obj" $defines \
  tests/scan/scan_shift_tb.sv "${netlists[@]}" "$work/cells.v" tests/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
echo "built in $((SECONDS - start)) s"

# SIMULATE
timeout "$seconds" "$work/obj/Vscan_shift_tb" +lengths="$work/lengths.hex" >"$work/sim.log" 2>&1
status=$?
grep -E '^(chain|FAIL|SCAN SHIFT|[0-9]+ shift edges)' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/sim.log")
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"

echo "run time $((SECONDS - start)) s"
[ $problems -eq 0 ] || fail "the netlist's chains have $problems faults"
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "the simulation failed"
echo "SCAN SHIFT $level PASS"
