#!/usr/bin/env bash
# Equivalence of a level's last netlist with the RTL
#
# Usage: equivalence.sh LEVEL SYNTH_NETLIST LAST_NETLIST STAGES WORK "RTL FILES" "LIBERTY FILES" "BLACK BOXES" "CLOCKS" "RESETS" [MODE_INPUT]
# with THREADS and DEFINES (macros as NAME=VALUE) from the environment.
# The RTL against the synthesized netlist, guided by the synthesis stages,
# once for each value of MODE_INPUT if it is given, then the synthesized
# netlist against the last one register by register. Each job runs in WORK,
# a real folder, since the checker refuses paths through a link and inputs
# in its own folder.
set -euo pipefail
level=$1 synthesized=$2 last=$3 stages=$4 work=$5 rtl=$6 libs=$7 boxes=$8 clocks=$9 resets=${10} mode_input=${11:-}
threads=${THREADS:-8}

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

echo "equivalence: writing the reference of $level"
options=()
for box in $boxes; do
  options+=(--blackbox "$box")
done
for define in ${DEFINES:-}; do
  options+=(-D "$define")
done
for lib in $libs; do
  options+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$level" "${options[@]}" --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
cp "$(realpath "$synthesized")" "$work/in/synth.v"
cp "$(realpath "$last")" "$work/in/last.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Take the scan outputs off copies of both netlists for the layout job: the
# synthesized netlist ties them low and the stitched chains drive them, while
# scan_en held at 0 keeps the chains out of every other output and register
echo "equivalence: taking scan_out off the netlists of the layout job"
python3 - "$level" "$work/in/synth.v" "$work/in/synth_unscanned.v" "$work/in/last.v" "$work/in/last_unscanned.v" <<'PYTHON'
import re
import sys

level = sys.argv[1]
for source, target in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    start = re.search(rf"^module \\?{re.escape(level)} ?\(", text, re.M)
    if not start:
        sys.exit(f"equivalence: no module {level} in {source}")
    end = text.index("endmodule", start.start())
    header_end = text.index(");", start.start())
    header = text[start.start():header_end]
    header, count = re.subn(r"\s*\bscan_out,|,\s*\bscan_out\b(?=\s*$)", "", header)
    body, declared = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text[header_end:end])
    if count != 1 or declared != 1:
        sys.exit(f"equivalence: scan_out is not a port of {level} in {source}")
    open(target, "w").write(text[:start.start()] + header + body + text[end:])
PYTHON

# Take the unused spare cells off the last netlist's copy for the layout job
# A spare is unused while its output reaches only scan inputs or other
# unused spares, directly or through buffers. An unused spare flop is
# bypassed in its chain: its loads take its scan input's net.
python3 - "$work/in/last_unscanned.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
cell = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_c\d+_\w+)\s*\((.*?)\);\n", re.M | re.S)
spares = {}
for match in cell.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(3)))
    spares[match.group(2)] = (match, pins)
outputs = {"Y", "X", "Q", "GCLK", "L_LO", "L_HI"}
loads = {}
for match in re.finditer(r"\.(\w+)\(\s*(\S+?)\s*\)", text):
    loads.setdefault(match.group(2), []).append((match.group(1), match.start()))
buffers = {}
for match in re.finditer(r"^\s*(sg13g2_(?:buf|dlygate)\w*)\s+(\S+)\s*\((.*?)\);\n", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(3)))
    buffers[match.start()] = (match.end(), pins)
def owner(position):
    for name, (match, pins) in spares.items():
        if match.start() <= position < match.end():
            return name
    return None
def buffer_at(position):
    for start, (end, pins) in buffers.items():
        if start <= position < end:
            return start, end, pins
    return None
