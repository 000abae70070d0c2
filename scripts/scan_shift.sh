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
work=${WORK:-/var/cache/l2trk/scratch/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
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

# Give the flops' outputs 10 ps in a copy of the cell models. With zero delay
# everywhere, a flop behind more clock buffers than the flop feeding it can
# sample the new value in some simulators and lose a bit of the chain.
echo "scan_shift: cell models with a delay on Q"
awk '
  /^module / { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
  sequential && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.01 (") }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v" || fail "cannot copy the cell models"
grep -q 'buf #0.01 (Q' "$work/cells.v" || fail "no flop output found in the cell models"

# list the sources
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$work/cells.v"
  for memory in core_behavioral_bm_bist 256x64_c2_bm_bist 256x16_c2_bm_bist 64x64_c2_bm_bist 256x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$memory.v"
  done
  echo "$bank_netlist"
  echo "$top_netlist"
  echo tb/scan_shift_tb.sv
} > "$work/files.f"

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
