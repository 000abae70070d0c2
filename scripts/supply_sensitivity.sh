#!/usr/bin/env bash
# Supply sensitivity of the worst paths at both corners
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${OUT:-build/ir_timing/sensitivity}
threads=${THREADS:-2}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
mkdir -p "$out"

# Time the worst paths with one library, or the listed ones with another
paths() {
  local level=$1 corner=$2 library=$3 list=${4:-}
  env IR_STEP=paths IR_LEVEL=$level SIGNOFF_MODE=func CORNER=$corner BUILD=$build IR_TIMING_DIR=$out \
    IR_CELL_LIBRARY=$cells/sg13g2_stdcell_$library.lib ${list:+IR_PATH_LIST=$list} THREADS=$threads \
    sta -no_init -exit scripts/ir_timing.tcl > "$out/${level}_${corner}_$library.log" 2>&1 \
    || { tail -5 "$out/${level}_${corner}_$library.log"; echo "supply_sensitivity: FAIL $level $corner $library"; exit 1; }
  grep -h '^ir_timing: .*wrote' "$out/${level}_${corner}_$library.log"
}

for corner in slow fast; do
  read -r low high low_volts high_volts <<< "$(
    case $corner in
      slow) echo slow_1p08V_125C slow_1p35V_125C 1.08 1.35 ;;
      fast) echo fast_1p32V_m40C fast_1p65V_m40C 1.32 1.65 ;;
    esac)"

  # Fit the shape of the curve on a simulated cell chain
  python3 scripts/supply_curve.py "$corner" --out "$out/curve" | tee "$out/curve_$corner.txt"
  curve=$(sed -n 's/.*slope over straight line \([0-9.]*\)$/\1/p' "$out/curve_$corner.txt")
  [ -n "$curve" ] || { echo "supply_sensitivity: FAIL no curve factor at $corner"; exit 1; }

  # Compare the same paths in the pair of libraries
  for level in l2trk_bank l2trk flat; do
    paths $level $corner $low
    python3 scripts/supply_sensitivity.py list "$out/paths_${level}_func_${corner}_sg13g2_stdcell_$low.rpt" \
      "$out/${level}_$corner.list"
    paths $level $corner $high "$out/${level}_$corner.list"
    python3 scripts/supply_sensitivity.py compare "$out/paths_${level}_func_${corner}_sg13g2_stdcell_$low.rpt" \
      "$out/paths_${level}_func_${corner}_sg13g2_stdcell_$high.rpt" --volts "$low_volts" "$high_volts" --curve "$curve" \
      > "$out/${level}_$corner.txt"
    echo "supply_sensitivity: $level $corner"
    tail -2 "$out/${level}_$corner.txt"
  done
done
