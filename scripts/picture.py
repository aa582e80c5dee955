# Floorplan picture of the routed layout, standard cells coloured by unit and spare cells in a colour of their own
#
# Run by KLayout: klayout -zz -rd layout_def=DEF -rd lefs="LEF ..." -rd picture=PNG -rd threads=N -r picture.py
# (-rd spares_used=FILE draws the spares that a metal change took into use, one name a line, in a colour of their own)

import collections

import pya

WIDTH = 1200
HEIGHT = 600

# Colour of each unit, with the name that the legend gives it
UNITS = [
    ("u_h3", "H3 canceller", 0x1f77b4),
    ("u_h5", "H5 canceller", 0xe6761a),
    ("u_out", "output", 0x2ca02c),
    ("u_fe", "front end", 0x9467bd),
    ("seq_ring", "sequencer and ring", 0xc7a600),
]
GROUP = {"u_h3": "u_h3", "u_h5": "u_h5", "u_out": "u_out", "u_fe": "u_fe", "u_seq": "seq_ring", "u_ring": "seq_ring"}
CLOCK_CELLS = 0xd62728
SPARE_CELLS = 0x00c8d8
SPARES_USED = 0xe0208c
# A spare is a few microns wide, so one in use is drawn with this margin to show at the picture's scale
USED_MARGIN = 9000
CLOCK_WIRES = 0x000000
OTHER_CELLS = 0xb0b0b0
RAM_TINT = 0.35
NOTCH = 0xe4e4e4
TEXT_SIZE = 34000
WIRE_WIDTH = 8000


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, outputs


def statements(path):
    """Yield (section, statement) for each statement of the DEF, with the section's name."""
    section = None
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        yield section, words


def wire_segments(words):
    """Wire segments of a ROUTED net as (layer, x0, y0, x1, y1), vias and patches left out."""
    segments = []
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            continue
        if word.startswith("+"):
            break
        index += 1
    return segments


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "spare"
    return GROUP.get(name.split(".")[0])


sizes, outputs = read_lefs(lefs.split())
used = set()
if globals().get("spares_used"):
    with open(spares_used) as handle:
        used = {line.strip() for line in handle if line.strip()}
    if not used:
        raise RuntimeError("picture: %s names no spare" % spares_used)

# Layout read
die = None
notch = None
cells = {}
nets = []
trunk = []
for section, words in statements(layout_def):
    if section is None and words[0] == "DIEAREA":
        die = [int(word) for word in words if word.lstrip("-").isdigit()]
    elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "TopMetal2"]:
        # Nothing of ours may reach over the ADC bank, so the one blockage on the top layer is the notch.
        notch = [int(word) for word in words[3:] if word.lstrip("-").isdigit()]
    elif section == "COMPONENTS" and words[0] == "-":
        name, master = words[1], words[2]
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        at = words.index("(")
        x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
        width, height = (round(size * 1000) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "box": (x, y, x + width, y + height), "unit": unit_of(name)}
    elif section == "NETS" and words[0] == "-":
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 1] != "PIN":
                pins.append((words[index + 1], words[index + 2]))
            index += 4
        clock = "CLOCK" in words[index:index + 6] or "clk_trunk" in words
        if "clk_trunk" in words and "ROUTED" in words:
            trunk.extend(wire_segments(words[words.index("ROUTED"):]))
        nets.append((words[1], pins, clock))

if die is None or notch is None or not cells:
    raise RuntimeError("picture: %s has no outline, notch or cells" % layout_def)

# Clock cells, those that drive a clock net
for name, pins, clock in nets:
    if not clock:
        continue
    for inst, pin in pins:
        cell = cells.get(inst)
        if cell and pin in outputs[cell["master"]] and not cell["master"].startswith("RM_"):
            cell["unit"] = "clock"

# Units of unnamed cells
# Synthesis flattened the design and named most gates by number, so each one takes the unit that most of its
# neighbours, and the names of its nets, belong to. Clock, scan and reset nets are left out, because they join units.
neighbours = collections.defaultdict(list)
for name, pins, clock in nets:
    if clock or len(pins) > 24:
        continue
    net_unit = unit_of(name)
    members = [inst for inst, pin in pins if inst in cells]
    for inst in members:
        neighbours[inst].append((net_unit, members))

for sweep in range(20):
    votes = {}
    for name, cell in cells.items():
        if cell["unit"] is not None:
            continue
        tally = collections.Counter()
        for net_unit, members in neighbours[name]:
            if net_unit:
                tally[net_unit] += 2
            for other in members:
                unit = cells[other]["unit"]
                if other != name and unit not in (None, "clock", "spare", "spare in use"):
                    tally[unit] += 1
        if tally:
            votes[name] = tally.most_common(1)[0][0]
    if not votes:
        break
    for name, unit in votes.items():
        cells[name]["unit"] = unit

