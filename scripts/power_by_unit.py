#!/usr/bin/env python3
import argparse
import json
import re
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "reg_clk")
SYNCHRONIZERS = ("u_core_reset_sync", "u_reg_reset_sync")
MEMORIES = ["u_spec_lo_even", "u_spec_lo_odd", "u_spec_hi", "u_acc_a0", "u_acc_a1", "u_acc_b0", "u_acc_b1"]
LAYOUT = [("u_capture", []), ("u_sweep", []), ("u_xbar", []), ("lanes", [f"u_lane[{lane}]" for lane in range(4)]),
          ("u_accum", []), ("u_ifft", ["u_ifft.u_butterfly", "u_ifft other"]), ("u_peak", []), ("u_result_fifo", []),
          ("u_reg_if", []), ("synchronizers", []), ("memories", MEMORIES)]
GROUPS = ["clock tree", "hold buffers", "memory clock branches", "fill and tap"]
MEMORY_BRANCH = re.compile(rf"({'|'.join(MEMORIES)})(_clock(_tap)?\d*|\.u_clock_gate\..*)")
KINDS = [(("fakeram",), "macros"), (("ICG",), "clock gates"), (("DFF", "SDF", "DHL", "DLL"), "sequential"),
         (("DECAP", "FILLER", "TAPCELL"), "fill and tap")]


def kind_of(cell):
    return next((kind for prefixes, kind in KINDS if cell.startswith(prefixes)), "combinational")


def unit_of(name):
    if not name.startswith("u_") or "." not in name:
        return None
    top, below = name.split(".")[:2]
    if top in SYNCHRONIZERS:
        return "synchronizers"
    if top == "u_ifft":
        return "u_ifft.u_butterfly" if below == "u_butterfly" else "u_ifft other"
    return top


def clean(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path):
    cells, sinks, output_ports, aliases = {}, defaultdict(list), set(), {}
    for statement in open(path).read().split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "wire"):
            continue
        if words[0] == "output":
            output_ports.add(words[-1])
            continue
        if words[0] == "assign":
            left, right = (clean(side) for side in statement.split("assign", 1)[1].split("="))
            aliases[right] = left
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        outputs, inputs = [], 0
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = [clean(net) for net in value.strip().strip("{}").split(",") if net.strip()]
            if pin in OUTPUT_PINS:
                outputs += nets
                continue
            inputs += 1
            for net in nets:
                sinks[net].append((name, pin))
        cells[name] = (cell, outputs, inputs)

    # output port bits
    ports = {}
    for net in list(sinks) + [net for _, outputs, _ in cells.values() for net in outputs]:
        port = aliases.get(net, net)
        if port.split("[")[0] in output_ports:
            ports[net] = port
    return cells, sinks, ports


def clock_cells(cells, sinks):
    # the walk goes on through a clock gate, but the gate itself stays with the unit it gates
    found, seen, nets = set(), set(CLOCK_PORTS), list(CLOCK_PORTS)
    while nets:
        for name, pin in sinks.get(nets.pop(), ()):
            cell, outputs, inputs = cells[name]
            gate = cell.startswith("ICG") and pin == "CLK"
            if not gate and (kind_of(cell) != "combinational" or inputs != 1):
                continue
            if not gate:
                found.add(name)
            fresh = [net for net in outputs if net not in seen]
            seen.update(fresh)
            nets += fresh
    return found


def endpoints(start, cells, sinks, ports, units, reached):
    # loads are kept in the order found, so a tie between units goes to the first
    stack, opened = [start], set()
    while stack:
        name = stack[-1]
        if name in reached:
            stack.pop()
            continue
        loads = [sink for net in cells[name][1] for sink, _ in sinks.get(net, ())]
        waiting = [sink for sink in loads if not (units.get(sink) or sink in reached or sink in opened)]
        if waiting and name not in opened:
            opened.add(name)
            stack += waiting
            continue
        found = {}
        for net in cells[name][1]:
            if net in ports:
                found[ports[net]] = None
            for sink, _ in sinks.get(net, ()):
                if units.get(sink):
                    found[sink] = None
                else:
                    found.update(reached.get(sink, {}))
        reached[name] = found
        stack.pop()
    return reached[start]


