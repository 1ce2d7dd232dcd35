#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MASTER = re.compile(r"^(?P<function>[A-Z][A-Za-z0-9]*?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)f?(?:DC)?)?"
                    r"_ASAP7_75t_(?P<vt>L|SL|R)$")
MACROS = {"fakeram7_64x256"}
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFHQ": "SDFH"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}

# names of the cells that the flow adds, tried in this order
ADDED = [
    ("rebuffer", "rebuffer (placement and setup repair)", re.compile(r"rebuffer\d+")),
    ("load_slew", "load_slew (repair_design)", re.compile(r"load_slew\d+")),
    ("remap", "logic rebuilt by setup repair", re.compile(r"remap\d+")),
    ("hold", "hold buffers", re.compile(r"hold\d+")),
    ("port", "port buffers", re.compile(r"(input|output)\d+")),
    ("scan_port", "scan port buffers", re.compile(r"scan_(in|out)_buffer_\d+")),
    ("clock_tree", "clock tree buffers", re.compile(r"clkbuf_\w+")),
    ("clock_head", "clock branch heads", re.compile(r"u_\w+_clock_tap\d*")),
    ("clock_driver", "branch-head driver", re.compile(r"clock_head_driver\d*")),
    ("memory_clock", "memory clock buffers", re.compile(r"u_\w+_clock\d*")),
    ("spare", "spare cells", re.compile(r"spare_g\d{2}_[a-z0-9]+_\d+")),
]
PHYSICAL = [
    ("tap", "tap cells", re.compile(r"TAP_TAPCELL_ROW_\w+"), ("TAPCELL",)),
    ("endcap", "end caps", re.compile(r"PHY_EDGE_ROW_\w+"), ("TAPCELL",)),
    ("decap", "decap", re.compile(r"FILLER_\w+"), ("DECAP",)),
    ("fill", "fill", re.compile(r"FILLER_\w+"), ("FILLER",)),
]
LABELS = {key: label for key, label, *_ in ADDED + PHYSICAL}
LABELS.update(tie="tie cells", scan_inverter="scan swap inverters")

# messages of the resizer and the other steps, by OpenROAD's ids
LOG_MESSAGES = {
    "GPL-0107": ("repair_design in global placement, area um2", r"delta area:\s*([0-9.]+)"),
    "RSZ-0026": ("buffers removed", r"Removed (\d+) buffers"),
    "RSZ-0027": ("input port buffers", r"Inserted (\d+) "),
    "RSZ-0028": ("output port buffers", r"Inserted (\d+) "),
    "RSZ-0042": ("tie cells", r"Inserted (\d+) tie"),
    "RSZ-0038": ("repair_design buffers", r"Inserted (\d+) buffers in (\d+) nets"),
    "RSZ-0039": ("repair_design resized", r"Resized (\d+) instances"),
    "RSZ-0040": ("repair_timing buffers", r"Inserted (\d+) buffers"),
    "RSZ-0059": ("repair_timing buffers removed", r"Removed (\d+) buffers"),
    "RSZ-0051": ("repair_timing resized", r"Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down, (\d+) VT"),
    "RSZ-0032": ("hold buffers", r"Inserted (\d+) hold buffers"),
    "CTS-0018": ("clock buffers", r"Created (\d+) clock buffers"),
    "TAP-0004": ("end caps", r"Inserted (\d+) endcaps"),
    "TAP-0005": ("tap cells", r"Inserted (\d+) tapcells"),
    "DPL-0001": ("fill and decap", r"Placed (\d+) filler"),
}


class Unclassified(Exception):
    pass


def split_master(master, where):
    found = MASTER.match(master)
    if not found:
        raise Unclassified(f"{where}: unknown master {master}")
    return found["function"], found["drive"] or "", found["vt"]


def strength(drive):
    value = drive.replace("DC", "").rstrip("f")[1:]
    return float("0." + value[1:]) if value.startswith("p") else float(value.replace("p", "."))


