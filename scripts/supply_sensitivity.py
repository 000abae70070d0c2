#!/usr/bin/env python3
"""Supply sensitivity of the worst paths from a library pair"""
import argparse
import re
import sys

PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
CHECK = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|recovery|hold|removal) time\s*$")

# Arcs that the pair does not vary: memories and the bank's view have one view a corner
FIXED = ("RM_IHPSG13_", "l2trk_bank")


class Unusable(Exception):
    pass


def say(text):
    print(f"supply_sensitivity: {text}", flush=True)


def read_paths(path):
    paths = []
    path_now = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("Startpoint:"):
            path_now = {"start": line.split()[1], "end": None, "type": None, "section": 0,
                        "pins": [[], []], "check": None, "line": number}
            paths.append(path_now)
            continue
        if path_now is None:
            continue
        if line.startswith("Endpoint:"):
            path_now["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            path_now["type"] = line.split()[2]
        elif "data arrival time" in line and path_now["section"] == 0:
            path_now["section"] = 1
        elif "data required time" in line:
            path_now["section"] = 2
        elif path_now["section"] < 2:
            match = PIN.match(line)
            if match:
                delay, _, edge, pin, cell = match.groups()
                path_now["pins"][path_now["section"]].append((float(delay), edge, pin, cell))
                continue
            match = CHECK.match(line)
            if match:
                path_now["check"] = abs(float(match.group(1)))
    for path_now in paths:
        if path_now["type"] not in ("max", "min") or not path_now["pins"][0]:
            raise Unusable(f"{path}:{path_now['line']}: a path without a type or stages")
    if not paths:
        raise Unusable(f"{path} holds no path")
    return paths


# A pin line whose instance is that of the line before is a cell arc
def arcs(pins):
    found = []
    for (_, _, before, before_cell), (delay, _, pin, cell) in zip(pins, pins[1:]):
        if cell in ("in", "out") or cell != before_cell or "/" not in pin:
            continue
        if before.rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]:
            found.append((pin.rsplit("/", 1)[0], cell, delay))
    return found


def cell_delay(pins):
    return sum(delay for _, cell, delay in arcs(pins) if not cell.startswith(FIXED))


# The launch side runs from the startpoint's own pin, the clock before it aside
def launch_points(path_now):
    pins = path_now["pins"][0]
    start = next((index for index, (_, _, pin, _) in enumerate(pins)
                  if pin == path_now["start"] or pin.rsplit("/", 1)[0] == path_now["start"]), None)
    if start is None:
        raise Unusable(f"path of line {path_now['line']} does not pass its startpoint {path_now['start']}")
    return pins[start:]


def write_list(paths, target):
    with open(target, "w") as handle:
        for path_now in paths:
            points = launch_points(path_now)
            edge = lambda mark: "rise" if mark == "^" else "fall"
            first, last = points[0], points[-1]
            through = [f"{edge(mark)}:{pin}" for (_, mark, pin, cell), (_, _, before, _) in zip(points[1:-1], points[:-1])
                       if cell not in ("in", "out") and "/" in pin and before.rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]]
            handle.write(" ".join([path_now["type"], f"{edge(first[1])}:{first[2]}", f"{edge(last[1])}:{last[2]}"] + through) + "\n")
    say(f"wrote {len(paths)} paths to {target}")


def compare(low_paths, high_paths, low_volts, high_volts, curve):
    if len(low_paths) != len(high_paths):
        raise Unusable(f"{len(low_paths)} paths at {low_volts} V and {len(high_paths)} at {high_volts} V")
    totals = {"max": [0.0, 0.0, 0], "min": [0.0, 0.0, 0]}
    for low, high in zip(low_paths, high_paths):
        if (low["type"], low["end"]) != (high["type"], high["end"]):
            raise Unusable(f"path of line {high['line']} ends at {high['end']}, not at {low['end']}")

        # Setup: the launch clock, the data and the setup time; hold: the capture clock
        if low["type"] == "max":
            if low["check"] is None or high["check"] is None:
                parts = [cell_delay(low["pins"][0]), cell_delay(high["pins"][0])]
            else:
                parts = [cell_delay(low["pins"][0]) + low["check"], cell_delay(high["pins"][0]) + high["check"]]
        else:
            parts = [cell_delay(low["pins"][1]), cell_delay(high["pins"][1])]
        if parts[1] <= 0:
            continue
        total = totals[low["type"]]
        total[0] += parts[0]
        total[1] += parts[1]
        total[2] += 1
        say(f"{low['type']} {low['end']}: {parts[0]:.3f} ns at {low_volts} V, {parts[1]:.3f} ns at {high_volts} V, "
            f"ratio {parts[0] / parts[1]:.3f}")

    for kind, (low_sum, high_sum, count) in totals.items():
        if not count:
            continue
        ratio = low_sum / high_sum
        line = (1 - 1 / ratio) * low_volts / (high_volts - low_volts)
        say(f"{'setup' if kind == 'max' else 'hold'}: {count} paths, {low_sum:.3f} ns at {low_volts} V against "
            f"{high_sum:.3f} ns at {high_volts} V, ratio {ratio:.3f}, straight line {line:.3f} % a %, "
            f"slope at {low_volts} V {line * curve:.3f} % a % with the curve's {curve:.3f}")


def main():
    parser = argparse.ArgumentParser(description="Supply sensitivity of the worst paths from a library pair")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="list the paths of a report with their edges")
    listing.add_argument("report")
    listing.add_argument("target")
    comparing = commands.add_parser("compare", help="compare the cell delays of the same paths in two reports")
    comparing.add_argument("low")
    comparing.add_argument("high")
    comparing.add_argument("--volts", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    comparing.add_argument("--curve", type=float, required=True, help="slope at the low voltage over the straight line")
    args = parser.parse_args()

    if args.command == "list":
        write_list(read_paths(args.report), args.target)
    else:
        compare(read_paths(args.low), read_paths(args.high), *args.volts, args.curve)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, OSError, ValueError) as error:
        print(f"supply_sensitivity: FAIL {error}", flush=True)
        sys.exit(1)
