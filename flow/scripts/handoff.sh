#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

# HANDOFF_BUILD stands for build, to write views of another run's databases.
build=${HANDOFF_BUILD:-$root/build}
top_results=$build/top/results/ihp-sg13g2/rawenc_top/base
plane_results=$build/plane/results/ihp-sg13g2/rawenc_plane/eco
plane_views=$build/plane/views
ir_em_report=$build/checks/ir_em/report.txt
signoff_out=$build/signoff
out=${HANDOFF_DIR:-$build/handoff}
work=$build/top/handoff
threads=${THREADS:-4}
orfs_top=(make -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$root/flow/top/config.mk"
          WORK_HOME="$build/top" PLANE_VIEWS="$plane_views" NUM_CORES="$threads")

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# INPUTS
for file in "$top_results"/6_final.{odb,gds,v} "$plane_results/6_final.gds" \
            "$plane_views"/rawenc_plane.{lef,v} "$plane_views"/rawenc_plane_{slow,typ,fast}.{lib,spef}; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -f "$ir_em_report" ] || fail "$ir_em_report is missing; make ir-em writes it from a whole sign-off run"
for level in rawenc_top rawenc_plane; do
  [ -d "$signoff_out/$level/timing/func" ] || fail "$signoff_out/$level/timing/func is missing; make signoff writes it"
done
rm -rf "$out" "$work"
mkdir -p "$out/rawenc_top" "$out/rawenc_plane" "$work"

# PARTITION
cp "$plane_results/6_final.gds" "$out/rawenc_plane/rawenc_plane.gds"
cp "$plane_views"/rawenc_plane.{lef,v} "$plane_views"/rawenc_plane_{slow,typ,fast}.{lib,spef} "$out/rawenc_plane/"

# TOP LAYOUT, NETLIST AND ABSTRACT
cp "$top_results/6_final.gds" "$out/rawenc_top/rawenc_top.gds"
cp "$top_results/6_final.v" "$out/rawenc_top/rawenc_top.v"
ABSTRACT_ODB="$top_results/6_final.odb" ABSTRACT_LEF="$out/rawenc_top/rawenc_top.lef" \
  openroad -no_init -threads "$threads" -exit flow/scripts/top_abstract.tcl >"$work/abstract.log" 2>&1 ||
  fail "abstract failed, see $work/abstract.log"

# SDC OF EACH MODE
for mode in func shift mbist; do
  "${orfs_top[@]}" run RUN_SCRIPT="$root/flow/top/mode_sdc.tcl" RUN_LOG_NAME_STEM="handoff_sdc_$mode" \
    SIGNOFF_MODE="$mode" TOP_VIEWS_DIR="$out/rawenc_top" >"$work/sdc_$mode.log" 2>&1 ||
    fail "SDC of mode $mode failed, see $work/sdc_$mode.log"
done

# LIBERTY AND SPEF OF EACH CORNER
# Every set_driving_cell line is taken out of the SDC. One that is indented
# or split over lines would stay in, so any other mention stops the script.
sdc=${HANDOFF_SOURCE_SDC:-$root/flow/sdc/rawenc_top.sdc}
grep -v '^set_driving_cell ' "$sdc" >"$work/rawenc_top_views.sdc" || true
removed=$(( $(wc -l <"$sdc") - $(wc -l <"$work/rawenc_top_views.sdc") ))
if [ "$removed" -lt 1 ] || grep -q 'set_driving_cell' "$work/rawenc_top_views.sdc"; then
  fail "$sdc must set each driving cell on a line of its own that starts with set_driving_cell"
fi
export TMPDIR=/tmp
for corner in slow typ fast; do
  (cd "$work" && "${orfs_top[@]}" CORNERS="$corner" run RUN_SCRIPT="$root/flow/scripts/views.tcl" \
    RUN_LOG_NAME_STEM="handoff_views_$corner" VIEWS_DESIGN=rawenc_top VIEWS_DIR="$out/rawenc_top" \
    VIEWS_SDC="$work/rawenc_top_views.sdc" VIEWS_BLOCK_LIBS="$plane_views/rawenc_plane_CORNER.lib") \
    >"$work/views_$corner.log" 2>&1 ||
    fail "views of corner $corner failed, see $work/views_$corner.log"
done

# EVERY VIEW WRITTEN
for file in rawenc_top.{gds,v,lef} rawenc_top_{func,shift,mbist}.sdc rawenc_top_{slow,typ,fast}.{lib,spef}; do
  [ -s "$out/rawenc_top/$file" ] || fail "$out/rawenc_top/$file was not written"
done

# CLOCK ARCS AGAINST SIGN-OFF
tclsh flow/scripts/view_clocks.tcl "$out" "$signoff_out" | tee "$work/view_clocks.txt" ||
  fail "the views' clock arcs disagree with sign-off, see $work/view_clocks.txt"

# IR AND EM FIGURES
cp "$ir_em_report" "$out/ir_em.txt"

echo "handoff: views of both levels in $out"