# A buffer between a clock port and the clock muxes touches no unit, so it counts with the clock cells.
for name, cell in cells.items():
    if cell["unit"] is None and any(cells[other]["unit"] == "clock" for _, members in neighbours[name] for other in members):
        cell["unit"] = "clock"

missing = used - set(cells)
if missing:
    raise RuntimeError("picture: spares in use not in the layout: %s" % " ".join(sorted(missing)))
for name in used:
    cells[name]["unit"] = "spare in use"

count = collections.Counter(cell["unit"] for cell in cells.values() if not cell["master"].startswith("RM_"))
print("picture: cells by unit " + ", ".join("%s %d" % (unit, number) for unit, number in sorted(count.items(), key=str)))

# Drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hre")
styles = []


def layer(name, colour, pattern=0, width=1, frame=None):
    index = layout.layer(pya.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, colour, pattern, width, colour if frame is None else frame))
    return top.shapes(index)


def tint(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Text is drawn as polygons, because the view marks the origin of every text object with a dot.
glyphs = pya.TextGenerator.default_generator()


def label(text, x, y, centred=False):
    region = glyphs.text(text, layout.dbu, TEXT_SIZE * layout.dbu / glyphs.dheight())
    box = region.bbox()
    dx = x - (box.center().x if centred else box.left)
    label_shapes.insert(region.moved(dx, y - box.center().y))


notch_shapes = layer("notch", NOTCH, pattern=5, frame=0x606060)
legend_shapes = layer("legend", 0xffffff, frame=0x606060)
ram_shapes = {unit: layer("ram " + unit, tint(colour, RAM_TINT), frame=colour) for unit, _, colour in UNITS}
cell_shapes = {unit: layer(unit, colour) for unit, _, colour in UNITS}
cell_shapes[None] = layer("other", OTHER_CELLS)
cell_shapes["clock"] = layer("clock cells", CLOCK_CELLS)
cell_shapes["spare"] = layer("spare cells", SPARE_CELLS)
cell_shapes["spare in use"] = layer("spare cells in use", SPARES_USED, frame=0x000000)
wire_shapes = layer("clk_core trunk and branches", CLOCK_WIRES)
outline_shapes = layer("outline", 0x000000, pattern=1, width=2)
label_shapes = layer("labels", 0x202020)

x0, y0, x1, y1 = die
nx0, ny0, nx1, ny1 = notch
outline_shapes.insert(pya.Region(pya.Box(x0, y0, x1, y1)) - pya.Region(pya.Box(nx0, ny0, nx1, ny1)))
notch_shapes.insert(pya.Box(nx0, ny0, nx1, ny1))

for name, cell in cells.items():
    box = pya.Box(*cell["box"])
    if cell["master"].startswith("RM_"):
        ram_shapes[cell["unit"]].insert(box)
        unit, ram = name.split(".")[0], name.split(".")[-2]
        label("%s %s" % (unit[2:].upper(), ram[6:]), box.center().x, box.center().y, centred=True)
    elif cell["unit"] == "spare in use":
        cell_shapes[cell["unit"]].insert(box.enlarged(USED_MARGIN, USED_MARGIN))
    else:
        cell_shapes[cell["unit"]].insert(box)

for name, ax, ay, bx, by in trunk:
    wire_shapes.insert(pya.Path([pya.Point(ax, ay), pya.Point(bx, by)], WIRE_WIDTH))

# Legend in the notch
entries = [(cell_shapes[unit], text) for unit, text, _ in UNITS]
entries.append((cell_shapes["clock"], "clock cells"))
if count["spare"]:
    entries.append((cell_shapes["spare"], "spare cells"))
if count["spare in use"]:
    entries.append((cell_shapes["spare in use"], "spare cells in use"))
if count[None]:
    entries.append((cell_shapes[None], "cells of no unit"))
entries.append((wire_shapes, "clk_core trunk and branches"))
row = 9 * TEXT_SIZE // 5
left = nx0 + 2 * row
top_row = ny1 - 3 * row
label("notch for the ADC bank", left - row, ny1 - row)
legend_shapes.insert(pya.Box(left - row, top_row - row * len(entries), left + 27 * row // 2, top_row + row))
for number, (shapes, text) in enumerate(entries):
    y = top_row - number * row
    shapes.insert(pya.Box(left, y - row // 3, left + row, y + row // 3))
    label(text, left + 3 * row // 2, y)

y = top_row - (len(entries) + 1) * row
label_shapes.insert(pya.Box(left, y - row // 8, left + 500000, y + row // 8))
label("500 um", left + 500000 + row // 2, y)

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", threads)
view.show_layout(layout, False)
view.clear_layers()
for index, colour, pattern, width, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(index).layer
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 20000
box = pya.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
view.save_image_with_options(picture, WIDTH, HEIGHT, 0, 1, 0, pya.DBox(box) * layout.dbu, False)
