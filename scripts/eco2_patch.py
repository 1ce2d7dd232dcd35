#!/usr/bin/env python3
import argparse
import gzip
import math
import random
import re
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
ADDR_ID = 0x0000
ADDR_STATUS = 0x0008
REGISTER_ADDRESSES = [0x04, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C]


def fail(message):
    sys.exit(f"eco2_patch: {message}")


# cell functions and pin directions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, code


# flat netlist of cells
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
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
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)
    cells = {}
    body = text[text.find(");") + 2:]
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells, assigns


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def plan_patch(netlist, library, seed):
    ports, cells, assigns = read_netlist(netlist)
    if not cells:
        fail(f"no cell in {netlist}")

    # drivers and loads of every net
    driver = {}
    loads = {}
    for name, (master, connections) in cells.items():
        if master not in library:
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if master != "fakeram7_64x256":
                fail(f"no Liberty view of {master}")
        for pin, net in connections.items():
            direction = library.get(master, {}).get(pin, ("", None))[0]
            if master == "fakeram7_64x256":
                direction = "output" if pin.startswith("rd_out") else "input"
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))

    # random values of the sources: ports, register outputs and macro outputs
    rng = random.Random(seed)
    value = {}
    address = [rng.choice([ADDR_ID, ADDR_STATUS, rng.choice(REGISTER_ADDRESSES), rng.getrandbits(16)])
               for _ in range(PATTERNS)]
    for port, direction in ports.items():
        if direction != "input":
            continue
        match = re.match(r"reg_addr\[(\d+)\]", port)
        if match:
            bit = int(match.group(1))
            value[port] = sum(((a >> bit) & 1) << i for i, a in enumerate(address))
        else:
            value[port] = rng.getrandbits(PATTERNS)
    registers = {}
    for name, (master, connections) in cells.items():
        if SEQUENTIAL.match(master) and not master.startswith("ICG"):
            state = rng.getrandbits(PATTERNS)
            registers[register_name(name)] = state
            for pin, net in connections.items():
                if pin in ("QN",):
                    value[net] = ~state & MASK
                elif pin in ("Q",) or pin.startswith("rd_out"):
                    value[net] = state if pin == "Q" else rng.getrandbits(PATTERNS)
    for name, (master, connections) in cells.items():
        if master.startswith("ICG") and "GCLK" in connections:
            value[connections["GCLK"]] = rng.getrandbits(PATTERNS)
        if master.startswith("TIEHI"):
            value[connections["H"]] = MASK
        elif master.startswith("TIELO"):
            value[connections["L"]] = 0

    # combinational cells in order
    functions = {}
    pending = {}
    ready = []
    for name, (master, connections) in cells.items():
        if SEQUENTIAL.match(master) or master not in library or master.startswith(("TIE", "TAP", "FILL", "DECAP")):
            continue
        inputs = [net for pin, net in connections.items() if library[master].get(pin, ("", None))[0] == "input"]
        missing = [net for net in inputs if net not in value]
        pending[name] = len(set(missing))
        if not missing:
            ready.append(name)
    waiting = {}
    for name in pending:
        master, connections = cells[name]
        for pin, net in connections.items():
            if library[master].get(pin, ("", None))[0] == "input" and net not in value:
                waiting.setdefault(net, set()).add(name)
    evaluated = 0
    while ready:
        name = ready.pop()
        master, connections = cells[name]
        for pin, (direction, function) in library[master].items():
            if direction != "output" or pin not in connections or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function)
            names, code = functions[key]
            scope = {n: value[connections[n]] for n in names}
            result = eval(code, {}, scope) & MASK
            net = connections[pin]
            value[net] = result
            for follower in waiting.pop(net, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        evaluated += 1
    left = [name for name, count in pending.items() if count > 0]
    if left:
        fail(f"{len(left)} cells not evaluated, such as {left[:3]} (a loop or an undriven input)")

    # the signals that ECO 2 needs, as functions of the sources
    def register(name):
        if name not in registers:
            fail(f"register {name} not found")
        return registers[name]

    def port(name):
        if name not in value:
            fail(f"port {name} not found")
        return value[name]

    def address_is(constant):
        result = MASK
        for bit in range(16):
            wanted = (constant >> bit) & 1
            result &= port(f"reg_addr[{bit}]") if wanted else ~port(f"reg_addr[{bit}]") & MASK
        return result

    reset = register("u_reg_reset_sync.reset_q")
    request = port("reg_req") & ~register("u_reg_if.reg_ack_q") & ~reset & MASK
    write = request & port("reg_we")
    read = request & ~port("reg_we") & MASK
    targets = {
        "reset": reset,
        "busy": register("u_reg_if.u_status_sync.stage2_q[0]"),
        "status_write": write & address_is(ADDR_STATUS),
        "status_read": read & address_is(ADDR_STATUS),
        "id_read": read & address_is(ADDR_ID),
        "wdata12": port("reg_wdata[12]"),
        "status": address_is(ADDR_STATUS),
        "request": request,
        "read": read,
        "write": write,
        "we": port("reg_we"),
    }
    for name, target in targets.items():
        if target in (0, MASK):
            fail(f"{name} is constant over the patterns; the patterns miss it")

    # existing nets that carry them, a driven net before a port
    by_value = {}
    for net, signature in value.items():
        if net in driver or net in ports:
            by_value.setdefault(signature, []).append(net)
    nets = {}
    for name, target in targets.items():
        for polarity, signature in (("", target), ("_n", ~target & MASK)):
            candidates = sorted(by_value.get(signature, []), key=lambda net: (net in ports, net))
            if candidates:
                nets[name + polarity] = candidates[0]
        print(f"eco2: {name:14s} true {nets.get(name, '-'):14s} complement {nets.get(name + '_n', '-')}")

    def net_of(name):
        if name not in nets:
            fail(f"no net carries {name}")
        return nets[name]

    # the registers' inputs that the change takes over
    def data_net(register):
        for name, (master, connections) in cells.items():
            if register_name(name) == register and "D" in connections:
                return name, connections["D"]
        fail(f"register {register} not found")

    # the patch: new logic as spare cells, each input an existing net or the
    # output of another new cell
    rdata12, old12 = data_net("u_reg_if.reg_rdata_q[12]")
    rdata4, old4 = data_net("u_reg_if.reg_rdata_q[4]")
    rdata5, old5 = data_net("u_reg_if.reg_rdata_q[5]")
    logic = [
        # name, cell, inputs by pin, output net
        ("last", "SDFHx1", {"D": "eco2_last_d"}, "QN"),
        ("ended", "SDFHx1", {"D": "eco2_ended_d"}, "QN"),
        ("last_d", "NOR2x1", {"A": net_of("reset"), "B": net_of("busy_n")}, "eco2_last_d"),
        ("clear_n", "NAND2x1", {"A": net_of("status_write"), "B": net_of("wdata12")}, "eco2_clear_n"),
        ("ended_t", "INVx1", {"A": "@ended"}, "eco2_ended"),
        ("set", "NOR2x1", {"A": "@last", "B": net_of("busy")}, "eco2_set"),
        ("hold_n", "AOI21x1", {"A1": "eco2_ended", "A2": "eco2_clear_n", "B": "eco2_set"}, "eco2_hold_n"),
        ("ended_d", "NOR2x1", {"A": net_of("reset"), "B": "eco2_hold_n"}, "eco2_ended_d"),
        ("select_n", "NAND2x1", {"A": net_of("status"), "B": net_of("request")}, "eco2_select_n"),
        ("status_read", "NOR2x1", {"A": "eco2_select_n", "B": net_of("we")}, "eco2_status_read"),
        ("bit12_n", "AOI21x1", {"A1": "eco2_status_read", "A2": "eco2_ended", "B": old12}, "eco2_bit12_n"),
        ("bit12", "INVx1", {"A": "eco2_bit12_n"}, "eco2_bit12"),
        ("bit4_old_n", "INVx1", {"A": old4}, "eco2_bit4_old_n"),
        ("bit4", "NOR2x1", {"A": "eco2_bit4_old_n", "B": net_of("id_read")}, "eco2_bit4"),
        ("bit5_n", "NOR2x1", {"A": old5, "B": net_of("id_read")}, "eco2_bit5_n"),
        ("bit5", "INVx1", {"A": "eco2_bit5_n"}, "eco2_bit5"),
    ]
    retargets = [(rdata12, "D", "eco2_bit12"), (rdata4, "D", "eco2_bit4"), (rdata5, "D", "eco2_bit5")]

    return ports, cells, driver, logic, retargets


# The reference of the ECO is the base's synthesized netlist with the same
# logic, its two flops named as the patched RTL's registers and clocked by
# reg_clk as there.
REFERENCE_FLOPS = {"last": "u_reg_if.busy_last_q$_DFF_P_", "ended": "u_reg_if.ended_q$_DFF_P_"}


def verilog_name(name, ports):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if re.fullmatch(r"[A-Za-z_]\w*", name) or (match and f"{match.group(1)}[{match.group(2)}]" in ports):
        return name
    return "\\" + name + " "


def write_reference(path_in, path_out, library, seed):
    ports, cells, driver, logic, retargets = plan_patch(path_in, library, seed)
    text = Path(path_in).read_text()
    flop_output = {role: f"eco2_{role}_qn" for role in REFERENCE_FLOPS}
    wires = set(flop_output.values())
    instances = []
    for role, cell, inputs, output in logic:
        pins = {pin: flop_output[net[1:]] if net.startswith("@") else net for pin, net in inputs.items()}
        if role in REFERENCE_FLOPS:
            master = "DFFHQNx1_ASAP7_75t_L"
            name = REFERENCE_FLOPS[role]
            pins = {"D": pins["D"], "CLK": "reg_clk", "QN": flop_output[role]}
        else:
            master = f"{cell}_ASAP7_75t_L"
            name = f"eco2_cell_{role}"
            if master not in library:
                fail(f"no Liberty view of {master}")
            out_pin = [pin for pin, (direction, function) in library[master].items() if direction == "output"][0]
            pins[out_pin] = output
        wires.update(net for net in pins.values() if net.startswith("eco2_"))
        connections = ", ".join(f".{pin}({verilog_name(net, ports)})" for pin, net in pins.items())
        instances.append(f"  {master} {verilog_name(name, ports)} ({connections});")
    for instance, pin, net in retargets:
        pattern = re.compile(r"(\\" + re.escape(instance) + r"\s+\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            fail(f"no instance {instance} in {path_in}")
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(2))
        if count != 1:
            fail(f"{instance} has no single pin {pin}")
        text = text[:match.start(2)] + body + text[match.end(2):]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    end = text.rindex("endmodule")
    if not first_wire:
        fail(f"no wire declared in {path_in}")
    declarations = "".join(f"  wire {net};\n" for net in sorted(wires))
    text = text[:first_wire.start()] + declarations + text[first_wire.start():end] + \
        "  // ECO 2, generated by scripts/eco2_patch.py\n" + "\n".join(instances) + "\n" + text[end:]
    Path(path_out).write_text(text)
    print(f"eco2: reference with {len(instances)} cells of ECO 2 written to {path_out}")


def main():
    parser = argparse.ArgumentParser(description="netlist patch of ECO 2 on the spare cells of the routed base")
    parser.add_argument("--netlist", help="the routed netlist of the base")
    parser.add_argument("--def", dest="def_path", help="the routed layout of the base")
    parser.add_argument("--groups", help="the flow's spare group report")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", help="Tcl list of connections to write")
    parser.add_argument("--used", help="list of the spares taken")
    parser.add_argument("--names", help="the spare flops that hold the new registers, with the registers' names")
    parser.add_argument("--reference-in", help="a synthesized netlist of the base, to which the same logic is added")
    parser.add_argument("--reference-out", help="that netlist with the change, as the reference of the ECO")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    if args.reference_in:
        write_reference(args.reference_in, args.reference_out, library, args.seed)
        return
    for name in ("netlist", "def_path", "groups", "patch", "used", "names"):
        if getattr(args, name) is None:
            fail(f"the patch of the layout needs --{name.replace('_path', '')}")
    ports, cells, driver, logic, retargets = plan_patch(args.netlist, library, args.seed)

    # places of the cells, and the spares still free
    places = {}
    in_components = False
    for line in Path(args.def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    group_clock = {}
    for line in Path(args.groups).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 6:
            fail(f"unreadable line in {args.groups}: {line}")
        group_clock[words[0]] = words[3]
    free = {}
    for name, (master, connections) in cells.items():
        match = re.match(r"spare_(g\d+)_", name)
        if not match:
            continue
        held = [net for pin, net in connections.items()
                if library.get(master, {}).get(pin, ("", None))[0] == "input" and pin not in ("SE", "SI", "CLK")]
        if all(re.match(r"spare_g\d+_(hi|lo)$", net) for net in held):
            free.setdefault(master.split("_ASAP7")[0], []).append(name)
    if not free:
        fail("no free spare cell found")

    def position(net):
        points = []
        if net in driver:
            points.append(places.get(driver[net][0]))
        return [point for point in points if point]

    def centre(points):
        if not points:
            return None
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # the two flops from one group on reg_clk, the group nearest the logic
    anchor_points = []
    for role, cell, inputs, output in logic:
        for net in inputs.values():
            if not net.startswith(("eco2_", "@")):
                anchor_points += position(net)
    for instance, pin, net in retargets:
        anchor_points.append(places[instance])
    anchor = centre(anchor_points)
    chosen = {}
    best = None
    for instance in free.get("SDFHx1", []):
        group = re.match(r"spare_(g\d+)_", instance).group(1)
        partner = [other for other in free["SDFHx1"] if other.startswith(f"spare_{group}_") and other != instance]
        gate = f"spare_{group}_icgx1_0"
        if group_clock.get(group) != "reg_clk" or not partner or gate not in cells:
            continue
        x, y = places[instance]
        distance = math.hypot(x - anchor[0], y - anchor[1])
        if best is None or distance < best[0]:
            best = (distance, instance, partner[0], gate, group)
    if best is None:
        fail("no spare group on reg_clk with two free flops")
    distance, first, second, gate, group = best
    chosen["last"] = first
    chosen["ended"] = second
    taken = {first, second, gate}

    # every gate from the nearest free spare of its cell
    for role, cell, inputs, output in logic:
        if role in chosen:
            continue
        points = []
        for net in list(inputs.values()) + [output]:
            if net.startswith("@"):
                points.append(places[chosen[net[1:]]])
            elif not net.startswith("eco2_"):
                points += position(net)
        for instance, pin, net in retargets:
            if net == output:
                points.append(places[instance])
        for other_role, other_cell, other_inputs, other_output in logic:
            if other_role in chosen and (other_output in inputs.values() or output in other_inputs.values()):
                points.append(places[chosen[other_role]])
        target = centre(points) or anchor
        options = [name for name in free.get(cell, []) if name not in taken]
        if not options:
            fail(f"no free spare {cell} left")
        pick = min(options, key=lambda name: (math.hypot(places[name][0] - target[0], places[name][1] - target[1]), name))
        chosen[role] = pick
        taken.add(pick)

    # connections: each taken input leaves its tie, each output drives its new net
    connections_out = []
    new_nets = []
    for role, cell, inputs, output in logic:
        instance = chosen[role]
        master, pins = cells[instance]
        for pin, net in inputs.items():
            if net.startswith("@"):
                net = cells[chosen[net[1:]]][1]["QN"]
            connections_out.append((instance, pin, net))
        if output != "QN":
            out_pin = [pin for pin, (direction, function) in library[master].items() if direction == "output"][0]
            connections_out.append((instance, out_pin, output))
            new_nets.append(output)
        print(f"eco2: {role:12s} {instance:26s} {places[instance][0]:8.3f} {places[instance][1]:8.3f}")
    connections_out.append((gate, "ENA", f"spare_{group}_hi"))
    for instance, pin, net in retargets:
        connections_out.append((instance, pin, net))

    with open(args.patch, "w") as handle:
        handle.write("# generated by scripts/eco2_patch.py from the routed spare-cell base\n")
        handle.write("set eco2_new_nets {\n")
        for net in new_nets:
            handle.write(f"  {net}\n")
        handle.write("}\nset eco2_connections {\n")
        for instance, pin, net in connections_out:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    with open(args.used, "w") as handle:
        handle.write("# spares taken by ECO 2, generated by scripts/eco2_patch.py\n")
        for instance in sorted(taken):
            handle.write(instance + "\n")
    with open(args.names, "w") as handle:
        handle.write("# spare flops of ECO 2 and the registers of the patched RTL that they hold, generated by "
                     "scripts/eco2_patch.py\n")
        for role, register in REFERENCE_FLOPS.items():
            handle.write(f"{chosen[role]} {register}\n")
    print(f"eco2: {len(taken)} spares taken, {len(connections_out)} connections, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
