# Activ, GatPoly and extra metal fill

import sys
import time

import klayout.db as db

start = time.time()


def report(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


layout = db.Layout()
layout.read(design)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"fill: top cell is {top.name}, expected {top_name}")
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def shapes_in(layer, datatype, box=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))


def filler_layer(layer):
    return layout.layer(layer, 22)


# Fill only inside the seal ring, and keep 4.9 um (Seal.b) from it.
seal = shapes_in(39, 0).merged()
if seal.is_empty():
    sys.exit("fill: no seal ring (EdgeSeal) in the design")
inside = seal.holes().merged().sized(-units(4.9))
report(f"fill area inside the seal ring {inside.bbox().to_dtype(dbu)}")

# Take the outline of every instance, except the kit's metal fill cells, as
# a keep-out for the device layers, since no device layer may lie over a
# cell. Filler cells in the rows, macros, pads and vias all count.
fill_only = {}
for cell in layout.each_cell():
    layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    fill_only[cell.cell_index()] = bool(layers) and all(info.datatype == 22 for info in layers)
outlines = db.Region()
for instance in top.each_inst():
    if not fill_only[instance.cell_index]:
        outlines.insert(instance.bbox())
outlines.merge()
report(f"{outlines.count()} merged cell outlines")

# Patterns for Activ and GatPoly filler
#
# A GatPoly:filler bar crosses each Activ:filler square and ends 0.2 um past
# it (GFil.j asks 0.18). A 3.8 um square on a 5.1 x 5 um pitch fills the
# open areas, and a 1.6 um square on a 2.9 x 2.6 um pitch the strips left
# over. Squares stay at least 1.0 um apart (AFil.b 0.42) and bars 0.9 um
# (GFil.c 0.8).
pattern = db.Layout()
pattern.dbu = dbu
scratch = pattern.create_cell("scratch")
activ_pattern = pattern.layer(1, 22)
gatpoly_pattern = pattern.layer(5, 22)
device_patterns = []
for square, bar, step_x, step_y in [(3.8, 2.0, 5.1, 5.0), (1.6, 0.8, 2.9, 2.6)]:
    cell = pattern.create_cell(f"activ_{square:g}")
    cell.shapes(activ_pattern).insert(db.Box(units(0.2), 0, units(0.2 + square), units(square)))
    low = (square - bar) / 2
    cell.shapes(gatpoly_pattern).insert(db.Box(0, units(low), units(square + 0.4), units(low + bar)))
    device_patterns.append((cell, db.Box(0, 0, units(square + 0.4), units(square)), units(step_x), units(step_y)))

# Keep the patterns 1.5 um from every cell outline and from device shapes at
# the top level. That covers the filler rules' largest distance to device
# layers (AFil.i, to PWell:block); the others ask 1.0 or 1.1 um.
device_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                 (44, 0), (46, 0), (46, 21)]
top_devices = db.Region()
for layer, datatype in device_layers:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        top_devices.insert(top.shapes(index))
keep_out = (outlines + top_devices).sized(units(1.5)) + shapes_in(1, 23) + shapes_in(5, 23)
activ_area = inside - keep_out
report(f"Activ fill area {activ_area.area() * dbu * dbu / 1e6:.3f} mm2")


def fill_pass(area, cell, box, step_x, step_y):
    """Fill area once with cell, each polygon on a lattice of its own."""
    scratch.clear_insts()
    scratch.fill_region(area, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                        None, None, db.Vector(0, 0), None)


def placed(index):
    """Copy the shapes of the last pass, since the next pass clears them."""
    shapes = db.Region()
    shapes.insert(scratch.begin_shapes_rec(index))
    return shapes


# Fill Activ and GatPoly in tiles of 500 um
#
# Each polygon of the area gets its own lattice, so patterns of two polygons
# that meet can come too close. Drop both in such a pair. Tiles are cut
# 0.45 um short of their edges to keep GatPoly:filler 0.9 um apart across them.
activ_index = filler_layer(1)
gatpoly_index = filler_layer(5)
activ_added = db.Region()
gatpoly_added = db.Region()
die = top.bbox()
tile = units(500.0)
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        window = db.Box(x, y, x + tile, y + tile).enlarged(-units(0.45), -units(0.45))
        area = activ_area & db.Region(window)
        for cell, box, step_x, step_y in device_patterns:
            if area.is_empty():
                break
            fill_pass(area, cell, box, step_x, step_y)
            activ = placed(activ_pattern)
            gatpoly = placed(gatpoly_pattern)
            close = activ.space_check(units(1.0)).polygons(1) + gatpoly.space_check(units(0.9)).polygons(1)
            if not close.is_empty():
                dropped = (activ + gatpoly).interacting(close).merged()
                activ = activ.not_interacting(dropped)
                gatpoly = gatpoly.not_interacting(dropped)
            area -= (activ + gatpoly).sized(units(0.9))
            activ_added += activ
            gatpoly_added += gatpoly
