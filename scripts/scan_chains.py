#!/usr/bin/env python3
"""Find each scan chain of a flat netlist, from scan_in[i] through SI and QN to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(CK)?INV")
FLOP = re.compile(r"(SDF|DFF)")
SPARE = re.compile(r"spare_")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(" + IDENTIFIER + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()

    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # assign port = net, in either direction
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[clean(right)].append(clean(left))
        aliases[clean(left)].append(clean(right))
    return cells, loads, aliases


def next_stages(net, cells, loads, aliases):
    """Scan inputs and ports reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if SPARE.match(name):
                found.append(("spare", name, inversions))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return found


def trace(chain, cells, loads, aliases, taken):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        stages = next_stages(net, cells, loads, aliases)
        if len(stages) != 1:
            names = ", ".join(stage[1] for stage in stages) or "nothing"
            after = flops[-1] if flops else net
            raise ValueError(f"chain {chain}: after {after} ({len(flops)} flops) the shift path reaches {names}")
        kind, name, stage_inversions = stages[0]
        inversions += stage_inversions
        if kind == "spare":
            raise ValueError(f"chain {chain}: the shift path reaches the spare cell {name}")
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            return flops, inversions % 2
        if name in taken:
            raise ValueError(f"chain {chain}: {name} is already in chain {taken[name]}")
        taken[name] = chain
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    cells, loads, aliases = read_netlist(options.netlist)
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    spare_flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell) and SPARE.match(name)}

    taken = {}
    failures = []
    lengths = []
    plusargs = []
    for chain in range(CHAINS):
        try:
            flops, parity = trace(chain, cells, loads, aliases, taken)
        except ValueError as error:
            failures.append(str(error))
            continue
        lengths.append(len(flops))
        plusargs += [f"+length_{chain}={len(flops)}", f"+parity_{chain}={parity}"]
        print(f"chain {chain:2d}: {len(flops):6d} flops, parity {parity}, first {flops[0] if flops else '-'}")

    left_out = scan_flops - set(taken)
    if not failures and left_out:
        failures.append(f"{len(left_out)} scan flops are on no chain, e.g. {sorted(left_out)[0]}")
    print(f"{len(scan_flops)} scan flops, {sum(lengths)} on chains")
    print(f"{len(spare_flops)} spare flops, kept off the chains")
    swapped = sorted(spare_flops & scan_flops)
    if swapped:
        failures.append(f"{len(swapped)} spare flops were swapped for scan flops, e.g. {swapped[0]}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
