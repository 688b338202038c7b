#!/usr/bin/env python3
"""Sums the global router's congestion report by floorplan region.

usage: congestion_regions.py DEF CONGESTION_REPORT

Regions are bands of x between the macro columns of the engine, taken from the DEF, and the
pin channel of the east posterior column (its pin edge and the 10 um west of it). A gcell edge
counts in the region that holds its centre."""
import os
import re
import sys

from congestion_map import read_congestion
from placement_map import macro_sizes, read_def

PIN_CHANNEL = 10.0


def column(components, sizes, dbu, pattern):
    boxes = []
    for name, master, x, y, orient in components:
        if re.search(pattern, name) and master in sizes:
            width, height = sizes[master]
            boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if not boxes:
        sys.exit(f"no macro matches {pattern}")
    return min(box[0] for box in boxes), max(box[2] for box in boxes)


def main():
    def_path, report_path = sys.argv[1], sys.argv[2]
    sizes = macro_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    dbu, die, components, _ = read_def(def_path)
    west_left, west_right = column(components, sizes, dbu, r"u_post[012][./]u_macro$")
    east_left, east_right = column(components, sizes, dbu, r"u_post[345][./]u_macro$")
    message_left, message_right = column(components, sizes, dbu, r"u_msg[0-3][./]u_macro$")
    die_right = die[2] / dbu

    regions = [
        ("west of the posteriors (LLR store, capture, pre-decoder)", 0.0, west_left),
        ("west posterior column", west_left, west_right),
        ("lane channel", west_right, east_left - PIN_CHANNEL),
        ("east posterior pin channel (10 um) and column", east_left - PIN_CHANNEL, east_right),
        ("east of the east posteriors to the message store's east edge", east_right, message_right),
        ("reorder buffer and chain output", message_right, die_right + 1.0),
    ]
    marks = read_congestion(report_path)
    if not marks:
        sys.exit(f"no congestion entries in {report_path}")
    totals = [[0, 0] for _ in regions]
    for over, x0, y0, x1, y1 in marks:
        centre = (x0 + x1) / 2
        for index, (_, left, right) in enumerate(regions):
            if left <= centre < right:
                totals[index][0] += over
                totals[index][1] += 1
                break
        else:
            sys.exit(f"gcell edge at x {centre:.2f} um lies in no region")

    print(f"{'region':<66} {'x from':>7} {'x to':>7} {'edges':>6} {'tracks':>6}")
    for (label, left, right), (over, edges) in zip(regions, totals):
        print(f"{label:<66} {left:7.1f} {min(right, die_right):7.1f} {edges:6d} {over:6d}")
    print(f"{'all':<66} {'':7} {'':7} {sum(t[1] for t in totals):6d} {sum(t[0] for t in totals):6d}")

    # the pin channel by height, in 30 um bands
    print()
    print(f"east posterior pin channel and column by height (x {east_left - PIN_CHANNEL:.1f} to {east_right:.1f} um)")
    bands = {}
    for over, x0, y0, x1, y1 in marks:
        centre = (x0 + x1) / 2
        if east_left - PIN_CHANNEL <= centre < east_right:
            band = int(((y0 + y1) / 2) // 30) * 30
            bands[band] = bands.get(band, 0) + over
    for band in sorted(bands):
        print(f"  y {band:3d} to {band + 30:3d} um: {bands[band]} tracks")


if __name__ == "__main__":
    main()
