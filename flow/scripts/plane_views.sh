#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

variant=${1:-base}
work_home=${PLANE_VIEWS_WORK_HOME:-$root/build/plane}
results=$work_home/results/ihp-sg13g2/rawenc_plane/$variant
views=${PLANE_VIEWS_DIR:-$root/build/plane/views}
sdc=${PLANE_VIEWS_SOURCE_SDC:-$root/flow/sdc/rawenc_plane.sdc}
threads=${THREADS:-4}
mkdir -p "$views"

# SDC WITHOUT DRIVING CELLS
# Every set_driving_cell line is taken out. One that is indented or split
# over lines would stay in, so any other mention stops the script.
grep -v '^set_driving_cell ' "$sdc" > "$views/rawenc_plane_views.sdc" || true
removed=$(( $(wc -l < "$sdc") - $(wc -l < "$views/rawenc_plane_views.sdc") ))
if [ "$removed" -lt 1 ] || grep -q 'set_driving_cell' "$views/rawenc_plane_views.sdc"; then
  echo "plane_views: $sdc must set each driving cell on a line of its own that starts with set_driving_cell" >&2
  exit 1
fi

# ROUTED DATABASE
for file in 6_final.odb 6_final.v; do
  if [ ! -f "$results/$file" ]; then
    echo "plane_views: $results/$file is missing" >&2
    exit 1
  fi
done

# LIBERTY, ONE SESSION A CORNER
# The sessions run in the views folder, where extraction leaves its scratch files.
export TMPDIR=/tmp
for corner in slow typ fast; do
  rm -f "$views/rawenc_plane_$corner.lib"
  (cd "$views" && make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/plane/config.mk" \
    WORK_HOME="$work_home" FLOW_VARIANT="$variant" NUM_CORES="$threads" \
    CORNERS="$corner" VIEWS_DESIGN=rawenc_plane VIEWS_DIR="$views" VIEWS_SDC="$views/rawenc_plane_views.sdc" \
    run RUN_SCRIPT="$root/flow/scripts/views.tcl" RUN_LOG_NAME_STEM="views_$corner")
  if [ ! -s "$views/rawenc_plane_$corner.lib" ]; then
    echo "plane_views: no Liberty view was written for $corner" >&2
    exit 1
  fi
done

# ABSTRACT AND NETLIST
ABSTRACT_ODB="$results/6_final.odb" ABSTRACT_LEF="$views/rawenc_plane.lef" \
  openroad -no_init -threads "$threads" -exit flow/scripts/plane_abstract.tcl
cp "$results/6_final.v" "$views/rawenc_plane.v"

echo "plane_views: views of the $variant variant in $views"