top.shapes(activ_index).insert(activ_added)
top.shapes(gatpoly_index).insert(gatpoly_added)
report(f"added {activ_added.count()} Activ:filler squares, {activ_added.area() * dbu * dbu / 1e6:.3f} mm2, "
       f"and GatPoly:filler bars, {gatpoly_added.area() * dbu * dbu / 1e6:.3f} mm2")

# Extra metal fill in the core
#
# The kit's fill leaves the routed core under 25% in some 800 um windows,
# because its squares sit on a coarse lattice that misses the gaps between
# wires. Fill those gaps with 1 um wide bars along the layer's routing
# direction, then with 1 um squares, each pass with the smallest spacing the
# rules allow (MFil.b and MFil.c, 0.42 um). Fill a 100 um tile only until it
# reaches 30%, so that tiles that are dense already get no extra metal.
core = db.DBox(*[float(value) for value in core_area.split()]).to_itype(dbu)
metals = [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"), ("Metal5", 67, "x")]
space = units(0.42)
piece_sizes = [(4.58, 1.0), (2.16, 1.0), (1.0, 1.0), (1.0, 1.0), (1.0, 1.0)]

# Keep macros' own metal layers free of fill, since their insides are the
# kit's. Macros are the large instances in the core; rows are 3.78 um high.
macros = [instance for instance in top.each_inst()
          if not fill_only[instance.cell_index] and core.contains(instance.bbox().center())
          and min(instance.bbox().width(), instance.bbox().height()) > units(20.0)]
report(f"{len(macros)} macros in the core")

metal_tile = units(100.0)
target = 0.30
for name, layer, direction in metals:
    index = filler_layer(layer)
    pieces = []
    for long_side, short_side in piece_sizes:
        width, height = (long_side, short_side) if direction == "x" else (short_side, long_side)
        cell = pattern.create_cell(f"{name}_{width:g}x{height:g}")
        box = db.Box(0, 0, units(width), units(height))
        cell.shapes(pattern.layer(layer, 22)).insert(box)
        pieces.append((cell, box))
    macro_keep_out = db.Region([instance.bbox() for instance in macros
                                if not instance.cell.bbox(layout.layer(layer, 0)).empty()])
    added = db.Region()
    for x in range(core.left, core.right, metal_tile):
        for y in range(core.bottom, core.top, metal_tile):
            window = db.Box(x, y, min(x + metal_tile, core.right), min(y + metal_tile, core.top))
            metal = (shapes_in(layer, 0, window) + shapes_in(layer, 22, window)) & db.Region(window)
            missing = target * window.area() - metal.area()
            if missing <= 0:
                continue
            near = window.enlarged(units(1.5), units(1.5))
            blocked = (shapes_in(layer, 0, near) + shapes_in(layer, 2, near) + shapes_in(layer, 22, near)
                       + shapes_in(layer, 24, near) + (macro_keep_out & db.Region(near))).sized(space)
            blocked += shapes_in(26, 0, near).sized(units(1.0)) + shapes_in(layer, 23, near) + shapes_in(160, 0, near)
            free = db.Region(window.enlarged(-space // 2, -space // 2)) - blocked
            for cell, box in pieces:
                if free.is_empty() or missing <= 0:
                    break
                fill_pass(free, cell, box, box.width() + space, box.height() + space)
                new = placed(pattern.layer(layer, 22))
                new = new.not_interacting(new.space_check(space).polygons(1))
                new = new.not_interacting(new.grid_check(5, 5).polygons(1))
                if new.is_empty():
                    continue
                free -= new.sized(space)
                added += new
                missing -= new.area()
    top.shapes(index).insert(added)
    report(f"{name}: added {added.count()} filler shapes, {added.area() * dbu * dbu / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report(f"wrote {output}")
