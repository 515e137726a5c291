#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# signoff prints its verdict last; PARTIAL is the best an --only run can give
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -qE 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

STEPS=${CI_STEPS:-model function_plane function_top flow_plane floorplan_plane early_plane synth_top early_top}

for name in $STEPS; do
  case $name in
    model)           step model python3 model/selftest.py ;;
    function_plane)  step function_plane verdict build/ci/function_plane.out make function-plane ;;
    function_top)    step function_top verdict build/ci/function_top.out make function-top ;;
    flow_plane)      step flow_plane make plane-gp ;;
    floorplan_plane) step floorplan_plane make check-floorplan-plane ;;
    early_plane)     step early_plane verdict build/ci/early_plane.out make early-plane ;;
    synth_top)       step synth_top make top-synth ;;
    early_top)       step early_top verdict build/ci/early_top.out make early-top ;;
    *)               echo "unknown step $name"; failed=$((failed + 1)) ;;
  esac
done

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
