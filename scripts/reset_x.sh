#!/usr/bin/env bash
# Control outputs after reset from an unknown state
#   RESET_NS=N  length of the reset pulse (default 200)
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-${BUILD:-build}/sim/reset_x}
reset_ns=${RESET_NS:-200}
start=$(date +%s)

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

# list the sources
mkdir -p "$work" || fail "cannot make $work"
message=$(scripts/sim_files.sh "$work/files.f" "" tb/reset_x_tb.sv) || fail "$message"

# simulate
echo "reset_x: simulating the RTL in $work, resets low for $reset_ns ns"
code=0
tools/simulate.sh rtl "$work/files.f" reset_x_tb "$work/sim.log" +reset_ns="$reset_ns" || code=$?
grep '^reset_x: ' "$work/sim.log"
seconds=$(( $(date +%s) - start ))

# judge
if [ "$code" = 0 ] && grep -q '^reset_x: [0-9]* samples, every control output known' "$work/sim.log"; then
  echo "reset_x: PASS control outputs known after a $reset_ns ns reset, $seconds s"
else
  grep -iE 'error|assert' "$work/sim.log" | head -5
  echo "reset_x: FAIL simulator exit $code, $seconds s, log $work/sim.log"
  exit 1
fi
