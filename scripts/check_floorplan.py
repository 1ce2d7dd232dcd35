#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = [
    "DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "OUTLINE_UTILIZATION", "OUTLINE_ASPECT",
    "NOTCH_WIDTH_SHARE", "NOTCH_HEIGHT_SHARE", "INPUT_STRIP_WIDTH", "CHANNEL_WIDTH", "MACRO_HALO",
    "NARROW_GAP", "MACRO_STACK_GAP", "PIN_FACE_CLEARANCE", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS",
]
MEMORY = "fakeram7_64x256"
LOW_PAIR = [("spec_lo_even", 0), ("spec_lo_odd", 1)]
HIGH = "spec_hi"
CLUSTER = [("acc_a0", "left", 1), ("acc_a1", "right", 1), ("acc_b0", "left", 0), ("acc_b1", "right", 0)]
CHAIN_LIMIT = 500
CHAIN_COUNT = 16
LAST_FORBIDDEN = [re.compile(r"stage1_q"), re.compile(r"reset_sync")]
SLVT_LIMIT = 0.28
# settings of a variant with spare cells, read when it has spare groups
SPARE_SETTINGS = ["SPARE_GROUPS", "SPARE_CHANNEL_GROUPS", "SPARE_GROUP_CELLS", "SPARE_CHANNEL_CELLS", "SPARE_REACH",
                  "SPARE_REG_CLK_GROUPS"]
SPARE_NAME = re.compile(r"spare_g(\d{2})_([a-z0-9]+)_(\d+)")
# settings of the compact derivative, whose memories stand in another arrangement
COMPACT_SETTINGS = ["COMPACT_TOPOLOGY", "XBAR_CHANNEL_WIDTH"]
COPIES = [("acc_a0", "acc_a1"), ("acc_b0", "acc_b1")]
# centre of the lowest pin of the memory above its edge, on M4, in um
PIN_CENTRE = 0.060


