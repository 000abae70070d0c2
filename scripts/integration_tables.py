#!/usr/bin/env python3
# Integration tables from a build

import argparse
import collections
import csv
import hashlib
import json
import math
import pathlib
import re
import subprocess
import sys
import tomllib

TOP = "l2trk"
BANK = "l2trk_bank"
CLOCKS = ("clk_core", "clk_smp", "clk_ring")
CORNERS = ("slow", "fast")
PREFIX = "integration_tables"


class Failure(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty {path}")
    return path


def read_text(path):
    try:
        return need(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or math.isnan(value):
        raise Failure(f"{path} has no figure {name}")
    return float(value)


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def span(low, high, digits=2):
    if abs(high - low) < 10 ** -digits / 2:
        return number(low, digits)
    return f"{number(low, digits)} to {number(high, digits)}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


# Check the build against its commit and run

def check_origin(repository, build, commit, run):
    git = ["git", "-C", str(repository)]
    try:
        full = subprocess.run(git + ["rev-parse", "--verify", f"{commit}^{{commit}}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except subprocess.CalledProcessError:
        raise Failure(f"commit {commit} is not in {repository}")
    runs = read_text(repository / "runs" / "runs.rst")
    if not re.search(rf"\* - {re.escape(run)}\n\s+- {re.escape(commit[:7])}", runs):
        raise Failure(f"runs/runs.rst has no run {run} at commit {commit[:7]}")
    checked = 0
    for level in (BANK, TOP):
        path = build / "signoff" / level / "report.json"
        report = read_json(path)
        for name, digest in sorted(report.get("inputs", {}).items()):
            if not name.startswith(("rtl/", "tb/", "constraints/", "designs/")):
                continue
            shown = subprocess.run(git + ["show", f"{full}:{name}"], capture_output=True)
            if shown.returncode != 0:
                raise Failure(f"{name}, an input of {path}, is not in commit {commit}")
            if hashlib.sha256(shown.stdout).hexdigest() != digest:
                raise Failure(f"{name} of commit {commit} is not the one that {path} was made from")
            checked += 1
    if checked == 0:
        raise Failure("the sign-off reports list no committed inputs to compare")

    # The timer reads the working tree's constraints, so they must be the build's
    constraints = f"constraints/{TOP}.sdc"
    digest = read_json(build / "signoff" / TOP / "report.json").get("inputs", {}).get(constraints)
    if hashlib.sha256((repository / constraints).read_bytes()).hexdigest() != digest:
        raise Failure(f"{constraints} differs from the one that the build was signed off with")
    say(f"build {build} matches commit {commit[:7]} in {checked} committed inputs")
    return full


# Layout reading

def parse_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    scale = float(units.group(1))
    outline = [(float(x) / scale, float(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no pins")
    for block in re.split(r"\n(?=    - )", section.group(1)):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", block)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"DIRECTION (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not place or not shapes:
            raise Failure(f"{path}: pin {name} is not placed")
        if place.group(3) != "N":
            raise Failure(f"{path}: pin {name} is turned ({place.group(3)}), which this script does not read")
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "inout",
            "special": "+ SPECIAL" in block,
            "x": x,
            "y": y,
            "shapes": [(layer, x + float(a) / scale, y + float(b) / scale, x + float(c) / scale, y + float(d) / scale)
                       for layer, a, b, c, d in shapes],
        }

    components = []
    for name, master, x, y, orient in re.findall(
            r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master == BANK:
            components.append((name, float(x) / scale, float(y) / scale, orient))

    supply = collections.defaultdict(lambda: collections.defaultdict(
        lambda: {"widths": set(), "length": 0.0, "shapes": set()}))
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise Failure(f"{path} has no supply nets")
    for block in re.split(r"\n(?=    - )", special.group(1)):
        net = re.match(r"\s*- (\S+)", block)
        if not net:
            continue
        for layer, width, shape, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                block):
            # Skip the patches that fill spacing gaps, which carry no current along the grid
            if int(width) == 0 or shape == "DRCFILL":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            entry = supply[net.group(1)][layer]
            entry["widths"].add(int(width) / scale)
            entry["shapes"].add({"FOLLOWPIN": "rails", "STRIPE": "straps", "RING": "ring"}.get(shape, shape.lower()))
            entry["length"] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
    signal_layers = set(re.findall(r"^\s+\+ ROUTED (\S+)|^\s+NEW (\S+)", text[text.find("\nNETS "):], re.M))
    signal_layers = {layer for pair in signal_layers for layer in pair if layer}
    return {"outline": outline, "pins": pins, "banks": components, "supply": supply, "signal_layers": signal_layers}


def lef_size(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.M | re.S)
    size = body and re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1))
    if not size:
        raise Failure(f"{path} has no size for {macro}")
    layers = set()
    for pin in ("VDD", "VSS"):
        block = re.search(rf"PIN {pin}\n(.*?)END {pin}", body.group(1), re.S)
        if not block:
            raise Failure(f"{path} has no {pin} pin")
        layers |= set(re.findall(r"LAYER (\S+) ;", block.group(1)))
    return float(size.group(1)), float(size.group(2)), layers


# Edges of the outline

def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch's west edge"
        elif y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch's north edge"
        else:
            raise Failure("the die outline has an edge that is neither horizontal nor vertical")
        edges.append((name, x0, y0, x1, y1))
    return edges


def nearest_edge(edges, x, y, limit=5.0):
    best = None
    for name, x0, y0, x1, y1 in edges:
        if x0 == x1:
            distance = abs(x - x0) + max(0.0, min(y0, y1) - y, y - max(y0, y1))
        else:
            distance = abs(y - y0) + max(0.0, min(x0, x1) - x, x - max(x0, x1))
        if best is None or distance < best[0]:
            best = (distance, name)
    if best[0] > limit:
        raise Failure(f"({x}, {y}) lies {best[0]:.2f} um inside the outline, on no edge")
    return best[1]


def outline_lines(layout, run):
    outline = layout["outline"]
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))) / 2
    box = (xs[-1] - xs[0]) * (ys[-1] - ys[0])
    rows = [["bounding box", f"{number(xs[0])} to {number(xs[-1])}", f"{number(ys[0])} to {number(ys[-1])}",
             number(box / 1e6, 3)]]
    if len(outline) == 6:
        inner = [point for point in outline if point[0] not in (xs[0], xs[-1]) and point[1] not in (ys[0], ys[-1])]
        corner = [point for point in [(xs[0], ys[0]), (xs[0], ys[-1]), (xs[-1], ys[0]), (xs[-1], ys[-1])]
                  if point not in outline]
        if len(corner) != 1 or len(inner) != 1:
            raise Failure("the die outline is no L with one notch")
        (cx, cy), (ix, iy) = corner[0], inner[0]
        rows.append(["notch", f"{number(min(cx, ix))} to {number(max(cx, ix))}",
                     f"{number(min(cy, iy))} to {number(max(cy, iy))}", number((box - area) / 1e6, 3)])
    elif len(outline) != 4:
        raise Failure("the die outline is neither a rectangle nor an L")
    rows.append(["block", "bounding box less the notch", "", number(area / 1e6, 3)])
    return table(["Region", "x (um)", "y (um)", "Area (mm2)"], rows) + ["", f"From the routed top of run {run}."]


# Pin table

def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_lines(layout, run):
    edges = edges_of(layout["outline"])
    order = ["west", "north", "east", "notch's north edge", "notch's west edge", "south"]
    groups = collections.defaultdict(list)
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        shapes = pin["shapes"]
        x = sum((s[1] + s[3]) / 2 for s in shapes) / len(shapes)
        y = sum((s[2] + s[4]) / 2 for s in shapes) / len(shapes)
        edge = nearest_edge(edges, x, y)
        bus, bit = bus_of(name)
        groups[(edge, bus)].append((bit, pin["direction"], {s[0] for s in shapes}, x, y,
                                    {(round(s[3] - s[1], 3), round(s[4] - s[2], 3)) for s in shapes}))
    if not groups:
        raise Failure("the routed top has no signal pins")
    rows = []
    count = 0
    for (edge, bus), members in sorted(groups.items(), key=lambda item: (
            order.index(item[0][0]), min(m[4] if item[0][0] in ("west", "east", "notch's west edge") else m[3]
                                         for m in item[1]))):
        bits = [m[0] for m in members if m[0] is not None]
        label = f"``{bus}[{max(bits)}:{min(bits)}]``" if bits else f"``{bus}``"
        if bits and len(bits) != max(bits) - min(bits) + 1:
            label = f"``{bus}``, {len(bits)} bits"
        directions = sorted({m[1] for m in members})
        layers = sorted(set().union(*(m[2] for m in members)))
        sizes = sorted(set().union(*(m[5] for m in members)))
        rows.append([edge, label, ", ".join(directions), ", ".join(layers),
                     "; ".join(f"{number(w, 2)} x {number(h, 2)}" for w, h in sizes),
                     span(min(m[3] for m in members), max(m[3] for m in members)),
                     span(min(m[4] for m in members), max(m[4] for m in members))])
        count += len(members)
    say(f"{count} signal pins in {len(rows)} groups")
    lines = table(["Edge", "Ports", "Direction", "Layer", "Pin, x by y (um)", "x (um)", "y (um)"], rows)
    lines += ["", f"The coordinates are those of the pin centres in the routed top of run {run}, "
              "from the block's southwest corner."]
    return lines, count


# Supply taps and their currents

def committed(repository, commit, name):
    shown = subprocess.run(["git", "-C", str(repository), "show", f"{commit}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise Failure(f"{name} is not in commit {commit[:7]}")
    try:
        return tomllib.loads(shown.stdout)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{name} of commit {commit[:7]}: {error}")


def read_taps(repository, commit):
    # Take the taps that the build's own sign-off used
    config = f"signoff/{TOP}.toml"
    settings = committed(repository, commit, config)
    includes = settings.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    sources = {}
    for name in includes:
        for net, points in committed(repository, commit, name).get("power", {}).get("sources", {}).items():
            sources[net] = (name, points)
    for net, points in settings.get("power", {}).get("sources", {}).items():
        sources[net] = (config, points)
    if set(sources) != {"VDD", "VSS"}:
        raise Failure(f"the top's sign-off names sources for {sorted(sources)}, not VDD and VSS")
    return sources


def read_currents(path):
    nodes = collections.defaultdict(list)
    expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    try:
        with need(path).open(newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != expected:
                raise Failure(f"{path} does not have the columns of a current file")
            for row in rows:
                first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                current = float(row[6])
                if current < 0 or math.isnan(current):
                    raise Failure(f"{path} has a current of {row[6]}")
                nodes[first].append((second, current))
                nodes[second].append((first, current))
    except (OSError, ValueError, IndexError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not nodes:
        raise Failure(f"{path} has no segments")
    return nodes


def tap_currents(net, points, nodes, banks, bank_layers, bank_amps, total_amps):
    # A bank enters the analysis as one load tied to the centre of each of its
    # supply pins, so its pins are joined inside it. A tap that stands on a
    # bank's pin feeds that bank directly, and the bank passes on what its
    # other pins carry. That share is taken to leave the bank, and the sum
    # over every tap bounds the error of that choice.
    # The solver leaves up to about 2e-11 A on dead-end wires, so a tenth of a
    # microamp in a milliamp block counts as no current.
    quiet = 1e-7 * total_amps
    inside = collections.defaultdict(set)
    for node, links in nodes.items():
        layer, x, y = node
        if layer not in bank_layers:
            continue
        for name, (x0, y0, x1, y1) in banks.items():
            if x0 < x < x1 and y0 < y < y1:
                if any(other[0] != layer for other, _ in links):
                    break
                currents = sorted(current for _, current in links)
                if len(links) > 2:
                    raise Failure(f"{net}: a node over {name} at ({x}, {y}) joins {len(links)} wires")
                if len(links) == 2 and currents[1] - currents[0] <= 1e-3 * currents[1] + quiet:
                    break
                if currents[-1] > quiet:
                    inside[name].add(node)
                break
    for name in banks:
        if not inside[name]:
            raise Failure(f"{net}: no supply pin of {name} carries current")

    taps = []
    fed = {}
    for index, (layer, x, y) in enumerate(points):
        candidates = [node for node in nodes if node[0] == layer]
        if not candidates:
            raise Failure(f"{net}: no node on {layer}")
        start = min(candidates, key=lambda node: math.hypot(node[1] - x, node[2] - y))
        if math.hypot(start[1] - x, start[2] - y) > 20.0:
            raise Failure(f"{net}: the tap at ({x}, {y}) on {layer} meets no wire")

        # Gather the nodes held at the tap's voltage
        cluster = {start}
        queue = [start]
        while queue:
            node = queue.pop()
            for other, current in nodes[node]:
                if current <= quiet and other not in cluster:
                    cluster.add(other)
                    queue.append(other)
        # Dead-end wire carries no current, so it may join the tap's nodes from afar
        for node in cluster:
            if math.hypot(node[1] - x, node[2] - y) > 20.0 and any(
                    other not in cluster and current > quiet for other, current in nodes[node]):
                raise Failure(f"{net}: the tap at ({x}, {y}) holds a wire {node} far from it")

        amps = sum(current for node in cluster for other, current in nodes[node] if other not in cluster)
        for name, pins in inside.items():
            if pins & cluster:
                if name in fed:
                    raise Failure(f"{net}: taps {fed[name] + 1} and {index + 1} both stand on a pin of {name}")
                fed[name] = index
                passed = sum(current for node in pins - cluster for _, current in nodes[node])
                amps += bank_amps + passed
        taps.append(amps)
    excess = sum(taps) - total_amps
    if excess < -1e-3 * total_amps or excess > 1e-2 * total_amps:
        raise Failure(f"{net}: the taps carry {sum(taps) * 1e3:.3f} mA against {total_amps * 1e3:.3f} mA of load")
    return taps, excess, fed


def supply_lines(repository, commit, build, layout, run):
    top_report_path = build / "signoff" / TOP / "report.json"
    bank_report_path = build / "signoff" / BANK / "report.json"
    top_report = read_json(top_report_path)
    bank_report = read_json(bank_report_path)
    top_mw = figure(top_report, "power_mw", top_report_path)
    bank_mw = figure(bank_report, "power_mw", bank_report_path)
    log = read_text(build / "signoff" / TOP / "ir" / "VDD.log")
    volts = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", log, re.M)
    if not volts or float(volts.group(1)) <= 0:
        raise Failure("the top's VDD analysis gives no supply voltage")
    volts = float(volts.group(1))
    drops = {}
    for item in top_report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise Failure(f"{top_report_path} gives no drop for both rails")

    width, height, bank_layers = lef_size(build / BANK / "abstract" / f"{BANK}.lef", BANK)
    banks = {name: (x, y, x + width, y + height) for name, x, y, _ in layout["banks"]}
    if len(banks) != 4:
        raise Failure(f"the routed top places {len(banks)} banks")
    total_amps = top_mw / 1e3 / volts
    bank_amps = bank_mw / 1e3 / volts
    sources = read_taps(repository, commit)
    edges = edges_of(layout["outline"])

    rows = []
    notes = []
    for net in ("VDD", "VSS"):
        source_file, points = sources[net]
        nodes = read_currents(build / "signoff" / TOP / "ir" / f"{net}.current.csv")
        taps, excess, fed = tap_currents(net, points, nodes, banks, bank_layers, bank_amps, total_amps)
        say(f"{net}: {len(taps)} taps carry {sum(taps) * 1e3:.2f} mA of {total_amps * 1e3:.2f} mA")
        for index, ((layer, x, y), amps) in enumerate(zip(points, taps)):
            feeds = [name for name, tap in fed.items() if tap == index]
            rows.append([net, nearest_edge(edges, x, y, 60.0), number(x), number(y), layer,
                         f"``{feeds[0]}``" if feeds else "", number(amps * 1e3), number(amps * 1.25e3)])
        notes.append((net, excess))
    lines = table(["Rail", "Edge", "x (um)", "y (um)", "Layer", "Stands on a pin of", "Workload (mA)",
                   "1.25 x workload (mA)"], rows)
    lines += ["", f"The block draws {number(top_mw, 1)} mW at workload power on the typical corner "
              f"({number(volts, 2)} V), {number(total_amps * 1e3, 1)} mA on each rail, and each bank "
              f"{number(bank_mw, 1)} mW of that. The drop at workload power is {drops['VDD']:.2f}% on VDD "
              f"and {drops['VSS']:.2f}% on VSS, with every tap held at its nominal level (run {run}). "
              "These figures are estimates, because the top's analysis takes each bank as one load "
              "tied to the centres of its supply pins in the bank's abstract. That joins a bank's straps "
              "inside it, so a tap that stands on a bank's pin feeds the whole bank. The bank's own grid "
              "joins them through more resistance, so in the real block those taps carry less and the "
              "others more."]
    lines += ["", "Each figure sums the current that leaves the tap in the top's analysis, with the "
              "current of a bank fed directly, and the taps of each rail add up to the block's current "
              + " and ".join(f"within {number(excess * 1e3, 2)} mA on {net}" for net, excess in notes) + "."]
    say(f"workload {top_mw:.1f} mW, bank {bank_mw:.1f} mW, {volts} V")
    return lines, top_report, top_report_path, source_file


def grid_lines(layout, top_report, top_report_path, run):
    rows = []
    layers = sorted({layer for net in ("VDD", "VSS") for layer in layout["supply"].get(net, {})},
                    key=lambda name: ("Top" in name, name))
    if not layers:
        raise Failure("the routed top has no supply wires")
    for layer in layers:
        shapes = set().union(*(layout["supply"][net][layer]["shapes"] for net in ("VDD", "VSS")
                               if layer in layout["supply"][net]))
        cells = [layer, ", ".join(sorted(shapes))]
        for net in ("VDD", "VSS"):
            entry = layout["supply"][net].get(layer)
            if entry is None:
                cells += ["", ""]
            else:
                cells += [", ".join(number(w) for w in sorted(entry["widths"])), number(entry["length"] / 1e3, 1)]
        rows.append(cells)
    upper = figure(top_report, "wire_length_TopMetal2_um", top_report_path)
    if "TopMetal2" in layers or "TopMetal2" in layout["signal_layers"] or upper > 0:
        raise Failure("the routed top has wires on TopMetal2")
    lines = table(["Layer", "Use", "VDD widths (um)", "VDD length (mm)", "VSS widths (um)", "VSS length (mm)"], rows)
    pins = []
    for net in ("VDD", "VSS"):
        pin = layout["pins"].get(net)
        if not pin:
            raise Failure(f"the routed top has no {net} pin")
        pins.append(f"{len(pin['shapes'])} shapes on {', '.join(sorted({s[0] for s in pin['shapes']}))} for {net}")
    lines += ["", f"In the abstract each rail is one pin with many shapes on the top's straps, "
              f"{' and '.join(pins)}. No wire of the block, signal or supply, lies on TopMetal2 (run {run})."]
    return lines


# Clock figures from the timer

def read_figures(folder, build):
    figures = {}
    newest_input = max(need(path).stat().st_mtime for path in [
        build / TOP / "final.v", build / BANK / "final.v",
        *[build / level / "flat" / f"{corner}.spef" for level in (TOP, BANK) for corner in CORNERS]])
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = need(folder / f"{mode}_{corner}.tsv")
            if path.stat().st_mtime < newest_input:
                raise Failure(f"{path} is older than the build that it should describe")
            for line in read_text(path).splitlines():
                fields = line.split("\t")
                if fields[0] == "insertion" and len(fields) == 6:
                    figures[("insertion", fields[1], corner)] = (int(fields[2]), *map(float, fields[3:]))
                elif fields[0] == "between" and len(fields) == 7:
                    setup_all, setup_scan, hold_all, hold_scan = (
                        None if value == "none" else float(value) for value in fields[3:])
                    figures[("between", fields[1], fields[2], corner)] = (setup_scan, hold_scan)
                    figures[("crossing", fields[1], fields[2], corner)] = (setup_all, hold_all)
    for clock in CLOCKS:
        for corner in CORNERS:
            if ("insertion", clock, corner) not in figures:
                raise Failure(f"no insertion delay of {clock} at the {corner} corner in {folder}")
    return figures


def clock_lines(figures, top_report, top_report_path, run):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks, early, late, mean = figures[("insertion", clock, corner)]
            library = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}[corner]
            reference = figure(top_report, f"clock_arrival_{clock}_func_{library}_ns", top_report_path)
            rows.append([f"``{clock}``", corner, f"{sinks:,}", f"{early:.3f}", f"{late:.3f}", f"{mean:.3f}",
                         f"{reference:.3f}"])
    insertion = table(["Port", "Corner", "Sinks", "Earliest (ns)", "Latest (ns)", "Mean (ns)",
                       "Port registers, mean (ns)"], rows)
    insertion += ["", f"The first five columns are from run {run}'s layout, timed flat with both levels' netlists "
                  "and extracted wires. The last is the sign-off's mean arrival at the port registers, which the "
                  "port budgets count from, taken with the banks by their timing views, and it is an estimate."]
    window = []
    rows = []
    crossing = []
    margins = []
    for other in CLOCKS[1:]:
        late_limit, early_limit = [], []
        for corner in CORNERS:
            forward = figures.get(("between", "clk_core", other, corner))
            backward = figures.get(("between", other, "clk_core", corner))
            if forward is None or backward is None:
                raise Failure(f"no shift slack between clk_core and {other} at the {corner} corner")
            late_limit += [value for value in (forward[1], backward[0]) if value is not None]
            early_limit += [value for value in (backward[1], forward[0]) if value is not None]
            crossing += [value for key in (("crossing", "clk_core", other, corner), ("crossing", other, "clk_core", corner))
                         for value in figures[key] if value is not None]
        later = min(late_limit) if late_limit else None
        earlier = min(early_limit) if early_limit else None
        margins += [value for value in (later, earlier) if value is not None]
        rows.append([f"``{other}``", "no path" if later is None else f"{later:.3f}",
                     "no path" if earlier is None else f"{earlier:.3f}"])
    window += ["Each limit is the worst slack, at either corner, of the scan paths between the two clocks, "
               "into a scan data pin or out of a scan output:", ""]
    window += table(["Port", "Later than ``clk_core`` by at most (ns)", "Earlier than ``clk_core`` by at most (ns)"],
                    rows)
    pairs = [figures.get((kind, a, b, corner)) for kind in ("between", "crossing")
             for a, b in (("clk_smp", "clk_ring"), ("clk_ring", "clk_smp")) for corner in CORNERS]
    if not all(pair is not None and pair == (None, None) for pair in pairs):
        raise Failure("paths run between clk_smp and clk_ring, which the window does not cover")
    if not margins:
        raise Failure("no scan path runs between clk_core and the other clocks in shift")
    window += ["", "No path runs between ``clk_smp`` and ``clk_ring``, so their ports need no relation."]
    if crossing:
        window += ["", f"The ``shift`` constraints also time the functional crossings into and out of ``clk_core`` "
                   f"with the ports in phase, and their worst slack is {min(crossing):.3f} ns. No flop takes its "
                   "functional input in shift, so those paths set no limit on the window."]
    say(f"shift window {min(margins):.3f} ns, insertion of clk_core {figures[('insertion', 'clk_core', 'slow')][1]:.3f} "
        f"to {figures[('insertion', 'clk_core', 'slow')][2]:.3f} ns at slow")
    window += ["", f"These slacks are from run {run}'s layout, timed flat in ``shift`` at both corners."]
    return insertion, window


# Scan chains

def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) >= 6 and fields[4] == "block":
                chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3],
                               "block": fields[5], "bit": int(fields[6])})
            elif len(fields) == 6:
                chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3],
                               "clock": fields[4], "length": int(fields[5])})
            else:
                raise Failure(f"{path}: cannot read '{line}'")
    if not chains:
        raise Failure(f"{path} lists no chains")
    return chains


