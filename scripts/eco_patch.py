#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}


def fail(message):
    sys.exit(f"eco_patch: {message}")


# drive strength and threshold voltage do not change a cell's logic
def function(master):
    match = re.match(r"(\w+?)x(p?\d+f?)_ASAP7", master)
    return match.group(1) if match else master


def read_pin_directions(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in {"module", "input", "output", "wire"}:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def read_layout(path):
    components = {}
    nets = {}
    section = None
    current = None
    header_open = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    header_open = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if header_open and current is not None:
                    head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((inst.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in stripped or stripped.endswith(";"):
                        header_open = False
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


class Layout:
    """The routed layout's netlist, read from its DEF. Buffers and inverter pairs that the flow inserted are seen
    through, so that a net of the layout and a net of a netlist carry the same signature when their logic is equal."""

    def __init__(self, path, outputs):
        self.components, nets = read_layout(path)
        self.outputs = outputs
        self.driver = {}
        self.pins = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if net not in self.driver:
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.components.get(inst)
                if master is None:
                    fail(f"{path}: net {net} names an unknown cell {inst}")
                self.pins.setdefault(inst, {})[pin] = net
                if pin in outputs.get(master, ()):
                    self.driver[net] = (inst, pin)
        self.signatures = {}

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = f"undriven {current}"
                stack.pop()
                continue
            name, pin = driver
            if name == "PIN":
                self.signatures[current] = f"port {pin}"
                stack.pop()
                continue
            master = self.components[name]
            kind = function(master)
            if SEQUENTIAL.match(master):
                self.signatures[current] = f"register {name} {pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in self.pins[name].items()
                            if p not in self.outputs[master] and n not in ("VDD", "VSS"))
            pending = [n for _, n in inputs if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.signatures[current] = self.signatures[inputs[0][1]]
            elif kind == "INV" and len(inputs) == 1 and self.signatures[inputs[0][1]].startswith("inverse "):
                self.signatures[current] = self.signatures[inputs[0][1]][len("inverse "):]
            elif kind == "INV" and len(inputs) == 1:
                self.signatures[current] = "inverse " + self.signatures[inputs[0][1]]
            else:
                text = kind + " " + pin + " " + " ".join(f"{p}={self.signatures[n]}" for p, n in inputs)
                self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                fail(f"{path}: no pin directions for {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs
        self.signatures = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    # A signature names the logic function of a net by its structure, with registers, macros and ports as leaves,
    # so that equal signatures in two netlists mean equal logic.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) != "input":
                    fail(f"net {current} has no driver")
                self.signatures[current] = f"port {current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.sequential(name):
                self.signatures[current] = f"register {name} {pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs[master])
            pending = [n for _, n in inputs if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            kind = function(master)
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.signatures[current] = self.signatures[inputs[0][1]]
            elif kind == "INV" and len(inputs) == 1 and self.signatures[inputs[0][1]].startswith("inverse "):
                self.signatures[current] = self.signatures[inputs[0][1]][len("inverse "):]
            elif kind == "INV" and len(inputs) == 1:
                self.signatures[current] = "inverse " + self.signatures[inputs[0][1]]
            else:
                text = kind + " " + pin + " " + " ".join(f"{p}={self.signatures[n]}" for p, n in inputs)
                self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]


def data_pins(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: net for pin, net in pins.items()
            if pin not in netlist.outputs[master] and pin not in CLOCK_PINS and pin not in SCAN_PINS}


def verilog_name(name, ports):
    vector = re.fullmatch(r"(\w+)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or (vector and name in ports):
        return name
    return "\\" + name + " "


def write_patched_netlist(path, frozen, patch, outputs, out):
    registers_out, cells, reconnect, _ = patch
    instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.cells.items()}

    def net_of(signal):
        kind = signal[0]
        if kind == "new":
            return signal[1]
        if kind == "existing":
            return frozen.cells[signal[1]][1][signal[2]]
        if kind == "port":
            return signal[1]
        if kind == "clock":
            return frozen.cells[signal[1]][1]["CLK"]
        if kind == "scan":
            return signal[1]
        fail(f"unknown signal {signal}")

    for name, master, _, connections in cells:
        instances[name] = (master, {pin: net_of(signal) for pin, signal in connections})
    for name, master, connections in registers_out:
        instances[name] = (master, {pin: net_of(signal) for pin, signal in connections})
    old_nets = []
    for name, pin, signal in reconnect:
        old_nets.append(instances[name][1][pin])
        instances[name][1][pin] = net_of(signal)

    # dead logic of the replaced inputs
    def loads_of():
        loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    loads[net] = loads.get(net, 0) + 1
        return loads

    removed = 0
    while True:
        loads = loads_of()
        dead = [name for name, (master, pins) in instances.items()
                if not SEQUENTIAL.match(master) and not name.startswith("eco")
                and all(loads.get(net, 0) == 0 and net not in frozen.ports
                        for pin, net in pins.items() if pin in outputs[master])
                and any(pin in outputs[master] for pin in pins)]
        dead = [name for name in dead if function(instances[name][0]) not in ("TIEHI", "TIELO")
                or any(net in old_nets for net in instances[name][1].values())]
        if not dead:
            break
        for name in dead:
            del instances[name]
            removed += 1

    text = Path(path).read_text()
    first = re.search(r"^\s*\w+\s+\\?\S+\s*\(\s*$", text, re.M)
    header = text[:first.start()]
    new_nets = sorted({net for _, (_, pins) in instances.items() for net in pins.values()
                       if net.startswith("eco")})
    lines = [header.rstrip("\n")]
    lines += [f"  wire {net};" for net in new_nets]
    for name, (master, pins) in instances.items():
        buses = {}
        singles = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                singles.append((pin, net))
        connections = [f"    .{pin}({verilog_name(net, frozen.ports)})" for pin, net in singles]
        for pin, bits in buses.items():
            joined = ", ".join(verilog_name(bits[index], frozen.ports) for index in sorted(bits, reverse=True))
            connections.append(f"    .{pin}({{ {joined} }})")
        lines.append(f"  {master} {verilog_name(name, {})} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"eco patch: the frozen netlist with the patch written to {out}, {removed} cells of dead logic removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL, as the layout was built from it")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", nargs="+", required=True,
                        help="patterns of the registers and clock gates whose inputs the patch changes")
    parser.add_argument("--layout", required=True, help="DEF of the layout that the patch applies to")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="the patch as Tcl data for the layout edit")
    parser.add_argument("--netlist-out", help="the frozen netlist with the patch applied, the reference of the layout")
    args = parser.parse_args()

    outputs = read_pin_directions(args.lef)
    layout = Layout(args.layout, outputs)
    frozen = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)
    # a net of the layout is taken at its driver, the nearest to the source where buffers repeat it
    layout_by_signature = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        if name != "PIN":
            signature = layout.signature(net)
            kind = function(layout.components[name])
            if signature not in layout_by_signature or kind not in ("BUF", "HB1", "HB2", "HB3", "HB4", "INV"):
                layout_by_signature.setdefault(signature, (name, pin))
                if kind not in ("BUF", "HB1", "HB2", "HB3", "HB4", "INV"):
                    layout_by_signature[signature] = (name, pin)

    registers = sorted(name for name in patched.cells if patched.sequential(name))
    removed = sorted(name for name in frozen.cells if frozen.sequential(name) and name not in patched.cells)
    if removed:
        fail(f"the patch removes registers: {' '.join(removed[:10])}")

    # New registers come with the patch. Of the others, only the targets are given new inputs, because synthesis
    # restructures logic far beyond the change and equal logic can have other structures.
    new_registers = [name for name in registers if name not in frozen.cells]
    targets = [re.compile(pattern) for pattern in args.targets]
    unmatched = [pattern.pattern for pattern in targets
                 if not any(pattern.fullmatch(name) for name in registers if name in frozen.cells)]
    if unmatched:
        fail(f"no register of both netlists matches {' '.join(unmatched)}")
    changed = []
    for name in registers:
        if name in frozen.cells and any(pattern.fullmatch(name) for pattern in targets):
            if function(patched.cells[name][0]) != function(frozen.cells[name][0]):
                fail(f"{name} changes its cell from {frozen.cells[name][0]} to {patched.cells[name][0]}")
            before = {pin: frozen.signature(net) for pin, net in data_pins(frozen, name).items()}
            after = {pin: patched.signature(net) for pin, net in data_pins(patched, name).items()}
            differing = sorted(pin for pin in after if before.get(pin) != after[pin])
            if not differing:
                fail(f"target {name} has the same inputs in both netlists")
            changed.append((name, differing))

    # Each net of the patched netlist whose logic the target already has is taken there, at its driver. The others
    # become outputs of new cells, copied from the patched netlist.
    def make_patch(reuse, has_register):
        cells = []
        cell_names = {}
        nets = {}
        existing = {}

        def net_name(net):
            if net not in nets:
                nets[net] = f"{args.prefix}net_{len(nets)}"
            return nets[net]

        def signal(net):
            if net in patched.ports:
                return ["port", net]
            if net in patched.driver and patched.sequential(patched.driver[net][0]):
                name, pin = patched.driver[net]
                if has_register(name):
                    return ["existing", name, pin]
                return ["new", net_name(net)]
            match = reuse.get(patched.signature(net))
            if match is not None:
                existing[match] = True
                return ["existing", *match]
            copy_cone(net)
            return ["new", net_name(net)]

        def copy_cone(net):
            name, _ = patched.driver[net]
            if name in cell_names:
                return
            master, pins = patched.cells[name]
            cell_names[name] = f"{args.prefix}cell_{len(cell_names)}"
            entry = [cell_names[name], master, name, []]
            cells.append(entry)
            for pin, pin_net in sorted(pins.items()):
                if pin in outputs[master]:
                    entry[3].append([pin, ["new", net_name(pin_net)]])
                else:
                    entry[3].append([pin, signal(pin_net)])

        registers_out = []
        for name in new_registers:
            master, pins = patched.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append([pin, ["new", net_name(net)]])
                elif pin in CLOCK_PINS:
                    driver = patched.driver.get(net)
                    if driver and driver[0] not in frozen.cells:
                        connections.append([pin, ["new", net_name(net)]])
                    else:
                        siblings = sorted(load for load, load_pin in patched.loads.get(net, [])
                                          if load_pin in CLOCK_PINS and load in frozen.cells and load != name
                                          and patched.cells[load][0][:3] == master[:3])
                        if not siblings:
                            fail(f"{name}: no register of the layout shares its clock {net}")
                        connections.append([pin, ["clock"] + siblings])
                elif pin in SCAN_PINS:
                    connections.append([pin, ["scan", net]])
                else:
                    connections.append([pin, signal(net)])
            registers_out.append([name, master, connections])

        reconnect = []
        for name, pins in changed:
            for pin in pins:
                reconnect.append([name, pin, signal(data_pins(patched, name)[pin])])
        return registers_out, cells, reconnect, existing

    registers_out, cells, reconnect, existing = make_patch(layout_by_signature, lambda name: name in layout.components)

    if args.netlist_out:
        frozen_by_signature = {}
        for net, (name, pin) in sorted(frozen.driver.items()):
            if not frozen.sequential(name):
                frozen_by_signature.setdefault(frozen.signature(net), (name, pin))
        write_patched_netlist(args.frozen, frozen, make_patch(frozen_by_signature, lambda name: name in frozen.cells),
                              outputs, args.netlist_out)

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return value if re.fullmatch(r"[\w.\[\]$/]+", value) and "[" not in value else "{" + value + "}"

    lines = [f"# generated by scripts/eco_patch.py from {args.frozen} and {args.patched}; do not edit"]
    lines.append(f"# {len(new_registers)} new registers, {len(changed)} registers with new inputs, "
                 f"{len(cells)} new cells, {len(existing)} nets taken from the layout")
    lines.append("set eco_registers {")
    lines += ["  " + tcl(entry) for entry in registers_out]
    lines.append("}")
    lines.append("set eco_cells {")
    lines += ["  " + tcl(entry) for entry in cells]
    lines.append("}")
    lines.append("set eco_reconnect {")
    lines += ["  " + tcl(entry) for entry in reconnect]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"eco patch: {len(new_registers)} new registers, {len(changed)} registers with new inputs, "
          f"{len(cells)} new cells, {len(existing)} nets taken from the layout")
    for name, pins in changed:
        print(f"  new inputs {name} {' '.join(pins)}")
    for name in new_registers:
        print(f"  new register {name}")


if __name__ == "__main__":
    main()
