#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from congestion_map import UNITS

MEMORIES = ["u_spec_lo_even", "u_spec_lo_odd", "u_spec_hi", "u_acc_a0", "u_acc_a1", "u_acc_b0", "u_acc_b1"]
NOT_DRAWN = ("FILLER", "DECAP", "TAPCELL")
NOTCH_LAYERS = [f"M{number}" for number in range(1, 8)]
UNIT_NAME = re.compile(r"^(u_\w+?)(?:\[\d+\])?\.")
SYNTHESIZED = re.compile(r"^_\d+_$")

OTHER = (190, 190, 190)
MEMORY = (246, 244, 232)
INK = (0, 0, 0)
NOTCH = (120, 120, 120)
BACKGROUND = (255, 255, 255)


def fail(message):
    sys.exit(f"unit_picture: {message}")


def read_lefs(paths):
    sizes, blocks, outputs = {}, set(), defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif not macro or not words:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif words == ["END", macro]:
                macro = pin = None
    return sizes, blocks, outputs


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"\nEND {name}", start.end())]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", corners)]

    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    components = {name: (master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in placed.findall(section(text, "COMPONENTS"))}
    if not components:
        fail(f"no placed components in {path}")

    blocked = defaultdict(set)
    rect = re.compile(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for layer, *corners in rect.findall(section(text, "BLOCKAGES")):
        blocked[layer].add(tuple(int(value) / units for value in corners))
    notch = set.intersection(*(blocked[layer] for layer in NOTCH_LAYERS))

    nets = []
    for statement in section(text, "NETS").split(";"):
        head = statement.split(" + ", 1)[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return die, components, sorted(notch), nets


def unit_of(name):
    match = UNIT_NAME.match(name.replace("\\", ""))
    if match:
        return next((unit for unit, _ in UNITS if match.group(1) == unit), None)
    return None


def infer_units(components, nets, outputs):
    # synthesis flattens the hierarchy and names its gates _N_, so a gate takes the unit of the cells that it drives,
    # found backward from the named registers through gates and flow buffers
    fanout = defaultdict(list)
    for connections in nets:
        drivers = [name for name, pin in connections if name in components and pin in outputs[components[name][0]]]
        sinks = [name for name, _ in connections if name in components and name not in drivers]
        for driver in drivers:
            fanout[driver].extend(sinks)

    labels = {name: unit_of(name) for name in components}
    pending = [name for name, label in labels.items() if label is None]
    while pending:
        found = {}
        for name in pending:
            votes = Counter(labels[sink] for sink in fanout[name] if labels.get(sink))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]
    return labels


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a routed DEF coloured by unit, with the "
                                                 "memories and the notch, as a PNG.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, blocks, outputs = read_lefs(args.lef)
    die, components, notch, nets = read_def(args.layout)

    unsized = sorted({master for master, *_ in components.values() if master not in sizes})
    if unsized:
        example = next(name for name, (master, *_) in components.items() if master == unsized[0])
        fail(f"no LEF size for {len(unsized)} masters, such as {unsized[0]} of {example}")
    memories = {name.replace("\\", "").removesuffix(".u_ram"): name
                for name, (master, *_) in components.items() if master in blocks}
    missing = [name for name in MEMORIES if name not in memories]
    if missing:
        fail(f"{args.layout} lacks the memories {', '.join(missing)}")
    extra = sorted(set(memories) - set(MEMORIES))
    if extra:
        fail(f"{args.layout} has memories beyond the seven, such as {extra[0]}")

    labels = infer_units(components, nets, outputs)

    # shapes by layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = {}

    def layer(key, colour=None, frame=None, dither=0):
        if key not in styles:
            styles[key] = (layout.layer(len(styles) + 1, 0), colour, frame or colour, dither)
        return top.shapes(styles[key][0])

    layer("other", OTHER)
    for unit, colour in UNITS:
        layer(unit, colour)
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        if master.startswith(NOT_DRAWN) or master in blocks:
            continue
        unit = unit_of(name)
        if unit:
            counts["named"] += 1
        elif SYNTHESIZED.match(name) and labels[name]:
            unit = labels[name]
            counts["driven"] += 1
        else:
            counts["other"] += 1
        layer(unit or "other").insert(footprint(sizes[master], x, y, orient))

    # the viewer marks a text's origin in its layer's frame colour, which the fill underneath hides
    memory_shapes = layer("memory", MEMORY, frame=INK)
    label_shapes = layer("label", MEMORY)
    for label in MEMORIES:
        master, x, y, orient = components[memories[label]]
        box = footprint(sizes[master], x, y, orient)
        memory_shapes.insert(box)
        label_shapes.insert(text(label, box.center().x, box.center().y, db.HAlign.HAlignCenter))

    notch_shapes = layer("notch", NOTCH, dither=5)
    for x1, y1, x2, y2 in notch:
        notch_shapes.insert(db.DBox(x1, y1, x2, y2))
    outline = db.DPolygon([db.DPoint(x, y) for x, y in die]) if len(die) > 2 else db.DBox(*die[0], *die[1])
    layer("die", INK, dither=1).insert(outline)

    # legend under the die
    die_box = outline.bbox()
    caption_shapes = layer("caption", BACKGROUND)
    entries = [(unit, unit) for unit, _ in UNITS] + [("other", "other cells"), ("memory", "memory"), ("notch", "notch")]
    columns = 6
    for index, (key, caption) in enumerate(entries):
        left = die_box.left + (index % columns) * die_box.width() / columns
        bottom = die_box.bottom - 9 - 7 * (index // columns)
        layer(key).insert(db.DBox(left, bottom, left + 4, bottom + 4))
        caption_shapes.insert(text(caption, left + 6, bottom + 2, db.HAlign.HAlignLeft))

    render(layout, styles, args.png, args.width)
    print(f"unit_picture: {sum(counts.values())} cells drawn, {counts['named']} coloured by name, "
          f"{counts['driven']} by the unit they drive, {counts['other']} grey, {len(MEMORIES)} memories, "
          f"{len(notch)} notch rectangles, {args.png}")


def footprint(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text(string, x, y, align):
    shape = db.DText(string, db.DTrans(db.DVector(x, y)))
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    return shape


def render(layout, styles, png, width):
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for layer_index, colour, frame, dither in styles.values():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = hex_colour(colour)
        properties.frame_color = hex_colour(frame)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", f"#{hex_colour(BACKGROUND):06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox().enlarged(3, 3)
    view.zoom_box(box)
    view.save_image(png, width, int(width * box.height() / box.width()))


def hex_colour(colour):
    red, green, blue = colour
    return (red << 16) | (green << 8) | blue


if __name__ == "__main__":
    main()
