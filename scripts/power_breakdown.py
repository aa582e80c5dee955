#!/usr/bin/env python3
# Sign-off's per-instance power of the final layout, by unit and by class

import argparse
import collections
import json
import math
import os
import sys

from netlist_graph import GATE_CELL, NetlistError, clock_tree, is_buffer, is_physical, is_sequential
from netlist_graph import read_netlist, read_outputs, register_group, unit_of_name

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPAIR_PREFIXES = ("hold", "rebuffer", "fanout", "load_slew", "split", "wire", "max_length", "max_cap")
PORT_BUFFER_PREFIXES = ("input", "output")
MATCH_MW = 0.01
CLASS_ORDER = [
    "RAMs",
    "flops",
    "clock-tree buffers",
    "clock gates",
    "hold and repair buffers",
    "port buffers",
    "other combinational",
    "spare cells",
    "fill, tie and antenna cells",
]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_power(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = {}
    for number, row in enumerate(lines[1:], start=2):
        fields = row.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} columns")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: a power that is not a number")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# Internal, switching, leakage and total power, cell count and the RAMs' part, in mW
def add(table, key, values, ram):
    entry = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for index in range(4):
        entry[index] += values[index] * 1000.0
    entry[4] += 1
    if ram:
        entry[5] += values[3] * 1000.0


def line(label, entry, total):
    return (
        f"  {label:44} {entry[4]:7d} {entry[0]:9.3f} {entry[1]:9.3f} {entry[2]:8.3f} {entry[3]:9.3f}"
        f" {entry[5]:8.3f} {entry[3] - entry[5]:9.3f} {100.0 * entry[3] / total:6.1f}%"
    )


parser = argparse.ArgumentParser()
parser.add_argument("power", help="power/instances.tsv of a sign-off run")
parser.add_argument("--netlist", required=True, help="the final netlist that the power was taken from")
parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells and RAMs")
parser.add_argument("--report", help="report.json of the same run (default: beside the power folder)")
args = parser.parse_args()

rows = read_power(args.power)
try:
    outputs = read_outputs(args.models)
    netlist = read_netlist(args.netlist, outputs)
except NetlistError as error:
    fail(str(error))
cells, drivers, loads, inputs, driven = netlist.cells, netlist.drivers, netlist.loads, netlist.inputs, netlist.driven

# The power file and the netlist must describe one layout
absent = [name for name, (cell, _) in rows.items() if name not in cells and not is_physical(name, cell)]
if absent:
    fail(f"{len(absent)} instances of the power file are not in {args.netlist}, such as {absent[0]}")
differing = [name for name in rows if name in cells and cells[name] != rows[name][0]]
if differing:
    fail(f"{len(differing)} instances differ in cell between the power file and the netlist, such as {differing[0]}")
region, clock_nets = clock_tree(netlist)

# Class of each instance
classes = {}
for name, (cell, _) in rows.items():
    if cell.startswith("RM_IHPSG13_"):
        kind = "RAMs"
    elif is_physical(name, cell):
        kind = "fill, tie and antenna cells"
    elif name.startswith("spare_"):
        kind = "spare cells"
    elif cell == GATE_CELL:
        kind = "clock gates"
    elif name in region:
        kind = "clock-tree buffers"
    elif is_sequential(cell):
        kind = "flops"
    elif is_buffer(cell) and name.startswith(REPAIR_PREFIXES):
        kind = "hold and repair buffers"
    elif is_buffer(cell) and name.startswith(PORT_BUFFER_PREFIXES):
        kind = "port buffers"
    else:
        kind = "other combinational"
    classes[name] = kind

# Unit of each instance
# A cell that the synthesis left without a hierarchical name takes the unit of the nearest named cells that it
# feeds, through data pins only, and failing that the unit of the cell that drives it.
units = {}
for name, kind in classes.items():
    if kind in ("clock gates", "clock-tree buffers"):
        units[name] = f"clock {region.get(name, 'unreached')}"
    elif kind == "spare cells":
        units[name] = "spares"
    elif kind == "fill, tie and antenna cells":
        units[name] = "fill, tie and antenna"
    else:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
apart = ("clock gates", "clock-tree buffers", "spare cells", "fill, tie and antenna cells")
queue = collections.deque(name for name in cells if name in units and classes.get(name) not in apart)
while queue:
    name = queue.popleft()
    for net, _ in inputs.get(name, []):
        if net in clock_nets:
            continue
        driver = drivers.get(net)
        if driver and driver not in units and driver in classes:
            units[driver] = units[name]
            queue.append(driver)
queue = collections.deque(name for name in cells if name in units and classes.get(name) not in apart)
while queue:
    name = queue.popleft()
    for net in driven.get(name, []):
        for load, _ in loads.get(net, []):
            if load not in units and load in classes:
                units[load] = units[name]
                queue.append(load)
for name in classes:
    units.setdefault(name, "top")

# Sums
by_unit = {}
by_class = {}
by_group = {}
for name, (cell, values) in rows.items():
    ram = classes[name] == "RAMs"
    add(by_unit, units[name], values, ram)
    add(by_class, classes[name], values, ram)
    if classes[name] == "flops":
        add(by_group, (units[name], register_group(name)), values, ram)
total = sum(entry[3] for entry in by_class.values())
macro = by_class.get("RAMs", [0.0] * 6)[3]

# Tables
heading = (
    f"  {'':44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} {'RAMs':>8}"
    f" {'std cells':>9} {'share':>7}"
)
print(f"Power by unit (mW), from {args.power}")
print(heading)
for unit in sorted(by_unit):
    print(line(unit, by_unit[unit], total))
print()
print("Power by class (mW)")
print(heading)
for kind in CLASS_ORDER:
    if kind in by_class:
        print(line(kind, by_class[kind], total))
print()
print("Flops by register group (mW), by unit")
print(heading)
for unit, group in sorted(by_group, key=lambda key: (key[0], -by_group[key][3])):
    print(line(group, by_group[(unit, group)], total))
print()
clock_mw = by_class.get("clock-tree buffers", [0.0] * 6)[3] + by_class.get("clock gates", [0.0] * 6)[3]
print(f"clock tree and gates {clock_mw:.3f} mW, flops {by_class.get('flops', [0.0] * 6)[3]:.3f} mW")

# Sign-off's own figures of the same run
report_path = args.report or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.power))), "report.json")
comparison = ""
if os.path.isfile(report_path):
    try:
        with open(report_path) as file:
            figures = json.load(file)["figures"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw and macro_power_mw from {report_path}: {error}")
    standard_mw = power_mw - macro_mw
    if abs(total - power_mw) > MATCH_MW or abs((total - macro) - standard_mw) > MATCH_MW:
        fail(
            f"the instances add up to {total:.3f} mW, {total - macro:.3f} mW without the RAMs, against sign-off's"
            f" {power_mw:.3f} and {standard_mw:.3f} mW in {report_path}"
        )
    comparison = f", equal to sign-off's {power_mw:.3f} and {standard_mw:.3f} mW within {MATCH_MW} mW"
    groups = ", ".join(f"{key.split('_')[0]} {float(figures[key]):.3f}" for key in
                       ("clock_power_mw", "sequential_power_mw", "combinational_power_mw") if key in figures)
    print(f"sign-off's groups in mW: {groups}")
elif args.report:
    fail(f"missing {args.report}")
else:
    comparison = ", not compared (no report.json beside the power folder)"
print(
    f"power_breakdown: total {total:.3f} mW, RAMs {macro:.3f} mW, standard cells {total - macro:.3f} mW"
    f"{comparison}"
)
