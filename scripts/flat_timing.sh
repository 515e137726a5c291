#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/flat_timing.sh top [TOP_OUT [PLANE_OUT]] [--skew-bound NS] [--jobs N]" >&2
  echo "       scripts/flat_timing.sh plane [PLANE_OUT] [--jobs N]" >&2
  echo "TOP_OUT and PLANE_OUT are sign-off output folders, by default" >&2
  echo "build/signoff/rawenc_top and build/signoff/rawenc_plane." >&2
  echo "FAIL flat_timing usage"
  exit 2
}

level=${1:-}
[ "$level" = top ] || [ "$level" = plane ] || usage
shift
folders=()
skew_bound=""
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --skew-bound) [ $# -ge 2 ] || usage; skew_bound=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    -*) usage ;;
    *) folders+=("$1"); shift ;;
  esac
done

if [ "$level" = top ]; then
  [ ${#folders[@]} -le 2 ] || usage
  top_out=${folders[0]:-build/signoff/rawenc_top}
  plane_out=${folders[1]:-build/signoff/rawenc_plane}
  design=rawenc_top
  sdc=flow/sdc/rawenc_top.sdc
  partitions="u_plane0 u_plane1 u_plane2 u_plane3"
else
  [ ${#folders[@]} -le 1 ] || usage
  plane_out=${folders[0]:-build/signoff/rawenc_plane}
  top_out=$plane_out
  design=rawenc_plane
  sdc=flow/sdc/rawenc_plane.sdc
  partitions=""
fi
[ -z "$skew_bound" ] || [ "$level" = top ] || usage

work=${FLAT_TIMING_WORK:-build/checks/flat_timing/$level}
seconds=${FLAT_TIMING_TIMEOUT:-3600}
rm -rf "$work"
mkdir -p "$work"
report=$work/report.txt

fail() {
  echo "$*" | tee -a "$report"
  echo "FAIL flat_timing $level cannot run" | tee -a "$report"
  exit 1
}

for tool in sta timeout awk; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# INPUTS
# Standard cells are read from the platform's Liberty, as sign-off reads
# them. The SRAMs have no fast view at -40 C, so the -55 C view stands in,
# again as in sign-off.
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift mbist"

netlists=$(realpath "$plane_out/layout/final.v" 2>/dev/null)
[ -f "$plane_out/layout/final.v" ] || fail "$plane_out/layout/final.v not found"
if [ "$level" = top ]; then
  [ -f "$top_out/layout/final.v" ] || fail "$top_out/layout/final.v not found"
  netlists="$(realpath "$top_out/layout/final.v") $netlists"
fi
[ -f "$sdc" ] || fail "$sdc not found"
for corner in $corners; do
  [ -f "$top_out/parasitics/$corner.spef" ] || fail "$top_out/parasitics/$corner.spef not found"
  [ -f "$plane_out/parasitics/$corner.spef" ] || fail "$plane_out/parasitics/$corner.spef not found"
  [ -f "$cells/sg13g2_stdcell_$corner.lib" ] || fail "$cells/sg13g2_stdcell_$corner.lib not found"
done

# SESSIONS
# One corner and one mode to a session, since the SDC can be read once only.
run_session() {
  local corner=$1 mode=$2
  local here=$work/$mode/$corner
  local libraries="$cells/sg13g2_stdcell_$corner.lib"
  local macro
  for macro in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libraries="$libraries $srams/${macro}_${sram_corner[$corner]}.lib"
  done
  mkdir -p "$here"
  FLAT_DESIGN=$design FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_PARTITIONS="$partitions" \
    FLAT_HERE=$(realpath "$here") FLAT_LIBERTY="$libraries" FLAT_NETLISTS="$netlists" \
    FLAT_SPEF=$(realpath "$top_out/parasitics/$corner.spef") \
    FLAT_PARTITION_SPEF=$(realpath "$plane_out/parasitics/$corner.spef") FLAT_SDC=$(realpath "$sdc") \
    timeout "$seconds" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$here/sta.log" 2>&1
  echo $? >"$here/status"
}

start=$SECONDS
running=0
for corner in $corners; do
  for mode in $modes; do
    run_session "$corner" "$mode" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
echo "sessions took $((SECONDS - start)) s" >"$report"

problems=()
for corner in $corners; do
  for mode in $modes; do
    here=$work/$mode/$corner
    status=$(cat "$here/status" 2>/dev/null)
    if [ "$status" != 0 ] || ! grep -q '^FLAT SESSION DONE' "$here/sta.log" || [ ! -s "$here/facts.tsv" ]; then
      fail "session $mode $corner stopped (status ${status:-none}), see $here/sta.log"
    fi
  done
done

# SLACK
{
  echo
  echo "Flat timing of $design: $netlists"
  echo "Parasitics: $top_out/parasitics and $plane_out/parasitics, partitions with -path. OCV 0.95 early, 1.05 late."
  printf '%-6s %-16s %9s %10s %6s %9s %10s %6s %12s\n' mode corner "setup ns" "TNS" ends "hold ns" "TNS" ends unannotated
} | tee -a "$report"
for mode in $modes; do
  for corner in $corners; do
    facts=$work/$mode/$corner/facts.tsv
    line=$(awk -F'\t' -v mode=$mode -v corner=$corner '
      $1 == "slack" { wns[$2] = $3; tns[$2] = $4; ends[$2] = $5; seen[$2] = 1 }
      $1 == "annotation" { loaded = $5; annotated = 1 }
      END {
        if (!seen["setup"] || !seen["hold"] || !annotated) { print "missing"; exit }
        printf "%-6s %-16s %9.4f %10.4f %6d %9.4f %10.4f %6d %12d\n", mode, corner, wns["setup"], tns["setup"], ends["setup"], wns["hold"], tns["hold"], ends["hold"], loaded
      }' "$facts")
    [ "$line" != missing ] || fail "$facts lacks slack or annotation lines"
    echo "$line" | tee -a "$report"
    read -r setup hold loaded < <(awk -F'\t' '$1 == "slack" && $2 == "setup" {s = $3} $1 == "slack" && $2 == "hold" {h = $3} $1 == "annotation" {a = $5} END {print s, h, a}' "$facts")
    awk -v value="$setup" 'BEGIN {exit !(value < 0)}' && problems+=("setup slack $setup ns in $mode at $corner")
    awk -v value="$hold" 'BEGIN {exit !(value < 0)}' && problems+=("hold slack $hold ns in $mode at $corner")
    [ "$loaded" -eq 0 ] || problems+=("$loaded loaded drivers without parasitics in $mode at $corner, see $work/$mode/$corner/annotation.rpt")
  done
done

# CLOCK ARRIVALS
# Mode changes no tree, so the functional sessions stand for all.
{
  echo
  echo "Clock arrival at every register (mean of early and late latency, ns), func mode"
  printf '%-16s %-10s %-18s %7s %8s %8s %8s %8s\n' corner clock registers count min mean max spread
} | tee -a "$report"
for corner in $corners; do
  awk -F'\t' -v corner=$corner '$1 == "arrival" {
      printf "%-16s %-10s %-18s %7d %8.4f %8.4f %8.4f %8.4f\n", corner, $3, $2, $4, $5, $6, $7, $8 }' \
    "$work/func/$corner/facts.tsv" | sort -k1,1 -k2,2 -k3,3V | tee -a "$report"
done

# PARTITION BOUNDARIES
if [ "$level" = top ]; then
  {
    echo
    echo "Paths through each partition's pins: worst slack (ns), endpoints, and the largest clock skew of the data paths"
    printf '%-6s %-16s %-9s %-6s %10s %6s %10s %6s %9s\n' mode corner partition check "data" ends reset ends "skew ns"
  } | tee -a "$report"
  for mode in $modes; do
    for corner in $corners; do
      awk -F'\t' -v mode=$mode -v corner=$corner '
        $1 == "boundary" { key = $2 "\t" $3; slack[key, $4] = $5; ends[key, $4] = $6; keys[key] = 1 }
        $1 == "skew" { skew[$2 "\t" $3] = $4 }
        END {
          for (key in keys) {
            split(key, part, "\t")
            reset = ((key, "reset") in slack) ? sprintf("%10.4f %6d", slack[key, "reset"], ends[key, "reset"]) : sprintf("%10s %6s", "-", "-")
            printf "%-6s %-16s %-9s %-6s %10.4f %6d %s %9.4f\n", mode, corner, part[1], part[2], slack[key, "data"], ends[key, "data"], reset, skew[key]
          }
        }' "$work/$mode/$corner/facts.tsv" | sort -k3,3 -k4,4r | tee -a "$report"
      count=$(awk -F'\t' '$1 == "boundary" && $4 == "data"' "$work/$mode/$corner/facts.tsv" | wc -l)
      [ "$count" -eq 8 ] || problems+=("$count boundary figures in $mode at $corner, expected 8")
    done
  done
  if [ -n "$skew_bound" ]; then
    while read -r corner group spread; do
      awk -v value="$spread" -v bound="$skew_bound" 'BEGIN {exit !(value > bound)}' &&
        problems+=("clock arrivals of the registers across $group spread $spread ns at $corner, bound $skew_bound ns")
    done < <(for corner in $corners; do
      awk -F'\t' -v corner=$corner '$1 == "arrival" && $2 ~ /:both$/ {print corner, $2, $8}' "$work/func/$corner/facts.tsv"
    done)
  fi
fi

echo | tee -a "$report"
for problem in "${problems[@]}"; do
  echo "miss: $problem" | tee -a "$report"
done
echo "reports: $work/MODE/CORNER/{setup,hold,annotation}.rpt" | tee -a "$report"
if [ ${#problems[@]} -eq 0 ]; then
  echo "PASS flat_timing $level setup and hold met in func, shift and mbist at slow, typical and fast" | tee -a "$report"
  exit 0
fi
echo "FAIL flat_timing $level ${#problems[@]} misses" | tee -a "$report"
exit 1
