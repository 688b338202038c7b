#!/usr/bin/env python3
"""Cell counts by unit and the cells that layout adds, from dumps of scripts/dump_cells.tcl."""
import argparse
import collections
import re
import sys

# unit of a cell with a hierarchical name, in the order of the tables
ENGINE_GROUPS = [
    ("lanes", r"g_lane\["),
    ("read rotator", r"u_read_rotator\."),
    ("write rotator", r"u_write_rotator\."),
    ("message store", r"u_message_store\."),
    ("posterior store", r"u_post\d\."),
    ("schedule", r"u_schedule\."),
    ("loader", r"u_loader\."),
    ("unload", r"u_unload\."),
    ("syndrome", r"u_syndrome\."),
]
PREDECODER_GROUPS = [
    ("syndrome", r"(syndrome|any_nonzero|syndrome_nonzero|mask_[ab]|clear_seen)\b"),
    ("row select", r"(selected_[ab]|row_select_[ab]|undo_[ab]_into_[ab])\b"),
    ("rotators", r"(first_[ab]|spread_[ab]|hold_[ab])\b"),
]
UNITS = [
    ("u_line_pipe", []),
    ("u_capture", []),
    ("u_llr_store", []),
    ("u_bf_decoder", PREDECODER_GROUPS),
    ("u_slot_manager", []),
    ("u_ms_engine", ENGINE_GROUPS),
    ("u_rob", []),
    ("u_chain_out", []),
    ("u_ahb_regs", []),
    ("u_core_reset_sync", []),
]
PORTS = "ports"
CLOCK_TREE = "clock tree"
SPARES = "spare cells"

# cells that layout adds, by name or master type; names of the synthesized netlist are never taken
KINDS = [
    ("repair buffers", r"(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|buffer)\d"),
    ("remapped gates", r"remap\d"),
    ("hold cells", r"hold\d"),
    ("hold ECO cells", r"eco_hold"),
    ("clock tree buffers", r"clkbuf_"),
    ("clock-gate loads", r"clkload"),
    ("port buffers", r"(input|output)\d"),
    ("scan port buffers", r"scan_(in|out)_buffer_"),
    (SPARES, r"spare_"),
]
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}


class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.in_ports = set()
        self.out_ports = set()
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"FAIL cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                self.read_line(line.split(), number)
        if not self.cells:
            sys.exit(f"FAIL no cells in {path}")

    def read_line(self, words, number):
        if len(words) == 4 and words[0] == "p":
            net = int(words[3])
            if words[2] == "INPUT":
                self.in_ports.add(net)
            elif words[2] == "OUTPUT":
                self.out_ports.add(net)
            else:
                sys.exit(f"FAIL {self.path}:{number}: port direction {words[2]}")
            return
        if len(words) < 4 or words[0] != "c":
            sys.exit(f"FAIL {self.path}:{number}: cannot read the line")
        name, master, kind = words[1:4]
        pins = []
        for term in words[4:]:
            if not re.fullmatch(r"[IOB]:[^:]+:\d+", term):
                sys.exit(f"FAIL {self.path}:{number}: cannot read the pin {term}")
            direction, pin, net = term.split(":")
            net = int(net)
            pins.append((direction, pin, net))
            if direction == "O":
                self.drivers[net].append(name)
            elif direction == "I":
                self.loads[net].append((name, pin))
            else:
                sys.exit(f"FAIL {self.path}:{number}: pin {pin} of {name} is {direction}")
        self.cells[name] = (master, kind, pins)

    def standard(self, name):
        return self.cells[name][1] not in {"BLOCK", "CORE_SPACER", "CORE_WELLTAP"}


def group_of(name):
    top, _, rest = name.replace("\\", "").partition(".")
    for unit, groups in UNITS:
        if top != unit:
            continue
        for group, pattern in groups:
            if re.match(pattern, rest):
                return f"{unit}: {group}"
        return f"{unit}: others" if groups else unit
    return None


def anchor(design, name):
    """Unit of a cell that keeps a hierarchical name from synthesis, else None."""
    master, kind, _ = design.cells[name]
    if kind == "BLOCK" or (kind == "CORE" and "." in name):
        unit = group_of(name)
        if unit is None:
            sys.exit(f"FAIL {design.path}: {name} belongs to no known unit")
        return unit
    return None


