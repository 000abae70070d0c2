#!/usr/bin/env bash
# Sources of an RTL simulation
#   rtl_sources.sh [LANES] > FILE_LIST, the testbench's files appended by the caller
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# list the kit's memory models, the clock gate model and the design
echo "+define+FUNCTIONAL"
[ -n "$lanes" ] && echo "+define+L2TRK_LANES=$lanes"
for memory in core_behavioral_bm_bist 256x64_c2_bm_bist 256x16_c2_bm_bist 64x64_c2_bm_bist 256x32_c2_bm_bist; do
  echo "$sram/RM_IHPSG13_1P_$memory.v"
done
echo tb/models/sg13g2_slgcp_1.sv
python3 -c 'import json; print("\n".join(json.load(open("designs/l2trk.json"))["files"]))'
