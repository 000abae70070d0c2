#!/usr/bin/env python3
"""Flat static IR drop across the hierarchy"""
import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

SCALE = 1.25
CELL_LIMIT_PCT = 2.0
CLOCK_LIMIT_PCT = 1.5
RAILS = ("VDD", "VSS")
CLOCK_GATES = ("sg13g2_lgcp_", "sg13g2_slgcp_")
BEYOND_NOMINAL_V = 0.001


class Unusable(Exception):
    pass


def say(text):
    print(f"flat_ir: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    return path


def read_lef(path):
    outputs = {}
    kinds = {}
    master = pin = None
    with open(need(path)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                outputs[master] = set()
            elif words[0] == "CLASS" and master and pin is None:
                kinds[master] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1:2] == ["OUTPUT"]:
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    # Keep logic cells, because fillers, decaps and antenna diodes draw no current
    logic = {master: pins for master, pins in outputs.items() if kinds.get(master) == "CORE"}
    if not logic:
        raise Unusable(f"{path} holds no MACRO of CLASS CORE")
    return logic


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "cells": {}, "clock_pins": []}
    section = None
    statement = []
    net = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Read a component, whose statement may span lines
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise Unusable(f"{path}:{number} cannot be read as a component")
                placement = None
                for index, word in enumerate(statement[:-5]):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        x, y = int(statement[index + 2]), int(statement[index + 3])
                        placement = (x, y, statement[index + 5])
                layout["cells"][plain(statement[1])] = (statement[2], placement)
                statement = []
                continue

            # Read a net's connections, which come before its first property
            if words[0] == "-":
                net = {"pins": [], "use": None, "head": True}
            if net is None:
                raise Unusable(f"{path}:{number} cannot be read as a net")
            for index, word in enumerate(words):
                if word.startswith("+"):
                    net["head"] = False
                    if words[index + 1:index + 2] == ["USE"] and index + 2 < len(words):
                        net["use"] = words[index + 2]
                elif net["head"] and word == "(" and index + 2 < len(words):
                    net["pins"].append((plain(words[index + 1]), words[index + 2]))
            if words[-1] == ";":
                if net["use"] == "CLOCK":
                    layout["clock_pins"] += net["pins"]
                net = None

    if not layout["cells"] or layout["units"] is None or layout["die"] is None:
        raise Unusable(f"{path} has no components, units or die area")
    return layout


# A clock cell is a standard cell whose output pin (by the cell LEF) is on a
# net marked USE CLOCK in the routed DEF, or any lgcp/slgcp clock gate. The
# DEF marks every net of the clock trees, down to the flop pins, as CLOCK.
def clock_cells(layout, outputs):
    cells = set()
    for instance, pin in layout["clock_pins"]:
        master = layout["cells"].get(instance, (None,))[0]
        if pin in outputs.get(master, ()):
            cells.add(instance)
    for instance, (master, _) in layout["cells"].items():
        if master.startswith(CLOCK_GATES):
            cells.add(instance)
    return cells


def check_report(report_path, level, def_path):
    report = json.loads(need(report_path).read_text())
    inputs = report.get("inputs", {})
    keys = [key for key in inputs if key == f"{level}/final.def" or key.endswith(f"/{level}/final.def")]
    if not keys:
        raise Unusable(f"{report_path} names no {level}/final.def among its inputs")
    digest = hashlib.sha256(need(def_path).read_bytes()).hexdigest()
    if digest != inputs[keys[0]]:
        raise Unusable(f"{def_path} is not the layout that {report_path} was run on (sha256 differs)")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Unusable(f"{report_path} has no power_mw figure")
    return power


