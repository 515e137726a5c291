#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# signoff prints its verdict last; PARTIAL and OPEN are the best that an
# --only or --early run can give
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -E '^SIGNOFF ' "$log" | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"build/ci/$name.status"
  else
    echo "fail $((SECONDS - start))" >"build/ci/$name.status"
  fi
}

# ORDER
# The partition's mutants run first, on three jobs and with nothing beside
# them. Sign-off sets survivor 24 aside only when its analysis ends within
# an 18 s processor-time limit, and other work on the machine slows that
# analysis past it. The partition's coverage and the rest then run in two
# lanes side by side, each with its own share of the cores.
step function_plane verdict build/ci/function_plane.out make function-plane FUNCTION_CHECKS=lock,design,bench,mutants SIGNOFF_JOBS=3

lane_function_top() {
  step function_top verdict build/ci/function_top.out make function-top SIGNOFF_JOBS=5
  step coverage_plane verdict build/ci/coverage_plane.out make coverage-plane SIGNOFF_JOBS=5
}

lane_flow() {
  step model make model-test
  step flow_plane make plane-gp THREADS=5
  step early_plane verdict build/ci/early_plane.out make early-plane
  step synth_top make top-synth THREADS=5
  step early_top verdict build/ci/early_top.out make early-top
}

lane_function_top &
lane_flow &
wait

# TALLY
passed=0
failed=0
for name in model function_top function_plane coverage_plane flow_plane early_plane synth_top early_top; do
  read -r result seconds <"build/ci/$name.status" 2>/dev/null || result=missing
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds:-?} s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
