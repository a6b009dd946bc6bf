#!/usr/bin/env python3
"""Trace the scan chains of a vfe gate netlist and print their lengths."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+vfe\b", text, re.M)
    if not start:
        sys.exit(f"scan_chains: no module vfe in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"scan_chains: module vfe has no end in {path}")
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)

    cells = {}
    aliases = defaultdict(list)
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(2)].append(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan_chains: cannot read statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(connections) if net}
        cells[name] = (master, pins)
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("SCD", "A"):
                loads[net].append((name, pin))
    scan_flops = [name for name, (master, pins) in cells.items() if "SCD" in pins]

    # Next scan flop or the scan output behind a net, through buffers and assigns
    def successors(net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(net)
            pending.extend(aliases.get(net, []))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SCD":
                    found.append(name)
                elif BUFFER.search(master) and "X" in pins:
                    pending.append(pins["X"])
        return found

    chained = set()
    failed = False
    print(f"{'chain':<6} {'length':>6}  first")
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        while True:
            found = successors(net)
            if len(found) != 1:
                sys.exit(f"scan_chains: chain {chain} splits or stops after "
                         f"{len(members)} flops at {net}: {found[:4]}")
            step = found[0]
            if step.startswith("scan_out"):
                if step != f"scan_out[{chain}]":
                    sys.exit(f"scan_chains: chain {chain} ends at {step}")
                break
            if step in chained:
                sys.exit(f"scan_chains: {step} is in two chains or in a loop")
            chained.add(step)
            members.append(step)
            net = cells[step][1].get("Q")
            if net is None:
                sys.exit(f"scan_chains: {step} has no Q connection")
        first = members[0] if members else "-"
        print(f"{chain:<6} {len(members):>6}  {first}")
        if not members:
            failed = True

    # A scan flip-flop that no chain reaches has lost its link
    orphans = [name for name in scan_flops if name not in chained]
    print(f"{len(chained)} of {len(scan_flops)} scan flip-flops on the chains")
    if orphans:
        print(f"scan_chains: not on a chain: {' '.join(orphans[:5])}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
