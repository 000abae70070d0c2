#!/usr/bin/env python3
# Worst supply drop of each level

import argparse
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "vdd_pct", "vss_pct"]
BANK_INSTANCE = re.compile(r"^u_bank\d+/")


def fail(message):
    print(f"drop_table: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drops", required=True, help="flat drop map, one row a cell")
    parser.add_argument("--run", required=True, help="number of the run whose build gave the map")
    parser.add_argument("--runs", default="runs", help="folder of the run records")
    parser.add_argument("--bank", default="l2trk_bank")
    parser.add_argument("--top", default="l2trk")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Name the run by its record
    if not re.fullmatch(r"\d{3}", options.run):
        fail(f"run {options.run!r} is not a three-digit run number")
    records = sorted(Path(options.runs).glob(f"{options.run}_*.rst"))
    if len(records) != 1:
        fail(f"run {options.run} has {len(records)} records in {options.runs}, not one")

    # Read the map, both rails added as the timing with the drop adds them
    path = Path(options.drops)
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {options.bank: (0.0, None), options.top: (0.0, None)}
    cells = {options.bank: 0, options.top: 0}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 3:
                    raise ValueError
                vdd, vss = float(words[1]), float(words[2])
                if vdd < 0 or vss < 0:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:100]}")
            level = options.bank if BANK_INSTANCE.match(words[0]) else options.top
            cells[level] += 1
            if vdd + vss > worst[level][0]:
                worst[level] = (vdd + vss, words[0])
    for level, count in cells.items():
        if count == 0:
            fail(f"{path} has no cell of {level}")
        print(f"drop_table: {level}: worst {worst[level][0]:.3f} % of the supply at {worst[level][1]}, {count} cells")

    # Write the table
    lines = [
        "# Worst static drop of each level's cells, both rails, in % of the supply, rounded up",
        f"# Written by scripts/drop_table.py from the drop map of run {options.run} ({records[0].name}).",
        f"# Run make drop-table DROP_RUN=NNN on a build of a later run to renew it.",
        "level\tworst_pct\tcells\trun",
    ]
    # Round up, so that the repairs never aim under the map
    for level in (options.bank, options.top):
        figure = math.ceil(worst[level][0] * 1000.0) / 1000.0
        lines.append(f"{level}\t{figure:.3f}\t{cells[level]}\t{options.run}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"drop_table: PASS wrote {options.out} from run {options.run}")


if __name__ == "__main__":
    main()
