#!/usr/bin/env bash
# Equivalence of a level's last netlist with the RTL
#
# Usage: equivalence.sh LEVEL NETLIST STAGES WORK "RTL FILES" "LIBERTY FILES" "BLACK BOXES" "CLOCKS"
# with THREADS and DEFINES (macros as NAME=VALUE) from the environment.
# Writes the reference and the job file into WORK (a real folder, since the
# checker refuses paths through a link) and runs the checker there.
set -euo pipefail
level=$1 netlist=$2 stages=$3 work=$4 rtl=$5 libs=$6 boxes=$7 clocks=$8
threads=${THREADS:-8}

root=$(pwd)
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

echo "equivalence: writing the reference of $level"
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
define_options=()
for define in ${DEFINES:-}; do
  define_options+=(-D "$define")
done
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$(realpath "$lib")")
done
(cd "$root" && gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" "${define_options[@]}" --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl) > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
cp "$(realpath "$netlist")" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# The golden's unknowns are free where the findings name them
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

list() { local first=1; printf '['; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; printf ']'; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(list $(for lib in $libs; do realpath "$lib"; done))"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(list $clocks)"
  echo "hints: ['in/stages']"
  echo "constants: {scan_en: 0}"
  if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "budget_wall_s: 1800"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

echo "equivalence: checking $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: $level FAILED (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: $level PASSED"
