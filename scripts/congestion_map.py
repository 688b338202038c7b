#!/usr/bin/env python3
"""Draws the global router's congestion report over the macros of a DEF: grey macros, and each
overflowing gcell edge in red, brighter for more tracks over capacity."""
import os
import re
import sys

from placement_map import macro_sizes, read_def, write_png, BACKGROUND, MACRO_COLOUR


def read_congestion(path):
    marks = []
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        over = int(match.group(1))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        marks.append((over, x0, y0, x1, y1))
    return marks


def main():
    def_path, report_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 600
    sizes = macro_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    dbu, die, components, _ = read_def(def_path)
    marks = read_congestion(report_path)

    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    height = int(round(width * die_height / die_width))
    scale = width / die_width
    pixels = bytearray(BACKGROUND * (width * height))
    heat = [0] * (width * height)

    def box(x0, y0, x1, y1):
        left = max(0, int(x0 * scale))
        right = min(width - 1, int(x1 * scale))
        top = max(0, height - 1 - int(y1 * scale))
        bottom = min(height - 1, height - 1 - int(y0 * scale))
        return left, right, top, bottom

    for name, master, x, y, orient in components:
        if master in sizes:
            size_x, size_y = sizes[master]
            left, right, top, bottom = box(x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)
            for row in range(top, bottom + 1):
                start = (row * width + left) * 3
                pixels[start:start + (right - left + 1) * 3] = bytes(MACRO_COLOUR) * (right - left + 1)

    for over, x0, y0, x1, y1 in marks:
        left, right, top, bottom = box(x0, y0, x1, y1)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                heat[row * width + column] += over

    for index, value in enumerate(heat):
        if value:
            level = min(255, 80 + 25 * value)
            pixels[3 * index:3 * index + 3] = bytes((level, 30, 30))

    write_png(png_path, width, height, pixels)
    print(f"{len(marks)} overflowing gcell edges, {sum(mark[0] for mark in marks)} tracks over capacity")


if __name__ == "__main__":
    main()
