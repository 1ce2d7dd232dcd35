#!/usr/bin/env python3
"""List the routing layers and vias of chosen nets in a routed DEF, and in a base DEF beside it.

Reads the NETS section of each DEF and, for every net named in the nets file (first word of each line), prints the
metal layers that its wiring uses, its wire length per layer and the vias that it places, in the ECO layout and in
the base layout (a net that the base has not is new). The last lines give the masks that the listed nets touch in
either layout, that is the metal and via layers whose drawing an ECO of these nets changes.

Fails when a listed net is missing from the ECO layout or has no wiring there, or when a DEF has no NETS section.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_nets(path, wanted):
    """Returns {net: text of its statement} for the wanted nets of the DEF's NETS section."""
    nets, current, lines, inside, seen_section = {}, None, [], False, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = seen_section = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                lines = []
            if current is not None:
                lines.append(stripped)
                if stripped.endswith(";"):
                    nets[current] = " ".join(lines)
                    current = None
    if not seen_section:
        fail(f"{path} has no NETS section")
    return nets


def wiring(text):
    """Returns ({layer: length in DEF units}, {via: count}) of one net's routed wiring."""
    lengths, vias = defaultdict(int), defaultdict(int)
    if "+ ROUTED" not in text:
        return lengths, vias
    body = text.split("+ ROUTED", 1)[1].rstrip(";")
    body = re.split(r"\+ (?!ROUTED)(?:USE|WEIGHT|SOURCE|PROPERTY)\b", body)[0]
    for segment in body.split(" NEW "):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        rest = segment.split(layer, 1)[1]
        points = []
        for x, y in POINT.findall(rest):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
        if "RECT" in rest or len(points) >= 1:
            lengths.setdefault(layer, 0)
        tail = POINT.sub(" ", rest).replace("RECT", " ").split()
        for word in tail:
            if re.match(r"^[A-Za-z]", word) and word not in ("MASK",):
                vias[word] += 1
    return lengths, vias


def describe(lengths, vias, dbu):
    parts = [f"{layer} {lengths[layer] / dbu:.2f}" for layer in sorted(lengths)]
    parts += [f"{via} x{count}" for via, count in sorted(vias.items())]
    return ", ".join(parts) if parts else "no wiring"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--nets", required=True, help="file whose lines start with a net name")
    parser.add_argument("--dbu", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()

    wanted = [line.split()[0] for line in open(args.nets) if line.split() and not line.startswith("#")]
    if not wanted:
        fail(f"{args.nets} lists no net")
    eco, base = read_nets(args.eco, set(wanted)), read_nets(args.base, set(wanted))
    masks = defaultdict(set)
    print(f"{'net':28s} ECO layout | base layout")
    for name in wanted:
        if name not in eco:
            fail(f"{name} is not a net of {args.eco}")
        after = wiring(eco[name])
        if not after[0]:
            fail(f"{name} has no wiring in {args.eco}")
        before = wiring(base[name]) if name in base else None
        for lengths, vias in [after] + ([before] if before else []):
            for layer in lengths:
                masks[layer].add(name)
            for via in vias:
                masks[via].add(name)
        print(f"{name:28s} {describe(*after, args.dbu)} | {describe(*before, args.dbu) if before else 'new net'}")
    print(f"nets {len(wanted)}, of which new {sum(name not in base for name in wanted)}")
    for mask in sorted(masks):
        print(f"mask {mask}: {len(masks[mask])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
