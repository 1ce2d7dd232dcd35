#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


# entries of the NETS section, by net name, each with its lines
def net_entries(lines):
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        fail("no NETS section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[i])
        if match and current is None:
            current = [match.group(1), i]
        if current is not None and lines[i].rstrip().endswith(";"):
            entries[current[0]] = (current[1], i + 1)
            order.append(current[0])
            current = None
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description="take the wiring of some nets from one DEF into another")
    parser.add_argument("--into", required=True, help="the DEF whose nets are replaced")
    parser.add_argument("--from", dest="source", required=True, help="the DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with a net name first on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.split()]
    target = open(args.into).read().splitlines()
    source = open(args.source).read().splitlines()
    _, _, target_entries = net_entries(target)
    _, _, source_entries = net_entries(source)
    replacements = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = name if name in target_entries else escaped
        if key not in target_entries or key not in source_entries:
            fail(f"net {name} is missing from one of the layouts")
        first, last = source_entries[key]
        block = source[first:last]
        if not any("ROUTED" in line for line in block):
            fail(f"net {name} has no wiring in {args.source}")
        replacements[target_entries[key][0]] = (target_entries[key][1], block)
    out = []
    i = 0
    while i < len(target):
        if i in replacements:
            end, block = replacements[i]
            out.extend(block)
            i = end
        else:
            out.append(target[i])
            i += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"def_splice: {len(replacements)} nets taken from {args.source}")


if __name__ == "__main__":
    main()
