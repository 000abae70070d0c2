#!/usr/bin/env python3
"""Scan chain lengths at the top ports."""

import re
import sys

CHAINS_PER_LEVEL = 8
BANKS = 4
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|l2trk_bank)\s+(\S+)\s*\(", re.M)


def masters(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {name.replace("\\", ""): master for master, name in INSTANCE.findall(text)}


def read_chains(path, cells):
    chains = {}
    errors = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                number = int(words[1])
                if words[4] == "block":
                    chains[number] = {"block": words[5], "bit": int(words[6])}
                    current = None
                else:
                    current = chains[number] = {"clock": words[4], "stated": int(words[5]), "flops": 0, "latches": 0}
                continue
            if current is None:
                errors.append(f"{path}: entry {words[0]} outside a chain")
                continue
            master = cells.get(words[0])
            if master is None:
                errors.append(f"{path}: {words[0]} is no cell of the netlist")
            elif re.match(r"sg13g2_dl[hl]", master):
                current["latches"] += 1
            elif re.match(r"sg13g2_s?df", master):
                current["flops"] += 1
            else:
                errors.append(f"{path}: {words[0]} is a {master}, no flop or latch")

    # compare the stated lengths with the entries
    for number, chain in sorted(chains.items()):
        if "stated" in chain and chain["stated"] != chain["flops"] + chain["latches"]:
            errors.append(f"{path}: chain {number} states {chain['stated']} cells and lists {chain['flops'] + chain['latches']}")
    return chains, errors


def main():
    top_chains, bank_chains, top_netlist, bank_netlist = sys.argv[1:5]
    top, errors = read_chains(top_chains, masters(top_netlist))
    bank, bank_errors = read_chains(bank_chains, masters(bank_netlist))
    errors += bank_errors

    if sorted(bank) != list(range(CHAINS_PER_LEVEL)) or any("block" in chain for chain in bank.values()):
        errors.append(f"{bank_chains}: not the {CHAINS_PER_LEVEL} own chains of a bank")
    if sorted(top) != list(range(CHAINS_PER_LEVEL * (BANKS + 1))):
        errors.append(f"{top_chains}: not the {CHAINS_PER_LEVEL * (BANKS + 1)} chains of the top")

    # A lockup latch passes its bit in the same cycle, so it adds no cycle
    lengths = {}
    for number, chain in sorted(top.items()):
        if "block" in chain:
            expected = f"u_bank{(number - CHAINS_PER_LEVEL) // CHAINS_PER_LEVEL}", (number - CHAINS_PER_LEVEL) % CHAINS_PER_LEVEL
            if (chain["block"], chain["bit"]) != expected or chain["bit"] not in bank:
                errors.append(f"{top_chains}: chain {number} on {chain['block']} chain {chain['bit']}, not {expected[0]} chain {expected[1]}")
                continue
            lengths[number] = bank[chain["bit"]]["flops"]
        else:
            lengths[number] = chain["flops"]

    for error in errors:
        print(f"scan_shift: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    for number, length in sorted(lengths.items()):
        print(number, length)
    print(f"scan_shift: {len(lengths)} chains, {min(lengths.values())} to {max(lengths.values())} flops", file=sys.stderr)


if __name__ == "__main__":
    main()