# Whether a net reaches anything beyond scan inputs, unused spares and
# buffers that lead only there
def reaches_function(net, inside, unused, depth=0):
    for load_pin, position in loads.get(net, []):
        if inside[0] <= position < inside[1] or load_pin == "SCD":
            continue
        if owner(position) in unused:
            continue
        buffer = buffer_at(position)
        if buffer is not None and load_pin == "A" and depth < 8 and "X" in buffer[2]:
            if not reaches_function(buffer[2]["X"], buffer[:2], unused, depth + 1):
                continue
        return True
    return False
unused = set(spares)
changed = True
while changed:
    changed = False
    for name in sorted(unused):
        match, pins = spares[name]
        for pin, net in pins.items():
            if pin in outputs and reaches_function(net, (match.start(), match.end()), unused):
                unused.discard(name)
                changed = True
                break
bypass = {}
for name in unused:
    pins = spares[name][1]
    if "SCD" in pins and "Q" in pins:
        bypass[pins["Q"]] = pins["SCD"]
for name in sorted(unused, key=lambda name: -spares[name][0].start()):
    match = spares[name][0]
    text = text[:match.start()] + text[match.end():]
for net, source in bypass.items():
    while source in bypass:
        source = bypass[source]
    spaced = source + " " if source.startswith("\\") else source
    text = re.sub(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)", lambda m: f".{m.group(1)}({spaced})", text)
open(path, "w").write(text)
print(f"equivalence: {len(unused)} unused spare cells of {len(spares)} taken off the layout job, {len(bypass)} flops bypassed")
PYTHON

# The golden's unknowns may take any value where the findings name them
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

list() {
  local first=1
  printf '['
  for word in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
  printf ']'
}
map() {
  local first=1
  printf '{'
  for word in "$@"; do
    [ $first = 1 ] || printf ', '
    printf '%s: 0' "$word"
    first=0
  done
  printf '}'
}

# Write one job: name, golden, candidate, held inputs, then lines of its own
job() {
  local name=$1 golden=$2 candidate=$3 held=$4
  shift 4
  {
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/ref.v.boxes']"
    echo "  - ['in/$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(list $(for lib in $libs; do realpath "$lib"; done))"
    echo "clock: $(list $clocks)"
    echo "constants: {scan_en: 0$held}"
    echo "budget_wall_s: 1200"
    echo "threads: $threads"
    echo "report_json: 'report_$name.json'"
    echo "log_file: 'eqcheck_$name.log'"
    printf '%s\n' "$@"
  } > "$work/job_$name.yaml"
}
# The control rule stays off at a level with several clocks, where glitches
# on clocks and clears go unjudged.
# The rule passes a register with a preset, which synthesis builds as a reset
# flop holding the complement, only where its clear comes from one input or
# one flop. A test multiplexer on the clears breaks that, and while it
# switches it could pulse a clear. Run the RTL job with the mode input held
# at 0 and again at 1, as the modes hold it in the constraints.
options=()
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  options+=("control_rule: off")
fi
rtl_options=("mode: replace" "golden_x: $golden_x" "coarse_cells: true" "hints: ['in/stages']"
  "reset: $(map $resets)" "reset_cycles: 4" "${options[@]}")
if [ -n "$mode_input" ]; then
  job rtl ref.v synth.v ", $mode_input: 0" "${rtl_options[@]}"
  job rtl_test ref.v synth.v ", $mode_input: 1" "${rtl_options[@]}"
  jobs="rtl rtl_test layout"
else
  job rtl ref.v synth.v "" "${rtl_options[@]}"
  jobs="rtl layout"
fi
job layout synth_unscanned.v last_unscanned.v "" "registers: paired" "mode: strict" "${options[@]}"

cd "$work"
for name in $jobs; do
  echo "equivalence: $level, job $name"
  status=0
  eqcheck --config "job_$name.yaml" > "run_$name.log" 2>&1 || status=$?
  grep -h 'Verdict' "run_$name.log" || tail -5 "run_$name.log"
  if [ $status -ne 0 ]; then
    echo "equivalence: $level FAILED in job $name (exit $status), see $work/run_$name.log"
    exit 1
  fi
done
echo "equivalence: $level PASSED"
