#!/usr/bin/env python3
# Change rate of each clk_core register group in the workload window, in loads per slot

import argparse
import json
import re
import sys

from netlist_graph import CORE_REGIONS, GATE_CELL, REGIONAL_GATES, NetlistError, clock_tree, is_sequential, plain
from netlist_graph import read_netlist, read_outputs, register_group, unit_of_name

SLOT_CYCLES = 8


def fail(message):
    print(f"load_rates: FAIL {message}")
    sys.exit(1)


def read_activity(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not duration or not timescale:
        fail(f"{path} gives no DURATION in ps")
    records = {}
    for name, record in re.findall(r"^\((\S+) (\(T0 .*\))\)$", text, re.M):
        fields = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", record))
        if set(fields) != {"T0", "T1", "TX", "TC"}:
            fail(f"{path}: cannot read the activity of {plain(name)}")
        records[plain(name)] = {key: int(value) for key, value in fields.items()}
    if not records:
        fail(f"no net activity read from {path}")
    return int(duration.group(1)), records


parser = argparse.ArgumentParser()
parser.add_argument("activity", help="net activity of the workload window (SAIF, ps)")
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells and RAMs")
parser.add_argument("--design", default="design.json", help="design description that gives the clk_core period")
args = parser.parse_args()

try:
    with open(args.design) as file:
        clocks = json.load(file)["clocks"]
    period_ps = round(float(next(clock for clock in clocks if clock["port"] == "clk_core")["period_ns"]) * 1000)
except (OSError, ValueError, KeyError, StopIteration) as error:
    fail(f"no clk_core period in {args.design}: {error}")
duration, records = read_activity(args.activity)
cycles = duration / period_ps
if cycles < 100:
    fail(f"the activity window is only {cycles:.0f} clk_core cycles")
try:
    netlist = read_netlist(args.netlist, read_outputs(args.models))
except NetlistError as error:
    fail(str(error))
_, clock_nets = clock_tree(netlist)

# Flops on clk_core, directly or through a gate
groups = {}
missing = []
for name, cell in netlist.cells.items():
    if not is_sequential(cell):
        continue
    clock = netlist.pins[name].get("CLK")
    region = clock_nets.get(clock)
    if region not in CORE_REGIONS:
        continue
    output = netlist.pins[name].get("Q")
    record = records.get(output)
    if record is None:
        missing.append(name)
        continue
    key = (unit_of_name(name) or "top", register_group(name))
    entry = groups.setdefault(key, {"flops": 0, "changes": [], "regions": set()})
    entry["flops"] += 1
    entry["changes"].append(record["TC"] / cycles * SLOT_CYCLES)
    entry["regions"].add(region)
if missing:
    fail(f"{len(missing)} clk_core flops have no activity on Q, such as {missing[0]}")
if not groups:
    fail("no clk_core flops found")

print(f"clk_core register groups by unit, {cycles:.0f} cycles of {period_ps / 1000:g} ns in {args.activity}")
print("Rates are changes of Q per slot of 8 cycles, the busiest bit and the mean over the group's bits.")
print("A register can load a value equal to the one it holds, so a change rate is a lower bound of its load rate.")
print(f"  {'unit':22} {'register group':40} {'flops':>6} {'busiest':>8} {'mean':>7}  clock region")
low = [0, 0]
still = [0, 0]
total_flops = 0
for (unit, group), entry in sorted(groups.items()):
    busiest = max(entry["changes"])
    mean = sum(entry["changes"]) / len(entry["changes"])
    mark = " "
    if busiest <= 1.0:
        mark = "*" if busiest > 0 else "-"
        tally = low if busiest > 0 else still
        tally[0] += 1
        tally[1] += entry["flops"]
    total_flops += entry["flops"]
    name = group[len(unit) + 1:] if group.startswith(unit + ".") else group
    regions = " ".join(sorted(entry["regions"]))
    print(f"{mark} {unit:22} {name:40} {entry['flops']:6d} {busiest:8.3f} {mean:7.3f}  {regions}")
print("* no bit changes more than once a slot")
print("- no bit changes in the window")

# Fine gates, by the time their enable is high
fine = []
for name, cell in sorted(netlist.cells.items()):
    if cell != GATE_CELL or name.split(".")[0] in REGIONAL_GATES:
        continue
    enable = netlist.pins[name].get("GATE")
    record = records.get(enable)
    if record is None:
        fail(f"no activity on the enable of the gate {name}")
    fine.append((unit_of_name(name) or "top", name, record["T1"] / duration * SLOT_CYCLES))
if fine:
    print()
    print("Fine clock gates, enabled cycles per slot")
    for unit, name, rate in fine:
        print(f"  {unit:22} {name:62} {rate:6.3f}")
print(
    f"load_rates: {len(groups)} clk_core register groups of {total_flops} flops, {low[0]} groups of {low[1]} flops"
    f" change at most once a slot, {still[0]} groups of {still[1]} flops do not change, {len(fine)} fine gates"
)