def read_solver(path):
    text = need(path).read_text()
    match = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    if not match:
        raise Unusable(f"no nominal voltage (::so::volts) in {path}")
    try:
        volts = float(match.group(1))
    except ValueError:
        raise Unusable(f"nominal voltage '{match.group(1)}' in {path} is not a number")
    if volts <= 0:
        raise Unusable(f"nominal voltage {volts} V in {path} is not positive")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise Unusable(f"no power list (::so::watts) in {path}")
    words = re.findall(r'"([^"]*)"', match.group(1))
    try:
        watts = {plain(name): float(value) for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        raise Unusable(f"power list in {path} holds a value that is not a number")
    return volts, watts


def read_voltages(path, rail, nominal):
    drops = {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 6 or header[0] != "Instance" or header[5] != "Voltage":
            raise Unusable(f"{path} does not start with the Instance,...,Voltage header")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != 6:
                raise Unusable(f"{where} cannot be read: {','.join(row)[:120]}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unusable(f"{where} cannot be read: {','.join(row)[:120]}")
            drop = nominal - volts if rail == "VDD" else volts
            if drop < -BEYOND_NOMINAL_V:
                raise Unusable(f"{where} has {row[0]} at {volts} V, beyond the nominal rail")
            name = plain(row[0])
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise Unusable(f"{path} has no rows")
    return drops


def place(point, origin, orient, die):
    x, y = point[0] - die[0], point[1] - die[1]
    width, height = die[2] - die[0], die[3] - die[1]
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]
    return origin[0] + moved[0], origin[1] + moved[1]


class Tally:
    def __init__(self, limit):
        self.limit = limit
        self.count = 0
        self.over = 0
        self.worst = None
        self.level_worst = {}

    def add(self, percent, where):
        self.count += 1
        if percent > self.limit:
            self.over += 1
        if self.worst is None or percent > self.worst[0]:
            self.worst = (percent, where)
        level = where[1]
        if level not in self.level_worst or percent > self.level_worst[level][0]:
            self.level_worst[level] = (percent, where)


def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop at every standard cell of the chip")
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_DIR", "build/signoff"))
    parser.add_argument("--bank", default="l2trk_bank")
    parser.add_argument("--top", default="l2trk")
    parser.add_argument("--bank-def", default=os.environ.get("BANK_DEF"))
    parser.add_argument("--top-def", default=os.environ.get("TOP_DEF"))
    parser.add_argument("--drops", help="write each instance's drop on both rails to this file")
    parser.add_argument("--lef", default=os.environ.get("CELL_LEF", os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")))
    args = parser.parse_args()
    signoff = Path(args.signoff)
    if args.drops and os.path.exists(args.drops):
        os.remove(args.drops)
    defs = {args.bank: args.bank_def or f"build/{args.bank}/final.def",
            args.top: args.top_def or f"build/{args.top}/final.def"}

    # Read the cell LEF
    say(f"sign-off results from {signoff}")
    say(f"reading {args.lef}")
    outputs = read_lef(args.lef)

    # Read each level's layout
    layouts = {}
    power = {}
    for level, def_path in defs.items():
        say(f"reading {def_path}")
        layout = read_def(def_path)
        if layout["design"] != level:
            raise Unusable(f"{def_path} holds design {layout['design']}, not {level}")
        power[level] = check_report(signoff / level / "report.json", level, def_path)
        layout["logic"] = sorted(name for name, (master, _) in layout["cells"].items() if master in outputs)
        layout["clock"] = clock_cells(layout, outputs)
        say(f"{level}: {len(layout['logic'])} logic cells, {len(layout['clock'])} clock cells, "
            f"{power[level]:.2f} mW at workload power")
        layouts[level] = layout
    for level, layout in layouts.items():
        if not layout["logic"]:
            raise Unusable(f"no logic cells found in {defs[level]}")
        if not layout["clock_pins"]:
            raise Unusable(f"{defs[level]} marks no net USE CLOCK")
        if not layout["clock"]:
            raise Unusable(f"no clock cells found in {defs[level]}")

    # Find the bank placements
    top = layouts[args.top]
    bank = layouts[args.bank]
    banks = sorted(name for name, (master, _) in top["cells"].items() if master == args.bank)
    if not banks:
        raise Unusable(f"{defs[args.top]} places no {args.bank}")
    for name in banks:
        if top["cells"][name][1] is None:
            raise Unusable(f"{name} has no placement in {defs[args.top]}")
    say(f"{args.bank} is placed {len(banks)} times ({', '.join(banks)}), all sharing the one bank result")
    say(f"a bank cell sees the top's drop at its bank's supply pins plus the bank's own drop, "
        f"because the bank's run feeds it ideally at those pins and the grid is linear")
    say(f"drops are scaled by {SCALE} from workload power")

    results = {}
    nominal = None
    flat_drops = {}
    for rail in RAILS:
        say(f"{rail}: reading the sign-off results")
        volts = {}
        watts = {}
        for level in defs:
            volts[level], watts[level] = read_solver(signoff / level / "ir" / f"{rail}.tcl")
            if nominal is None:
                nominal = volts[level]
            if volts[level] != nominal:
                raise Unusable(f"{level} {rail} was solved at {volts[level]} V, another run at {nominal} V")
        drops = {level: read_voltages(signoff / level / "ir" / f"{rail}.voltage.csv", rail, nominal)
                 for level in defs}

        # Match rows and cells
        for level, layout in layouts.items():
            csv_path = signoff / level / "ir" / f"{rail}.voltage.csv"
            unknown = sorted(set(drops[level]) - set(layout["cells"]))
            if unknown:
                raise Unusable(f"{csv_path} has {len(unknown)} instances that {defs[level]} lacks ({unknown[0]})")
            missing = [name for name in layout["logic"] if name not in drops[level]]
            if missing:
                raise Unusable(f"{csv_path} has no row for {len(missing)} cells of {defs[level]} ({missing[0]})")

        # Check the top's load on each bank
        bank_watts = sum(watts[args.bank].values())
        for name in banks:
            if name not in drops[args.top]:
                raise Unusable(f"{signoff / args.top / 'ir' / f'{rail}.voltage.csv'} has no row for {name}")
            load = watts[args.top].get(name)
            if load is None or load < bank_watts * 0.999:
                shown = "nothing" if load is None else f"{load * 1e3:.2f} mW"
                raise Unusable(f"the top's {rail} run loads {name} with {shown}, "
                               f"the bank's own run draws {bank_watts * 1e3:.2f} mW")
        pins = {name: drops[args.top][name][0] for name in banks}
        say(f"{rail}: top drop at the bank pins, " +
            ", ".join(f"{name} {pins[name] * 1e3:.3f} mV" for name in banks))
        bank_worst = max(drops[args.bank][name][0] for name in bank["logic"])
        say(f"{rail}: worst drop inside {args.bank} on its own, {bank_worst * 1e3:.3f} mV")

        # Keep every instance's flat drop, memories included, for the timing check
        for name, (drop, _, _) in drops[args.top].items():
            if name not in banks:
                flat_drops.setdefault(name, {})[rail] = SCALE * drop / nominal * 100
        for placement in banks:
            for name, (drop, _, _) in drops[args.bank].items():
                flat_drops.setdefault(f"{placement}/{name}", {})[rail] = SCALE * (pins[placement] + drop) / nominal * 100

        cells = Tally(CELL_LIMIT_PCT)
        clocks = Tally(CLOCK_LIMIT_PCT)

        # Add the top cells
        for name in top["logic"]:
            drop, x, y = drops[args.top][name]
            percent = SCALE * drop / nominal * 100
            where = (name, args.top, x, y, f"{drop * 1e3:.3f} mV in the top")
            cells.add(percent, where)
            if name in top["clock"]:
                clocks.add(percent, where)

        # Add the bank cells of every placement
        # A bank cell's drop is added to the top's drop at that bank's pins. This
        # superposition holds because the grid is linear and the bank's own run
        # feeds its pins at the ideal rail.
        die = [edge / bank["units"] for edge in bank["die"]]
        for placement in banks:
            pin_drop = pins[placement]
            x0, y0, orient = top["cells"][placement][1]
            origin = (x0 / top["units"], y0 / top["units"])
            for name in bank["logic"]:
                drop, x, y = drops[args.bank][name]
                percent = SCALE * (pin_drop + drop) / nominal * 100
                chip_x, chip_y = place((x, y), origin, orient, die)
                where = (f"{placement}/{name}", args.bank, chip_x, chip_y,
                         f"{pin_drop * 1e3:.3f} mV at {placement} pins + {drop * 1e3:.3f} mV in the bank")
                cells.add(percent, where)
                if name in bank["clock"]:
                    clocks.add(percent, where)

        # Bound the bank cells with every bank fed at the top's worst drop
        # The top solves each bank as one load and gives one row for it, which
        # can read lower than the top's grid along the bank's edges.
        top_worst = max(drops[args.top][name][0] for name in top["logic"])
        bank_clock_worst = max(drops[args.bank][name][0] for name in bank["clock"])
        bound = SCALE * (top_worst + bank_worst) / nominal * 100
        clock_bound = SCALE * (top_worst + bank_clock_worst) / nominal * 100
        say(f"{rail}: with every bank fed at the top's worst drop ({top_worst * 1e3:.3f} mV), bank cells would see "
            f"{bound:.3f} % (limit {CELL_LIMIT_PCT} %), clock cells {clock_bound:.3f} % (limit {CLOCK_LIMIT_PCT} %)")

        if len(cells.level_worst) != len(defs) or len(clocks.level_worst) != len(defs):
            raise Unusable(f"{rail} gave no result")
        for label, tally in (("cell", cells), ("clock cell", clocks)):
            for level in defs:
                percent, (name, _, x, y, parts) = tally.level_worst[level]
                say(f"{rail}: worst {label} in {level} {percent:.3f} % ({percent * nominal * 10:.2f} mV) "
                    f"at {name} ({x:.1f}, {y:.1f} um), {SCALE} x ({parts})")
            percent, (name, level, _, _, _) = tally.worst
            say(f"{rail}: worst {label} {percent:.3f} % at {name} in {level}, limit {tally.limit} %")
        say(f"{rail}: {cells.over} of {cells.count} cells over {CELL_LIMIT_PCT} %, "
            f"{clocks.over} of {clocks.count} clock cells over {CLOCK_LIMIT_PCT} %")
        results[rail] = (cells, clocks, bound, clock_bound)

    # Write the drops
    if args.drops:
        partial = [name for name, rails in flat_drops.items() if len(rails) != len(RAILS)]
        if partial:
            raise Unusable(f"{len(partial)} instances have a drop on one rail only ({partial[0]})")
        with open(args.drops, "w") as handle:
            handle.write("instance\tvdd_pct\tvss_pct\n")
            for name in sorted(flat_drops):
                handle.write(f"{name}\t{flat_drops[name]['VDD']:.5f}\t{flat_drops[name]['VSS']:.5f}\n")
        say(f"wrote the drops of {len(flat_drops)} instances at {SCALE} x workload power to {args.drops}")

    # Report the verdict
    figures = ", ".join(f"{rail} {cells.worst[0]:.3f} % (clock {clocks.worst[0]:.3f} %, "
                        f"bound {bound:.3f} % and {clock_bound:.3f} %)"
                        for rail, (cells, clocks, bound, clock_bound) in results.items())
    breaches = []
    for rail, (cells, clocks, bound, clock_bound) in results.items():
        if cells.over:
            breaches.append(f"{cells.over} {rail} cells over {CELL_LIMIT_PCT} %")
        if clocks.over:
            breaches.append(f"{clocks.over} {rail} clock cells over {CLOCK_LIMIT_PCT} %")
        if bound > CELL_LIMIT_PCT:
            breaches.append(f"the {rail} bound with every bank at the top's worst drop over {CELL_LIMIT_PCT} %")
        if clock_bound > CLOCK_LIMIT_PCT:
            breaches.append(f"the {rail} clock bound with every bank at the top's worst drop "
                            f"over {CLOCK_LIMIT_PCT} %")
    if breaches:
        say(f"FAIL at {SCALE} x workload power, {figures}, with {' and '.join(breaches)}")
        return 1
    say(f"PASS at {SCALE} x workload power, {figures}, "
        f"limits {CELL_LIMIT_PCT} % and {CLOCK_LIMIT_PCT} % at clock cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
