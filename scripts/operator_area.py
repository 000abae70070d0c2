#!/usr/bin/env python3
# Unit area by operator
#   operator_area.py MODULE [NAME=VALUE...]   a bank unit, with defines such as L2TRK_LANES=5
#   WORK=DIR                                  scratch folder (default build/operator_area/MODULE)
import collections
import json
import os
import re
import subprocess
import sys

if len(sys.argv) < 2:
    sys.exit("usage: operator_area.py MODULE [NAME=VALUE...]")
module = sys.argv[1]
defines = sys.argv[2:]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
work = os.path.abspath(os.environ.get("WORK", f"{root}/build/operator_area/{module}"))
os.makedirs(work, exist_ok=True)
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
library = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
memories = [f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib"
            for size in ("256x64", "256x16", "64x64", "256x32")]

KINDS = {
    "adder": {"$alu", "$macc", "$add", "$sub", "$neg", "$lt", "$le", "$gt", "$ge"},
    "shifter": {"$shl", "$shr", "$sshr", "$sshl", "$shift", "$shiftx"},
    "mux": {"$mux", "$pmux", "$bmux", "$demux"},
}


def yosys(script, log):
    print(f"operator_area: yosys, log {work}/{log}", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{log}", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"operator_area: FAIL yosys exit {result.returncode}, see {work}/{log}")


# Copy the sources without their concurrent assertions, which the reader refuses
sources = []
for name in ("l2trk_pkg.sv", "l2trk_clkgate.sv", "l2trk_bist_collar.sv", "l2trk_sram.sv", f"{module}.sv"):
    if not os.path.isfile(f"{root}/rtl/{name}"):
        sys.exit(f"operator_area: FAIL no rtl/{name}")
    with open(f"{root}/rtl/{name}") as handle:
        text = re.sub(r"assert property.*?;", "", handle.read(), flags=re.S)
    with open(f"{work}/{name}", "w") as handle:
        handle.write(text)
    sources.append(f"{work}/{name}")

# Build the word-level netlist
libraries = " ".join(f"read_liberty -lib {path};" for path in [library] + memories)
define_words = " ".join(f"-D {define}" for define in defines)
yosys(f"{libraries} read_slang {define_words} --top {module} {' '.join(sources)}; hierarchy -top {module}; "
      f"proc; memory; opt -full; wreduce; alumacc; opt; share; opt_clean; write_json {work}/words.json", "words.log")
with open(f"{work}/words.json") as handle:
    netlist = json.load(handle)

# Put each adder and shifter in a module of its own, and the muxes, flops and other logic in one each
groups = {}
for name, cell in netlist["modules"][module]["cells"].items():
    kind = cell["type"]
    width = max([len(bits) for bits in cell["connections"].values()] or [0])
    place = re.sub(r".*/", "", cell.get("attributes", {}).get("src", "").split("|")[0])
    if kind in KINDS["adder"] or kind in KINDS["shifter"]:
        family = "adder" if kind in KINDS["adder"] else "shifter"
        groups[name] = f"{family} {kind[1:]} {width} bits {place or '(merged)'}"
    elif kind in KINDS["mux"]:
        groups[name] = "muxes"
    elif "dff" in kind or "dlatch" in kind:
        groups[name] = "flops"
    elif kind.startswith("$"):
        groups[name] = "other logic"
labels = sorted(set(groups.values()))
module_of = {label: f"group{number}" for number, label in enumerate(labels)}
for name, cell in netlist["modules"][module]["cells"].items():
    if name in groups:
        cell.setdefault("attributes", {})["submod"] = module_of[groups[name]]
with open(f"{work}/groups.json", "w") as handle:
    json.dump(netlist, handle)

# Map every group to the slow library on its own
yosys(f"read_json {work}/groups.json; hierarchy -top {module}; submod; techmap; opt -fast; "
      f"dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN0_ 01 -cell $_DFFE_PP_ 01 -cell $_DFFE_PN0P_ 01; "
      f"dfflibmap -liberty {library}; abc -liberty {library} -D 6450; opt_clean; "
      f"tee -q -o {work}/stat.txt stat -liberty {library}", "map.log")

# Read each group's area
area = {}
with open(f"{work}/stat.txt") as handle:
    for line in handle:
        found = re.search(r"Chip area for module '\\?(\S+)':\s+([\d.]+)", line)
        if found:
            area[found.group(1)] = float(found.group(2))
missing = [label for label in labels if f"{module}_{module_of[label]}" not in area]
if missing:
    sys.exit(f"operator_area: FAIL no area for {', '.join(missing)} in {work}/stat.txt")

rows = sorted(((area[f"{module}_{module_of[label]}"], label) for label in labels), reverse=True)
kinds = collections.Counter()
for value, label in rows:
    kinds[label.split()[0]] += value
print(f"operator_area: {module}{' ' + ' '.join(defines) if defines else ''}, um2 at the slow corner")
for value, label in rows:
    print(f"operator_area: {value:9.0f}  {label}")
print("operator_area: by kind " + ", ".join(f"{kind} {value:.0f}" for kind, value in kinds.most_common())
      + f", total {sum(kinds.values()):.0f}")
