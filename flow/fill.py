import time
import klayout.db as db

# LAYERS
# Each filled layer: drawn layer, square size, spacing between squares and
# keep-out from drawn shapes, in um. Activ and GatPoly are filled only outside
# every cell outline, so no device layer lies over a cell. Metal3 to Metal5 get
# a sparser pattern, because the SRAMs and pads alone bring them to about 30%
# and the dense one took them to the 60% limit before routing.
FEOL = [
    ("Activ", (1, 0), 4.6, 1.2, 1.5),
    ("GatPoly", (5, 0), 4.8, 0.9, 1.5),
]
BEOL = [
    ("Metal1", (8, 0), 4.0, 1.0, 0.5),
    ("Metal2", (10, 0), 4.0, 1.0, 0.5),
    ("Metal3", (30, 0), 3.5, 1.5, 0.5),
    ("Metal4", (50, 0), 3.5, 1.5, 0.5),
    ("Metal5", (67, 0), 3.5, 1.5, 0.5),
    ("TopMetal1", (126, 0), 8.0, 3.0, 3.2),
    ("TopMetal2", (134, 0), 8.0, 3.0, 3.2),
]
FILLER = 22
PIN = 2
NO_FILL = 23
SMALL_SQUARE = 2.0                # second pass on Metal1 to Metal5, in what the large squares leave
EDGE_SEAL = (39, 0)
SEAL_SPACE = 6.0                  # Seal.b asks 4.9 um between seal ring and Activ
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TILE = 250.0

layout = db.Layout()
layout.read(input)
top = layout.cell(design_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_in(layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_overlapping(index, window)
    shapes.unselect_cells(list(blocks))
    return db.Region(shapes) & db.Region(window)


def squares(free, window, size, space):
    pitch = um(size + space)
    side = um(size)
    grid = db.Region()
    for y in range(window.bottom, window.top - side + 1, pitch):
        for x in range(window.left, window.right - side + 1, pitch):
            grid.insert(db.Box(x, y, x + side, y + side))
    return grid.inside(free)


# FILL AREA
# Inside the seal ring, clear of its metal and Activ.
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None or db.Region(top.begin_shapes_rec(seal_layer)).is_empty():
    raise RuntimeError("no seal ring in the layout, which must be added before fill")
frame = db.Region(top.begin_shapes_rec(seal_layer)).holes().sized(-um(SEAL_SPACE))

# Macros, pads and bond pads get no fill on the layers they use, which also
# keeps their dense metal out of the tile operations. Anything over 40 um long
# counts as one, which no standard cell is. The SRAMs stop at Metal4, so Metal5
# and the top metals are filled over them.
outlines = db.Region()
block_outlines = db.Region()
pad_outlines = db.Region()
blocks = set()
for inst in top.each_inst():
    if inst.cell.name.startswith("sealring"):
        continue
    outlines.insert(inst.bbox())
    if max(inst.bbox().width(), inst.bbox().height()) > um(40.0):
        block_outlines.insert(inst.bbox())
        blocks.add(inst.cell_index)
        if not inst.cell.name.startswith("RM_IHPSG13"):
            pad_outlines.insert(inst.bbox())
outlines.merge()
block_outlines.merge()
pad_outlines.merge()

# TILES
# Work goes tile by tile, because the supply rails join the cells' Metal1 into
# polygons as long as a row, and whole-die operations on them took over half an
# hour. Each tile is a whole number of pitches, so no square straddles two tiles.
box = frame.bbox()
for name, layer, size, space, keep_out in FEOL + BEOL:
    start = time.time()
    pitch = um(size + space)
    tile = pitch * max(1, round(um(TILE) / pitch))
    filler = layout.layer(layer[0], FILLER)
    count = 0
    area = 0
    for y in range(box.bottom - box.bottom % pitch, box.top, tile):
        for x in range(box.left - box.left % pitch, box.right, tile):
            window = db.Box(x, y, x + tile, y + tile)
            probe = window.enlarged(um(keep_out) + 1, um(keep_out) + 1)
            free = frame & db.Region(window)
            if free.is_empty():
                continue
            if name in ("Activ", "GatPoly"):
                free -= (outlines & db.Region(probe)).sized(um(keep_out))
            else:
                drawn = shapes_in(*layer, probe) + shapes_in(layer[0], PIN, probe) + shapes_in(layer[0], NO_FILL, probe)
                drawn += (block_outlines if layer[0] in (8, 10, 30, 50) else pad_outlines) & db.Region(probe)
                free -= drawn.sized(um(keep_out))
                free -= shapes_in(*NO_METAL_FILL, probe) + shapes_in(*TRANS, probe).sized(um(1.0))
            fill = squares(free, window, size, space)
            if name.startswith("Metal"):
                fill += squares(free - fill.sized(um(space)), window, SMALL_SQUARE, space)
            top.shapes(filler).insert(fill)
            count += fill.count()
            area += fill.area()
    print(f"fill {name}: {count} squares, {area * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

layout.write(output)