def scan_lines(build, run):
    top = read_chains(build / TOP / "scan_chains.txt")
    bank = {chain["index"]: chain for chain in read_chains(build / BANK / "scan_chains.txt")}
    rows = []
    lengths = []
    entries = []
    for chain in top:
        if "block" in chain:
            inner = bank.get(chain["bit"])
            if inner is None:
                raise Failure(f"the bank has no chain {chain['bit']}")
            entries.append((chain["index"], f"``{chain['block']}``", inner["clock"], inner["length"]))
        else:
            entries.append((chain["index"], "top", chain["clock"], chain["length"]))
    entries.sort()
    if [entry[0] for entry in entries] != list(range(len(entries))):
        raise Failure("the chains are not numbered 0 and up")
    groups = []
    for entry in entries:
        if groups and groups[-1][-1][1:3] == entry[1:3] and groups[-1][-1][0] == entry[0] - 1:
            groups[-1].append(entry)
        else:
            groups.append([entry])
    for group in groups:
        first, last = group[0][0], group[-1][0]
        lengths += [entry[3] for entry in group]
        low, high = min(entry[3] for entry in group), max(entry[3] for entry in group)
        ports = f"[{last}:{first}]" if last != first else f"[{first}]"
        rows.append([str(first) if first == last else f"{first} to {last}", group[0][1], f"``{group[0][2]}``",
                     f"{low:,}" if low == high else f"{low:,} to {high:,}",
                     f"``scan_in{ports}``, ``scan_out{ports}``"])
    longest = max(lengths)
    say(f"{len(entries)} chains, {sum(lengths):,} flops, longest {longest}")
    lines = table(["Chains", "Level", "Clock", "Flops each", "Ports"], rows)
    lines += ["", f"The chains hold {sum(lengths):,} flops. The longest has {longest:,}, so a load or unload "
              f"takes {longest:,} shift cycles, {number(longest / 20.0, 1)} us at 20 MHz. Every chain holds "
              f"flops of one clock alone, so no chain has a lockup latch (run {run})."]
    return lines


