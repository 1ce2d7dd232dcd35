import argparse
import collections
import re

# cell families, first match wins
FAMILIES = [
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB)"),
    ("nand, and", r"^(NAND|AND)\d"),
    ("nor, or", r"^(NOR|OR)\d"),
    ("and-or, and-or-invert", r"^(AO|AOI)\d"),
    ("or-and, or-and-invert", r"^(OA|OAI)\d"),
    ("xor, xnor", r"^X(N)?OR"),
    ("majority, adder", r"^(MAJ|FA|HA)"),
    ("tie", r"^TIE"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def parse(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description="combinational cells in the fan-in of a set of registers, by family")
    parser.add_argument("netlist")
    parser.add_argument("--units", nargs="+", required=True, help="instance prefixes of the registers, such as u_reg_if")
    args = parser.parse_args()

    cells = parse(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    roots = [name for name, (master, pins) in cells.items()
             if SEQUENTIAL.match(master) and any(name.startswith(unit + ".") for unit in args.units)]
    if not roots:
        raise SystemExit("no register of the units found")
    seen = set()
    stack = []
    for name in roots:
        master, pins = cells[name]
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS and pin not in ("CLK",))
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            continue
        seen.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)

    counts = collections.Counter()
    unknown = collections.Counter()
    for name in seen:
        base = cells[name][0].split("_ASAP7")[0]
        for family, rule in FAMILIES:
            if re.match(rule, base):
                counts[family] += 1
                break
        else:
            unknown[base] += 1
    if unknown:
        raise SystemExit(f"cells of no family: {dict(unknown)}")
    total = sum(counts.values())
    print(f"registers {len(roots)}, combinational cells {total}")
    for family, count in counts.most_common():
        print(f"{family:24s} {count:5d} {100.0 * count / total:5.1f}%")


if __name__ == "__main__":
    main()
