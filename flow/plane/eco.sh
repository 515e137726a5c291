#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

# The SPEF must be sign-off's extraction of the source variant itself, so the
# folder is named on every call and has no default.
if [ $# -ne 2 ]; then
  echo "usage: flow/plane/eco.sh SOURCE_VARIANT SIGNOFF_PARASITICS_FOLDER" >&2
  exit 1
fi
source_variant=$1
parasitics=$(cd "$2" && pwd)
results=$root/build/plane/results/ihp-sg13g2/rawenc_plane
source_odb=$results/$source_variant/6_final.odb

for file in "$source_odb" "$parasitics/slow_1p08V_125C.spef" "$parasitics/fast_1p32V_m40C.spef"; do
  if [ ! -s "$file" ]; then
    echo "eco: $file is missing" >&2
    exit 1
  fi
done

flow() {
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/plane/config.mk" \
    WORK_HOME="$root/build/plane" FLOW_VARIANT=eco NUM_CORES=4 "$@"
}

# REPAIR, PLACE AND ROUTE
# Results of an earlier ECO are removed first, so that none can stand in for
# a step that failed.
export TMPDIR=/tmp
mkdir -p "$results/eco"
rm -f "$results/eco"/6_*
flow ECO_SOURCE_ODB="$source_odb" ECO_PARASITICS="$parasitics" \
  run RUN_SCRIPT="$root/flow/plane/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
if [ ! -s "$results/eco/6_1_fill.odb" ]; then
  echo "eco: the ECO session wrote no database" >&2
  exit 1
fi

# FINAL REPORT AND GDS
cp "$results/eco/6_1_fill.sdc" "$results/eco/6_final.sdc"
flow do-6_report do-gds
for file in 6_final.odb 6_final.v 6_final.gds; do
  if [ ! -s "$results/eco/$file" ]; then
    echo "eco: $results/eco/$file is missing" >&2
    exit 1
  fi
done
echo "eco: the eco variant is in $results/eco"
