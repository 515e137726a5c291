#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The flat timing sessions read the slew at every pin of the clock network,
# top and partitions, in each mode and corner. This holds them to the SDC's
# clock-path limit.
work=${1:-build/checks/flat_timing/top}
report=build/checks/clock_slew/report.txt
mkdir -p "$(dirname "$report")"
: >"$report"
modes="func shift mbist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
groups="top u_plane0 u_plane1 u_plane2 u_plane3"

fail() {
  echo "$*" | tee -a "$report"
  echo "FAIL clock_slew cannot run" | tee -a "$report"
  exit 1
}

printf '%-6s %-16s %-9s %6s %9s %6s  %s\n' mode corner group pins "worst ns" over "worst pin" | tee -a "$report"
misses=0
for mode in $modes; do
  for corner in $corners; do
    facts=$work/$mode/$corner/facts.tsv
    [ -s "$facts" ] || fail "$facts not found; run make flat-timing first"
    limit=$(awk -F'\t' '$1 == "clock_slew_limit" {print $2}' "$facts")
    [ -n "$limit" ] || fail "$facts gives no clock slew limit"
    for group in $groups; do
      line=$(awk -F'\t' -v group=$group '$1 == "clock_slew" && $2 == group' "$facts")
      [ -n "$line" ] || fail "$facts has no clock slew of $group"
      IFS=$'\t' read -r _ _ pins worst pin over <<<"$line"
      [ "$pins" -gt 0 ] || fail "$facts finds no clock pin in $group"
      printf '%-6s %-16s %-9s %6d %9.4f %6d  %s\n' $mode $corner $group "$pins" "$worst" "$over" "$pin" | tee -a "$report"
      misses=$((misses + over))
    done
    awk -F'\t' -v mode=$mode -v corner=$corner '$1 == "clock_slew_over" {print "over: " mode " " corner " " $3 " " $4 " ns"}' "$facts" |
      head -n 20 | tee -a "$report"
  done
done

echo "limit $limit ns on clock paths (SDC)" | tee -a "$report"
if [ "$misses" -gt 0 ]; then
  echo "FAIL clock_slew $misses clock pins over the limit" | tee -a "$report"
  exit 1
fi
echo "PASS clock_slew every clock network pin within the limit in func, shift and mbist at slow, typical and fast" | tee -a "$report"
