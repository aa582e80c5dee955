#!/usr/bin/env python3
"""Print the one result line of a proof run from its solver log."""

import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("name")
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--must-fail", action="store_true")
args = parser.parse_args()

log = (args.folder / "sby.log").read_text(errors="replace") if (args.folder / "sby.log").exists() else ""
rc = (args.folder / "rc").read_text().strip() if (args.folder / "rc").exists() else "none"
done = re.search(r"DONE \((\w+), rc=(\d+)\)", log)
elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
engine = re.search(r"summary: engine_\d+ \(([^)]*)\) returned", log)
failed = re.search(r"failed assertion \S+ at (\S+) steps? (\d+)", log)

sby_file = args.folder / "run.sby"
witness = "simulator" if sby_file.exists() and "vcd_sim on" in sby_file.read_text() else "z3"
verdict = done.group(1) if done else "no verdict"
seconds = f"{elapsed.group(1)} s" if elapsed else "time unknown"
solver = engine.group(1) if engine else "no engine result"

if args.must_fail:
    if verdict == "FAIL" and rc == "2" and failed:
        print(f"formal: {args.name} failed as it must ({solver}, witness replayed by {witness}): "
              f"{failed.group(1)} in step {failed.group(2)}, {seconds}")
    else:
        print(f"formal: {args.name} DID NOT FAIL: {verdict}, exit {rc}, {seconds}")
elif verdict == "PASS" and rc == "0" and solver == "abc pdr":
    print(f"formal: {args.name} proved ({solver}, unbounded) in {seconds}")
else:
    print(f"formal: {args.name} NOT PROVED: {verdict}, exit {rc}, {solver}, {seconds}")
