import sys

import pya

failures = []


def check(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


# PINOUT
pads = []
with open(pinout) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        pads.append(dict(zip(header, line.rstrip("\n").split("\t"))))
ports = sorted({pad["port"] for pad in pads})

# LEF
try:
    abstract = pya.Layout()
    options = pya.LoadLayoutOptions()
    options.lefdef_config.produce_labels = True
    abstract.read(lef, options)
except Exception as error:
    check(False, "LEF %s unreadable: %s" % (lef, error))
    sys.exit(1)

macro = abstract.cell(top)
check(macro is not None, "LEF holds the macro %s" % top)
if macro is None:
    sys.exit(1)
size = macro.dbbox()
check(abs(size.width() - float(die_width)) < 0.001 and abs(size.height() - float(die_height)) < 0.001,
      "LEF outline %.3f x %.3f um against the die %s x %s um" % (size.width(), size.height(), die_width, die_height))

# Pin shapes sit on the layers named LAYER.PIN, with one label for each port shape.
pin_layers = {}
labels = {}
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    name = info.name or ""
    shapes = macro.shapes(index)
    if name.endswith(".PIN"):
        pin_layers[name[:-4]] = [shape.dbox for shape in shapes.each() if shape.is_box() or shape.is_polygon()]
    for shape in shapes.each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append(shape.dtext.position())
check(sorted(labels) == ports, "LEF pins %d, pinout ports %d, same names" % (len(labels), len(ports)))
check("TopMetal2" in pin_layers, "LEF pins on %s" % " ".join(sorted(pin_layers)))

# Every bond pad of the pinout carries a pin of its port on TopMetal2.
missing = []
for pad in pads:
    centre = pya.DPoint(float(pad["bond_x_um"]), float(pad["bond_y_um"]))
    if not any(box.contains(centre) for box in pin_layers.get("TopMetal2", [])):
        missing.append(pad["pad"])
check(not missing, "LEF pin over each of %d bond pads%s" % (len(pads), (", missing " + " ".join(missing[:5])) if missing else ""))

# GDS
try:
    chip = pya.Layout()
    chip.read(gds)
except Exception as error:
    check(False, "GDS %s unreadable: %s" % (gds, error))
    sys.exit(1)
tops = [cell.name for cell in chip.top_cells()]
check(len(tops) == 1, "GDS has one top cell (%s)" % " ".join(tops))
cell = chip.top_cell()
box = cell.dbbox()
check(box.width() >= float(die_width) - 0.001 and box.height() >= float(die_height) - 0.001,
      "GDS extent %.3f x %.3f um covers the die" % (box.width(), box.height()))


def region(layer, datatype, window):
    index = chip.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    dbu_window = pya.DBox(window).to_itype(chip.dbu)
    return pya.Region(pya.RecursiveShapeIterator(chip, cell, index, dbu_window, True))


# Each bond pad has TopMetal2 (134/0) and a passivation opening (9/0) under it in the GDS.
uncovered = []
for pad in pads:
    x, y = float(pad["bond_x_um"]), float(pad["bond_y_um"])
    window = pya.DBox(x - 30, y - 30, x + 30, y + 30)
    target = pya.Region(pya.DBox(x - 20, y - 20, x + 20, y + 20).to_itype(chip.dbu))
    if not (target - region(134, 0, window)).is_empty() or (region(9, 0, window) & target).is_empty():
        uncovered.append(pad["pad"])
check(not uncovered, "GDS metal and opening at each of %d bond pads%s" % (len(pads), (", missing " + " ".join(uncovered[:5])) if uncovered else ""))

if failures:
    print("read_layout: %d checks fail" % len(failures))
    sys.exit(1)
print("read_layout: LEF and GDS read back")
