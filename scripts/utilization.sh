#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/utilization.sh [--plane ODB] [--floorplan ODB] [--top ODB|none] [--halo UM]" >&2
  echo "defaults: --plane build/signoff/rawenc_plane/layout/final.odb" >&2
  echo "          --floorplan build/plane/results/ihp-sg13g2/rawenc_plane/full/2_floorplan.odb (3_place.odb serves too)" >&2
  echo "          --top build/signoff/rawenc_top/layout/final.odb, --halo 30" >&2
  echo "FAIL utilization usage"
  exit 2
}

plane=build/signoff/rawenc_plane/layout/final.odb
floorplan=build/plane/results/ihp-sg13g2/rawenc_plane/full/2_floorplan.odb
top=build/signoff/rawenc_top/layout/final.odb
halo=30
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --plane) plane=$2 ;;
    --floorplan) floorplan=$2 ;;
    --top) top=$2 ;;
    --halo) halo=$2 ;;
    *) usage ;;
  esac
  shift 2
done

work=${UTILIZATION_WORK:-build/checks/utilization}
rm -rf "$work"
mkdir -p "$work"
log=$work/utilization.log

fail() {
  echo "$*" | tee -a "$work/report.txt"
  echo "FAIL utilization cannot run" | tee -a "$work/report.txt"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
for file in "$plane" "$floorplan"; do
  [ -f "$file" ] || fail "$file not found"
done
top_file=""
if [ "$top" != none ]; then
  [ -f "$top" ] || fail "$top not found"
  top_file=$(realpath "$top")
fi

# The plan's starting utilization and the allowed distance from it, in points.
UTILIZATION_TARGET=0.52 UTILIZATION_TOLERANCE=1 UTILIZATION_HALO=$halo \
  UTILIZATION_FLOORPLAN=$(realpath "$floorplan") UTILIZATION_PLANE=$(realpath "$plane") UTILIZATION_TOP=$top_file \
  timeout "${UTILIZATION_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 2 -exit scripts/utilization.tcl >"$log" 2>&1
status=$?
done_line=$(grep '^UTILIZATION CHECKS DONE' "$log")
[ $status -eq 0 ] && [ -n "$done_line" ] || fail "openroad stopped (status $status), see $log"

sed -n '/^PARTITION AT THE FLOORPLAN/,/^UTILIZATION CHECKS DONE/p' "$log" | grep -v '^UTILIZATION CHECKS DONE' | tee "$work/report.txt"
misses=${done_line##* }
scope="partition and top"
[ -n "$top_file" ] || scope="partition only, top not given"
if [ "$misses" -eq 0 ]; then
  echo "PASS utilization starting figure within 1 point of 52 % ($scope)" | tee -a "$work/report.txt"
  exit 0
fi
echo "FAIL utilization $misses misses ($scope)" | tee -a "$work/report.txt"
exit 1
