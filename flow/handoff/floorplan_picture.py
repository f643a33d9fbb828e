import collections
import re

import pya

# UNITS
# Named cells take their unit from the instance name. The unnamed cells of synthesis
# and repair take the unit most of their neighbours on small nets have, repeated until
# no more change, and the clock tree keeps a colour of its own.
UNITS = [
    ("switch port", "#1f77b4", r"^u_core\.u_sw_port\.|^transmit_delay_sw_"),
    ("parser", "#ff7f0e", r"^u_core\.u_(parser|frame_buffer)\."),
    ("lookup", "#2ca02c", r"^u_core\.u_lookup\.u_cmp_state\.|^u_core\.u_lookup\.[^u]|^u_core\.u_lookup\.u_[^c]"),
    ("compare slices", "#98df8a", r"^u_core\.u_lookup\.u_cmp_(slice|tmpl)\d"),
    ("builder", "#d62728", r"^u_core\.u_builder\."),
    ("restorer", "#9467bd", r"^u_core\.u_restorer\."),
    ("radio port", "#8c564b", r"^u_core\.u_rd_port\.|^transmit_delay_rd_"),
    ("BIST", "#e377c2", r"^u_core\.u_bist\."),
    ("registers and TAP", "#17becf", r"^u_core\.u_(regs|tap)\."),
    ("clock tree", "#b0b0b0", r"^(clkbuf|clkload)"),
    ("other", "#e8e8e8", r"$^"),
]
NAMES = [unit[0] for unit in UNITS]

cells = []
macros = []
pads = []
die = core = None
net_cells = collections.defaultdict(list)
with open(cells_file) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        kind, name = fields[0], fields[1]
        box = pya.DBox(*[float(value) for value in fields[2:6]])
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "macro":
            macros.append((name, box))
        elif kind == "pad":
            pads.append(box)
        else:
            unit = next((unit[0] for unit in UNITS if re.search(unit[2], name)), None)
            nets = [int(net) for net in fields[6].split(",")] if len(fields) > 6 and fields[6] else []
            index = len(cells)
            cells.append([name, box, unit, nets])
            for net in nets:
                net_cells[net].append(index)

for sweep in range(12):
    changes = 0
    for cell in cells:
        if cell[2] is not None:
            continue
        votes = collections.Counter()
        for net in cell[3]:
            for other in net_cells[net]:
                unit = cells[other][2]
                if unit is not None and unit != "clock tree":
                    votes[unit] += 1
        if votes:
            cell[2] = votes.most_common(1)[0][0]
            changes += 1
    if not changes:
        break
counts = collections.Counter(cell[2] or "other" for cell in cells)

# LAYOUT
# Micrometre units, one layer for each unit, and the legend drawn as shapes to the
# right of the die, so that it scales with the picture.
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(NAMES)}
outline = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
label = layout.layer(102, 0)

for name, box, unit, nets in cells:
    top.shapes(layers[unit or "other"]).insert(box)
for box in pads:
    top.shapes(outline).insert(box)
top.shapes(outline).insert(die)
top.shapes(outline).insert(core)
for name, box in macros:
    top.shapes(macro_layer).insert(box)

text = pya.TextGenerator.default_generator()
size = die.height() / 40.0
column = die.right + size
row = die.top - size
for name in NAMES:
    top.shapes(layers[name]).insert(pya.DBox(column, row - size, column + size, row))
    caption = "%s (%d)" % (name, counts.get(name, 0))
    shapes = text.text(caption, layout.dbu, size * 0.8).moved(pya.Vector(int((column + 1.5 * size) / layout.dbu), int((row - 0.9 * size) / layout.dbu)))
    top.shapes(label).insert(shapes)
    row -= 1.6 * size
top.shapes(macro_layer).insert(pya.DBox(column, row - size, column + size, row))
top.shapes(label).insert(text.text("SRAM macro", layout.dbu, size * 0.8).moved(
    pya.Vector(int((column + 1.5 * size) / layout.dbu), int((row - 0.9 * size) / layout.dbu))))

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("units"), index)

for name, colour, pattern in UNITS:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (NAMES.index(name) + 1, index + 1)
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for number, colour, dither, width in ((100, "#606060", 1, 1), (101, "#000000", 1, 2), (102, "#000000", 0, 0)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
height = int(globals().get("height", 900))
extent = top.dbbox()
width = int(height * extent.width() / extent.height())
view.zoom_box(extent.enlarged(size / 2, size / 2))
view.save_image(png, width, height)
print("floorplan picture: %d cells, %s -> %s" % (len(cells), ", ".join("%s %d" % (name, counts.get(name, 0)) for name in NAMES), png))
