#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (ROOT, SPARE_NAME, flow_settings, spare_groups, spare_mix,  # noqa: E402
                             spare_mix_failures, statements)

CLOCKS = ("clk", "reg_clk")
RESETS = {"clk": "u_core_reset_sync.reset_q", "reg_clk": "u_reg_reset_sync.reset_q"}
TREE_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
HIGH_HELD = re.compile(r"^(NAND|AOI)")
TOLERANCE = 0.001
# A group fills its row eastward from its first cell and skips occupied sites, so its cells may lie up to about twice
# a full group's length from the listed place, and in the two rows above or below it where the row is full.
PLACE_LENGTHS = 2
PLACE_ROWS = 2


def read_lef_pins(paths):
    pins = {}
    sizes = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return pins, sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
    if len(heights) < 2:
        raise RuntimeError(f"{path} has too few rows")
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        status, x, y, orient = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                place.group(4)) if place else ("UNPLACED", None, None, None)
        components[words[1].replace("\\", "")] = {"master": words[2], "status": status, "x": x, "y": y,
                                                   "orient": orient}
    ports = {}
    for item in statements(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        ports[item.split()[1]] = direction.group(1) if direction else "INPUT"
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1].replace("\\", "")
        nets[name] = [(component.replace("\\", ""), pin)
                      for component, pin in re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])]
    net_of = {member: name for name, members in nets.items() for member in members}
    return {"components": components, "ports": ports, "nets": nets, "net_of": net_of, "row_height": row_height}


