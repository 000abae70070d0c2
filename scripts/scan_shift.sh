#!/usr/bin/env bash
# Scan shift through the routed top
#   TOP_NETLIST, BANK_NETLIST, TOP_CHAINS, BANK_CHAINS  other inputs than build/'s
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top_netlist=${TOP_NETLIST:-$build/l2trk/final.v}
bank_netlist=${BANK_NETLIST:-$build/l2trk_bank/final.v}
top_chains=${TOP_CHAINS:-$build/l2trk/scan_chains.txt}
bank_chains=${BANK_CHAINS:-$build/l2trk_bank/scan_chains.txt}
work=${WORK:-${BUILD:-build}/sim/scan_shift}
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# check the inputs
for file in "$top_netlist" "$bank_netlist" "$top_chains" "$bank_chains"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# take each top port's chain length from the chain files
echo "scan_shift: chain lengths from $top_chains and $bank_chains"
python3 scripts/scan_shift.py "$top_chains" "$bank_chains" "$top_netlist" "$bank_netlist" > "$work/lengths.txt" \
  || fail "chain files disagree with themselves or the netlists"

# list the sources, with the cell models given a delay on Q
echo "scan_shift: sources in $work/files.f"
scripts/netlist_sources.sh "$work" "$bank_netlist" "$top_netlist" > "$work/files.f" || fail "cannot list the sources"
echo tb/scan_shift_tb.sv >> "$work/files.f"

# simulate
echo "scan_shift: simulating in $work"
code=0
tools/simulate.sh gates "$work/files.f" scan_shift_tb "$work/sim.log" +lengths="$work/lengths.txt" || code=$?
grep -E '^scan_shift: (cycle|chain .* FAIL)' "$work/sim.log"
seconds=$(( $(date +%s) - start ))

# judge
ok=$(grep -c '^scan_shift: chain [0-9]* ok' "$work/sim.log")
if [ "$code" = 0 ] && grep -q '^scan_shift: all 40 chains shift' "$work/sim.log"; then
  echo "scan_shift: PASS 40 chains of $(awk '{print $2}' "$work/lengths.txt" | sort -n | tail -1) flops at most, $ok with their exact lengths, $seconds s"
else
  tail -5 "$work/sim.log"
  echo "scan_shift: FAIL $ok of 40 chains shift with their lengths, simulator exit $code, $seconds s, log $work/sim.log"
  exit 1
fi
