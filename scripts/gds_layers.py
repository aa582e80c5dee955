#!/usr/bin/env python3
# Mask layers that differ between two GDS files of the block, base layers against metal and via layers

import argparse
import os
import re
import sys
import time

import klayout.db as kdb

# Back end: the metal and via masks above the contact, and what the kit stacks over them
BACK_END = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]|MIM|Vmim|Passiv)$")


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def kit_names(path):
    """Name of each layer/datatype in the kit's layer properties, and the layer's name by its number alone."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    families = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if not name or not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        names.setdefault(key, name.group(1))
        families.setdefault(key[0], name.group(1).split(".")[0])
    if not names:
        fail(f"{path} names no layer")
    return names, families


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has top cells {[cell.name for cell in tops]}, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        fail(f"the top cell {top.name} of {path} is empty")
    return layout, top


parser = argparse.ArgumentParser()
parser.add_argument("first", help="GDS before the change")
parser.add_argument("second", help="GDS after the change")
parser.add_argument("--out", required=True, help="list of the layers that differ")
parser.add_argument("--top", help="top cell of both files; by default the only top cell of each")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                    help="the kit's layer properties, for the layer names")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--tile-um", type=float, default=200.0)
args = parser.parse_args()

start = time.time()
names, families = kit_names(args.layers)
first, first_top = read_layout(args.first, args.top)
second, second_top = read_layout(args.second, args.top)
if abs(first.dbu - second.dbu) > 1e-12:
    fail(f"database units differ, {first.dbu} and {second.dbu} um")
dbu = first.dbu

# Every layer/datatype of either file
keys = sorted({(info.layer, info.datatype) for layout in (first, second)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
if not keys:
    fail("neither file holds a layer")


def input_of(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    return top.begin_shapes_rec(index)


# XOR of each layer, flat in tiles
# A tile takes every shape that touches it, so each difference is clipped to its tile before it is counted. A layout
# smaller than one tile is taken whole, and _tile is then nil.
processor = kdb.TilingProcessor()
processor.dbu = dbu
processor.threads = args.threads
processor.tile_size(args.tile_um, args.tile_um)
differences = {}
statements = []
for number, key in enumerate(keys):
    processor.input(f"a{number}", input_of(first, first_top, key))
    processor.input(f"b{number}", input_of(second, second_top, key))
    differences[key] = kdb.Region()
    processor.output(f"d{number}", differences[key])
    statements.append(f"_output(d{number}, _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number})")
processor.queue("; ".join(statements))
try:
    processor.execute("mask layer comparison")
except Exception as error:
    fail(f"the comparison stopped: {error}")

# List
rows = []
for key in keys:
    region = differences[key]
    region.merge()
    if region.is_empty():
        continue
    name = names.get(key) or (f"{families[key[0]]}.{key[1]}" if key[0] in families else "unnamed")
    family = name.split(".")[0]
    kind = "metal" if BACK_END.match(family) else "base"
    box = region.bbox().to_dtype(dbu)
    rows.append((key, name, kind, region.area() * dbu * dbu, box))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as file:
    file.write("layer\tname\tclass\tarea_um2\tbox_um\n")
    for (layer, datatype), name, kind, area, box in rows:
        file.write(f"{layer}/{datatype}\t{name}\t{kind}\t{area:.4f}\t"
                   f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")

seconds = time.time() - start
for (layer, datatype), name, kind, area, box in rows:
    print(f"  {kind:5s} {name} ({layer}/{datatype}): {area:.4f} um2 differ, within"
          f" ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f})")
summary = (f"{len(keys)} layers of {os.path.basename(args.first)} and {os.path.basename(args.second)} compared"
           f" in {seconds:.0f} s, {len(rows)} differ")
base = [f"{name} ({layer}/{datatype})" for (layer, datatype), name, kind, *_ in rows if kind == "base"]
if base:
    fail(f"{summary}, base layers among them: {', '.join(base)}")
metal = ", ".join(name for _, name, *_ in rows)
print(f"gds_layers: PASS {summary}{', metal and via only: ' + metal if metal else ''}")
