#!/usr/bin/env bash
set -uo pipefail
arguments=()
for argument in "$@"; do
  arguments+=("$(realpath -m -s "$argument")")
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/mbist_netlist.sh TOP_NETLIST PLANE_NETLIST" >&2
  echo "each NETLIST is a .odb or a .v" >&2
  echo "MBIST NETLIST FAIL: usage"
  exit 2
}
[ $# -eq 2 ] || usage

work=${MBIST_WORK:-build/dft/mbist_netlist}
seconds=${MBIST_TIMEOUT:-1800}
jobs=${MBIST_JOBS:-4}
seed=${MBIST_SEED:-1}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$*"
  echo "MBIST NETLIST FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for tool in openroad yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# NETLISTS
# The top's netlist instantiates rawenc_plane four times, and the partition's
# netlist defines it, so every plane runs on the partition's final gates.
source scripts/gate_netlists.sh
gate_netlists "$@"
echo "netlists: ${netlists[*]}"
grep -q '^module rawenc_top\b' "${netlists[0]}" || fail "${netlists[0]} has no module rawenc_top"
grep -q '^module rawenc_plane\b' "${netlists[1]}" || fail "${netlists[1]} has no module rawenc_plane"
planes=$(grep -cE '^ *rawenc_plane +\\?u_plane[0-3]\b' "${netlists[0]}")
[ "$planes" -eq 4 ] || fail "${netlists[0]} instantiates rawenc_plane $planes times, not 4"

# BENCH SETTINGS
# The bench's own fault mask and the first clock's period, as sign-off passes it.
faults=$(sed -nE "s/.*localparam logic \[31:0\] MBIST_FAULTS *= *32'h([0-9A-Fa-f_]+);.*/\1/p" tb/rawenc_tb.sv | tr -d _)
[ -n "$faults" ] || fail "no MBIST_FAULTS in tb/rawenc_tb.sv"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
faulty_result=$(printf '%08x' $((0x80000000 | 0x$faults)))
clean_result=80000000
echo "stuck cells: MBIST_FAULTS $faults, period_ns $period"
[ $((0x$faults & 0xFFFF)) -ne 0 ] || fail "MBIST_FAULTS has no partition SRAM"
[ $((0x$faults & 0xF0000)) -ne 0 ] || fail "MBIST_FAULTS has no output buffer SRAM"

# BUILD
# The SRAMs are sign-off's [[macro]] models: the kit's behavioural core inside
# the wrappers of tests/models, which hold the stuck-at cells.
sram=$kit/sg13g2_sram/verilog
timeout "$seconds" verilator --binary --timing --timescale 1ns/1ps -j $jobs --build-jobs $jobs \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module rawenc_tb --Mdir "$work/obj" +define+FUNCTIONAL -I. \
  tb/rawenc_tb.sv tests/mbist/mbist_result_monitor.sv "${netlists[@]}" "$work/cells.v" tests/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
echo "built in $((SECONDS - start)) s"

# SIMULATE
# One run from a random start of every register and memory.
simulation_start=$SECONDS
timeout "$seconds" "$work/obj/Vrawenc_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
  +test=mbist +period_ns=$period >"$work/sim.log" 2>&1
status=$?
echo "simulated in $((SECONDS - simulation_start)) s"
grep -E 'MBIST|^ERROR|BENCH (PASS|FAIL)|%Error|Assertion failed' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"

# VERDICT
# Verilator's own report after $finish starts with "- ", so the bench's last
# line is the last one without it.
problems=0
last=$(grep -v '^- ' "$work/sim.log" | grep -v '^$' | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL the run's last line is '$last'"
  problems=$((problems + 1))
fi
if grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$work/sim.log"; then
  echo "FAIL the run reports an error"
  problems=$((problems + 1))
fi
mapfile -t results < <(sed -nE 's/^MBIST result [0-9]+ ([0-9a-f]{8}) .*/\1/p' "$work/sim.log")
if [ "${#results[@]}" -ne 2 ]; then
  echo "FAIL ${#results[@]} MBIST results on the output stream, expected 2"
  problems=$((problems + 1))
else
  if [ "${results[0]}" != "$faulty_result" ]; then
    echo "FAIL first MBIST result ${results[0]}, expected $faulty_result"
    problems=$((problems + 1))
  fi
  if [ "${results[1]}" != "$clean_result" ]; then
    echo "FAIL second MBIST result ${results[1]}, expected $clean_result"
    problems=$((problems + 1))
  fi
fi

echo "run time $((SECONDS - start)) s"
[ $problems -eq 0 ] || fail "$problems problems"
echo "MBIST NETLIST PASS"