def flow_settings(config, variant):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-s", "-f", f"{flow_home}/Makefile", f"DESIGN_CONFIG={config}"]
    command += [f"FLOW_VARIANT={variant}"]
    command += [f"print-{name}" for name in SETTINGS + SPARE_SETTINGS + COMPACT_SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, cwd="/tmp")
    if result.returncode != 0:
        raise RuntimeError(f"make could not evaluate {config}: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS + SPARE_SETTINGS + COMPACT_SETTINGS:
            values[name] = value.strip()
    missing = [name for name in SETTINGS if not values.get(name)]
    if spare_groups(values):
        missing += [name for name in SPARE_SETTINGS if not values.get(name)]
    if missing:
        raise RuntimeError(f"settings not found in {config}: {' '.join(missing)}")
    return values


def spare_groups(settings):
    return int(settings.get("SPARE_GROUPS") or 0)


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, classes


def layer_pitch(path, name):
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", Path(path).read_text(), re.S | re.M)
    pitch = re.search(r"^\s*PITCH (\S+)", match.group(1), re.M) if match else None
    if not pitch:
        raise RuntimeError(f"no pitch of {name} in {path}")
    return float(pitch.group(1))


def turn(orient, x, y):
    if orient.startswith("F"):
        x, orient = -x, orient[1:]
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x)}[orient]


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"units": units, "die": die, "rows": [], "components": {}, "pins": [], "blockages": [], "supply": [],
              "wires": [], "nets": {}}
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units, step / units, count))
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        layout["components"][words[1].replace("\\", "")] = (words[2], location)
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        for port in item.split("+ PORT")[1:] if "+ PORT" in item else [item]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            for rect in re.finditer(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                if not place:
                    layout["pins"].append((name, "UNPLACED", rect.group(1), None))
                    continue
                x, y = int(place.group(1)), int(place.group(2))
                corners = [turn(place.group(3), int(rect.group(i)), int(rect.group(j))) for i, j in ((2, 3), (4, 5))]
                box = tuple(value / units for value in (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                        x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                layout["pins"].append((name, use.group(1) if use else "SIGNAL", rect.group(1), box))
    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        box = tuple(int(value) / units for value in rect.groups())
        layer = re.search(r"- LAYER (\S+)", item)
        layout["blockages"].append({"layer": layer.group(1) if layer else None, "soft": "+ SOFT" in item,
                                    "component": "+ COMPONENT" in item, "box": box})
    for section, shapes in (("SPECIALNETS", "supply"), ("NETS", "wires")):
        for item in statements(text, section):
            for segment in re.finditer(r"(?:ROUTED|NEW) (M\d+|Pad)( \d+)?(?: \+ SHAPE \S+)? ((?:\( [^)]+ \) ?)+)", item):
                layer, width, points = segment.groups()
                xs, ys = [], []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                    xs.append(int(x) if x != "*" else xs[-1])
                    ys.append(int(y) if y != "*" else ys[-1])
                half = int(width) / 2 if width else 0
                if section == "SPECIALNETS" and len(xs) > 1:
                    # A special wire ends at its points, as the database and the GDS have it; only a regular wire
                    # runs on by half its width.
                    for (x0, y0), (x1, y1) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
                        across_x, across_y = (half, 0) if x0 == x1 else (0, half)
                        layout[shapes].append((layer, ((min(x0, x1) - across_x) / units, (min(y0, y1) - across_y) / units,
                                                       (max(x0, x1) + across_x) / units, (max(y0, y1) + across_y) / units)))
                    continue
                layout[shapes].append((layer, ((min(xs) - half) / units, (min(ys) - half) / units,
                                               (max(xs) + half) / units, (max(ys) + half) / units)))
            if section == "NETS":
                name = item.split()[1]
                layout["nets"][name] = [(component.replace("\\", ""), pin)
                                        for component, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
    return layout


def overlaps(a, b, tolerance=0.0005):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def footprint(sizes, master, location):
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def legalized(layout, classes):
    rows = {round(row[1], 3) for row in layout["rows"]}
    return all(round(location[1], 3) in rows for master, location in layout["components"].values()
               if location and classes.get(master) != "BLOCK")


def covers(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def snap(value, grid, up):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * grid, 3)


def near(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 5:
            raise RuntimeError(f"unparsed line in {path}: {line}")
        chains.append({"index": int(words[0]), "clock": words[1], "length": int(words[2]),
                       "first": words[3], "last": words[4]})
    return chains


def check(layout, settings, sizes, classes, chains, m4_pitch):
    results = []

    def verdict(name, failures, figure=""):
        results.append((name, not failures, figure, failures))

    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    expected = [float(value) for value in settings["DIE_AREA"].split()]
    aspect = float(settings["OUTLINE_ASPECT"])
    failures = []
    if any(not near(a, b) for a, b in zip(die, expected)):
        failures.append(f"die {die} differs from the settings' outline {expected}")
    if abs(width / height - aspect) > 0.01:
        failures.append(f"aspect {width / height:.3f} is not {aspect}")
    verdict("outline", failures, f"{width:.3f} x {height:.3f} um")

    rows = layout["rows"]
    row_height = min(y2 - y1 for y1, y2 in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:]))
    site_width = 0.054
    notch = (width - snap(width * float(settings["NOTCH_WIDTH_SHARE"]), site_width, True),
             height - snap(height * float(settings["NOTCH_HEIGHT_SHARE"]), row_height, True), width, height)

    # utilization of the L-shaped core
    cell_area = macro_area = 0.0
    for name, (master, location) in layout["components"].items():
        if master not in sizes:
            raise RuntimeError(f"no LEF size for {master}")
        if classes.get(master, "").startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    core = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    utilization = (cell_area + macro_area) / core
    target = float(settings["OUTLINE_UTILIZATION"])
    failures = []
    if utilization > target + 0.03:
        failures.append(f"utilization {utilization:.1%} is over the planned {target:.0%}")
    verdict("utilization", failures, f"{utilization:.1%} of {core:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f})")

    # notch: blocked on every routing layer and for placement, and empty of
    # rows, pins and supply wires, and of cells once they are legalized. The
    # global placer of the speed grade left an inverter over the notch's
    # blockage, which legalization moves out as it does at a keep-out.
    failures = []
    legal = legalized(layout, classes)
    layers = {block["layer"] for block in layout["blockages"] if block["layer"] and covers(block["box"], notch)}
    for number in range(1, 10):
        if f"M{number}" not in layers:
            failures.append(f"no M{number} blockage over the notch {notch}")
    if not any(block["layer"] is None and not block["soft"] and covers(block["box"], notch) for block in layout["blockages"]):
        failures.append("no placement blockage over the notch")
    failures += inside_failures(layout, sizes, notch, "notch", supply=True, cells=legal)
    stage = "legalized" if legal else "global placement, cells not judged"
    verdict("notch", failures, "x %.3f to %.3f, y %.3f to %.3f um, %s" % (notch[0], notch[2], notch[1], notch[3], stage))

    # keep-outs: hard placement blockages hold no rows, and no cells once they
    # are legalized. A global placement may still leave cells over a keep-out
    # beside a macro pin, which legalization then moves to the nearest row.
    failures = []
    hard = [block["box"] for block in layout["blockages"] if block["layer"] is None and not block["soft"]]
    for box in hard:
        failures += inside_failures(layout, sizes, box, "keep-out", supply=False, cells=legal)
    stage = "legalized" if legal else "global placement, cells not judged"
    verdict("keep-outs", failures[:10], f"{len(hard)} blockages, {stage}")

    # pin sides
    failures = []
    for name, use, layer, box in layout["pins"]:
        if box is None:
            failures.append(f"{name} is not placed")
            continue
        if use in ("POWER", "GROUND"):
            continue
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        west, south = box[0] <= die[0] + 0.001, box[1] <= die[1] + 0.001
        if overlaps(box, notch) or box[2] >= die[2] - 0.001 or box[3] >= die[3] - 0.001:
            failures.append(f"{name} lies on the north or east edge or in the notch")
        elif name.startswith("spec_"):
            if not west:
                failures.append(f"{name} is not on the west edge")
        elif not south:
            failures.append(f"{name} is not on the south edge")
        elif name.startswith("res_") and centre_x < width / 2:
            failures.append(f"{name} is not in the east part of the south edge")
        elif name.startswith("reg_") and not compact(settings) and centre_x > width / 2:
            failures.append(f"{name} is not in the west part of the south edge")
        elif name.startswith("scan_") and not compact(settings) and not width / 3 <= centre_x <= 2 * width / 3:
            failures.append(f"{name} is not in the middle of the south edge")
        low, high = int(settings["MIN_ROUTING_LAYER"][1:]), int(settings["MAX_ROUTING_LAYER"][1:])
        if not low <= int(layer[1:]) <= high:
            failures.append(f"{name} is on {layer}")
    # the compact derivative's register port and middle group stand in copy B's channel, so the rule is release
    # 1.1's order along the south edge: the register port, then clocks, resets and scan, then the result port
    if compact(settings):
        south = {}
        for name, use, layer, box in layout["pins"]:
            if box is not None and use not in ("POWER", "GROUND") and not name.startswith("spec_"):
                group = "reg" if name.startswith("reg_") else "res" if name.startswith("res_") else "middle"
                south.setdefault(group, []).append((box[0] + box[2]) / 2)
        for west, east in (("reg", "middle"), ("middle", "res")):
            if south.get(west) and south.get(east) and max(south[west]) >= min(south[east]):
                failures.append(f"the {west} pins reach {max(south[west]):.3f} um, east of the first {east} pin "
                                f"at {min(south[east]):.3f} um")
    verdict("pins", failures[:10], f"{sum(1 for pin in layout['pins'] if pin[1] not in ('POWER', 'GROUND'))} signal pins")

    # macros and the blocked strips beside them
    failures = macro_failures(layout, settings, sizes, classes, notch, row_height, site_width, m4_pitch, legal)
    verdict("macros", failures[:10], "7 memories")

    # pin faces of the spectrum banks
    strips, failures = pin_face_failures(layout, settings, sizes, classes, site_width, legal)
    widths = " ".join(sorted({f"{strip[2] - strip[0]:.3f}" for strip in strips}))
    verdict("pin faces", failures[:10], f"{len(strips)} strips {widths} um wide, {stage}")

    # routing layers, in the settings and in any signal wiring
    failures = []
    if settings["MIN_ROUTING_LAYER"] != "M2" or settings["MAX_ROUTING_LAYER"] != "M7":
        failures.append(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not M2 to M7")
    used = sorted({layer for layer, shape in layout["wires"]})
    failures += [f"signal wiring on {layer}" for layer in used if layer not in [f"M{n}" for n in range(1, 8)]]
    verdict("layers", failures, f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, wiring on {' '.join(used) or 'none'}")

    # scan chains
    failures = []
    scan_flops = {name for name, (master, _) in layout["components"].items() if master.startswith("SDF")}
    flops = {name for name, (master, _) in layout["components"].items() if master.startswith(("DFF", "SDF"))}
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    if flops - scan_flops:
        failures.append(f"{len(flops - scan_flops)} flops are not scan flops, such as {sorted(flops - scan_flops)[0]}")
    if sum(chain["length"] for chain in chains) != len(scan_flops):
        failures.append(f"chains hold {sum(chain['length'] for chain in chains)} flops, the layout {len(scan_flops)}")
    for chain in chains:
        if chain["length"] > CHAIN_LIMIT:
            failures.append(f"chain {chain['index']} holds {chain['length']} flops")
        if chain["clock"] not in ("clk", "reg_clk"):
            failures.append(f"chain {chain['index']} runs on {chain['clock']}")
        if any(pattern.search(chain["last"]) for pattern in LAST_FORBIDDEN):
            failures.append(f"chain {chain['index']} ends on the synchronizer stage {chain['last']}")
        if (chain["first"], "SI") not in buffered(layout, f"scan_in[{chain['index']}]", "A", "Y"):
            failures.append(f"scan_in[{chain['index']}] does not reach {chain['first']}")
        if (chain["last"], "QN") not in buffered(layout, f"scan_out[{chain['index']}]", "Y", "A"):
            failures.append(f"scan_out[{chain['index']}] is not driven by {chain['last']}")
    longest = max((chain["length"] for chain in chains), default=0)
    verdict("chains", failures[:10], f"{len(chains)} chains, {len(scan_flops)} flops, longest {longest}")

    # SLVT share of the standard cells
    cells = [master for master, _ in layout["components"].values()
             if classes.get(master) != "BLOCK" and not classes.get(master, "").startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER"))]
    share = sum(1 for master in cells if master.endswith("_SL")) / max(len(cells), 1)
    verdict("slvt", [f"SLVT share {share:.1%} is over {SLVT_LIMIT:.0%}"] if share > SLVT_LIMIT else [],
            f"{share:.1%} of {len(cells)} cells")

    # spare groups: count and mix by name and master, then the reach of every row site
    if spare_groups(settings):
        groups, failures = spare_mix_failures(layout, settings)
        counts = " and ".join(f"{sum(1 for group in groups.values() if group['kind'] == kind)} {kind}"
                              for kind in ("full", "channel"))
        verdict("spare mix", failures[:10], f"{len(groups)} groups ({counts}), "
                f"{sum(len(group['cells']) for group in groups.values())} cells")
        figure, failures = spare_reach_failures(layout, settings, sizes, groups, row_height)
        verdict("spare reach", failures, figure)
    return results


def spare_mix(text):
    words = text.split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise RuntimeError(f"unparsed spare mix: {text}")
    return {master.split("_ASAP7")[0].lower(): (master, int(count)) for master, count in zip(words[::2], words[1::2])}


def spare_mix_failures(layout, settings):
    full, channel = spare_groups(settings), int(settings["SPARE_CHANNEL_GROUPS"])
    mixes = {"full": spare_mix(settings["SPARE_GROUP_CELLS"]), "channel": spare_mix(settings["SPARE_CHANNEL_CELLS"])}
    groups = {number: {"kind": "full" if number < full else "channel", "cells": []} for number in range(full + channel)}
    failures = []
    for name, (master, location) in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(f"{name} is not named as a spare of a group")
            continue
        number, tag, index = int(match.group(1)), match.group(2), int(match.group(3))
        if number not in groups:
            failures.append(f"{name} belongs to no planned group ({full} full and {channel} channel groups)")
            continue
        group = groups[number]
        group["cells"].append((name, master, location))
        wanted = mixes[group["kind"]].get(tag)
        if not wanted or index >= wanted[1]:
            failures.append(f"{name} is not in the mix of a {group['kind']} group")
        elif master != wanted[0]:
            failures.append(f"{name} is a {master}, not a {wanted[0]}")
        if location is None:
            failures.append(f"{name} is not placed")
    for number, group in groups.items():
        names = {cell[0] for cell in group["cells"]}
        missing = [f"spare_g{number:02d}_{tag}_{index}" for tag, (master, count) in mixes[group["kind"]].items()
                   for index in range(count) if f"spare_g{number:02d}_{tag}_{index}" not in names]
        if len(missing) == sum(count for master, count in mixes[group["kind"]].values()):
            failures.append(f"{group['kind']} group {number:02d} is missing")
        elif missing:
            failures.append(f"{group['kind']} group {number:02d} lacks {' '.join(missing)}")
    return groups, failures


def nearest_envelope(points, y):
    # Lower envelope of the squared distances from a row at height y to the points, which are sorted by x: each
    # entry is the nearest point from its start to the next entry's start.
    hull, starts = [], []
    for x, point_y, group in points:
        rise = (point_y - y) ** 2
        while hull and x == hull[-1][0] and rise < hull[-1][1]:
            hull.pop()
            starts.pop()
        if hull and x == hull[-1][0]:
            continue
        start = -math.inf
        while hull:
            last_x, last_rise, _ = hull[-1]
            start = (x * x + rise - last_x * last_x - last_rise) / (2 * (x - last_x))
            if start > starts[-1]:
                break
            hull.pop()
            starts.pop()
            start = -math.inf
        hull.append((x, rise, group))
        starts.append(start)
    return hull, starts


def farthest_site(hull, starts, origin, step, first, last, reach):
    # Farthest site centre from the nearest point over sites first to last of a row, and the number of sites beyond
    # reach. Within one entry of the envelope the distance is convex in x, so the ends of its span hold the farthest.
    worst, beyond = (-1.0, None, None), 0
    centre = lambda index: origin + (index + 0.5) * step
    piece = max(bisect.bisect_right(starts, centre(first)) - 1, 0)
    while piece < len(hull) and first <= last:
        end = starts[piece + 1] if piece + 1 < len(hull) else math.inf
        stop = last if end == math.inf else min(last, math.ceil((end - origin) / step - 0.5 - 1e-9) - 1)
        x, rise, group = hull[piece]
        if stop >= first:
            for index in (first, stop):
                distance = math.sqrt((centre(index) - x) ** 2 + rise)
                if distance > worst[0]:
                    worst = (distance, centre(index), group)
            span = math.sqrt(reach * reach - rise) if rise < reach * reach else -1.0
            inside = 0
            if span >= 0:
                low = max(math.ceil((x - span - origin) / step - 0.5), first)
                high = min(math.floor((x + span - origin) / step - 0.5), stop)
                inside = max(high - low + 1, 0)
            beyond += stop - first + 1 - inside
            first = stop + 1
        piece += 1
    return worst, beyond


def spare_reach_failures(layout, settings, sizes, groups, row_height):
    reach = float(settings["SPARE_REACH"])
    points = []
    for number, group in groups.items():
        for name, master, location in group["cells"]:
            if location:
                box = footprint(sizes, master, location)
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, number))
    if not points:
        return "no spare cell", ["no spare cell is placed"]
    points.sort()

    # accumulator channel between the halos of the left and right memories
    memories = sorted((location[0], location[1], sizes[master]) for name, (master, location)
                      in layout["components"].items() if name.startswith("u_acc_") and master == MEMORY and location)
    if len(memories) != 4:
        raise RuntimeError(f"{len(memories)} accumulator memories, not 4")
    halo = float(settings["MACRO_HALO"])
    channel = (max(x + size[0] for x, y, size in memories[:2]) + halo, min(y for x, y, size in memories),
               min(x for x, y, size in memories[2:]) - halo)
    if compact(settings):
        copy_a = {name: location for name, (master, location) in layout["components"].items()
                  if master == MEMORY and location and ("u_acc_a0" in name or "u_acc_a1" in name)}
        west, east = sorted(copy_a.values())
        channel = (west[0] + sizes[MEMORY][0] + halo, west[1], east[0] - halo)

    worst, worst_channel, beyond, sites = (-1.0, None, None, None), (-1.0, None, None, None), 0, 0
    for origin, y, end, step, count in layout["rows"]:
        hull, starts = nearest_envelope(points, y + row_height / 2)
        (distance, x, group), outside = farthest_site(hull, starts, origin, step, 0, count - 1, reach)
        if distance > worst[0]:
            worst = (distance, x, y + row_height / 2, group)
        beyond += outside
        sites += count
        if y >= channel[1] - 0.001:
            first = max(math.ceil((channel[0] - origin) / step - 0.5 - 1e-9), 0)
            last = min(math.floor((channel[2] - origin) / step - 0.5 + 1e-9), count - 1)
            if first <= last:
                distance, x, group = farthest_site(hull, starts, origin, step, first, last, reach)[0]
                if distance > worst_channel[0]:
                    worst_channel = (distance, x, y + row_height / 2, group)

    describe = lambda site: f"{site[0]:.1f} um at ({site[1]:.3f}, {site[2]:.3f}) from group {site[3]:02d}"
    figure = f"worst {describe(worst)}, channel worst " + (describe(worst_channel) if worst_channel[1] is not None else "none")
    figure += f", {sites} sites, limit {reach:g} um"
    failures = []
    if worst_channel[1] is None:
        failures.append(f"no row site in the accumulator channel, x {channel[0]:.3f} to {channel[2]:.3f} from "
                        f"y {channel[1]:.3f}")
    if beyond:
        failures.append(f"{beyond} row sites ({beyond * row_height * layout['rows'][0][3]:.1f} um2) lie farther than "
                        f"{reach:g} um from every spare group, the worst {describe(worst)}")
    return figure, failures


def buffered(layout, port, enter, leave):
    if "net_of" not in layout:
        layout["net_of"] = {member: net for net, members in layout["nets"].items() for member in members}
    reached = set()
    net = layout["net_of"].get(("PIN", port))
    frontier = [net] if net else []
    while frontier:
        members = layout["nets"][frontier.pop()]
        reached.update(members)
        for component, pin in members:
            master = layout["components"].get(component, ("", None))[0]
            if pin == enter and master.startswith(("BUF", "INV")):
                frontier.append(layout["net_of"].get((component, leave)))
        frontier = [net for net in frontier if net]
    return reached


def inside_failures(layout, sizes, box, label, supply, cells=True):
    failures = []
    for row in layout["rows"]:
        if overlaps((row[0], row[1], row[2], row[1] + 0.27), box):
            failures.append(f"row at y {row[1]:.3f} reaches into the {label} {box}")
            break
    for name, (master, location) in layout["components"].items():
        if location is None or not cells:
            continue
        if overlaps(footprint(sizes, master, location), box):
            failures.append(f"{name} lies in the {label} {box}")
            break
    for name, use, layer, pin in layout["pins"]:
        if not supply and use in ("POWER", "GROUND"):
            continue
        if pin and overlaps(pin, box):
            failures.append(f"pin {name} on {layer} lies in the {label} {box}")
            break
    if supply:
        for layer, shape in layout["supply"] + layout["wires"]:
            if overlaps(shape, box):
                failures.append(f"{layer} wire {shape} lies in the {label} {box}")
                break
    return failures


def compact(settings):
    return bool(settings.get("COMPACT_TOPOLOGY"))


def compact_macro_failures(memories, settings, sizes, notch, die, site_width, find):
    # The compact derivative's arrangement: the low pair stacked on the input strip with its pins east, each copy's
    # memories level and facing across a channel of the planned width, every memory inside the L, and no memory in
    # front of another's pin edge.
    failures = []
    ram_width, ram_height = sizes[MEMORY]
    halo = float(settings["MACRO_HALO"])
    pitch = ram_height + float(settings["MACRO_STACK_GAP"])
    channel = float(settings["CHANNEL_WIDTH"])
    spec_x = snap(float(settings["INPUT_STRIP_WIDTH"]), site_width, True)
    for tag, level in LOW_PAIR:
        name, (x, y, orient) = find(tag)
        if not (near(x, spec_x) and near(y, level * pitch) and orient == "FN"):
            failures.append(f"{name} at ({x}, {y}) {orient}, not ({spec_x}, {level * pitch:.3f}) MY")
    for west_tag, east_tag in COPIES:
        west, (wx, wy, worient) = find(west_tag)
        east, (ex, ey, eorient) = find(east_tag)
        if (worient, eorient) not in (("FN", "N"), ("S", "FS")):
            failures.append(f"{west} and {east} do not face each other ({worient}, {eorient}, not MY and R0, or "
                            f"R180 and MX)")
        if not near(wy, ey):
            failures.append(f"{west} at y {wy} and {east} at y {ey} are not level")
        if abs(ex - (wx + ram_width) - channel) > site_width + 0.001:
            failures.append(f"the channel between {west} and {east} is {ex - wx - ram_width:.3f} um, not {channel:g}")
    boxes = {name: (x, y, x + ram_width, y + ram_height) for name, (x, y, orient) in memories.items()}
    for name, box in boxes.items():
        if box[0] < die[0] - 0.001 or box[1] < die[1] - 0.001 or box[2] > die[2] + 0.001 or box[3] > die[3] + 0.001:
            failures.append(f"{name} {box} leaves the die")
        if overlaps(box, notch):
            failures.append(f"{name} {box} reaches into the notch")
        orient = memories[name][2]
        face = (box[2], box[1], box[2] + 2 * halo, box[3]) if orient in ("FN", "S") else (box[0] - 2 * halo, box[1], box[0], box[3])
        for other, other_box in boxes.items():
            if other != name and overlaps(other_box, face):
                failures.append(f"{other} stands within {2 * halo:g} um of the pin edge of {name}")
    return failures


def macro_failures(layout, settings, sizes, classes, notch, row_height, site_width, m4_pitch, legal):
    failures = []
    memories = {name: location for name, (master, location) in layout["components"].items() if master == MEMORY}
    if len(memories) != 7:
        return [f"{len(memories)} memories, not 7"]
    ram_width, ram_height = sizes[MEMORY]
    halo = float(settings["MACRO_HALO"])
    pitch = ram_height + float(settings["MACRO_STACK_GAP"])
    die = layout["die"]

    def find(tag):
        named = [name for name in memories if tag in name]
        if len(named) != 1:
            raise RuntimeError(f"memory {tag} matches {named}")
        return named[0], memories[named[0]]

    if compact(settings):
        failures += compact_macro_failures(memories, settings, sizes, notch, die, site_width, find)
        return failures + macro_grid_failures(layout, settings, sizes, classes, memories, row_height, site_width,
                                              m4_pitch, legal, notch)

    # spectrum banks
    spec_x = snap(float(settings["INPUT_STRIP_WIDTH"]), site_width, True)
    for tag, level in LOW_PAIR:
        name, (x, y, orient) = find(tag)
        if not (near(x, spec_x) and near(y, level * pitch) and orient == "FN"):
            failures.append(f"{name} at ({x}, {y}) {orient}, not ({spec_x}, {level * pitch:.3f}) MY")
    high_x = snap(spec_x + ram_width + halo, site_width, True)
    high_y = snap(die[3] - ram_height, m4_pitch, False)
    name, (x, y, orient) = find(HIGH)
    if not (near(x, high_x) and near(y, high_y) and orient == "FN"):
        failures.append(f"{name} at ({x}, {y}) {orient}, not ({high_x}, {high_y}) MY")

    # accumulator cluster against the notch
    right_x = snap(notch[0] - ram_width, site_width, False)
    left_x = snap(right_x - float(settings["CHANNEL_WIDTH"]) - ram_width, site_width, False)
    lower = [find(tag)[1][1] for tag, side, level in CLUSTER if level == 0]
    for tag, side, level in CLUSTER:
        name, (x, y, orient) = find(tag)
        want_x, want_orient = (left_x, "FN") if side == "left" else (right_x, "N")
        want_y = lower[0] + level * pitch
        if not (near(x, want_x) and near(y, want_y) and orient == want_orient):
            failures.append(f"{name} at ({x}, {y}) {orient}, not ({want_x}, {want_y:.3f}) {want_orient}")
    if not near(lower[0], lower[1]) or lower[0] + pitch + ram_height > die[3] + 0.001:
        failures.append("copy B is not level or copy A does not fit under the north edge")
    if abs(round(lower[0] / row_height) * row_height - lower[0]) > 0.001:
        failures.append(f"copy B at y {lower[0]} is not on a row boundary")

    return failures + macro_grid_failures(layout, settings, sizes, classes, memories, row_height, site_width,
                                          m4_pitch, legal, notch)


def macro_grid_failures(layout, settings, sizes, classes, memories, row_height, site_width, m4_pitch, legal, notch):
    failures = []
    ram_width, ram_height = sizes[MEMORY]
    halo = float(settings["MACRO_HALO"])
    pitch = ram_height + float(settings["MACRO_STACK_GAP"])
    die = layout["die"]
    spec_x = snap(float(settings["INPUT_STRIP_WIDTH"]), site_width, True)

    # grids, orientation and halos
    for name, (x, y, orient) in memories.items():
        if abs(round(x / site_width) * site_width - x) > 0.001:
            failures.append(f"{name} at x {x} is off the site grid")
        # a memory turned upside down mirrors its pins about its middle, which moves their grid
        grid_y = y
        if orient in ("S", "FS"):
            grid_y = y - (ram_height - 2 * PIN_CENTRE) % m4_pitch
        if abs(round(grid_y / m4_pitch) * m4_pitch - grid_y) > 0.001:
            failures.append(f"{name} at y {y} puts its pins off the M4 tracks")
        # the compact derivative may turn copy B upside down, so that its pins face the band between the rows
        turned = ("N", "FN", "S", "FS") if compact(settings) and "u_acc_b" in name else ("N", "FN")
        if orient not in turned:
            failures.append(f"{name} is turned {orient}")
        box = (x, y, x + ram_width, y + ram_height)
        grown = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        for row in layout["rows"]:
            if overlaps((row[0], row[1], row[2], row[1] + row_height), grown):
                failures.append(f"a row at y {row[1]:.3f} reaches into the halo of {name}")
                break
        for cell, (master, location) in layout["components"].items():
            if legal and location and classes.get(master) != "BLOCK" and overlaps(footprint(sizes, master, location), grown):
                failures.append(f"{cell} lies in the halo of {name}")
                break

    # narrow gaps, blocked where a row would fit
    gap = float(settings["NARROW_GAP"])
    strips = []
    for name, (x, y, orient) in memories.items():
        box = (x, y, x + ram_width, y + ram_height)
        obstacles = [(m[0], m[1], m[0] + ram_width, m[1] + ram_height) for other, m in memories.items() if other != name]
        obstacles += [notch, (die[0] - 1, die[1], die[0], die[3]), (die[2], die[1], die[2] + 1, die[3]),
                      (die[0], die[1] - 1, die[2], die[1]), (die[0], die[3], die[2], die[3] + 1)]
        for other in obstacles:
            low, high = max(box[1], other[1]), min(box[3], other[3])
            if low < high:
                if 0 < other[0] - box[2] < gap:
                    strips.append((other[0] - box[2], (box[2], low, other[0], high)))
                if 0 < box[0] - other[2] < gap:
                    strips.append((box[0] - other[2], (other[2], low, box[0], high)))
            low, high = max(box[0], other[0]), min(box[2], other[2])
            if low < high:
                if 0 < other[1] - box[3] < gap:
                    strips.append((other[1] - box[3], (low, box[3], high, other[1])))
                if 0 < box[1] - other[3] < gap:
                    strips.append((box[1] - other[3], (low, other[3], high, box[1])))
    for distance, strip in strips:
        for row in layout["rows"]:
            if overlaps((row[0], row[1], row[2], row[1] + row_height), strip):
                failures.append(f"a row at y {row[1]:.3f} reaches into the blocked strip {strip}")
                break
        if distance >= row_height and not any(block["layer"] is None and not block["soft"] and covers(block["box"], strip)
                                              for block in layout["blockages"]):
            failures.append(f"no placement blockage over the narrow gap {strip}")

    # capture strip above the low pair
    capture = (spec_x, pitch + ram_height + halo, spec_x + ram_width, die[3])
    covered = {round(row[1] / row_height) for row in layout["rows"]
               if row[0] <= capture[0] + 0.001 and row[2] >= capture[2] - site_width - 0.001}
    wanted = range(math.ceil(capture[1] / row_height - 1e-6), math.floor(capture[3] / row_height + 1e-6))
    missing = [index for index in wanted if index not in covered]
    if missing:
        failures.append(f"{len(missing)} of {len(wanted)} rows missing across the capture strip {capture}")
    for block in layout["blockages"]:
        if block["layer"] is None and not block["soft"] and overlaps(block["box"], capture):
            failures.append(f"a placement blockage {block['box']} covers the capture strip {capture}")
    return failures


def pin_face_failures(layout, settings, sizes, classes, site_width, legal):
    memories = {name: footprint(sizes, master, location) for name, (master, location) in layout["components"].items()
                if master == MEMORY and location}
    orients = {name: location[2] for name, (master, location) in layout["components"].items()
               if master == MEMORY and location}
    banks = sorted(name for name in memories if "u_acc_" not in name)
    if len(banks) != 3:
        return [], [f"{len(banks)} spectrum banks, not 3: {' '.join(banks)}"]
    halo = float(settings["MACRO_HALO"])
    clearance = float(settings["PIN_FACE_CLEARANCE"])
    die = layout["die"]
    hard = [block["box"] for block in layout["blockages"] if block["layer"] is None and not block["soft"]]
    strips, failures = [], []
    for name in banks:
        box = memories[name]
        east = round(box[2] + halo, 3)
        low, high = max(die[1], box[1] - halo), min(die[3], box[3] + halo)
        clear = snap(east + clearance, site_width, True)
        # a bank turned R0 in the compact derivative has its pins on its west edge
        if orients.get(name) == "N":
            clear = round(box[0] - halo, 3)
            east = snap(clear - clearance, site_width, False)

        # cut at the halo of a memory in its way
        for other in memories.values():
            if other[0] < clear and other[2] > east and other[1] < high and other[3] > low:
                if other[1] + other[3] > box[1] + box[3]:
                    high = min(high, other[1] - halo)
                else:
                    low = max(low, other[3] + halo)
        strip = (east, round(low, 3), clear, round(high, 3))
        if strip[0] >= strip[2] or strip[1] >= strip[3]:
            failures.append(f"the pin face of {name} leaves no strip {strip}")
            continue
        strips.append(strip)

        if not any(covers(block, strip) for block in hard):
            failures.append(f"no placement blockage over the pin face of {name} {strip}")
        for cell, (master, location) in layout["components"].items():
            if legal and location and classes.get(master) != "BLOCK" and overlaps(footprint(sizes, master, location), strip):
                failures.append(f"{cell} lies in the pin face of {name} {strip}")
                break
    return strips, failures


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--variant", default="base")
    args = parser.parse_args()

    try:
        settings = flow_settings(Path(args.config).resolve(), args.variant)
        lefs = settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
        sizes, classes = lef_sizes(lefs)
        layout = read_def(args.layout)
        chains = read_chains(args.chains)
        m4_pitch = layer_pitch(settings["TECH_LEF"], "M4")
        results = check(layout, settings, sizes, classes, chains, m4_pitch)
    except (OSError, RuntimeError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1

    failed = 0
    for name, ok, figure, failures in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {figure}")
        for failure in failures:
            print(f"      {failure}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
