#!/usr/bin/env python3
"""Write doc/pins.rst, the pin table of the block, from the PINS section of a final DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

SIDES = ("west", "east", "south", "north")
PARTNERS = (("line_in_", "line_out_"), ("chain_in_", "chain_out_"))

# (x, y) of a shape corner after orientation, for a shape given relative to the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def run_name(path):
    for part in reversed(os.path.realpath(path).split(os.sep)):
        if re.fullmatch(r"r\d+[a-z]?", part):
            return part
    return None


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        sys.exit(f"FAIL {path}: die area not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                pin = {"name": words[1], "shapes": [], "place": None}
                pins.append(pin)
                fields = " ".join(words)
                direction = re.search(r"\+ DIRECTION (\w+)", fields)
                use = re.search(r"\+ USE (\w+)", fields)
                pin["direction"] = direction.group(1).lower() if direction else None
                pin["use"] = use.group(1) if use else "SIGNAL"
            elif words[:2] == ["+", "PORT"]:
                pin["shapes"].append([])
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                if len(numbers) != 4:
                    sys.exit(f"FAIL {path}: pin {pin['name']}: shape not read: {line.strip()}")
                if not pin["shapes"]:
                    pin["shapes"].append([])
                pin["shapes"][-1].append((words[2], numbers))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = int(words[3]), int(words[4])
                orientation = words[6]
                if orientation not in ORIENTATIONS:
                    sys.exit(f"FAIL {path}: pin {pin['name']}: orientation {orientation}")
                pin["place"] = (x, y, orientation)
            else:
                sys.exit(f"FAIL {path}: line not read in PINS: {line.strip()}")
    if units is None or die is None or not pins:
        sys.exit(f"FAIL {path}: no units, die area or pins")
    return units, die, pins


def shape_box(pin, layer_rect):
    layer, (x1, y1, x2, y2) = layer_rect
    x, y, orientation = pin["place"]
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def signal_row(pin, units, die):
    if pin["place"] is None or len(pin["shapes"]) != 1 or len(pin["shapes"][0]) != 1:
        sys.exit(f"FAIL pin {pin['name']}: expected one placed shape")
    layer, (x1, y1, x2, y2) = shape_box(pin, pin["shapes"][0][0])
    touches = {
        "west": x1 == die[0],
        "east": x2 == die[2],
        "south": y1 == die[1],
        "north": y2 == die[3],
    }
    sides = [side for side in SIDES if touches[side]]
    if len(sides) != 1:
        sys.exit(f"FAIL pin {pin['name']}: on {len(sides)} die edges")
    side = sides[0]
    if side in ("west", "east"):
        width, depth = y2 - y1, x2 - x1
    else:
        width, depth = x2 - x1, y2 - y1
    return {
        "name": pin["name"],
        "direction": pin["direction"],
        "side": side,
        "layer": layer,
        "x": (x1 + x2) / 2 - die[0],
        "y": (y1 + y2) / 2 - die[1],
        "width": width,
        "depth": depth,
        "units": units,
    }


def partner_name(name):
    for west, east in PARTNERS:
        if name.startswith(west):
            return east + name[len(west):]
        if name.startswith(east):
            return west + name[len(east):]
    return None


def um(value, units):
    return f"{value / units:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", help="run name, by default the r<n> folder above the DEF")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()

    run = args.run or run_name(args.def_file)
    if not run:
        sys.exit(f"FAIL no run name in {args.def_file}: give --run")

    units, die, pins = read_pins(args.def_file)
    signals = [signal_row(pin, units, die) for pin in pins if pin["use"] == "SIGNAL"]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    by_name = {row["name"]: row for row in signals}

    # the abutment needs each partner at exactly the same offset and layer
    failed = False
    for row in signals:
        row["partner"] = partner_name(row["name"])
        if row["partner"] is None:
            continue
        other = by_name.get(row["partner"])
        if other is None or other["layer"] != row["layer"] or other["y"] != row["y"] \
                or {row["side"], other["side"]} != {"west", "east"}:
            print(f"FAIL {row['name']}: partner {row['partner']} not at the same y and layer "
                  f"on the opposite edge")
            failed = True
    if failed:
        return 1

    order = {side: index for index, side in enumerate(SIDES)}
    signals.sort(key=lambda row: (order[row["side"]],
                                  row["y"] if row["side"] in ("west", "east") else row["x"]))

    groups = defaultdict(list)
    for row in signals:
        bus, _ = bus_of(row["name"])
        groups[(bus, row["side"])].append(row)
    summary = []
    for (bus, side), rows in groups.items():
        along = "y" if side in ("west", "east") else "x"
        offsets = [row[along] for row in rows]
        layers = "/".join(sorted({row["layer"] for row in rows}))
        span = f"{along} {um(min(offsets), units)}"
        if len(rows) > 1:
            span += f" to {um(max(offsets), units)}"
        summary.append([bus, str(len(rows)), rows[0]["direction"], side, layers, span])

    full = []
    for row in signals:
        full.append([row["name"], row["direction"], row["side"], row["layer"],
                     um(row["x"], units), um(row["y"], units), um(row["width"], units),
                     um(row["depth"], units), row["partner"] or ""])

    supply_rows = []
    for pin in supplies:
        boxes = [shape_box(pin, shape) for port in pin["shapes"] for shape in port]
        layers = "/".join(sorted({layer for layer, _ in boxes}))
        xs = sorted((box[0] + box[2]) / 2 for _, box in boxes)
        widths = sorted({box[2] - box[0] for _, box in boxes})
        steps = sorted({b - a for a, b in zip(xs, xs[1:])})
        supply_rows.append([pin["name"], layers, str(len(boxes)),
                            "/".join(um(width, units) for width in widths),
                            um(xs[0] - die[0], units),
                            "/".join(um(step, units) for step in steps)])

    width = um(die[2] - die[0], units)
    height = um(die[3] - die[1], units)
    lines = [
        "Pin table",
        "=========",
        "",
        f"Generated by ``scripts/pin_table.py`` (``make pin-table``) from ``6_final.def`` of run "
        f"{run}. Edits are lost when it is generated again.",
        "",
        f"The die of ``baguio_ldpc`` is {width} x {height} um. Offsets are those of the centre of "
        "each pin shape from the south-west corner of the die, in um. Width is measured along the "
        "edge and depth into the die. Every pin of ``line_*`` and ``chain_*`` has its partner on "
        "the opposite edge at the same y and layer.",
        "",
        "Summary",
        "-------",
        "",
        table(["port", "pins", "dir", "side", "layers", "span"], summary),
        "",
        "Supply",
        "------",
        "",
        "The supply pins are vertical straps over the core height, between the reserved M7 stripes.",
        "",
        table(["net", "layer", "straps", "width", "first centre x", "pitch"], supply_rows),
        "",
        "Pins",
        "----",
        "",
        table(["pin", "dir", "side", "layer", "x", "y", "width", "depth", "partner"], full),
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {len(signals)} signal pins and {len(supplies)} supply pins of run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