# Memory test

def memory_lines(build, top_report, top_report_path, run):
    units = {
        TOP: [("u_carrier", "carrier snapshot"), ("u_code", "code snapshot"), ("u_fifo", "output FIFO")],
        BANK: [("u_ring", "window ring"), ("u_table", "weight table"), ("u_state", "loop state")],
    }
    found = {}
    for level in (TOP, BANK):
        text = read_text(build / level / "final.v")
        found[level] = re.findall(r"^\s*(RM_IHPSG13_1P_\w+)\s+\\?(\S+)", text, re.M)
    banks = sorted(set(re.findall(rf"^\s*{BANK}\s+\\?(u_bank\d+)", read_text(build / TOP / "final.v"), re.M)))
    if len(banks) != 4:
        raise Failure(f"the top's netlist holds {len(banks)} banks")
    rows = []
    bit = 2
    for level, owner in [(TOP, "top")] + [(BANK, name) for name in banks]:
        for unit, title in units[level]:
            match = [(macro, name) for macro, name in found[level] if re.search(rf"(^|/){unit}\.", name)]
            if len(match) != 1:
                raise Failure(f"{level}'s netlist has {len(match)} SRAMs in {unit}")
            macro, name = match[0]
            path = name if owner == "top" else f"{owner}/{name}"
            rows.append([str(bit), owner if owner == "top" else f"``{owner}``", title, f"``{path}``", f"``{macro}``"])
            bit += 1
    if bit != 17:
        raise Failure(f"{bit - 2} SRAMs where BIST_STATUS has 15 fail bits")
    cycles = figure(top_report, "bench_bist_cycles", top_report_path)
    period = figure(top_report, "period_clk_core_ns", top_report_path)
    lines = table(["``BIST_STATUS`` bit", "Level", "SRAM", "Instance", "Macro"], rows)
    lines += ["", f"From the write of ``CTRL.BIST_START`` to the read that shows done, the march took "
              f"{int(cycles):,} core cycles in the testbench, {number(cycles * period / 1e3, 1)} us at "
              f"{number(1e3 / period, 0)} MHz (run {run}). The testbench reads ``BIST_STATUS`` over the ring "
              "every 40 ``clk_ring`` cycles (2 us), so the figure includes up to one such interval after the march ends."]
    say(f"memory test {int(cycles)} cycles, {cycles * period / 1e3:.1f} us")
    return lines