def verilog_statements(path):
    token = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|;|[^\s;\\/]+|/", re.S)
    text = Path(path).read_text()
    line = 1
    start = None
    words = []
    for found in token.finditer(text):
        word = found.group()
        if word.isspace() or word.startswith(("//", "/*")):
            line += word.count("\n")
            continue
        if start is None:
            start = line
        if word == ";":
            yield start, " ".join(words)
            start, words = None, []
        elif word == "endmodule" and not words:
            yield start, word
            start = None
        else:
            words.append(word)
    if words:
        raise Unclassified(f"{path}:{start}: statement without an end")


def read_verilog(path, with_nets=False):
    instance = re.compile(r"^([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+) ?\( ?(\\\S+|[^(){}\s,]+)? ?\)")
    cells = {}
    drivers = {}
    inputs = {}
    modules = 0
    for line, statement in verilog_statements(path):
        keyword = statement.split(" ", 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword == "endmodule" or keyword in DECLARATIONS:
            continue
        found = instance.match(statement)
        if not found:
            raise Unclassified(f"{path}:{line}: cannot classify statement: {statement[:80]}")
        master, name, pins = found.groups()
        name = name.lstrip("\\")
        if name in cells:
            raise Unclassified(f"{path}:{line}: instance {name} appears twice")
        if master not in MACROS:
            split_master(master, f"{path}:{line}")
        cells[name] = master
        if with_nets:
            for pin, net in connection.findall(pins):
                if not net:
                    continue
                net = net.lstrip("\\")
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                elif pin == "A":
                    inputs[name] = net
    if modules != 1:
        raise Unclassified(f"{path}: {modules} modules, expected one flat module")
    return cells, drivers, inputs


def read_def(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                continue
            if not inside or not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return cells
            if words[0] != "-" or words[-1] != ";" or len(words) < 4:
                raise Unclassified(f"{path}:{number}: cannot classify component line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", words[1])
            cells[name] = words[2]
    raise Unclassified(f"{path}: no COMPONENTS section")


def added_kind(name, master, synthesized):
    for key, _, pattern, families in PHYSICAL:
        if pattern.fullmatch(name) and master.startswith(families):
            return key
    if master.startswith(("TIEHI", "TIELO")) and not name.startswith("spare_") and re.search(r"_\d+$", name):
        return "tie"
    if name.endswith("_q") and name[:-2] in synthesized and master.startswith("INV"):
        return "scan_inverter"
    for key, _, pattern in ADDED:
        if pattern.fullmatch(name):
            return key
    raise Unclassified(f"cannot classify added cell {name} ({master})")


def kept_change(name, before, after):
    function, drive, vt = split_master(before, name)
    new_function, new_drive, new_vt = split_master(after, name)
    twin = SCAN_TWINS.get(function) == new_function
    if new_function != function and not twin:
        raise Unclassified(f"{name}: {before} became {after}, another function")
    changes = []
    if twin:
        changes.append("scan")
    if new_vt != vt:
        changes.append(f"vt {vt}>{new_vt}")
    if new_drive != drive:
        changes.append("up" if strength(new_drive) > strength(drive) else "down")
    return changes


def repair_roots(cells, drivers, inputs, prefix):
    roots = Counter()
    repair = re.compile(r"(rebuffer|load_slew)\d+")
    for name in cells:
        if not name.startswith(prefix) or not repair.fullmatch(name):
            continue
        current = name
        while repair.fullmatch(current):
            net = inputs.get(current)
            if net is None:
                raise Unclassified(f"{current}: no input net found")
            if net not in drivers:
                current = net
                break
            current = drivers[net]
        roots[f"{current} ({cells.get(current, 'port')})"] += 1
    return roots


def read_logs(folder):
    figures = []
    for path in sorted(Path(folder).glob("*.log")):
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            found = re.search(r"\[INFO ([A-Z]+-\d{4})\]", line)
            if not found or found.group(1) not in LOG_MESSAGES:
                continue
            label, pattern = LOG_MESSAGES[found.group(1)]
            values = re.search(pattern, line)
            if not values:
                raise Unclassified(f"{path}:{number}: cannot read {found.group(1)}: {line.strip()[:80]}")
            figures.append((path.stem, label, values.groups()))
    if not figures:
        raise Unclassified(f"{folder}: no step logs with counts")
    return figures


def row(label, value, note=""):
    print(f"  {label:<50} {value:>7}  {note}".rstrip())


def main():
    parser = argparse.ArgumentParser(description="cells of a routed layout against its synthesized netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--routed", help="routed netlist")
    source.add_argument("--def", dest="def_file", help="routed DEF, which also holds taps and fill")
    parser.add_argument("--logs", help="folder of the flow's step logs")
    parser.add_argument("--roots", type=int, default=5, help="driver nets listed per kind of repair buffer")
    arguments = parser.parse_args()

    try:
        synthesized, _, _ = read_verilog(arguments.synth)
        if arguments.routed:
            routed, drivers, inputs = read_verilog(arguments.routed, with_nets=True)
        else:
            routed = read_def(arguments.def_file)

        # kept and resized
        kept = Counter()
        for name, master in routed.items():
            if name not in synthesized:
                continue
            before = synthesized[name]
            if before in MACROS or master in MACROS:
                if before != master:
                    raise Unclassified(f"{name}: macro {before} became {master}")
                kept["macro"] += 1
                continue
            changes = kept_change(name, before, master)
            kept["cells"] += 1
            kept["same"] += not changes
            for change in changes:
                kept[change] += 1
            drive = [change for change in changes if change in ("up", "down")]
            vt = [change for change in changes if change.startswith("vt")]
            if drive and vt:
                kept["drive and vt"] += 1
            elif drive:
                kept["drive only"] += 1
            elif vt:
                kept["vt only"] += 1

        # removed after synthesis
        removed = Counter()
        for name, master in synthesized.items():
            if name not in routed and master not in MACROS:
                function = split_master(master, name)[0]
                removed[function if function in ("BUF", "INV", "TIEHI", "TIELO") else "other logic"] += 1

        # added by the flow
        added = Counter(added_kind(name, master, synthesized)
                        for name, master in routed.items() if name not in synthesized)

        figures = read_logs(arguments.logs) if arguments.logs else []
    except (Unclassified, OSError) as error:
        print(f"layout_cells: {error}", file=sys.stderr)
        return 1

    physical = {key for key, *_ in PHYSICAL}
    synthesized_cells = sum(master not in MACROS for master in synthesized.values())
    routed_cells = sum(count for key, count in added.items() if key not in physical) + kept["cells"]

    print(f"synthesized netlist {arguments.synth}")
    row("standard cells", synthesized_cells)
    row("macros", len(synthesized) - synthesized_cells)
    print(f"routed layout {arguments.routed or arguments.def_file}")
    row("standard cells, without taps and fill", routed_cells, f"{routed_cells - synthesized_cells:+d} on synthesis")
    row("kept from synthesis (same name)", kept["cells"])
    row("same master", kept["same"])
    row("scan twin of the synthesized flop", kept["scan"])
    row("other Vt only", kept["vt only"])
    row("other drive only", kept["drive only"])
    row("other drive and Vt", kept["drive and vt"])
    row("Vt changes, LVT to SLVT and SLVT to LVT", f"{kept['vt L>SL']}/{kept['vt SL>L']}")
    row("drive changes, up and down", f"{kept['up']}/{kept['down']}")
    removed_note = ", ".join(f"{key} {count}" for key, count in sorted(removed.items()))
    row("removed after synthesis", sum(removed.values()), removed_note)
    row("added by the flow", sum(count for key, count in added.items() if key not in physical))
    for key in [key for key, *_ in ADDED] + ["tie", "scan_inverter"]:
        if added[key]:
            row(LABELS[key], added[key])
    if physical & set(added):
        print("physical cells")
        for key, _, _, _ in PHYSICAL:
            row(LABELS[key], added[key])

    if arguments.routed:
        print("repair buffers by the driver ahead of them")
        for prefix in ("load_slew", "rebuffer"):
            roots = repair_roots(routed, drivers, inputs, prefix)
            row(f"{prefix}: drivers", len(roots))
            for root, count in roots.most_common(arguments.roots):
                row(f"  {root}", count)

    if figures:
        print("step logs")
        for step, label, values in figures:
            row(f"{step}: {label}", values[0], " ".join(values[1:]))
        hold = sum(int(values[0]) for _, label, values in figures if label == "hold buffers")
        row("hold buffers in the logs against the layout", f"{hold}/{added['hold']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
