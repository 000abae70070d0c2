#!/usr/bin/env python3
"""Placed-level results against the pending list"""
import pathlib
import sys


def pending_keys():
    path = pathlib.Path("signoff/pending")
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_record(folder, stage):
    figures = pathlib.Path(folder) / "figures.txt"
    if not figures.exists():
        raise SystemExit(f"check_flow: {figures} is missing")
    record = None
    for line in figures.read_text().splitlines():
        words = line.split()
        if words and words[0] == stage:
            record = dict(zip(words[1::2], words[2::2]))
    if record is None:
        raise SystemExit(f"check_flow: no {stage} record in {figures}")
    return record


def main(folders):
    keys = pending_keys()
    failures = 0
    for folder in folders:
        level = pathlib.Path(folder).name
        for stage, figure, check in (("place", "wns_ns", "setup"), ("final", "wns_ns", "setup"), ("final", "hold_ns", "hold")):
            record = last_record(folder, stage)
            try:
                slack = float(record[figure])
            except (KeyError, ValueError):
                raise SystemExit(f"check_flow: {level}: no readable {figure} in the {stage} record")
            listed = f"{level}:slack" in keys or f"flow_{level}_{stage}_{check}" in keys
            if slack < 0 and not listed:
                print(f"check_flow: {level}: {stage} {check} slack {slack:.3f} ns is negative and not pending")
                failures += 1
            else:
                state = "pending" if slack < 0 else "met"
                print(f"check_flow: {level}: {stage} {check} slack {slack:.3f} ns ({state})")
        # The top's clock balance routes its changed nets again
        for stage in ("route", "balance") if level == "l2trk" else ("route",):
            violations = last_record(folder, stage).get("router_violations")
            if violations != "0":
                print(f"check_flow: {level}: {stage}: {violations} router violations")
                failures += 1
            else:
                print(f"check_flow: {level}: {stage}: no router violations")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_flow.py BUILD_FOLDER...")
    sys.exit(main(sys.argv[1:]))
