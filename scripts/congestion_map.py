#!/usr/bin/env python3
"""Draw the global router's overflowed edges over the placed layout as a PNG."""
import argparse
import re
import struct
import sys
import zlib

MACRO_SIZE = {"fakeram7_64x256": (33.25, 46.8)}
SCALE = 5.0

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
CELL = (150, 150, 150)
SLICE = (40, 90, 200)
MACRO = (150, 200, 120)
OVERFLOW = (220, 0, 0)
# registers of each unit, with --units
UNITS = [("u_capture", (230, 130, 0)), ("u_xbar", (120, 0, 160)), ("u_lane", (40, 90, 200)),
         ("u_accum", (0, 160, 160)), ("u_ifft", (200, 40, 120)), ("u_peak", (120, 80, 20)),
         ("u_result_fifo", (230, 200, 0)), ("u_reg_if", (0, 0, 0)), ("u_sweep", (90, 90, 90))]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        components.append((name, master, int(x) / units, int(y) / units))
    if not components:
        sys.exit("no placed components in " + path)
    return die, components


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append([float(v) for v in match.groups()])
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in pixels[row] for c in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--slices", default="", help="name pattern of slice registers, drawn in blue")
    parser.add_argument("--units", action="store_true", help="colour the registers of each unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    boxes = read_overflow(args.congestion)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                line[column] = colour

    slice_pattern = re.compile(args.slices) if args.slices else None
    for name, master, x, y in components:
        if master in MACRO_SIZE:
            macro_width, macro_height = MACRO_SIZE[master]
            fill(x, y, x + macro_width, y + macro_height, MACRO)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            colour = SLICE if slice_pattern and slice_pattern.search(name) else CELL
            if args.units:
                plain = name.replace("\\", "")
                colour = next((unit_colour for unit, unit_colour in UNITS if plain.startswith(unit)), CELL)
            fill(x, y, x + 0.2, y + 0.2, colour)
    # each overflowed edge is drawn a gcell larger on every side, so that it shows
    for x1, y1, x2, y2 in boxes:
        fill(x1 - 0.6, y1 - 0.6, x2 + 0.6, y2 + 0.6, OVERFLOW)
    fill(0, 0, die[2], 0.4, OUTLINE)
    fill(0, die[3] - 0.4, die[2], die[3], OUTLINE)
    fill(0, 0, 0.4, die[3], OUTLINE)
    fill(die[2] - 0.4, 0, die[2], die[3], OUTLINE)

    write_png(args.out, pixels, width, height)
    print(f"congestion map: {len(boxes)} overflowed edges drawn, {len(components)} components, {args.out}")


if __name__ == "__main__":
    main()
