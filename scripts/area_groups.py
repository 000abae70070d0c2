#!/usr/bin/env python3
# Cell area of one unit by register group

import collections
import re
import sys

def fail(message):
    print(f"area_groups: FAIL {message}")
    sys.exit(1)


def read_library(path):
    areas = {}
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            match = re.match(r"\s*direction\s*:\s*\"?output", line)
            if match and cell and pin:
                outputs[cell].add(pin)
    if not areas:
        fail(f"no cell areas in {path}")
    return areas, outputs


def read_module(path, module):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not found:
        fail(f"no module {module} in {path}")
    start = found.start()
    body = text[start:text.index("endmodule", start)]
    cells = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                # split a bus of a memory pin into its bits
                for bit, part in enumerate(net.strip("{}").split(",")):
                    connections[f"{pin}[{bit}]"] = part.strip()
            else:
                connections[pin] = net
        cells.append((master, name, connections))
    if not cells:
        fail(f"no cells in module {module}")
    return cells


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.lstrip("\\").split("$")[0])


def main():
    if len(sys.argv) != 4:
        fail("usage: area_groups.py NETLIST MODULE LIBERTY")
    netlist, module, liberty = sys.argv[1:]
    areas, outputs = read_library(liberty)
    cells = read_module(netlist, module)
    print(f"area_groups: {len(cells)} cells in {module}")

    # index the loads of every net
    loads = collections.defaultdict(list)
    for index, (master, name, connections) in enumerate(cells):
        for pin, net in connections.items():
            if pin not in outputs[master]:
                loads[net].append(index)
    unknown = sorted({master for master, _, _ in cells if master.startswith("sg13g2_") and master not in areas})
    if unknown:
        fail(f"no area for {', '.join(unknown)}")
    is_flop = [re.match(r"sg13g2_s?df", master) is not None for master, _, _ in cells]
    is_macro = [not master.startswith("sg13g2_") for master, _, _ in cells]

    # find the groups and ports that each cell reaches before a flop
    reached = {}

    def next_cells(index):
        master, _, connections = cells[index]
        for pin, net in connections.items():
            if pin in outputs[master]:
                yield net

    def reach(start):
        stack = [start]
        visiting = set()
        while stack:
            index = stack[-1]
            if index in reached:
                stack.pop()
                continue
            visiting.add(index)
            pending = []
            for net in next_cells(index):
                for load in loads[net]:
                    if not is_flop[load] and not is_macro[load] and load not in reached:
                        if load in visiting:
                            fail(f"combinational loop through {cells[load][1]}")
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            ends = set()
            for net in next_cells(index):
                if not loads[net]:
                    ends.add("port " + re.sub(r"\[\d+\]", "", net.lstrip("\\")))
                for load in loads[net]:
                    if is_flop[load]:
                        ends.add(group_of(cells[load][1]))
                    elif is_macro[load]:
                        ends.add("memory " + group_of(cells[load][1]))
                    else:
                        ends |= reached[load]
            reached[index] = ends or {"unloaded"}
            visiting.discard(index)
            stack.pop()

    flop_area = collections.Counter()
    flop_count = collections.Counter()
    cone_area = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if is_macro[index]:
            continue
        if is_flop[index]:
            flop_area[group_of(name)] += areas[master]
            flop_count[group_of(name)] += 1
            continue
        if index not in reached:
            reach(index)
        # A cell that reaches several groups is shared equally among them.
        ends = reached[index]
        for end in ends:
            cone_area[end] += areas[master] / len(ends)

    # report the groups, largest first
    groups = sorted(set(flop_area) | set(cone_area), key=lambda g: -(flop_area[g] + cone_area[g]))
    print(f"{'group':30s} {'flops':>6s} {'flop_um2':>10s} {'logic_um2':>10s} {'total_um2':>10s}")
    for group in groups:
        print(f"{group:30s} {flop_count[group]:6d} {flop_area[group]:10.1f} {cone_area[group]:10.1f} "
              f"{flop_area[group] + cone_area[group]:10.1f}")

    # sum the groups of each unit, named by the first level of the hierarchy
    units = collections.Counter()
    unit_flops = collections.Counter()
    for group in groups:
        unit = group.split("/")[0] if "/" in group else "other"
        units[unit] += flop_area[group] + cone_area[group]
        unit_flops[unit] += flop_count[group]
    print()
    print(f"{'unit':30s} {'flops':>6s} {'total_um2':>10s}")
    for unit, area in units.most_common():
        print(f"{unit:30s} {unit_flops[unit]:6d} {area:10.1f}")
    print()
    total_flops = sum(flop_area.values())
    total_logic = sum(cone_area.values())
    print(f"{'all':30s} {sum(flop_count.values()):6d} {total_flops:10.1f} {total_logic:10.1f} "
          f"{total_flops + total_logic:10.1f}")


if __name__ == "__main__":
    main()
