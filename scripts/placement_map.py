#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: macros in grey, standard cells coloured by unit, pins in white."""
import os
import re
import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_line_pipe": (255, 255, 255),
    "u_capture": (255, 170, 0),
    "u_llr_store": (255, 110, 40),
    "u_bf_decoder": (230, 60, 60),
    "u_ms_engine": (60, 150, 255),
    "u_slot_manager": (170, 255, 90),
    "u_rob": (60, 220, 120),
    "u_chain_out": (0, 255, 200),
    "u_ahb_regs": (220, 120, 255),
}
OTHER_COLOUR = (110, 110, 110)
MACRO_COLOUR = (150, 150, 150)
BACKGROUND = (16, 16, 24)


def macro_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.startswith("fakeram") or not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    dbu = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin_name = None
    component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_re = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = component_re.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "pins":
                if line.lstrip().startswith("- "):
                    pin_name = line.split()[1]
                match = pin_re.search(line)
                if match and pin_name:
                    pins.append((pin_name, int(match.group(2)), int(match.group(3))))
    return dbu, die, components, pins


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes(lef_dir)
    dbu, die, components, pins = read_def(def_path)

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    height = int(round(width * die_height / die_width))
    scale = width / die_width
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int(x0 * scale))
        right = min(width - 1, int(x1 * scale))
        top = max(0, height - 1 - int(y1 * scale))
        bottom = min(height - 1, height - 1 - int(y0 * scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    # macros first, cells over them never occur
    for name, master, x, y, orient in components:
        if master in sizes:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            fill(x, y, x + size_x * dbu, y + size_y * dbu, MACRO_COLOUR)

    for name, master, x, y, orient in components:
        if master in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = name.split(".")[0].split("/")[0]
        colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
        column = int(x * scale)
        row = height - 1 - int(y * scale)
        if 0 <= column < width and 0 <= row < height:
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for name, x, y in pins:
        fill(x - 1.5 * dbu, y - 1.5 * dbu, x + 1.5 * dbu, y + 1.5 * dbu, (255, 255, 255))

    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main()
