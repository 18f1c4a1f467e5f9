import fnmatch
import time

import pya

MACROS = ["RM_IHPSG13_*"]
PADS = ["sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]

EDGE_SEAL = (39, 0)
BOND_PAD = (41, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
NO_METAL2_FILL = (10, 23)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
ACTIV, GATPOLY = 1, 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30}
DRAWING, PIN, FILL = 0, 2, 22

# Activ:filler under a GatPoly:filler square on a 5 um pitch. The GatPoly squares are 0.8 apart
# (GFil.c) and overhang the Activ by 0.25 (GFil.j asks 0.18).
TILE_PITCH = 5.0
POLY_SIDE = 4.2
ACTIV_SIDE = 3.7

# Metal fill rectangles, largest first, each pass in what the last one left. Pieces are 1 to
# 5 um wide (MFil.a1, MFil.a2) and 0.42 apart and from any other metal (MFil.b, MFil.c).
METAL_SIZES = [(4.5, 4.5), (2.0, 4.5), (4.5, 2.0), (1.0, 4.5), (4.5, 1.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
METAL_SPACE = 0.42

# clearances, um
SEAL_CLEARANCE = 5.0  # Seal.b, for Activ
CELL_CLEARANCE = 1.5  # AFil.i, the largest front-end fill rule
PAD_CLEARANCE = 11.2  # Pad.d1R
BLOCKAGE_CLEARANCE = 1.0
TRANS_CLEARANCE = 1.1  # GFil.f


def log(text):
    print("fill: %s (%.0f s)" % (text, time.time() - START), flush=True)


def um(value):
    return int(round(value / layout.dbu))


def box_um(x0, y0, x1, y1):
    return pya.Box(um(x0), um(y0), um(x1), um(y1))


def area_um2(region):
    return region.area() * layout.dbu ** 2


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def flat(layer, cell=None):
    return pya.Region((cell or top).begin_shapes_rec(layout.layer(*layer)))


def outlines(test):
    chosen = {cell.cell_index() for cell in layout.each_cell() if test(cell)}
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in chosen:
            region.insert(instance.bbox())
    return region.merged()


def has_devices(cell):
    if not flat(EDGE_SEAL, cell).is_empty():
        return False
    return any(not cell.bbox(layout.layer(*layer)).empty() for layer in FRONT_END)


def blockage():
    region = outlines(lambda cell: matches(cell.name, MACROS + PADS))
    region.insert(box_um(*map(float, keep_out.split())))
    return region.sized(um(BLOCKAGE_CLEARANCE))


def seal_ring_inside():
    inside = pya.Region()
    for polygon in flat(EDGE_SEAL).merged().each():
        for hole in range(polygon.holes()):
            inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
    if inside.is_empty():
        raise RuntimeError("%s has no seal ring on %d/%d" % (input, *EDGE_SEAL))
    return inside


def tile(name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, FILL)).insert(box)
    return cell


def fill(into, region, cell, width, height, space, origin=None):
    """Places the cell wherever a width x height box fits into the region, on a raster from origin,
    or without one from a corner of each polygon. Returns what is left, less the space."""
    # fill_region returns the polygons that took no cell apart from the rest of what is left
    left, untouched = pya.Region(), pya.Region()
    start = origin and pya.Point(um(origin[0]), um(origin[1]))
    into.fill_region(region, cell.cell_index(), box_um(0, 0, width, height),
                    pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                    start, left, pya.Vector(um(space), um(space)), untouched)
    return left + untouched


def placed(cell):
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


START = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
log("read %s, top cell %s" % (input, top.name))

if step == "block":
    # The kit's metal fill takes NoMetFiller as a blockage, and Metal2:nofill for Metal2 alone. Its
    # squares cover at most 49% of open ground, too little for Metal2, which the pad ring hardly
    # uses, so Metal2 is left to the fill step. That step clears both layers, so they must start empty.
    for layer in (NO_METAL_FILL, NO_METAL2_FILL):
        if not top.shapes(layout.layer(*layer)).is_empty():
            raise RuntimeError("%s already has shapes on %d/%d" % (input, *layer))
    top.shapes(layout.layer(*NO_METAL_FILL)).insert(blockage())
    top.shapes(layout.layer(*NO_METAL2_FILL)).insert(top.bbox())
    layout.write(output)
    log("wrote %s" % output)

if step == "fill":
    top.shapes(layout.layer(*NO_METAL_FILL)).clear()
    top.shapes(layout.layer(*NO_METAL2_FILL)).clear()
    inside = seal_ring_inside()
    blocked = blockage()
    trans = flat(TRANS)

    # activ and gatpoly, clear of every cell with a device layer
    cells = outlines(has_devices)
    for layer in FRONT_END:
        cells.insert(top.shapes(layout.layer(*layer)))
    region = inside.sized(-um(SEAL_CLEARANCE)) - blocked - cells.sized(um(CELL_CLEARANCE))
    region -= flat(BOND_PAD).sized(um(PAD_CLEARANCE)) + trans.sized(um(TRANS_CLEARANCE))
    log("Activ and GatPoly fill region: %.0f um2" % area_um2(region))

    margin = (POLY_SIDE - ACTIV_SIDE) / 2
    square = tile("activ_gatpoly_fill", [(GATPOLY, box_um(0, 0, POLY_SIDE, POLY_SIDE)),
                                         (ACTIV, box_um(margin, margin, POLY_SIDE - margin, POLY_SIDE - margin))])
    # Passes with the raster shifted by half a pitch fill what the first left at the edges.
    for origin in [(0, 0), (0.5, 0.5), (0, 0.5), (0.5, 0)]:
        region = fill(top, region, square, POLY_SIDE, POLY_SIDE, TILE_PITCH - POLY_SIDE,
                      (origin[0] * TILE_PITCH, origin[1] * TILE_PITCH))
    count = placed(square)
    log("Activ and GatPoly fill: %d squares, Activ %.0f um2, GatPoly %.0f um2"
        % (count, count * ACTIV_SIDE ** 2, count * POLY_SIDE ** 2))

    # metal, in what the kit's fill left
    for metal, number in METALS.items():
        taken = flat((number, DRAWING)) + flat((number, PIN)) + flat((number, FILL))
        region = inside - blocked - taken.sized(um(METAL_SPACE)) - trans.sized(um(TRANS_CLEARANCE))
        holder = layout.create_cell("%s_fill" % metal.lower())
        sizes = []
        for width, height in METAL_SIZES:
            sizes.append(tile("%s_fill_%d_%d" % (metal.lower(), um(width), um(height)), [(number, box_um(0, 0, width, height))]))
            region = fill(holder, region, sizes[-1], width, height, METAL_SPACE)
        pieces = flat((number, FILL), holder).merged()
        for cell in [holder] + sizes:
            layout.delete_cell(cell.cell_index())

        # Rasters that start at each polygon's corner can meet across two polygons. Rectangles that
        # come too close or touch are dropped.
        near = pieces.space_check(um(METAL_SPACE)).polygons()
        kept = pieces.rectangles().with_bbox_max(0, um(5.0) + 1).not_interacting(near)
        top.shapes(layout.layer(number, FILL)).insert(kept)
        log("%s fill: %.0f um2, %d rectangles dropped" % (metal, area_um2(kept), pieces.count() - kept.count()))

    layout.write(output)
    log("wrote %s" % output)
