#!/usr/bin/env python3
"""Counts the signal nets that cross the east posterior column, by owner.

usage: channel_nets.py DEF

A net crosses when it has pins both west of the column's pin edge and east of its back. The
posterior macros' own pins count as west, since their pin edge faces the lanes. Synthesis leaves
most gates unnamed, so a net belongs to the unit of the nearest named cell, searched through the
netlist from the net's own pins (drivers first) up to six cells away."""
import collections
import os
import re
import sys

from placement_map import macro_sizes, read_def

OWNERS = [
    ("lanes", r"^u_ms_engine\.g_lane\["),
    ("read rotator", r"^u_ms_engine\.u_read_rotator\."),
    ("write rotator", r"^u_ms_engine\.u_write_rotator\."),
    ("loader", r"^u_ms_engine\.u_loader\."),
    ("message store", r"^u_ms_engine\.(u_message_store\.|message_)"),
    ("posterior SRAMs and read registers", r"^u_ms_engine\.u_post\d"),
]
MAX_DEPTH = 6


def owner_of(name):
    for label, pattern in OWNERS:
        if re.search(pattern, name):
            return label
    if "." in name:
        return "other"
    return None


def read_nets(path):
    nets = {}
    section = False
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                nets[current] = []
                in_pins = True
                stripped = stripped[2 + len(stripped.split()[1]) + 1:]
            if current is None:
                continue
            if re.search(r"\+ USE (CLOCK|POWER|GROUND)", line):
                nets[current] = None
            if in_pins and nets[current] is not None:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                    nets[current].append((inst.replace("\\", ""), pin))
            if "+" in stripped or stripped.endswith(";"):
                in_pins = False
    return {name: pins for name, pins in nets.items() if pins}


def main():
    def_path = sys.argv[1]
    sizes = macro_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    dbu, die, components, _ = read_def(def_path)
    place = {name: (x / dbu, master) for name, master, x, y, orient in components}
    column = [(x / dbu, x / dbu + sizes[master][0]) for name, master, x, y, orient in components
              if re.search(r"u_post[345][./]u_macro$", name)]
    if len(column) != 3:
        sys.exit("the east posterior column needs three macros in the DEF")
    edge = min(left for left, _ in column)
    back = max(right for _, right in column)

    nets = read_nets(def_path)
    cell_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            cell_nets[inst].append(net)

    def pin_x(inst):
        if inst == "PIN":
            return None
        x, master = place[inst]
        if re.search(r"u_post[345][./]u_macro$", inst):
            return edge - 0.1
        return x

    def owner(net):
        seen_nets = {net}
        frontier = [net]
        for _ in range(MAX_DEPTH):
            found = collections.Counter()
            next_frontier = []
            for current in frontier:
                for inst, pin in nets[current]:
                    if inst == "PIN":
                        continue
                    label = owner_of(inst)
                    if label:
                        found[label] += 1
                        continue
                    for other in cell_nets[inst]:
                        if other not in seen_nets:
                            seen_nets.add(other)
                            next_frontier.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = next_frontier
        return "unresolved"

    crossing = collections.Counter()
    for net, pins in nets.items():
        xs = [x for x in (pin_x(inst) for inst, _ in pins) if x is not None]
        if xs and min(xs) < edge and max(xs) > back:
            crossing[owner(net)] += 1

    print(f"east posterior column: pin edge at x {edge:.2f} um, back at {back:.2f} um")
    print(f"{'owner':<40} {'nets':>6}")
    for label, count in crossing.most_common():
        print(f"{label:<40} {count:6d}")
    print(f"{'all':<40} {sum(crossing.values()):6d}")

    # named cells of each unit on either side
    print()
    print(f"{'named cells':<40} {'west':>6} {'east':>6} {'east %':>7}")
    sides = collections.defaultdict(lambda: [0, 0])
    for name, (x, master) in place.items():
        label = owner_of(name)
        if label and master not in sizes:
            sides[label][0 if x < edge else 1] += 1 if (x < edge or x > back) else 0
    for label, (west, east) in sorted(sides.items()):
        total = west + east
        print(f"{label:<40} {west:6d} {east:6d} {100.0 * east / total if total else 0:6.1f}%")


if __name__ == "__main__":
    main()
