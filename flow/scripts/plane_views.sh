#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

variant=${1:-base}
results=$root/build/plane/results/ihp-sg13g2/rawenc_plane/$variant
views=${PLANE_VIEWS_DIR:-$root/build/plane/views}
sdc=${PLANE_VIEWS_SOURCE_SDC:-$root/flow/sdc/rawenc_plane.sdc}
mkdir -p "$views"

# SDC WITHOUT DRIVING CELL
# Exactly one set_driving_cell line is taken out. Any other count means the
# SDC has changed under this script.
grep -v '^set_driving_cell ' "$sdc" > "$views/rawenc_plane_views.sdc" || true
removed=$(( $(wc -l < "$sdc") - $(wc -l < "$views/rawenc_plane_views.sdc") ))
if [ "$removed" -ne 1 ]; then
  echo "plane_views: expected one set_driving_cell line in $sdc, found $removed" >&2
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
  (cd "$views" && make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/plane/config.mk" \
    WORK_HOME="$root/build/plane" FLOW_VARIANT="$variant" NUM_CORES=4 \
    CORNERS="$corner" VIEWS_DESIGN=rawenc_plane VIEWS_DIR="$views" VIEWS_SDC="$views/rawenc_plane_views.sdc" \
    run RUN_SCRIPT="$root/flow/scripts/views.tcl" RUN_LOG_NAME_STEM="views_$corner")
  if [ ! -s "$views/rawenc_plane_$corner.lib" ]; then
    echo "plane_views: no Liberty view was written for $corner" >&2
    exit 1
  fi
done

# ABSTRACT AND NETLIST
ABSTRACT_ODB="$results/6_final.odb" ABSTRACT_LEF="$views/rawenc_plane.lef" \
  openroad -no_init -exit flow/scripts/plane_abstract.tcl
cp "$results/6_final.v" "$views/rawenc_plane.v"

echo "plane_views: views of the $variant variant in $views"
