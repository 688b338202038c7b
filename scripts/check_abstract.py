#!/usr/bin/env python3
"""Check that no M7 shape of a LEF abstract, obstruction or pin, lies in a reserved M7 stripe."""

import argparse
import re
import sys

DBU = 1000


def config_value(config, name):
    with open(config) as handle:
        match = re.search(r"^export\s+" + name + r"\s*=\s*([\d.]+)\s*$", handle.read(), re.M)
    if not match:
        sys.exit(f"FAIL {config}: no {name}")
    return round(float(match.group(1)) * DBU)


def read_abstract(path):
    size = None
    rects = []
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif words[0] == "ORIGIN" and any(float(value) for value in words[1:3]):
                sys.exit(f"FAIL {path}: origin {words[1]} {words[2]} is not 0 0")
            elif words[0] in ("PIN", "OBS"):
                section = " ".join(words)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M7":
                box = [round(float(value) * DBU) for value in words[-4:]]
                rects.append((section, box))
            elif words[0] == "POLYGON" and layer == "M7":
                sys.exit(f"FAIL {path}: M7 polygon in {section}, not read")
    if size is None:
        sys.exit(f"FAIL {path}: no SIZE")
    return size, rects


def stripes(width, period, reserved):
    spans = [(x, min(x + reserved, width)) for x in range(0, width, period)]
    spans.append((width - reserved, width))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    period = config_value(args.config, "BAGUIO_M7_PERIOD")
    reserved = config_value(args.config, "BAGUIO_M7_RESERVED")
    (width, height), rects = read_abstract(args.lef)
    free = stripes(width, period, reserved)

    # a shape may touch a stripe's edge, not enter it
    clashes = 0
    for section, (x1, y1, x2, y2) in rects:
        for low, high in free:
            if min(x1, x2) < high and max(x1, x2) > low:
                print(f"FAIL {section}: M7 {x1 / DBU} {y1 / DBU} {x2 / DBU} {y2 / DBU} "
                      f"in the stripe {low / DBU} to {high / DBU}")
                clashes += 1

    obstructions = sum(1 for section, _ in rects if section == "OBS")
    print(f"{args.lef}: die {width / DBU} x {height / DBU} um, {len(free)} stripes of "
          f"{reserved / DBU} um, {obstructions} M7 obstructions and "
          f"{len(rects) - obstructions} M7 pin shapes, {clashes} in a stripe")
    if obstructions == 0:
        print("FAIL no M7 obstruction read")
        return 1
    return 1 if clashes else 0


if __name__ == "__main__":
    sys.exit(main())
