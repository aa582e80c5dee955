# Netlist reading and clock-tree tracing for the power scripts

import collections
import re
import types

CLOCK_PORTS = ("clk_core", "clk_adc", "clk_ring", "scan_clk")
GATE_CELL = "sg13g2_slgcp_1"
REGIONAL_GATES = ("u_cg_fe", "u_cg_h3", "u_cg_h5", "u_cg_out", "u_cg_h3_upd", "u_cg_h5_upd")
CORE_REGIONS = ("clk_core",) + REGIONAL_GATES
PHYSICAL_PREFIXES = ("FILLER", "TAP", "ANTENNA", "PHY_", "DECAP")


class NetlistError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def bits(net):
    if net.startswith("{"):
        return [bit for part in net[1:-1].split(",") for bit in bits(part.strip())]
    match = re.fullmatch(r"(.+?)\s*\[(\d+):(\d+)\]", net)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [net]


# Output pins of each cell, from the kit's Verilog models
def read_outputs(models):
    outputs = {}
    for path in models:
        try:
            with open(path) as file:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration)
                pins.update(pin.strip() for pin in declaration.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def read_netlist(path, outputs):
    try:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    module = re.search(r"\bmodule\s+hre\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise NetlistError(f"no module hre in {path}")
    body = module.group(1)

    # Nets joined by assignments
    alias = {}
    for left, right in re.findall(r"\bassign\s+(\S+?)\s*=\s*(\S+?)\s*;", body):
        alias[plain(left)] = plain(right)

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    pins = collections.defaultdict(dict)
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\)\s*;", body, re.S | re.M)
    if not found:
        raise NetlistError(f"no cell instances read from {path}")
    unknown = set()
    for cell, name, connections in found:
        name = plain(name)
        cells[name] = cell
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if not connection:
                continue
            nets = bits(connection)
            for net in nets:
                if "'" in net:
                    continue
                net = resolve(plain(net))
                if len(nets) == 1:
                    pins[name][pin] = net
                if pin in outputs[cell]:
                    drivers[net] = name
                    driven[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((net, pin))
    if unknown:
        raise NetlistError(f"cells with no model: {' '.join(sorted(unknown)[:5])}")
    return types.SimpleNamespace(cells=cells, drivers=drivers, loads=loads, inputs=inputs, driven=driven, pins=pins)


def is_sequential(cell):
    return re.match(r"sg13g2_(s?df|s?dl)", cell) is not None


def is_physical(name, cell):
    return name.startswith(PHYSICAL_PREFIXES) or re.match(r"sg13g2_(fill|decap|antenna|tie)", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|clkbuf|dlygate|dlyb)", cell) is not None


# Clock tree
# We follow each clock port through buffers, inverters, the clock muxes' data inputs and the gates' clock pins.
# A regional gate or a clock mux starts a region of its own, and a fine gate stays in the region above it.
# Returns the region of each tree cell and of each clock net.
def clock_tree(netlist):
    region = {}
    queue = collections.deque((port, port) for port in CLOCK_PORTS)
    reached = {}
    while queue:
        net, name = queue.popleft()
        if net in reached:
            continue
        reached[net] = name
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            wrapper = instance.split(".")[0]
            if is_buffer(cell) and pin == "A":
                below = name
            elif cell.startswith("sg13g2_mux2") and pin in ("A0", "A1") and wrapper.startswith("u_cm_"):
                below = "clk_" + wrapper[len("u_cm_"):]
            elif cell == GATE_CELL and pin == "CLK":
                below = wrapper if wrapper in REGIONAL_GATES else name
            else:
                continue
            region.setdefault(instance, below)
            for out_net in netlist.driven.get(instance, []):
                queue.append((out_net, below))
    return region, reached


def register_group(name):
    name = name.split("$")[0]
    if re.fullmatch(r"scan_lockup_\d+_\d+", name):
        return "scan lockup latches"
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit_of_name(name):
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", name.split("$")[0])
    if not parts or not parts[0].startswith("u_"):
        return None
    if len(parts) > 1 and re.match(r"(u|g)_", parts[1]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return re.sub(r"(\[\d+\])+$", "", parts[0])


