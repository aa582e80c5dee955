#!/usr/bin/env python3
# Boundary of a block's LEF (size, outline, obstructions, pins and their order) for comparison between releases

import argparse
import math
import re
import sys


def fail(message):
    print(f"lef_boundary: FAIL {message}")
    sys.exit(1)


# Each statement of the LEF as a list of words. Those that open or close a block stand on a line of their own and
# carry no semicolon.
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")


def statements(text):
    pending = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in BLOCK_WORDS and ";" not in words:
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        fail(f"the LEF ends inside a statement: {' '.join(pending[:6])}")


class Macro:
    def __init__(self, name):
        self.name = name
        self.facts = {}
        self.pins = []
        self.pin_shapes = {}
        self.pin_facts = {}
        self.antenna = {}
        self.obstructions = {}


def read_lef(path):
    with open(path) as file:
        text = file.read()
    units = 1000
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))

    def dbu(value):
        return round(float(value) * units)

    macros = []
    macro = None
    pin = None
    section = None
    layer = None
    for words in statements(text):
        head = words[0]
        if head == "MACRO":
            macro = Macro(words[1])
            macros.append(macro)
            continue
        if macro is None:
            continue
        if head == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro.name:
                macro = None
            section = None
            continue
        if head == "END":
            section = None
            layer = None
            continue
        if head == "PIN":
            pin = words[1]
            macro.pins.append(pin)
            macro.pin_shapes[pin] = []
            macro.pin_facts[pin] = {}
            macro.antenna[pin] = []
            continue
        if head in ("PORT", "OBS"):
            section = head
            layer = None
            continue
        if section is not None:
            if head == "LAYER":
                layer = words[1]
            elif head in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word != "MASK"]
                if words[1:2] == ["MASK"]:
                    values = values[1:]
                points = [dbu(value) for value in values]
                shape = (head, tuple(points))
                if section == "PORT":
                    macro.pin_shapes[pin].append((layer, shape))
                else:
                    macro.obstructions.setdefault(layer, []).append(shape)
            elif head == "VIA":
                fail(f"{path}: a VIA in {pin or 'OBS'} is not read")
            continue
        if pin is not None:
            if head.startswith("ANTENNA"):
                macro.antenna[pin].append(" ".join(words))
            else:
                macro.pin_facts[pin][head] = " ".join(words[1:])
            continue
        if head in ("SIZE",):
            macro.facts["size"] = (dbu(words[1]), dbu(words[3]))
        elif head in ("ORIGIN",):
            macro.facts["origin"] = (dbu(words[1]), dbu(words[2]))
        elif head == "FOREIGN":
            macro.facts["foreign"] = (words[1], *(dbu(value) for value in words[2:4]), *words[4:])
        else:
            macro.facts[head.lower()] = " ".join(words[1:])
    return macros, units


# A region of rectangles and rectilinear polygons, written as vertical slabs: each slab's x span and the y intervals
# that it covers, merged, with equal neighbouring slabs joined. Two regions are equal exactly when these are.
def slabs(shapes):
    rects = []
    edges = []
    xs = set()
    for kind, points in shapes:
        if kind == "RECT":
            x0, y0, x1, y1 = points
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            xs.update((x0, x1))
        else:
            corners = list(zip(points[0::2], points[1::2]))
            for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
                if ya == yb and xa != xb:
                    edges.append((min(xa, xb), max(xa, xb), ya))
                elif xa != xb:
                    fail("a polygon edge is neither horizontal nor vertical")
                xs.add(xa)
    xs = sorted(xs)
    result = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        intervals = [(y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right]
        crossings = sorted(y for x0, x1, y in edges if x0 < middle < x1)
        intervals += list(zip(crossings[0::2], crossings[1::2]))
        merged = []
        for low, high in sorted(intervals):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        merged = tuple(tuple(interval) for interval in merged)
        if result and result[-1][2] == merged and result[-1][1] == left:
            result[-1][1] = right
        elif merged:
            result.append([left, right, merged])
    return result


def outline_polygon(macro):
    for kind, points in macro.obstructions.get("OVERLAP", []):
        if kind == "POLYGON":
            return list(zip(points[0::2], points[1::2]))
    width, height = macro.facts.get("size", (0, 0))
    return [(0, 0), (width, 0), (width, height), (0, height)]


# The edges of the outline, each with its side (the direction that it faces) and its line
def outline_edges(corners):
    area = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]))
    turn = 1 if area > 0 else -1
    edges = []
    for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
        if ya == yb:
            side = "south" if (xb - xa) * turn > 0 else "north"
            edges.append((side, "y", ya, min(xa, xb), max(xa, xb)))
        else:
            side = "east" if (yb - ya) * turn > 0 else "west"
            edges.append((side, "x", xa, min(ya, yb), max(ya, yb)))
    return edges


def pin_edge(shapes, edges):
    for layer, (kind, points) in shapes:
        if kind != "RECT":
            continue
        x0, y0, x1, y1 = points
        for side, axis, line, low, high in edges:
            if axis == "y" and line in (y0, y1) and low <= (x0 + x1) / 2 <= high:
                return (side, axis, line), (x0 + x1) / 2
            if axis == "x" and line in (x0, x1) and low <= (y0 + y1) / 2 <= high:
                return (side, axis, line), (y0 + y1) / 2
    return None, None


