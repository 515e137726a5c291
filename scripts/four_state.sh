#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/four_state.sh rtl [REPLACEMENT.sv ...]" >&2
  echo "       scripts/four_state.sh netlist TOP_NETLIST.v [REPLACEMENT.sv ...]" >&2
  echo "A replacement stands in for the RTL file of the same name." >&2
  echo "FOUR STATE FAIL: usage"
  exit 2
}

mode=${1:-}
case $mode in
  rtl)
    shift
    ;;
  netlist)
    [ $# -ge 2 ] || usage
    top_netlist=$(realpath -m -s "$2")
    shift 2
    ;;
  *)
    usage
    ;;
esac
replacements=()
for file in "$@"; do
  replacements+=("$(realpath -m -s "$file")")
done
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/dft/four_state_$mode}
seconds=${FOUR_STATE_TIMEOUT:-900}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$*"
  echo "FOUR STATE $mode FAIL"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# SOURCES
# The RTL run reads the top's file list. The netlist run reads the top's
# synthesized netlist, in which the partitions are black boxes, and the
# partition's file list.
list_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
if [ "$mode" = rtl ]; then
  mapfile -t sources < <(list_files design.json)
else
  [ -s "$top_netlist" ] || fail "$top_netlist not found"
  mapfile -t sources < <(list_files designs/rawenc_plane.json)
fi
[ ${#sources[@]} -gt 0 ] || fail "no source files listed"
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  name=$(basename "$replacement")
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$name" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$name replaces no listed file"
  echo "$name replaced by $replacement"
done

cells=()
if [ "$mode" = netlist ]; then
  # The kit's cell models don't compile in Icarus, so the cells are built
  # from their Liberty functions.
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    >"$work/cells.log" 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"
  cells=("$top_netlist" "$work/cells.v")
fi

# BUILD
sram=$kit/sg13g2_sram/verilog
timeout "$seconds" iverilog -g2012 -gno-assertions -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tests/fourstate/four_state_tb.sv "${cells[@]}" "${sources[@]}" tests/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  >"$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"

# SIMULATE
timeout "$seconds" vvp -n "$work/four_state.vvp" >"$work/sim.log" 2>&1
status=$?
grep -E '^(FAIL|FOUR STATE|[0-9]+ samples)' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$work/sim.log")
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"
echo "run time $((SECONDS - start)) s"
[ "$verdict" = "FOUR STATE PASS" ] || fail "unknown values after reset"
echo "FOUR STATE $mode PASS"
