#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every test.
#   LANES=N       lanes per bank, 2 to 5 (default: the package's)
#   TESTS="a b"   tests to run (default: all of designs/l2trk.json)
#   SEED=N        random seed
#   RANDOM_START=1  start flops, memories and bench variables from random values
#   WORK=DIR      build and log folder (default under build/sim)
#   JOBS=N        build jobs (default 3)
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${LANES:-}
seed=${SEED:-1}
work=${WORK:-${BUILD:-build}/sim/verilator${lanes:+_$lanes}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# gather sources
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/l2trk.json"))["files"]))')
sources=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
  "${rtl[@]}"
  tb/l2trk_model.sv
  tb/l2trk_tb.sv
)
tests=${TESTS:-$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/l2trk.json"))["bench"]["plusargs"]))')}

# build
echo "building in $work${lanes:+ with $lanes lanes}"
defines=(-DFUNCTIONAL)
[ -n "$lanes" ] && defines+=(-DL2TRK_LANES="$lanes")
verilator --binary --timing -j "${JOBS:-3}" --top-module l2trk_tb -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --assert \
  "${defines[@]}" ${OPT:+-CFLAGS "$OPT"} --Mdir "$work/obj" -o l2trk_tb "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

# run
runtime=()
[ "${RANDOM_START:-0}" = 1 ] && runtime+=(+verilator+rand+reset+2 +verilator+seed+"$seed")
status=0
: > "$work/summary.txt"
for t in $tests; do
  start=$(date +%s.%N)
  code=0
  "$work/obj/l2trk_tb" +test="$t" +seed="$seed" "${runtime[@]}" +period_ns=6.45 > "$work/$t.log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/$t.log" | tail -1 || true)
  # The simulator prints its own summary after the verdict.
  [ "$code" = 0 ] && [ "$verdict" = "BENCH PASS" ] || status=1
  printf "%-14s %6.2f s  %s\n" "$t" "$seconds" "${verdict:-no verdict}" | tee -a "$work/summary.txt"
done
exit $status
