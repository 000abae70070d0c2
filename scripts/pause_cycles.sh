#!/usr/bin/env bash
# Pause cycles at the banks' ports on the RTL, in the four-state simulator
#   LANES=N      lanes per bank (default: the package's)
#   TIMEOUT=N    seconds the run may take (default 600)
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${LANES:-}
work=${WORK:-${BUILD:-build}/sim/pause${lanes:+_$lanes}}
log=$work/pause.log

fail() {
  echo "pause_cycles: FAIL $*"
  exit 1
}

# list the sources with the monitor
mkdir -p "$work" || fail "cannot make $work"
message=$(scripts/sim_files.sh "$work/files.f" "$lanes" tb/l2trk_model.sv tb/l2trk_tb.sv tb/pause_monitor.sv) || fail "$message"

# run the bench's pause test with the monitor bound into the top
echo "pause_cycles: test pause${lanes:+ at $lanes lanes}, bist_en, FIFO reads, aiding and output against each BIST_PAUSE write"
start=$(date +%s)
code=0
timeout "${TIMEOUT:-600}" tools/simulate.sh rtl "$work/files.f" l2trk_tb "$log" +test=pause +period_ns=6.45 || code=$?
[ "$code" = 124 ] && fail "time-out after ${TIMEOUT:-600} s, log $log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
summary=$(grep -E '^pause_monitor: [0-9]+ pauses' "$log" | tail -1)
[ -n "$summary" ] && echo "$summary"
[ "$code" = 0 ] || { grep -E 'ERROR|[Ee]rror' "$log" | head -5; fail "simulator exit $code, log $log"; }
[ "$verdict" = "BENCH PASS" ] || fail "${verdict:-no verdict}, log $log"

# judge the monitor's figures
read -r pauses faults < <(echo "$summary" | sed -nE 's/^pause_monitor: ([0-9]+) pauses .*, ([0-9]+) faults,.*/\1 \2/p')
[[ "$pauses" =~ ^[0-9]+$ && "$faults" =~ ^[0-9]+$ ]] || fail "no monitor figures in $log"
[ "$pauses" -gt 0 ] || fail "no pause seen at the banks, log $log"
[ "$faults" = 0 ] || fail "$faults faults, log $log"
echo "pause_cycles: PASS $pauses pauses, every one as written, $(( $(date +%s) - start )) s"
