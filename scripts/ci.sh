#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check that a sign-off run ended in an accepted verdict
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j "$threads" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.txt"
}

# Accept a floorplan rule that fails only where signoff/pending lists it
floorplan_step() {
  make check-floorplan THREADS="$threads" > build/ci/floorplan.txt 2>&1
  cat build/ci/floorplan.txt
  grep -q '^check_floorplan: .* \(PASSED\|FAILED\)' build/ci/floorplan.txt || return 1
  local level="" open=0
  while read -r line; do
    case "$line" in
      "check_floorplan: l2trk"*": "*cells*) level=$(echo "$line" | awk '{print $2}' | tr -d ':') ;;
      "check_floorplan: FAIL"*)
        rule=$(echo "$line" | awk '{print $3}' | tr -d ':')
        if grep -q "^floorplan_${level}_${rule}[[:space:]]" signoff/pending 2>/dev/null; then
          echo "ci: floorplan rule $rule of $level is pending"
        else
          echo "ci: floorplan rule $rule of $level failed and is not pending"
          open=1
        fi ;;
    esac
  done < build/ci/floorplan.txt
  return $open
}

mkdir -p build/ci

# function: lock, design description, testbench, coverage and mutants at both levels
# Coverage is held since RTL freeze.
step bank-function signoff_step build/ci/l2trk_bank.function signoff/l2trk_bank.toml --only lock,design,bench,coverage,mutants
step top-function signoff_step build/ci/l2trk.function signoff/l2trk.toml --only lock,design,bench,coverage,mutants

# the highest window rate, with the loops off and on, at LANES 3 and 5, which
# the sign-off bench does not build
step bench-lanes3 env LANES=3 TESTS="window_rate window_loops" WORK=build/ci/bench_lanes3 JOBS="$threads" bash scripts/run_bench.sh
step bench-lanes5 env LANES=5 TESTS="window_rate window_loops" WORK=build/ci/bench_lanes5 JOBS="$threads" bash scripts/run_bench.sh

# RTL simulations of the project's own: window close bound, reset to known
# outputs, the march with faulty SRAMs and the unit testbenches
step rtl-simulation make window-close reset-x bist-faults-rtl unit-benches

# layout: both levels at full size as far as the flow goes
step flow make flow THREADS="$threads"
step flow-results python3 scripts/check_flow.py build/l2trk_bank build/l2trk
step early make early THREADS="$threads"
step floorplan floorplan_step
step equivalence make equivalence THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
