#!/usr/bin/env python3
# deliberate test bug: a copy of a layout with whole spare groups taken out
import argparse
import re
from pathlib import Path


def statements(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"spare_group_removed: no {name} section")
    return match, re.split(r"(?<=;\n)", match.group(1))


def rewrite(text, name, match, items):
    body = "".join(items)
    count = sum(1 for item in items if item.strip())
    return f"{text[:match.start()]}{name} {count} ;\n{body}{text[match.end(1):]}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF without the cells of some spare groups.")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--group", type=int, nargs="+", required=True, help="group numbers, such as 7 or 3 12")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.layout.read_text()
    tags = "|".join(f"{group:02d}" for group in args.group)
    removed = re.compile(rf"^spare_g({tags})_[a-z0-9]+_\d+$")

    # components of the groups
    match, items = statements(text, "COMPONENTS")
    kept, names = [], set()
    for item in items:
        words = item.split()
        if len(words) > 1 and removed.match(words[1]):
            names.add(words[1])
        else:
            kept.append(item)
    if not names:
        raise SystemExit(f"spare_group_removed: {args.layout} holds no cell of groups {' '.join(map(str, args.group))}")
    text = rewrite(text, "COMPONENTS", match, kept)

    # their pins on every net, and nets left with none
    match, items = statements(text, "NETS")
    kept, nets = [], 0
    for item in items:
        if "spare_g" in item:
            head, plus, tail = item.partition(" + ")
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            left = [f"( {component} {pin} )" for component, pin in pins if component not in names]
            if not left:
                nets += 1
                continue
            if len(left) < len(pins):
                prefix = head[:head.index("(")]
                item = f"{prefix}{' '.join(left)}{plus}{tail}" if plus else f"{prefix}{' '.join(left)} ;\n"
        kept.append(item)
    text = rewrite(text, "NETS", match, kept)

    args.out.write_text(text)
    print(f"spare_group_removed: {len(names)} cells of groups {' '.join(f'{group:02d}' for group in args.group)} "
          f"and {nets} nets removed, written to {args.out}")


if __name__ == "__main__":
    main()
