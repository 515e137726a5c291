#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

orfs() {
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/plane/config.mk" \
    WORK_HOME="$PWD/build/plane" NUM_CORES=4 "$@"
}

# STAGE
# gp stops after global placement (3_3_place_gp.odb), place after detailed
# placement (3_place.odb).
case "${1:-place}" in
  gp)
    target=3_3_place_gp
    export PLACEMENT_STAGE=global
    ;;
  place)
    target=place
    export PLACEMENT_STAGE=detailed
    ;;
  *)
    echo "usage: $0 [gp|place]"
    exit 2
    ;;
esac

# FLOW
# Yosys's abc hangs under a long TMPDIR.
export TMPDIR=/tmp
orfs "$target" || exit 1

# CONSTRAINTS IN EVERY MODE
status=0
for mode in implement func shift mbist; do
  orfs run RUN_SCRIPT="$PWD/flow/scripts/check_constraints.tcl" \
    RUN_LOG_NAME_STEM="check_constraints_$mode" SIGNOFF_MODE="$mode" || status=1
done

# PLACEMENT, MACROS AND SUPPLY
orfs run RUN_SCRIPT="$PWD/flow/scripts/check_placement.tcl" RUN_LOG_NAME_STEM=check_placement || status=1

# FLOORPLAN AND SCAN TARGETS
orfs run RUN_SCRIPT="$PWD/flow/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan || status=1

if [ "$status" -ne 0 ]; then
  echo "check_plane_place: FAIL after $PLACEMENT_STAGE placement"
else
  echo "check_plane_place: PASS after $PLACEMENT_STAGE placement"
fi
exit "$status"
