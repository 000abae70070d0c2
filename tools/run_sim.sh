#!/usr/bin/env bash
# Run the top-level testbench in Poppy, one run per test.
#   LANES=2..5  TESTS="a b"  SEED=N
#   WORK=DIR     file list and log folder (default under build/sim)
#   JOBS=N       build threads (default 3)
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${LANES:-}
seed=${SEED:-1}
work=${WORK:-${BUILD:-build}/sim/poppy${lanes:+_$lanes}}
mkdir -p "$work"

# file list
{
  scripts/rtl_sources.sh "$lanes"
  echo tb/l2trk_model.sv
  echo tb/l2trk_tb.sv
} > "$work/files.f"
tests=${TESTS:-$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/l2trk.json"))["bench"]["plusargs"]))')}

status=0
for t in $tests; do
  start=$(date +%s.%N)
  code=0
  poppy sim -f "$work/files.f" --top l2trk_tb --seed "$seed" --build-threads "${JOBS:-3}" --threads 1 \
    --timescale 1ns/1ps +test="$t" +period_ns=6.45 > "$work/$t.log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "BENCH (PASS|FAIL)" "$work/$t.log" | tail -1 || true)
  # an assertion or \$error in the design fails the run even when the bench passes
  if [ "$code" != 0 ]; then verdict="$verdict, simulator exit $code"; status=1; fi
  [ "$(grep -E 'BENCH (PASS|FAIL)' "$work/$t.log" | tail -1)" = "BENCH PASS" ] || status=1
  printf "%-14s %7.2f s  %s\n" "$t" "$seconds" "${verdict:-no verdict}"
done
exit $status
