#!/usr/bin/env python3
"""Failing setup paths of a report_checks file, grouped by unit and by start and end register."""
import re
import sys
from collections import defaultdict


def unit(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top level"


def register(name):
    return re.sub(r"\[\d+\](\$\S*)?$", "[*]", re.sub(r"\$_\w+_$", "", name))


def main():
    paths = []
    current = None
    for line in open(sys.argv[1]):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "depth": 0}
        elif line.startswith("Endpoint:") and current:
            current["end"] = line.split()[1]
        elif current and re.search(r" [v^] \S+/(X|Y|GCLK) \(sg13g2_\w+\)$", line.rstrip()):
            current["depth"] += 1
        elif current and "slack (" in line:
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
    failing = [path for path in paths if path["slack"] < 0]
    groups = defaultdict(list)
    for path in failing:
        key = (unit(path["end"]), register(path["start"]), register(path["end"]))
        groups[key].append(path)
    print(f"{len(failing)} failing endpoints of {len(paths)} reported")
    print(f"{'unit':8} {'worst':>7} {'ends':>5} {'depth':>5}  start -> end")
    for key, group in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(group, key=lambda p: p["slack"])
        print(f"{key[0]:8} {worst['slack']:7.3f} {len(group):5d} {worst['depth']:5d}  {key[1]} -> {key[2]}")


if __name__ == "__main__":
    main()