def pick(candidates):
    """Nearest unit, then the one with the most pins at that distance, then by name."""
    nearest = min(distance for distance, _ in candidates)
    counts = collections.Counter(unit for distance, unit in candidates if distance == nearest)
    unit = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return nearest, unit


def attribute(design):
    units = {}
    free = []
    for name in design.cells:
        if not design.standard(name) and design.cells[name][1] != "BLOCK":
            continue
        if name.startswith("spare_"):
            continue
        unit = anchor(design, name)
        if unit is None:
            free.append(name)
        else:
            units[name] = unit
    free_set = set(free)

    fanout = {}
    fanin = {}
    for name in free:
        pins = design.cells[name][2]
        fanout[name] = [load for direction, _, net in pins if direction == "O"
                        for load, _ in design.loads[net] if load in units or load in free_set]
        fanin[name] = [driver for direction, _, net in pins if direction == "I"
                       for driver in design.drivers[net] if driver in units or driver in free_set]

    # backwards from register, clock-gate and macro pins, in reverse topological order
    distance = {}
    pending = {name: sum(1 for load in fanout[name] if load in free_set) for name in free}
    ready = [name for name in free if pending[name] == 0]
    users = collections.defaultdict(list)
    for name in free:
        for load in fanout[name]:
            if load in free_set:
                users[load].append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        candidates = []
        for load in fanout[name]:
            if load not in free_set:
                candidates.append((1, units[load]))
            elif load in distance:
                candidates.append((distance[load] + 1, units[load]))
        if candidates:
            distance[name], units[name] = pick(candidates)
        for driver in users[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if done != len(free):
        sys.exit(f"FAIL {design.path}: {len(free) - done} cells lie on combinational loops")

    # cells that reach no register or macro go with their drivers, in topological order
    ahead = {}
    pending = {name: sum(1 for driver in fanin[name] if driver in free_set and driver not in distance)
               for name in free if name not in distance}
    followers = collections.defaultdict(list)
    for name in pending:
        for driver in fanin[name]:
            if driver in pending:
                followers[driver].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        candidates = []
        for driver in fanin[name]:
            if driver in ahead:
                candidates.append((ahead[driver] + 1, units[driver]))
            elif driver in units:
                candidates.append((1, units[driver]))
        pins = design.cells[name][2]
        if any(direction == "I" and net in design.in_ports for direction, _, net in pins):
            candidates.append((1, PORTS))
        ahead[name], units[name] = pick(candidates) if candidates else (1, PORTS)
        for follower in followers[name]:
            pending[follower] -= 1
            if pending[follower] == 0:
                ready.append(follower)
    return units


def kind_of(design, name, synthesized):
    """Kind of a cell that layout added, or None for a cell of the synthesized netlist."""
    kind = design.cells[name][1]
    if kind == "CORE_SPACER":
        return "fill"
    if kind == "CORE_WELLTAP":
        return "end caps" if name.startswith("PHY_") else "taps"
    if name in synthesized:
        return None
    if name.startswith("spare_"):
        return SPARES
    if kind in TIE_TYPES:
        return "tie cells"
    for label, pattern in KINDS:
        if re.match(pattern, name):
            return label
    return "others"


def hold_endpoints(design, names):
    """Counts of hold cells by the pins at the end of their buffer chains."""
    counts = collections.Counter()
    for name in names:
        seen = {name}
        frontier = [name]
        pins = set()
        while frontier:
            cell = frontier.pop()
            for direction, _, net in design.cells[cell][2]:
                if direction != "O":
                    continue
                if net in design.out_ports:
                    pins.add("output ports")
                for load, pin in design.loads[net]:
                    master, kind, _ = design.cells[load]
                    if kind == "BLOCK":
                        pins.add("SRAM inputs")
                    elif master.startswith("ICG"):
                        pins.add("clock-gate enables")
                    elif re.match(r"(SDF|DFF)", master):
                        pins.add("scan inputs" if pin == "SI" else "register data inputs")
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        counts[" and ".join(sorted(pins)) or "no load"] += 1
    return counts


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(widths[i]) for i, cell in enumerate(header)).rstrip(), rule]
    for row in rows:
        cells = [cell.rjust(widths[i]) if re.fullmatch(r"-?[\d,]+", cell) and i else cell.ljust(widths[i])
                 for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name printed with the tables")
    parser.add_argument("--synth", required=True, help="dump of the synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DUMP",
                        help="dump of a layout database, in flow order, the routed one last")
    arguments = parser.parse_args()

    stages = []
    for text in arguments.stage:
        label, _, path = text.partition("=")
        if not label or not path:
            sys.exit(f"FAIL --stage {text}: expected NAME=DUMP")
        stages.append((label, path))
    synth = Design(arguments.synth)
    layouts = [Design(path) for _, path in stages]
    synthesized = set(synth.cells)

    # every standard cell to a unit, clock tree buffers to a row of their own
    unit_counts = []
    kind_counts = []
    attributions = []
    for design in [synth] + layouts:
        units = attribute(design)
        attributions.append(units)
        counts = collections.Counter()
        kinds = collections.Counter()
        for name, (master, kind, _) in design.cells.items():
            added = None if design is synth else kind_of(design, name, synthesized)
            if added:
                kinds[added] += 1
            if kind == "BLOCK":
                kinds["macros"] += 1
            elif design.standard(name):
                row = {"clock tree buffers": CLOCK_TREE, SPARES: SPARES}.get(added)
                counts[row or units[name]] += 1
        kinds["synthesized cells removed"] = -sum(1 for name in synthesized
                                                  if synth.standard(name) and name not in design.cells)
        unit_counts.append(counts)
        kind_counts.append(kinds)

    registers = collections.Counter(attributions[0][name] for name, (master, kind, _) in synth.cells.items()
                                    if kind == "CORE" and re.match(r"(SDF|DFF)", master))

    order = []
    for unit, groups in UNITS:
        order += [f"{unit}: {group}" for group, _ in groups] + ([f"{unit}: others"] if groups else [unit])
    order += [PORTS, CLOCK_TREE, SPARES]
    unknown = set().union(*unit_counts) - set(order)
    if unknown:
        sys.exit(f"FAIL units outside the table: {sorted(unknown)}")

    print(f"generated by scripts/cell_report.py for run {arguments.run}")
    print(f"synthesized: {arguments.synth}")
    for label, path in stages:
        print(f"{label}: {path}")
    print()

    print(f"Standard cells by unit, run {arguments.run}")
    print()
    rows = []
    for unit in order:
        values = [counts[unit] for counts in unit_counts]
        if any(values):
            rows.append([unit, figure(registers[unit])] + [figure(value) for value in values])
    rows.append(["standard cells", figure(sum(registers.values()))]
                + [figure(sum(counts.values())) for counts in unit_counts])
    header = ["unit", "registers", "synthesized"] + [label for label, _ in stages]
    print(table(header, rows))
    print()

    print(f"Cells that layout adds, run {arguments.run}")
    print()
    labels = [label for label, _ in KINDS] + ["tie cells", "others", "synthesized cells removed"]
    rows = [[label] + [figure(kinds[label]) for kinds in kind_counts[1:]] for label in labels]
    rows.append(["standard cells added, net"]
                + [figure(sum(counts.values()) - sum(unit_counts[0].values())) for counts in unit_counts[1:]])
    for label in ["taps", "end caps", "fill", "macros"]:
        rows.append([f"{label} (not counted)"] + [figure(kinds[label]) for kinds in kind_counts[1:]])
    print(table(["kind"] + [label for label, _ in stages], rows))
    print()

    routed = layouts[-1]
    routed_label = stages[-1][0]
    added = {name: kind_of(routed, name, synthesized) for name in routed.cells}
    others = sorted(name for name, kind in added.items() if kind == "others")
    if others:
        print(f"cells of kind others, {routed_label}: {len(others)}, such as {' '.join(others[:8])}")
        print()

    print(f"Hold cells by the pins that they delay, {routed_label}, run {arguments.run}")
    print()
    holds = [name for name, kind in added.items() if kind in {"hold cells", "hold ECO cells"}]
    counts = hold_endpoints(routed, holds)
    print(table(["pins", "cells"], [[pins, figure(count)] for pins, count in counts.most_common()]))
    print()

    print(f"Masters of the added cells, {routed_label}, run {arguments.run}")
    print()
    masters = collections.defaultdict(collections.Counter)
    for name, kind in added.items():
        if kind and kind != "fill":
            masters[kind][routed.cells[name][0]] += 1
    rows = [[kind, ", ".join(f"{master} {count:,}" for master, count in masters[kind].most_common(4))]
            for kind in sorted(masters)]
    print(table(["kind", "most used masters"], rows))


if __name__ == "__main__":
    main()
