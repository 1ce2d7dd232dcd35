#!/usr/bin/env python3
# Each rail's count changes only where a pad's edge meets the die's edge or its centre meets the notch's edge, so the
# offsets between those breakpoints are judged at one inner point and the breakpoints themselves at their own value.
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_sources import array_bumps, read_def, top_layer  # noqa: E402

RAILS = ["VDD", "VSS"]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, sizes):
    units, placed, section = None, [], False
    pending = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section:
                if words[0] == "-":
                    pending = (words[1], words[2])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
                if match and pending:
                    name, master = pending
                    if master not in sizes:
                        raise SystemExit(f"{path}: no LEF size for {master}")
                    width, height = sizes[master]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    placed.append((name, master, x, y, x + width, y + height))
                    pending = None
    return placed


def loads(components, memory_master, bin_size, dense_share):
    memories = [((x0 + x1) / 2, (y0 + y1) / 2, name) for name, master, x0, y0, x1, y1 in components
                if master == memory_master]
    area = {}
    for name, master, x0, y0, x1, y1 in components:
        if master == memory_master:
            continue
        key = (int(((x0 + x1) / 2) // bin_size), int(((y0 + y1) / 2) // bin_size))
        area[key] = area.get(key, 0.0) + (x1 - x0) * (y1 - y0)
    ranked = sorted(area.items(), key=lambda item: -item[1])
    dense = ranked[:max(1, int(len(ranked) * dense_share))]
    bins = [((i + 0.5) * bin_size, (j + 0.5) * bin_size, f"bin ({i * bin_size:g}, {j * bin_size:g}) "
             f"{value / bin_size ** 2 * 100:.0f}%") for (i, j), value in dense]
    return memories, bins


def breakpoints(low, high, pad, pitch, period, notch_edge):
    half = pad / 2
    edges = [low + half, high - half] + ([notch_edge] if notch_edge is not None else [])
    points = set()
    for edge in edges:
        value = (edge - low) % pitch
        while value < period:
            points.add(round(value, 6))
            value += pitch
    return sorted(points)


def intervals(points, period):
    # The cell's edges cut too. Past y = pitch the array continues at x + pitch, not at the same x, so an interval
    # must not wrap across the cell's edge.
    cuts = sorted(set(points) | {0.0})
    spans = []
    for index, start in enumerate(cuts):
        end = cuts[index + 1] if index + 1 < len(cuts) else period
        spans.append((start, end, (start + end) / 2))
    return spans


def counts(die, blocked, pitch, pad, offset):
    bumps = array_bumps(die, blocked, pitch, pad, offset, RAILS)
    return {rail: [(x, y) for x, y, r in bumps if r == rail] for rail in RAILS}


def reach(points, bumps):
    worst, which = -1.0, None
    for x, y, name in points:
        nearest = min((math.hypot(x - bx, y - by) for bx, by in bumps), default=math.inf)
        if nearest > worst:
            worst, which = nearest, name
    return worst, which


def source_bumps(config, pad):
    # points of one bump lie within its pad, and bumps of one rail stand at least 70 um apart
    text = Path(config).read_text()
    found = {}
    for rail in RAILS:
        block = re.search(rf"^sources\.{rail} = \[\n(.*?)^\]", text, re.S | re.M)
        if not block:
            raise SystemExit(f"{config}: no sources.{rail}")
        points = [tuple(map(float, pair)) for pair in re.findall(r'\["\w+", ([-\d.]+), ([-\d.]+)\]', block.group(1))]
        groups = []
        for x, y in points:
            near = [group for group in groups if any(math.hypot(x - gx, y - gy) <= pad for gx, gy in group)]
            merged = [(x, y)] + [point for group in near for point in group]
            groups = [group for group in groups if group not in near] + [merged]
        found[rail] = groups
    return found


def offset_distance(a, b, period_x, period_y):
    # the lattice of equal alignments is spanned by (period_x, 0) and (period_x / 2, period_y)
    return min(math.hypot(a[0] - b[0] + i * period_x + j * period_x / 2, a[1] - b[1] + j * period_y)
               for i in (-1, 0, 1) for j in (-1, 0, 1))


def normalised(x, y, period_x, period_y):
    while y >= period_y:
        x, y = x + period_x / 2, y - period_y
    while y < 0:
        x, y = x - period_x / 2, y + period_y
    return round(x % period_x, 3), round(y, 3)


def main():
    parser = argparse.ArgumentParser(description="bump counts of every alignment of the parent's array, and the worst")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--memory", default="fakeram7_64x256")
    parser.add_argument("--bin", type=float, default=10.0, help="side of a bin of standard cells, in um")
    parser.add_argument("--dense", type=float, default=0.1, help="share of the bins that count as dense")
    parser.add_argument("--step", type=float, default=0.25, help="grid step of the search inside a region, in um")
    parser.add_argument("--name", default="", help="the outline's name in the report")
    parser.add_argument("--worst", action="store_true", help="print only the worst offset of each rail, 'RAIL X Y'")
    parser.add_argument("--candidates", type=int, default=3, help="how many offsets of the fewest bumps to list a rail")
    parser.add_argument("--load", nargs=2, type=float, action="append", metavar=("X", "Y"),
                        help="judge the distance from these points alone, such as the worst pins of a run")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="sign-off configurations whose bumps are counted from their source points")
    parser.add_argument("--corners", type=int,
                        help="list the corners of every region with at most this many bumps of the first rail, each "
                        "just inside its region, as 'first-rail offset' and 'second-rail offset' of the same bumps")
    parser.add_argument("--count", type=int, help="search the offsets with this many bumps of the rail, not the fewest")
    options = parser.parse_args()

    die, blockages, straps = read_def(options.def_path, RAILS)
    top = top_layer(straps, RAILS)
    blocked = [box for layer, box in blockages if layer == top]
    if len(blocked) > 1:
        raise SystemExit(f"{options.def_path}: {len(blocked)} blockages on {top}, the rule knows one notch")
    left, low, right, high = die
    notch = blocked[0] if blocked else None
    period_x, period_y = 2 * options.pitch, options.pitch
    xs = breakpoints(left, right, options.pad, options.pitch, period_x, notch[0] if notch else None)
    ys = breakpoints(low, high, options.pad, options.pitch, period_y, notch[1] if notch else None)

    components = read_components(options.def_path, read_sizes(options.lef))
    memories, bins = loads(components, options.memory, options.bin, options.dense)
    points = memories + bins
    if options.load:
        points = [(x, y, f"point ({x:g}, {y:g})") for x, y in options.load]

    # the rectangles, and each breakpoint line and corner, with their counts
    spans_x, spans_y = intervals(xs, period_x), intervals(ys, period_y)
    cells = []
    for x0, x1, xm in spans_x:
        for y0, y1, ym in spans_y:
            found = counts(die, blocked, options.pitch, options.pad, (xm, ym))
            area = (x1 - x0) * (y1 - y0)
            cells.append(((x0, x1), (y0, y1), {rail: len(found[rail]) for rail in RAILS}, area))
    edges = []
    for x in xs:
        for y0, y1, ym in spans_y:
            found = counts(die, blocked, options.pitch, options.pad, (x, ym))
            edges.append(((x, x), (y0, y1), {rail: len(found[rail]) for rail in RAILS}))
        for y in ys:
            found = counts(die, blocked, options.pitch, options.pad, (x, y))
            edges.append(((x, x), (y, y), {rail: len(found[rail]) for rail in RAILS}))
    for y in ys:
        for x0, x1, xm in spans_x:
            found = counts(die, blocked, options.pitch, options.pad, (xm, y))
            edges.append(((x0, x1), (y, y), {rail: len(found[rail]) for rail in RAILS}))

    total = period_x * period_y
    fewest = {rail: min([c[2][rail] for c in cells] + [e[2][rail] for e in edges]) for rail in RAILS}
    if options.count is not None:
        fewest = {rail: options.count for rail in RAILS}

    # the worst offset of each rail: fewest bumps, then the farthest load from the nearest bump
    worst = {}
    for rail in RAILS:
        candidates = set()
        for (x0, x1), (y0, y1), count, area in cells:
            if count[rail] != fewest[rail]:
                continue
            nx, ny = max(2, int((x1 - x0) / options.step) + 1), max(2, int((y1 - y0) / options.step) + 1)
            along_x = [x0 + (x1 - x0) * i / nx for i in range(nx + 1)] + [x0 + 0.001, x1 - 0.001]
            along_y = [y0 + (y1 - y0) * j / ny for j in range(ny + 1)] + [y0 + 0.001, y1 - 0.001]
            for x in along_x:
                for y in along_y:
                    candidates.add(normalised(x, y, period_x, period_y))
        for (x0, x1), (y0, y1), count in edges:
            if count[rail] == fewest[rail]:
                candidates.add(normalised(x0, y0, period_x, period_y))
                candidates.add(normalised(x1, y1, period_x, period_y))
        ranked = []
        for offset in sorted(candidates):
            found = counts(die, blocked, options.pitch, options.pad, offset)
            if len(found[rail]) != fewest[rail]:
                continue
            distance, load = reach(points, found[rail])
            ranked.append((distance, offset, load, found))
        if not ranked:
            raise SystemExit(f"no offset found with {fewest[rail]} bumps of {rail}")
        ranked.sort(key=lambda item: (-round(item[0], 6), item[1]))
        # the worst by the rule, then each time the offset of the fewest bumps farthest from those already chosen,
        # so that the few runs of sign-off see the bumps at the ends of their regions
        chosen = [ranked[0]]
        while len(chosen) < min(options.candidates, len(ranked)):
            def spread(item):
                return min(offset_distance(item[1], other[1], period_x, period_y) for other in chosen)
            chosen.append(max(ranked, key=lambda item: (round(spread(item), 6), round(item[0], 6))))
        worst[rail] = chosen

    quoted = []
    for config in options.sources:
        found = source_bumps(config, options.pad)
        quoted.append(f"{config}: " + ", ".join(f"{len(found[rail])} {rail} bumps" for rail in RAILS)
                      + " by its source points")

    if options.corners is not None:
        inset = 0.002
        for (x0, x1), (y0, y1), count, area in cells:
            if count[RAILS[0]] > options.corners:
                continue
            for x in (x0 + inset, x1 - inset):
                for y in (y0 + inset, y1 - inset):
                    found = counts(die, blocked, options.pitch, options.pad, (x, y))
                    if len(found[RAILS[0]]) != count[RAILS[0]]:
                        raise SystemExit(f"corner ({x:.3f}, {y:.3f}) has {len(found[RAILS[0]])} bumps, its region "
                                         f"{count[RAILS[0]]}")
                    print(f"{count[RAILS[0]]} {x:.3f} {y:.3f} {(x + options.pitch) % period_x:.3f} {y:.3f}")
        return

    if options.worst:
        for rail in RAILS:
            for rank, item in enumerate(worst[rail], 1):
                print(f"{rail} {rank} {item[1][0]:.3f} {item[1][1]:.3f}")
        return

    title = f" ({options.name})" if options.name else ""
    print(f"# generated by scripts/bump_regions.py from {options.def_path}{title}")
    print(f"die {right - left:.3f} x {high - low:.3f} um, notch "
          + (f"from ({notch[0]:.3f}, {notch[1]:.3f}) to ({notch[2]:.3f}, {notch[3]:.3f})" if notch else "none")
          + f"; bumps {options.pitch:g} um apart in a checkerboard, pad {options.pad:g} um; offsets of the first rail's "
          f"bump from the die's lower-left corner, in a cell of {period_x:g} x {period_y:g} um")
    for line in quoted:
        print(line)
    print("x breakpoints: " + ", ".join(f"{x:.3f}" for x in xs))
    print("y breakpoints: " + ", ".join(f"{y:.3f}" for y in ys))
    print(f"loads: {len(memories)} memories, {len(bins)} dense bins of {options.bin:g} um (top {options.dense:.0%} "
          f"of {len(bins) and int(round(len(bins) / options.dense))} occupied bins by cell area)")
    print()
    print("regions (open rectangles of the cell)")
    print(f"{'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'share':>7}  " + "  ".join(f"{rail:>4}" for rail in RAILS))
    for (x0, x1), (y0, y1), count, area in cells:
        print(f"{x0:8.3f} {x1:8.3f} {y0:8.3f} {y1:8.3f} {area / total:7.2%}  "
              + "  ".join(f"{count[rail]:4d}" for rail in RAILS))
    print()
    for rail in RAILS:
        shares = {}
        for cell in cells:
            shares[cell[2][rail]] = shares.get(cell[2][rail], 0.0) + cell[3] / total
        print(f"{rail}: " + ", ".join(f"{count} bumps at {share:.1%} of offsets" for count, share in sorted(shares.items())))
        lower = [e for e in edges if e[2][rail] < min(c[2][rail] for c in cells)]
        if lower:
            print(f"{rail}: {len(lower)} breakpoint lines or corners with fewer bumps than any region")
    both = {}
    for cell in cells:
        low_count = min(cell[2].values())
        both[low_count] = both.get(low_count, 0.0) + cell[3] / total
    print("either rail: " + ", ".join(f"fewest {count} at {share:.1%} of offsets" for count, share in sorted(both.items())))
    print()
    for rail in RAILS:
        other = [r for r in RAILS if r != rail][0]
        for rank, (distance, offset, load, found) in enumerate(worst[rail], 1):
            print(f"worst {rail} #{rank}: offset ({offset[0]:.3f}, {offset[1]:.3f}), {len(found[rail])} {rail} bumps at "
                  + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in found[rail])
                  + f"; farthest load {load} at {distance:.1f} um; {len(found[other])} {other} bumps there")


if __name__ == "__main__":
    main()
