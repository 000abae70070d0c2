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

mkdir -p build/ci

# function: lock, design description, testbench and mutants at both levels
step bank-function signoff_step build/ci/l2trk_bank.function signoff/l2trk_bank.toml --only lock,design,bench,mutants
step top-function signoff_step build/ci/l2trk.function signoff/l2trk.toml --only lock,design,bench,mutants

# layout: both levels at full size as far as the flow goes
step flow make flow THREADS="$threads"
step flow-results python3 scripts/check_flow.py build/l2trk_bank build/l2trk
step early make early THREADS="$threads"
step floorplan make check-floorplan THREADS="$threads"
step equivalence make eqcheck THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