# Assemble the include file

def section(name, lines):
    return [f".. {name}-start", ""] + lines + ["", f".. {name}-end", ""]


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from a build.")
    parser.add_argument("--build", default="build", help="build folder with both levels and their sign-off")
    parser.add_argument("--figures", help="folder of the clock figures (default BUILD/integration)")
    parser.add_argument("--commit", required=True, help="commit that the build was made from")
    parser.add_argument("--run", required=True, help="run number of the build, as in runs/runs.rst")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    options = parser.parse_args()

    repository = pathlib.Path(__file__).resolve().parent.parent
    build = pathlib.Path(options.build)
    figures_folder = pathlib.Path(options.figures) if options.figures else build / "integration"
    try:
        if not re.fullmatch(r"\d{3}", options.run):
            raise Failure(f"run {options.run} is no three-digit run number")
        commit = check_origin(repository, build, options.commit, options.run)
        say(f"reading {build / TOP / 'final.def'}")
        layout = parse_def(build / TOP / "final.def")
        pins, count = pin_lines(layout, options.run)
        supply, top_report, top_report_path, source_file = supply_lines(repository, commit, build, layout, options.run)
        grid = grid_lines(layout, top_report, top_report_path, options.run)
        say(f"reading clock figures in {figures_folder}")
        insertion, window = clock_lines(read_figures(figures_folder, build), top_report, top_report_path,
                                           options.run)
        scan = scan_lines(build, options.run)
        memory = memory_lines(build, top_report, top_report_path, options.run)
        outline = outline_lines(layout, options.run)
    except Failure as error:
        say(f"FAIL {error}")
        return 1

    lines = [f".. Generated by scripts/integration_tables.py from the build of commit {commit[:7]} "
             f"(run {options.run}). Do not edit; run make integration-tables.", ""]
    lines += section("outline", outline)
    lines += section("pins", pins)
    lines += section("taps", supply)
    lines += section("grid", grid)
    lines += section("insertion", insertion)
    lines += section("window", window)
    lines += section("scan", scan)
    lines += section("memory", memory)
    out = pathlib.Path(options.out)
    out.write_text("\n".join(lines).rstrip("\n") + "\n")
    say(f"PASS wrote {out} from {build}, commit {commit[:7]}, run {options.run}, {count} pins, taps from {source_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
