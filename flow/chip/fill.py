import sys
import time

import klayout.db as db

# Arguments come from klayout -rd: input (the sealed GDS) and output.
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# AREA INSIDE THE SEAL RING
seal = shapes(39, 0)
if seal.is_empty():
    sys.exit("fill: the layout has no seal ring (EdgeSeal)")
inside = seal.holes().sized(-um(2.0))

# Cells keep their device layers to themselves: Activ and GatPoly fill stays 1.1 um from every cell's outline and
# 12 um from a bond pad's, the kit's recommended distance from a pad opening to Activ.
cells = db.Region()
bond_pads = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("sealring"):
        continue
    box = instance.bbox()
    (bond_pads if name.startswith("bondpad") else cells).insert(box)
device_free = inside - cells.sized(um(1.1)) - bond_pads.sized(um(12.0))


def fill(region, tiles, name):
    """Fills the region with a tile (layers, datatypes and boxes in um on a pitch in um) wherever its pitch box fits,
    and copies the tiles' shapes flat into the top cell."""
    tile = layout.create_cell(name)
    for layer, datatype, box in tiles["shapes"]:
        tile.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    holder = layout.create_cell(name + "_ARRAY")
    pitch_x, pitch_y = tiles["pitch"]
    holder.fill_region(region, tile.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), db.Point(0, 0))
    placed = sum(instance.size() for instance in holder.each_inst())
    added = {}
    for layer, datatype, box in tiles["shapes"]:
        index = layout.layer(layer, datatype)
        added[layer] = db.Region(holder.begin_shapes_rec(index)).merged()
        top.shapes(index).insert(added[layer])
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    return placed, added


# ACTIV AND GATPOLY
# Strips of Activ 4.8 um wide beside GatPoly 3 um wide, 1.1 um apart, then Activ alone in 3.4 um squares where
# the strips do not fit. Both layers stay under 5 um across, the kit's largest fill width.
device_tiles = [
    ("FILL_DEVICE_STRIPS", {"pitch": (10.0, 10.0), "shapes": [(1, 22, (0.0, 0.0, 4.8, 9.2)), (5, 22, (5.9, 0.0, 8.9, 9.2))]}),
    ("FILL_ACTIV_SQUARES", {"pitch": (3.82, 3.82), "shapes": [(1, 22, (0.0, 0.0, 3.4, 3.4))]}),
]
free = device_free
activ_fill = db.Region()
gatpoly_fill = db.Region()
for name, tile in device_tiles:
    placed, added = fill(free, tile, name)
    activ_fill += added[1]
    gatpoly_fill += added.get(5, db.Region())
    free = free - activ_fill.sized(um(1.1)) - gatpoly_fill.sized(um(1.1))
    print(f"fill: {placed} tiles of {name}")

# GatPoly alone also fills what is left, the bond pads' surroundings included, 1.1 um from any Activ and 0.8 um from
# other GatPoly fill.
gatpoly_free = (inside - cells.sized(um(1.1)) - bond_pads.sized(um(1.1)) - activ_fill.sized(um(1.1))
                - gatpoly_fill.sized(um(0.8)))
gatpoly_tile = {"pitch": (3.8, 5.8), "shapes": [(5, 22, (0.0, 0.0, 3.0, 5.0))]}
placed, added = fill(gatpoly_free, gatpoly_tile, "FILL_GATPOLY")
print(f"fill: {placed} GatPoly bars")

# METAL1 TO METAL5
# 3 um squares on a 4 um pitch, 0.42 um from drawn metal and 1 um from TRANS, where the kit allows fill; then 1 um
# squares on a 1.5 um pitch in the gaps that are left, which are most of the free metal inside the core.
trans = shapes(26, 0).sized(um(1.0))
no_fill = shapes(160, 0)
metal_tiles = [((0.0, 0.0, 3.0, 3.0), (4.0, 4.0)), ((0.0, 0.0, 1.0, 1.0), (1.5, 1.5))]
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    drawn = shapes(layer, 0)
    free = inside - (drawn.sized(um(0.42)) + shapes(layer, 23) + shapes(layer, 24) + trans + no_fill)
    counts = []
    for index, (box, pitch) in enumerate(metal_tiles):
        placed, added = fill(free, {"pitch": pitch, "shapes": [(layer, 22, box)]}, f"FILL_{name.upper()}_{index}")
        free = free - added[layer].sized(um(0.42))
        counts.append(str(placed))
    print(f"fill: {' and '.join(counts)} {name} squares")

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
