#!/usr/bin/env bash
# Unit testbenches on the RTL in the four-state simulator
#   BENCHES="bank loop"  benches of tb/unit (default: all)
#   TIMEOUT=N            seconds a bench may take (default 300)
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-${BUILD:-build}/unit}
benches=${BENCHES:-$(ls tb/unit/*_tb.sv 2>/dev/null | sed -E 's|^tb/unit/(.*)_tb\.sv$|\1|')}
limit=${TIMEOUT:-300}
start=$(date +%s)

fail() {
  echo "unit_benches: FAIL $*"
  exit 1
}

[ -n "$benches" ] || fail "no benches in tb/unit"
mkdir -p "$work" || fail "cannot make $work"
scripts/rtl_sources.sh > "$work/rtl.f" || fail "cannot list the RTL sources"

# A bench passes when the simulator exits 0, its last verdict is a pass
# (BENCH PASS, or NAME_tb: PASS) and it printed no failure.
failures=()
for bench in $benches; do
  top=${bench}_tb
  [ -s "tb/unit/$top.sv" ] || fail "missing tb/unit/$top.sv"
  { cat "$work/rtl.f"; echo "tb/unit/$top.sv"; } > "$work/$bench.f"
  bench_start=$(date +%s)
  code=0
  timeout "$limit" tools/simulate.sh rtl "$work/$bench.f" "$top" "$work/$bench.log" || code=$?
  verdict=$(grep -E "^(BENCH (PASS|FAIL)|$top: (PASS|FAIL))" "$work/$bench.log" | tail -1)
  failed=$(grep -cE "^(FAIL|BENCH FAIL|$top: FAIL)" "$work/$bench.log")
  checks=$(sed -nE 's/^([0-9]+) passed, 0 failed$/\1 checks/p' "$work/$bench.log" | tail -1)
  problems=()
  [ "$code" = 124 ] && problems+=("time-out after $limit s")
  [ "$code" = 0 ] || [ "$code" = 124 ] || problems+=("simulator exit $code")
  [[ "$verdict" == *PASS ]] || problems+=("${verdict:-no verdict}")
  [ "$failed" = 0 ] || problems+=("$failed failure lines")
  if [ "${#problems[@]}" = 0 ]; then
    echo "unit_benches: $top passed${checks:+, $checks}, $(( $(date +%s) - bench_start )) s"
  else
    echo "unit_benches: $top FAILED: $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'), log $work/$bench.log"
    grep -E "^(FAIL|ERROR)" "$work/$bench.log" | head -5
    failures+=("$top")
  fi
done

seconds=$(( $(date +%s) - start ))
[ "${#failures[@]}" = 0 ] || fail "${#failures[@]} of $(echo $benches | wc -w) benches (${failures[*]}), $seconds s"
echo "unit_benches: PASS $(echo $benches | wc -w) benches, $seconds s"
