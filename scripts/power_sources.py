#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POINT = r"\( (\S+) (\S+)(?: \S+)? \)"


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else -1


def read_def(path, nets):
    units, die, blockages = None, None, []
    straps = {net: [] for net in nets}
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                corners = [int(value) / units for value in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line).groups()]
                blockages.append((words[2], corners))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    continue
                wire = re.search(rf"(?:ROUTED|NEW) (\S+) (\d+) .*?\+ SHAPE STRIPE {POINT} {POINT}\s*$", line)
                if net and wire:
                    layer, width = wire.group(1), int(wire.group(2)) / units
                    x0, y0, x1, y1 = wire.group(3, 4, 5, 6)
                    x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
                    x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
                    if width > 0:
                        straps[net].append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if units is None or die is None:
        raise SystemExit(f"{path} has no UNITS or DIEAREA")
    return die, blockages, straps


def pad_points(strap, pad):
    layer, width, x0, y0, x1, y1 = strap
    half = width / 2
    left, low, right, high = pad
    vertical = x0 == x1
    centre = x0 if vertical else y0
    # the whole width of a strap must lie under the pad for the pad's vias to land on it
    if not (left + half <= centre <= right - half if vertical else low + half <= centre <= high - half):
        return []
    start, end = (max(low, y0), min(high, y1)) if vertical else (max(left, x0), min(right, x1))
    count = int((end - start) / width)
    if count < 1:
        return []
    step = (end - start) / count
    along = [start + step * (index + 0.5) for index in range(count)]
    return [(layer, centre, value) if vertical else (layer, value, centre) for value in along]


def top_layer(straps, rails):
    return max({strap[0] for rail in rails for strap in straps[rail]}, key=layer_level)


def centred_offset(die, pitch, pad):
    # as many columns and rows as leave each pad inside the die
    left, low, right, high = die
    columns = int((right - left - pad) / pitch) + 1
    rows = int((high - low - pad) / pitch) + 1
    return (left + right - (columns - 1) * pitch) / 2 - left, (low + high - (rows - 1) * pitch) / 2 - low


def array_bumps(die, blocked, pitch, pad, offset, rails):
    # The origin is a bump of the first rail, and the rails alternate in a checkerboard. A bump counts if its pad lies
    # inside the die's box, edges included, and its centre is not over a blockage of the top layer (the notch).
    left, low, right, high = die
    origin_x, origin_y = left + offset[0], low + offset[1]
    half = pad / 2
    first_column = -int((origin_x - left) // pitch) - 1
    first_row = -int((origin_y - low) // pitch) - 1
    bumps = []
    eps = 1e-9
    row = first_row
    while origin_y + row * pitch - half <= high + eps:
        y = origin_y + row * pitch
        column = first_column
        while origin_x + column * pitch - half <= right + eps:
            x = origin_x + column * pitch
            inside = x - half >= left - eps and x + half <= right + eps and y - half >= low - eps and y + half <= high + eps
            over = any(box[0] - eps <= x <= box[2] + eps and box[1] - eps <= y <= box[3] + eps for box in blocked)
            if inside and not over:
                bumps.append((x, y, rails[(row + column) % 2]))
            column += 1
        row += 1
    return bumps


def main():
    parser = argparse.ArgumentParser(description="Feed points of the parent's supply bumps on the block's top straps.")
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/cde/final/cde.def"))
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um, VDD and VSS alternating")
    parser.add_argument("--pad", type=float, default=20.0, help="width of the square pad under a bump, in um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--offset", type=float, nargs=2, metavar=("X", "Y"),
                        help="origin of the array (a bump of the power rail) from the die's lower-left corner, in um; "
                        "default: the array centred on the die")
    parser.add_argument("--rail", help="write the sources of this rail only")
    options = parser.parse_args()

    rails = [options.power, options.ground]
    die, blockages, straps = read_def(options.def_path, rails)
    for rail in rails:
        if not straps[rail]:
            raise SystemExit(f"{options.def_path}: no supply straps of {rail}")
    if options.rail and options.rail not in rails:
        raise SystemExit(f"--rail {options.rail} is neither {rails[0]} nor {rails[1]}")

    top = top_layer(straps, rails)
    blocked = [box for layer, box in blockages if layer == top]
    offset = tuple(options.offset) if options.offset else centred_offset(die, options.pitch, options.pad)

    sources = {rail: [] for rail in rails}
    bumps = {rail: [] for rail in rails}
    for x, y, rail in array_bumps(die, blocked, options.pitch, options.pad, offset, rails):
        pad = (x - options.pad / 2, y - options.pad / 2, x + options.pad / 2, y + options.pad / 2)
        points = [point for strap in straps[rail] if strap[0] == top for point in pad_points(strap, pad)]
        if not points:
            raise SystemExit(f"the {rail} bump at ({x:.3f}, {y:.3f}) covers no {top} strap of {rail}")
        bumps[rail].append((x, y, len(points)))
        sources[rail] += points

    written = [options.rail] if options.rail else rails
    for rail in written:
        where = ", ".join(f"({x:.1f}, {y:.1f}) {count}" for x, y, count in bumps[rail])
        print(f"{rail}: {len(bumps[rail])} bumps, {len(sources[rail])} points on {top}: {where}", file=sys.stderr)

    source = Path(os.path.abspath(options.def_path))
    shown = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
    placed = f" --offset {offset[0]:.3f} {offset[1]:.3f}" if options.offset else ""
    chosen = f" --rail {options.rail}" if options.rail else ""
    print(f"# generated by scripts/power_sources.py --pitch {options.pitch:g} --pad {options.pad:g}{placed}{chosen} from {shown}")
    if not options.offset:
        print(f"# the array centred on the die, its origin at ({offset[0]:.3f}, {offset[1]:.3f}) um")
    for rail in written:
        print(f"# {rail}: {len(bumps[rail])} bumps at " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y, _ in bumps[rail]))
        print(f"sources.{rail} = [")
        for layer, x, y in sources[rail]:
            print(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
