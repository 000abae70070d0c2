#!/usr/bin/env bash
# Sources of a routed-netlist simulation
#   netlist_sources.sh WORK BANK_NETLIST TOP_NETLIST > FILE_LIST
set -uo pipefail

work=$1
bank_netlist=$2
top_netlist=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "$*" >&2
  exit 1
}

# check the inputs
for file in "$bank_netlist" "$top_netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Give the flops' outputs 10 ps in a copy of the cell models. With zero delay
# everywhere, a flop behind more clock buffers than the flop feeding it can
# sample the new value in some simulators and lose a bit of the chain.
awk '
  /^module / { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
  sequential && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.01 (") }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v" || fail "cannot copy the cell models"
grep -q 'buf #0.01 (Q' "$work/cells.v" || fail "no flop output found in the cell models"

# list the kit's models and the netlists, the bank first
echo "+define+FUNCTIONAL"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "$work/cells.v"
for memory in core_behavioral_bm_bist 256x64_c2_bm_bist 256x16_c2_bm_bist 64x64_c2_bm_bist 256x32_c2_bm_bist; do
  file=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$memory.v
  [ -s "$file" ] || fail "missing $file"
  echo "$file"
done
echo "$bank_netlist"
echo "$top_netlist"
