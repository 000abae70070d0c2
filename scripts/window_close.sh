#!/usr/bin/env bash
# Window close to integrator latency on the RTL
#   TESTS="a b"  bench tests (default: those that track with every channel on)
#   BOUND=N      cycles allowed (default: CLOSE_BOUND of the package)
#   TIMEOUT=N    seconds a test may take (default 600)
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-${BUILD:-build}/sim/window}
tests=${TESTS:-windows workload tracking pcode irregular backpressure ring}
start=$(date +%s)

fail() {
  echo "window_close: FAIL $*"
  exit 1
}

# take the bound from the package
bound=${BOUND:-$(sed -nE 's/^ *localparam int CLOSE_BOUND = ([0-9]+);.*/\1/p' rtl/l2trk_pkg.sv)}
[[ "$bound" =~ ^[0-9]+$ ]] || fail "no bound (CLOSE_BOUND in rtl/l2trk_pkg.sv or BOUND=N)"
[ -n "$tests" ] || fail "no tests"

# list the sources
mkdir -p "$work" || fail "cannot make $work"
message=$(scripts/sim_files.sh "$work/files.f" "" tb/l2trk_model.sv tb/l2trk_tb.sv tb/window_close_monitor.sv) || fail "$message"

# Simulate each test with the monitor bound into every bank. A window is
# timed from the cycle in which its lane closes it in stage 0 (close_0) to
# the cycle in which the integrator adds its products (u_integ.add).
limit=${TIMEOUT:-600}
echo "window_close: from the lane's close (close_0) to the integrator's add (u_integ.add), bound $bound cycles"
banks=()
for test in $tests; do
  code=0
  test_start=$(date +%s)
  timeout "$limit" tools/simulate.sh rtl "$work/files.f" l2trk_tb "$work/$test.log" +test="$test" +period_ns=6.45 || code=$?
  [ "$code" = 124 ] && fail "time-out in $test after $limit s, log $work/$test.log"
  [ "$code" = 0 ] || { grep -iE 'error' "$work/$test.log" | head -5; fail "simulator exit $code in $test, log $work/$test.log"; }
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] || fail "${verdict:-no verdict} in $test, log $work/$test.log"

  # one line of figures for each bank
  grep -E '^window_close: bank [^ ]+ windows [0-9]+ worst -?[0-9]+ ' "$work/$test.log" \
    | sed -E "s/^window_close: bank ([^ ]+)\.u_window_close /test $test bank \1 /" > "$work/$test.banks"
  [ "$(grep -c . "$work/$test.banks")" = 4 ] || fail "no figures of four banks in $work/$test.log"
  banks+=("$work/$test.banks")
  awk -v seconds=$(( $(date +%s) - test_start )) '
    { for (k = 1; k < NF; k += 2) figure[$k] = $(k + 1); windows += figure["windows"]; bursts += figure["bursts"]
      if (figure["worst"] > worst) worst = figure["worst"] }
    END { printf "window_close: %-12s %6d windows, %4d full-bank bursts, worst %s, %d s\n", figure["test"], windows, bursts,
                 (windows > 0 ? worst " cycles" : "none"), seconds }
  ' "$work/$test.banks"
done

# sum over tests and banks
IFS='|' read -r windows bursts worst strays crossed pending oldest where spread < <(awk -v OFS='|' '
  {
    for (k = 1; k < NF; k += 2) figure[$k] = $(k + 1)
    windows += figure["windows"]; bursts += figure["bursts"]; strays += figure["strays"]; crossed += figure["crossed"]; pending += figure["pending"]
    if (figure["oldest"] > oldest) oldest = figure["oldest"]
    if (NR == 1 || figure["worst"] > worst) {
      worst = figure["worst"]
      where = sprintf("test %s, %s channel %d, closed in monitor cycle %d", figure["test"], figure["bank"], figure["channel"],
                      figure["cycle"] - figure["worst"])
    }
    for (k = 1; k <= NF; k++) if ($k == "latencies") for (n = k + 1; n <= NF; n++) { split($n, pair, ":"); count[pair[1]] += pair[2] }
  }
  END {
    for (latency = 0; latency <= 64; latency++) if (latency in count) spread = spread (spread == "" ? "" : ",") latency ":" count[latency]
    print windows + 0, bursts + 0, worst + 0, strays + 0, crossed + 0, pending + 0, oldest + 0, where, (spread == "" ? "none" : spread)
  }
' "${banks[@]}")
seconds=$(( $(date +%s) - start ))
[[ "$windows" =~ ^[0-9]+$ && "$bursts" =~ ^[0-9]+$ && "$worst" =~ ^-?[0-9]+$ ]] || fail "unparsed figures in $work"
echo "window_close: windows by latency in cycles $spread"
[ "$windows" = 0 ] || echo "window_close: worst in $where"
[ "$pending" = 0 ] || echo "window_close: $pending windows in flight when a test ended, the oldest closed $oldest cycles before"

# judge
count=$(echo $tests | wc -w)
summary="worst $([ "$windows" = 0 ] && echo none || echo "$worst cycles") from close_0 to u_integ.add (bound $bound), $windows windows and $bursts full-bank bursts in $count test$([ "$count" = 1 ] || echo s), $seconds s"
problems=()
[ "$windows" -gt 0 ] || problems+=("no window measured")
[ "$bursts" -gt 0 ] || problems+=("no sample on which every channel of a bank closes")
[ "$worst" -le "$bound" ] || problems+=("worst $worst cycles over the bound of $bound")
[ "$strays" = 0 ] || problems+=("$strays adds without a close")
[ "$crossed" = 0 ] || problems+=("$crossed adds into the other period's set")
[ "$oldest" -le "$bound" ] || problems+=("a window closed $oldest cycles before the end and never added")
if [ "${#problems[@]}" = 0 ]; then
  echo "window_close: PASS $summary"
else
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'), $summary"
fi
