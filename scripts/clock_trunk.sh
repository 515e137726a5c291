#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/clock_trunk.sh [ODB] [--root PORT] [--targets PATTERN] [--count N] [--factor F]" >&2
  echo "ODB defaults to build/signoff/rawenc_top/layout/final.odb, the trunk runs from core_clk" >&2
  echo "to the 4 pins u_plane*/core_clk and must be at least 2 times the layer's minimum width." >&2
  echo "FAIL clock_trunk usage"
  exit 2
}

odb=build/signoff/rawenc_top/layout/final.odb
root=core_clk
targets='u_plane*/core_clk'
count=4
factor=2
while [ $# -gt 0 ]; do
  case $1 in
    --root) [ $# -ge 2 ] || usage; root=$2; shift 2 ;;
    --targets) [ $# -ge 2 ] || usage; targets=$2; shift 2 ;;
    --count) [ $# -ge 2 ] || usage; count=$2; shift 2 ;;
    --factor) [ $# -ge 2 ] || usage; factor=$2; shift 2 ;;
    -*) usage ;;
    *) odb=$1; shift ;;
  esac
done

work=${CLOCK_TRUNK_WORK:-build/checks/clock_trunk}
rm -rf "$work"
mkdir -p "$work"
log=$work/clock_trunk.log

fail() {
  echo "$*" | tee -a "$work/report.txt"
  echo "FAIL clock_trunk cannot run" | tee -a "$work/report.txt"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
[ -f "$odb" ] || fail "$odb not found"

TRUNK_ODB=$(realpath "$odb") TRUNK_ROOT=$root TRUNK_TARGETS=$targets TRUNK_COUNT=$count TRUNK_FACTOR=$factor \
  timeout "${CLOCK_TRUNK_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 2 -exit scripts/clock_trunk.tcl >"$log" 2>&1
status=$?
done_line=$(grep '^CLOCK TRUNK CHECKS DONE' "$log")
[ $status -eq 0 ] && [ -n "$done_line" ] || fail "openroad stopped (status $status), see $log"

{
  echo "database $odb, width at least $factor times the layer's minimum"
  sed -n '/^trunk from/,/^CLOCK TRUNK CHECKS DONE/p' "$log" | grep -v '^CLOCK TRUNK CHECKS DONE'
} | tee "$work/report.txt"
misses=${done_line##* }
if [ "$misses" -eq 0 ]; then
  echo "PASS clock_trunk every trunk segment from $root to $targets is at least $factor times the minimum width" | tee -a "$work/report.txt"
  exit 0
fi
echo "FAIL clock_trunk $misses misses" | tee -a "$work/report.txt"
exit 1
