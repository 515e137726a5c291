#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/signoff-all
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date -u +%H:%M:%S) start $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$log_dir/$name.status"
  else
    echo "fail $((SECONDS - start))" >"$log_dir/$name.status"
  fi
  echo "$(date -u +%H:%M:%S) $(cut -d' ' -f1 "$log_dir/$name.status") $name"
}

# Only SIGNOFF PASS is signed off. With RECORD=1 a level's run renews its
# figures in runs/signoff.csv, as after a change that moves them.
signoff_run() {
  local name=$1
  local record=()
  [ "${RECORD:-0}" = 1 ] && record=(--record)
  # On a new build/ the folder of the logs does not exist yet.
  mkdir -p build/signoff
  signoff run "signoff/$name.toml" -j "${SIGNOFF_JOBS:-6}" "${record[@]}" --out "build/signoff/$name" \
    2>&1 | tee "build/signoff/$name.log"
  grep -E '^SIGNOFF ' "build/signoff/$name.log" | tail -n 1 | grep -q '^SIGNOFF PASS'
}

passed() {
  [ "$(cut -d' ' -f1 "$log_dir/$1.status" 2>/dev/null)" = pass ]
}

# LEVELS
# The partition signs off before the top's flow starts. Sign-off sets a
# mutant aside only when its analysis ends within a processor-time limit,
# and the top's detailed route beside it has pushed an analysis past that
# limit. The top's LVS also takes the partition as clean only once the
# partition has signed off.
step plane_flow make plane-final
if passed plane_flow; then
  step antenna_gds_plane make antenna-gds-plane &
  plane_antenna=$!
  step signoff_plane signoff_run rawenc_plane
  step top_flow make top-final
  wait "$plane_antenna"
else
  echo "fail 0" >"$log_dir/signoff_plane.status"
  echo "fail 0" >"$log_dir/antenna_gds_plane.status"
  echo "fail 0" >"$log_dir/top_flow.status"
fi
if passed top_flow; then
  step signoff_top signoff_run rawenc_top &
  step antenna_gds_top make antenna-gds-top &
else
  echo "fail 0" >"$log_dir/signoff_top.status"
  echo "fail 0" >"$log_dir/antenna_gds_top.status"
fi

# OWN CHECKS ON THE NETLISTS
# These read only the final databases and netlists, so they run beside the
# top's sign-off.
step scan_shift_plane make scan-shift-plane
step scan_shift_top make scan-shift-top
step mbist_netlist make mbist-netlist
step four_state_rtl make four-state-rtl
step four_state_netlist make four-state-netlist
wait

# OWN CHECKS ON THE SIGN-OFF
step flat_timing make flat-timing
step clock_slew make clock-slew
step ir_em make ir-em
step clock_trunk make clock-trunk
step utilization make utilization

# TALLY
failed=0
for status in "$log_dir"/*.status; do
  name=$(basename "$status" .status)
  read -r result seconds <"$status"
  if [ "$result" = pass ]; then
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s), see $log_dir/$name.log"
  fi
done
[ "$failed" -eq 0 ]
