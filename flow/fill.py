import time
import klayout.db as db

# LAYERS
# Each filled layer: drawn layer, square size, spacing between squares and
# keep-out from drawn shapes, in um. Activ is filled only outside every cell
# outline, so no device layer lies over a cell. Metal3 to Metal5 get a sparser
# pattern, because the SRAMs and pads alone bring them to about 30% and the
# dense one took them to the 60% limit before routing.
FEOL = [
    ("Activ", (1, 0), 4.6, 1.2, 1.5),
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
EDGE_SEAL = (39, 0)
SEAL_SPACE = 6.0                  # Seal.b asks 4.9 um between seal ring and Activ
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TILE = 250.0

# GAP SQUARES
# The lattice only fills where a whole lattice cell is free, which leaves most of
# the room between routes empty. Metal1 to Metal5 get a second pass of smaller
# squares, each group shifted to fit its own gap. Metal2 gets the widest range of
# sizes and a 0.5 um spacing (the kit asks 0.42), because routing alone left it
# below the 35% global and 25% window minimums. Metal3 and Metal4 take a lighter
# set, and Metal5 keeps its lattice spacing so that it stays well under the 60%
# global maximum.
GAP_SQUARES = {
    "Metal1": ((2.0,), 1.0),
    "Metal2": ((3.0, 2.0, 1.5, 1.0), 0.5),
    "Metal3": ((2.0, 1.0), 0.5),
    "Metal4": ((2.0, 1.0), 1.0),
    "Metal5": ((2.0,), 1.5),
}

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


# A square goes where its footprint, the square grown by half the spacing, fits in
# the room, which is grown by the same amount so that the square keeps at least the
# full spacing from whatever bounds the room. The growth stops at the keep-out,
# because more would join the room across a thin wire and put squares on it. The
# room also stops a spacing short of the tile edge, because the lattice of the next
# tile may start right at it. The fill cell is placed in a scratch cell and read
# back as boxes, so the output holds plain shapes like the lattice.
def gap_squares(room, window, sizes, space, keep_out, layer_index):
    half = um(space / 2)
    growth = min(half, um(keep_out))
    inner = db.Region(window.enlarged(-half, -half))
    placed = db.Region()
    for size in sizes:
        square = db.Box(0, 0, um(size), um(size))
        pattern = layout.create_cell("gap_square")
        pattern.shapes(layer_index).insert(square)
        target = layout.create_cell("gap_target")
        target.fill_region((room - placed.sized(um(space))).sized(growth) & inner, pattern.cell_index(), square.enlarged(half, half), origin=None)
        for inst in target.each_inst():
            for trans in inst.cell_inst.each_trans():
                placed.insert(square.transformed(trans))
        layout.delete_cell(target.cell_index())
        layout.delete_cell(pattern.cell_index())
    return placed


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
            if name == "Activ":
                free -= (outlines & db.Region(probe)).sized(um(keep_out))
            else:
                drawn = shapes_in(*layer, probe) + shapes_in(layer[0], PIN, probe) + shapes_in(layer[0], NO_FILL, probe)
                drawn += (block_outlines if layer[0] in (8, 10, 30, 50) else pad_outlines) & db.Region(probe)
                free -= drawn.sized(um(keep_out))
                free -= shapes_in(*NO_METAL_FILL, probe) + shapes_in(*TRANS, probe).sized(um(1.0))
            fill = squares(free, window, size, space)
            if name in GAP_SQUARES:
                sizes, gap_space = GAP_SQUARES[name]
                fill += gap_squares(free - fill.sized(um(gap_space)), window, sizes, gap_space, keep_out, filler)
            top.shapes(filler).insert(fill)
            count += fill.count()
            area += fill.area()
    print(f"fill {name}: {count} squares, {area * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

# GATPOLY OVER ACTIV
# GatPoly fill is one square centered on each Activ fill square and larger by the
# end cap on all four sides. A separate GatPoly lattice overlapped the Activ squares
# at all offsets and broke GFil.j (0.18 um end cap of GatPoly fill over Activ fill).
# The cap of 0.19 makes the squares 4.98 um wide, under the 5.0 um of GFil.a, and
# 0.82 um apart, over the 0.8 um of GFil.c. Their keep-out from the cell outlines
# drops to 1.31 um, which still clears the 1.1 um of GFil.d and GFil.e.
END_CAP = 0.19
start = time.time()
gate_fill = db.Region(top.shapes(layout.layer(1, FILLER))).sized(um(END_CAP))
top.shapes(layout.layer(5, FILLER)).insert(gate_fill)
print(f"fill GatPoly: {gate_fill.count()} squares, {gate_fill.area() * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

layout.write(output)
