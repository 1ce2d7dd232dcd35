#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"eco_picture: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return outline, components


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a layout, with those that an ECO added or took marked.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", help="an ECO report whose added cells are marked")
    parser.add_argument("--used", help="a list of the cells that an ECO took, one a line")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells (spare_*) too, in another colour")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    outline, components = read_def(args.layout)
    if bool(args.report) == bool(args.used):
        fail("give either --report or --used")
    if args.report:
        added = {line.split()[1].replace("\\", "") for line in Path(args.report).read_text().splitlines()
                 if line.startswith("added ") and len(line.split()) == 5}
    else:
        added = {line.split()[0] for line in Path(args.used).read_text().splitlines()
                 if line.split() and not line.startswith("#")}
    if not added and not args.spares:
        fail(f"{args.report or args.used} lists no cell")
    missing = sorted(added - set(components))
    if missing:
        fail(f"{len(missing)} added cells are not in {args.layout}, such as {missing[0]}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["outline", "macro", "cell", "spare", "eco"], 1)}
    top.shapes(layers["outline"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            kind = "macro"
        elif master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        else:
            kind = "eco" if name in added else "spare" if args.spares and name.startswith("spare_") else "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    styles = {"outline": (0xffffff, 0, False), "macro": (0x4a7fb5, 1, True), "cell": (0x3c3c3c, 1, True),
              "spare": (0xffd030, 1, True), "eco": (0xff3030, 1, True)}
    for name, (color, width, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 2 if name in ("outline", "spare", "eco") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    spares = sum(1 for name in components if name.startswith("spare_")) if args.spares else 0
    print(f"eco_picture: {len(components)} cells drawn, {len(added)} of the ECO and {spares} spares marked, {args.png}")


if __name__ == "__main__":
    main()