def read_groups(path):
    # the flow's own format, one line per group: group, x, y, clock, kind, and optionally the cell count
    groups, failures = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if [word.lower() for word in words[:5]] == ["group", "x", "y", "clock", "kind"]:
            continue
        match = re.fullmatch(r"(?:spare_)?g?(\d+)", words[0]) if len(words) in (5, 6) else None
        try:
            place = (float(words[1]), float(words[2])) if match else None
            cells = int(words[5]) if match and len(words) == 6 else None
        except ValueError:
            place = None
        if not match or place is None or words[3] not in CLOCKS + ("none",) or words[4] not in ("full", "channel"):
            failures.append(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        group = int(match.group(1))
        if group in groups:
            failures.append(f"{path}:{number}: group {group:02d} is listed twice")
        groups[group] = {"place": place, "clock": words[3], "kind": words[4], "cells": cells}
    if not groups and not failures:
        failures.append(f"{path} lists no group")
    return groups, failures


def read_used(path):
    used = set()
    for line in Path(path).read_text().splitlines():
        name = line.split("#")[0].strip()
        if name:
            used.add(name)
    return used


class Layout:
    def __init__(self, layout, pins):
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.net_of = layout["net_of"]
        self.pins = pins

    def direction(self, member):
        component, pin = member
        if component == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.pins.get(self.master(component), {}).get(pin, "")

    def driver(self, net):
        drivers = [member for member in self.nets.get(net, []) if self.direction(member) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [member for member in self.nets.get(net, []) if self.direction(member) != "OUTPUT"]

    def master(self, component):
        return self.components[component]["master"] if component in self.components else ""

    def trace(self, component, pin, through_gates=False):
        # Walk from an input pin up its drivers through buffers and inverters (and clock gates if asked) to a port.
        # Returns the port or the pin where the walk stopped, and the clock gates passed.
        gates, seen = [], set()
        while True:
            net = self.net_of.get((component, pin))
            if net is None:
                return f"{component}/{pin} unconnected", gates
            if net in seen:
                return f"a loop at {net}", gates
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return f"net {net} without a single driver", gates
            component, pin = source
            master = self.master(component)
            if component == "PIN":
                return pin, gates
            if TREE_CELLS.match(master):
                pin = "A"
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                gates.append(component)
                pin = "CLK"
            else:
                return f"{component}/{pin} ({master})", gates

    def source(self, component, pin):
        # the first driver up from an input pin that is not a buffer or inverter, and the inversions on the way
        inversions, seen = 0, set()
        while True:
            net = self.net_of.get((component, pin))
            if net is None or net in seen:
                return None, inversions
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not TREE_CELLS.match(self.master(driver[0])):
                return driver, inversions
            inversions += bool(INVERTERS.match(self.master(driver[0])))
            component, pin = driver[0], "A"

    def fanout(self, component, pin):
        # loads reached from an output through buffers and inverters
        reached, frontier = [], [self.net_of.get((component, pin))]
        while frontier:
            net = frontier.pop()
            if net is None:
                continue
            for load in self.loads(net):
                if load[0] != "PIN" and TREE_CELLS.match(self.master(load[0])):
                    frontier.append(self.net_of.get((load[0], "Y")))
                else:
                    reached.append(load)
        return reached


def check_group(number, plan, listed, cells, layout, sizes, used, row_height, length):
    failures = []
    tag = f"group {number:02d}"
    kind = plan["kind"]
    if listed is None:
        return [f"{tag} is not in the flow's group report"]
    if listed["kind"] != kind:
        failures.append(f"{tag} is listed as {listed['kind']}, planned as {kind}")
    sequential = [name for name, master, _ in cells if master.startswith(("SDF", "ICG"))]
    if listed["clock"] == "none" and sequential:
        failures.append(f"{tag} is listed without a clock but holds {' '.join(sequential)}")
    if listed["clock"] != "none" and not sequential:
        failures.append(f"{tag} is listed on {listed['clock']} but holds no flop or gate")
    if listed["cells"] is not None and listed["cells"] != len(cells):
        failures.append(f"{tag} is listed with {listed['cells']} cells, the layout holds {len(cells)}")

    # place: the first cell stands at the listed place and the others near it
    place = listed["place"]
    span = PLACE_LENGTHS * length
    at_place = lambda cell: (cell["x"] is not None and abs(cell["x"] - place[0]) < TOLERANCE
                             and abs(cell["y"] - place[1]) < TOLERANCE)
    if cells and not any(at_place(layout.components[name]) for name, _, _ in cells):
        failures.append(f"{tag} has no cell at its listed place ({place[0]:.3f}, {place[1]:.3f})")
    for name, master, _ in cells:
        cell = layout.components[name]
        if cell["status"] != "FIXED":
            failures.append(f"{name} is {cell['status']}, not FIXED")
        if cell["x"] is None:
            continue
        width = sizes.get(master, (0, 0))[0]
        if (cell["x"] < place[0] - span - TOLERANCE or cell["x"] + width > place[0] + span + TOLERANCE
                or abs(cell["y"] - place[1]) > PLACE_ROWS * row_height + TOLERANCE):
            failures.append(f"{name} at ({cell['x']:.3f}, {cell['y']:.3f}) has moved from the group's place "
                            f"({place[0]:.3f}, {place[1]:.3f})")

    # ties
    ties = {}
    for name, master, _ in cells:
        if master.startswith("TIEHI"):
            ties["high"] = (name, layout.net_of.get((name, "H")))
        elif master.startswith("TIELO"):
            ties["low"] = (name, layout.net_of.get((name, "L")))
    for level, (name, net) in ties.items():
        if name in used:
            continue
        if net is None:
            failures.append(f"{name} drives no net")
            continue
        members = {member[0] for member in cells}
        strangers = [f"{component}/{pin}" for component, pin in layout.loads(net) if component not in members]
        if strangers:
            failures.append(f"tie net {net} of {tag} also feeds {' '.join(strangers[:4])}")

    # held inputs, open outputs and clocks
    names = {name for name, _, _ in cells}
    gate = next((name for name, master, _ in cells if master.startswith("ICG")), None)
    for name, master, _ in cells:
        clock = ""
        if master.startswith(("SDF", "ICG")):
            root, gates = layout.trace(name, "CLK", through_gates=True)
            clock = root
            if root != listed["clock"]:
                failures.append(f"{name} is clocked from {root}, not the group's {listed['clock']}")
            if master.startswith("SDF") and name not in used and gates[:1] != [gate]:
                failures.append(f"{name} is not clocked through its group's gate {gate}")
        layout.components[name]["clock"] = clock
        if name in used:
            continue
        for pin, direction in layout.pins.get(master, {}).items():
            net = layout.net_of.get((name, pin))
            if direction == "INPUT":
                failures += held_failures(layout, name, master, pin, net, ties, listed["clock"])
            elif direction == "OUTPUT":
                failures += open_failures(layout, name, master, pin, net, names)
    return failures


def held_failures(layout, name, master, pin, net, ties, clock):
    if master.startswith(("SDF", "ICG")) and pin == "CLK":
        return []
    if master.startswith("ICG") and pin == "ENA":
        # the gate opens while the synchronous reset of its clock is asserted, behind the inverter after its flop
        driver, inversions = layout.source(name, pin)
        if (driver and driver[1] == "QN" and clock in RESETS and driver[0].startswith(RESETS[clock])
                and inversions % 2):
            return []
        held = f"{driver[0]}/{driver[1]} after {inversions} inversions" if driver else "no single driver"
        return [f"{name}/ENA is driven from {held}, not the reset of {clock}"]
    if pin == "SE":
        root, _ = layout.trace(name, pin)
        return [] if root == "scan_en" else [f"{name}/SE is driven from {root}, not scan_en"]
    if master.startswith("SDF") and pin == "SI":
        source = layout.driver(net) if net else None
        while source and source[0] != "PIN" and TREE_CELLS.match(layout.master(source[0])):
            net = layout.net_of.get((source[0], "A"))
            source = layout.driver(net) if net else None
        if source and (source[0] == "PIN" and source[1].startswith("scan_in")
                       or layout.master(source[0]).startswith("SDF") and source[1] == "QN"):
            return []
        return [f"{name}/SI is not in a scan chain"]
    level = "high" if HIGH_HELD.match(master) else "low"
    tie, tie_net = ties.get(level, (None, None))
    if net is None or net != tie_net:
        return [f"{name}/{pin} is on {net or 'no net'}, not the group's tie-{level} net {tie_net}"]
    return []


def open_failures(layout, name, master, pin, net, names):
    if master.startswith("TIE"):
        return []
    if master.startswith("SDF"):
        loads = layout.fanout(name, pin)
        chained = [load for load in loads if load[1] == "SI" and layout.master(load[0]).startswith("SDF")]
        if len(chained) != 1 or len(loads) != 1:
            # a chain that ended here would lose its scan output's arc while the gate is held off
            driven = " ".join(f"{component}/{load_pin}" for component, load_pin in loads) or "nothing"
            return [f"{name}/{pin} drives {driven}, not the next flop's SI"]
        return []
    if master.startswith("ICG"):
        loads = layout.fanout(name, pin)
        strangers = [f"{component}/{load_pin}" for component, load_pin in loads
                     if component not in names or load_pin != "CLK"]
        if strangers or not loads:
            return [f"{name}/{pin} feeds {' '.join(strangers[:4]) or 'nothing'}, not its group's flops alone"]
        return []
    if net is not None:
        return [f"{name}/{pin} drives {net}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a routed layout against the plan.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--groups", required=True, help="the flow's spare_groups.rpt")
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--variant", default="cde_spare")
    parser.add_argument("--used", help="spares taken by an ECO, one instance name a line")
    args = parser.parse_args()

    try:
        settings = flow_settings(Path(args.config).resolve(), args.variant)
        if not spare_groups(settings):
            raise RuntimeError(f"variant {args.variant} plans no spare group")
        for name in ("SPARE_GROUP_CELLS", "SPARE_CHANNEL_CELLS"):
            spare_mix(settings[name])
        pins, sizes = read_lef_pins(settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split())
        parsed = read_def(args.layout)
        listed, failures = read_groups(args.groups)
        used = read_used(args.used) if args.used else set()
    except (OSError, RuntimeError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL  spare report could not run: {error}")
        return 1

    layout = Layout(parsed, pins)
    placed = lambda cell: (cell["x"], cell["y"], cell["orient"]) if cell["x"] is not None else None
    flat = {"components": {name: (cell["master"], placed(cell)) for name, cell in layout.components.items()}}
    plan, mix_failures = spare_mix_failures(flat, settings)
    failures += mix_failures
    spares = {name for name in layout.components if SPARE_NAME.fullmatch(name)}
    failures += [f"{name} in the used list is not a spare of the layout" for name in sorted(used - spares)]
    failures += [f"group {number:02d} in the flow's report is not planned"
                 for number in sorted(set(listed) - set(plan))]
    reg_groups = sum(1 for group in listed.values() if group["clock"] == "reg_clk")
    if reg_groups != int(settings["SPARE_REG_CLK_GROUPS"]):
        failures.append(f"{reg_groups} groups on reg_clk, planned {settings['SPARE_REG_CLK_GROUPS']}")

    length = sum(sizes[master][0] * count for master, count in spare_mix(settings["SPARE_GROUP_CELLS"]).values())
    types = Counter()
    clocks = Counter()
    for number, group in sorted(plan.items()):
        entry = listed.get(number)
        failures += check_group(number, group, entry, group["cells"], layout, sizes, used, parsed["row_height"], length)
        if entry:
            clocks[entry["clock"]] += 1
            print(f"group {number:02d}  {group['kind']:8s} {entry['clock']:8s} ({entry['place'][0]:.3f}, "
                  f"{entry['place'][1]:.3f})  {len(group['cells'])} cells")
        else:
            print(f"group {number:02d}  {group['kind']:8s} not in the flow's report, {len(group['cells'])} cells")
        for name, master, _ in sorted(group["cells"]):
            cell = layout.components[name]
            types[master] += 1
            place = f"({cell['x']:.3f}, {cell['y']:.3f})" if cell["x"] is not None else "unplaced"
            state = "used" if name in used else "spare"
            print(f"  {name:26s} {master:22s} {place:20s} {cell['status']:8s} {cell.get('clock', ''):8s} {state}")

    print()
    print(f"groups: {len(plan)} planned, {len(listed)} in the flow's report, "
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())))
    print(f"spares: {sum(types.values())}, {len(used & spares)} used by an ECO")
    for master, count in sorted(types.items()):
        print(f"  {master:22s} {count}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  spare report, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
