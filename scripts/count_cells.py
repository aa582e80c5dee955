#!/usr/bin/env python3
"""Cells of a flat hre netlist by unit, with area from the Liberty file."""
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_h3", "u_h5", "u_out", "u_fe", "u_seq", "u_ring"]


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if re.match(r"u_(cm|rs|cg)_", head):
        return "clocks, resets"
    return "top level"


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    areas = liberty_areas(liberty)
    counts = Counter()
    area = defaultdict(float)
    kinds = Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if not found:
                continue
            cell, name = found.groups()
            if cell.startswith("RM_"):
                kinds["RAM"] += 1
                continue
            unit = unit_of(name)
            counts[unit] += 1
            area[unit] += areas.get(cell, 0.0)
            if "df" in cell:
                kinds["flops"] += 1
            elif re.match(r"sg13g2_(buf|inv)_", cell):
                kinds["buffers and inverters"] += 1
            elif re.match(r"sg13g2_tie", cell):
                kinds["ties"] += 1
    total = sum(counts.values())
    print(f"{'unit':16} {'cells':>8} {'area um2':>10}")
    for unit in UNITS + ["clocks, resets", "top level"]:
        print(f"{unit:16} {counts[unit]:8d} {area[unit]:10.0f}")
    print(f"{'total':16} {total:8d} {sum(area.values()):10.0f}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind}: {count}")


if __name__ == "__main__":
    main()