def extract(path, title):
    macros, units = read_lef(path)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    digits = max(0, round(math.log10(units)))

    def um(value):
        return f"{value / units:.{digits}f}"

    def shape_text(kind, points):
        return f"{kind.lower()} {' '.join(um(value) for value in points)}"

    release = f" in {title}" if title else ""
    lines = [f"# Boundary of {macro.name}{release}, written by scripts/lef_boundary.py from {path}"]
    lines.append(f"macro {macro.name}")
    facts = {"origin": (0, 0)} | macro.facts
    for key in sorted(facts):
        value = facts[key]
        if isinstance(value, tuple):
            value = " ".join(um(word) if isinstance(word, int) else word for word in value)
        lines.append(f"{key} {value}")

    for layer in sorted(macro.obstructions):
        for left, right, intervals in slabs(macro.obstructions[layer]):
            spans = " ".join(f"{um(low)}:{um(high)}" for low, high in intervals)
            lines.append(f"obstruction {layer} x {um(left)}:{um(right)} y {spans}")

    for pin in sorted(macro.pins):
        facts = macro.pin_facts[pin]
        lines.append(f"pin {pin} direction {facts.get('DIRECTION', '-')} use {facts.get('USE', 'SIGNAL')}")
        for key in sorted(set(facts) - {"DIRECTION", "USE"}):
            lines.append(f"pin {pin} {key.lower()} {facts[key]}")
        for layer, (kind, points) in sorted(macro.pin_shapes[pin]):
            lines.append(f"pin {pin} shape {layer} {shape_text(kind, points)}")

    edges = outline_edges(outline_polygon(macro))
    order = {}
    for pin in macro.pins:
        if macro.pin_facts[pin].get("USE") in ("POWER", "GROUND"):
            continue
        edge, position = pin_edge(macro.pin_shapes[pin], edges)
        if edge is None:
            lines.append(f"order inside {pin}")
            continue
        order.setdefault(edge, []).append((position, pin))
    for (side, axis, line), pins in sorted(order.items()):
        for index, (position, pin) in enumerate(sorted(pins), 1):
            lines.append(f"order {side} {axis}={um(line)} {index} {pin}")

    for pin in sorted(macro.pins):
        for statement in macro.antenna[pin]:
            lines.append(f"antenna {pin} {statement}")
    return lines


def facts_of(lines):
    boundary = [line for line in lines if line and not line.startswith("#") and not line.startswith("antenna ")]
    antenna = {}
    for line in lines:
        if line.startswith("antenna "):
            pin = line.split()[1]
            antenna.setdefault(pin, []).append(line.split(" ", 2)[2])
    return boundary, antenna


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--title", default="", help="release that the LEF belongs to, for the header line")
parser.add_argument("--compare", help="boundary file of an earlier release")
parser.add_argument("--report", help="where the comparison is written")
args = parser.parse_args()

lines = extract(args.lef, args.title)
if not args.compare:
    print("\n".join(lines))
    sys.exit(0)

try:
    with open(args.compare) as file:
        reference_lines = file.read().splitlines()
except OSError as error:
    fail(f"cannot read {args.compare}: {error}")
reference_header = next((line for line in reference_lines if line.startswith("#")), "# (no header)")
reference, reference_antenna = facts_of(reference_lines)
current, current_antenna = facts_of(lines)
if not reference:
    fail(f"{args.compare} holds no boundary facts")

missing = sorted(set(reference) - set(current))
added = sorted(set(current) - set(reference))
antenna_pins = sorted(pin for pin in reference_antenna.keys() | current_antenna.keys()
                      if reference_antenna.get(pin) != current_antenna.get(pin))

pins = sum(1 for line in current if line.startswith("pin ") and " direction " in line)
layers = len({line.split()[1] for line in current if line.startswith("obstruction ")})
edges = len({tuple(line.split()[1:3]) for line in current if line.startswith("order ") and line.split()[1] != "inside"})
report = [
    f"LEF boundary of {args.lef} against {args.compare}",
    reference_header,
    f"Facts compared: {len(current)} (size, origin, class, obstructions on {layers} layers including the outline, "
    f"{pins} pins with direction, use and shapes, pin order along {edges} edges)",
    f"Facts of the reference missing here: {len(missing)}",
]
report += [f"  - {line}" for line in missing]
report.append(f"Facts here that the reference lacks: {len(added)}")
report += [f"  + {line}" for line in added]
report.append(f"Antenna figures, allowed to differ: {len(antenna_pins)} pins differ")
for pin in antenna_pins:
    for line in reference_antenna.get(pin, []):
        if line not in current_antenna.get(pin, []):
            report.append(f"  {pin}: was {line}")
    for line in current_antenna.get(pin, []):
        if line not in reference_antenna.get(pin, []):
            report.append(f"  {pin}: now {line}")

if missing or added:
    names = sorted({line.split()[1] if line.startswith("pin ") else line.split()[0] for line in missing + added})
    verdict = f"lef_boundary: FAIL {len(missing) + len(added)} facts differ ({', '.join(names[:8])})"
else:
    verdict = (f"lef_boundary: PASS size, outline, obstructions, {pins} pins and their order equal the reference; "
               f"antenna figures differ at {len(antenna_pins)} of {pins} pins")
report.append(verdict)
if args.report:
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
shown = report
if len(report) > 40:
    shown = report[:20] + [f"  ... {len(report) - 21} lines, see {args.report}"] + report[-1:]
print("\n".join(shown))
sys.exit(0 if not (missing or added) else 1)