def attribute(name, cells, sinks, ports, units, reached):
    if name not in cells:
        return "not in netlist"
    counts = Counter(units.get(endpoint) or "port " + endpoint.split("_")[0] + "_"
                     for endpoint in endpoints(name, cells, sinks, ports, units, reached))
    # a cell that reaches both registers and ports is counted with the registers
    inside = Counter({key: count for key, count in counts.items() if not key.startswith("port ")}) or counts
    return max(inside, key=inside.get) if inside else "no load"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power report by unit and by cell kind.")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-budget-mw", type=float, default=4.0)
    parser.add_argument("--report")
    parser.add_argument("--out")
    args = parser.parse_args()

    # connectivity
    cells, sinks, ports = read_netlist(args.netlist)
    units = {name: unit_of(name) for name in cells}
    clock = clock_cells(cells, sinks)

    # sort instances
    by_unit, by_kind = (defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]) for _ in range(2))
    reached, macros = {}, 0
    with open(args.instances) as stream:
        next(stream)
        for line in stream:
            name, cell, *powers = line.rstrip("\n").split("\t")
            figures = [1] + [float(power) * 1e3 for power in powers[:4]]
            kind = kind_of(cell)
            macros += kind == "macros"
            if kind == "fill and tap" or name.startswith(("FILLER_", "TAP_", "PHY_EDGE_")):
                row = "fill and tap"
            elif MEMORY_BRANCH.fullmatch(name):
                row = "memory clock branches"
            elif name.startswith("hold"):
                row = "hold buffers"
            elif name.startswith(("clkbuf", "clknet", "cts")) or name in clock:
                row = "clock tree"
            else:
                row = units.get(name) or attribute(name, cells, sinks, ports, units, reached)
            for table, key in ((by_unit, row), (by_kind, kind)):
                table[key] = [total + figure for total, figure in zip(table[key], figures)]

    def summed(keys, table):
        return [sum(table[key][column] for key in keys if key in table) for column in range(5)]

    # totals
    instances = summed(list(by_kind), by_kind)
    budget = [None, None, None, None, macros * args.macro_budget_mw]
    grand = instances[:4] + [instances[4] + budget[4]]

    # unit rows, then groups
    unit_rows, placed = [], set()
    for parent, children in LAYOUT:
        unit_rows.append((parent, summed(children or [parent], by_unit)))
        unit_rows += [("  " + child, summed([child], by_unit)) for child in children]
        placed.update(children or [parent])
    others = sorted(key for key in by_unit if key not in placed and key not in GROUPS)
    unit_rows += [(key, summed([key], by_unit)) for key in others + GROUPS]
    kinds = ["macros", "clock gates", "sequential", "combinational", "fill and tap"]
    kind_rows = [(kind, summed([kind], by_kind)) for kind in kinds]

    # tables
    widths, digits = [8, 13, 13, 13, 13, 10], [0, 3, 3, 3, 3, 1]
    heading = ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    lines = ["table\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_percent"]
    for title, rows in (("unit", unit_rows), ("kind", kind_rows)):
        print(f"{title:<22}" + "".join(f"{word:>{width}}" for word, width in zip(heading, widths)))
        for label, figures in rows + [("memory budget", budget), ("total", grand)]:
            values = figures + [100 * figures[4] / grand[4]]
            text = ["" if value is None else f"{value:.{places}f}" for value, places in zip(values, digits)]
            print(f"{label:<22}" + "".join(f"{field:>{width}}" for field, width in zip(text, widths)))
            lines.append("\t".join([title, label.strip()] + text))
        print()

    print(f"instances.tsv {instances[4]:.3f} mW + memory budget {macros} x {args.macro_budget_mw:g} mW = {grand[4]:.3f} mW")
    if args.report:
        reported = json.load(open(args.report))["checks"]["power"]["figures"]["power_mw"]["value"]
        print(f"report power_mw {reported:.3f} mW, {reported - instances[4]:.3f} mW above instances.tsv, "
              f"{reported - grand[4]:+.6f} mW from this total")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
