#!/usr/bin/env python3
"""Add the seal ring and the density fill to a streamed chip GDS."""

import argparse
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

# LAYERS (GDS layer, datatype)
ACTIV, GATPOLY, CONT, NWELL, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (26, 0)
DFPAD = (41, 0)
PR_BOUNDARY = (189, 4)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# FILL RULES (um)
# The fill stays 45 um inside the die edge and 5 um from every seal ring
# shape (Seal.b is 4.9 um). The ring's inner metal edge is 36.4 um in, nearer
# only at its chamfered corners.
EDGE_KEEPOUT = 45.0
SEAL_KEEPOUT = 5.0
EDGESEAL = (39, 0)
# Cells of more than one row (pads, bond pads, SRAMs) are taken as solid on
# every layer they draw, and bond pads on every layer, so no fill lands inside
# a kit block or under a pad opening.
ROW_HEIGHT = 3.78
BLOCK_KEEPOUT = 2.0
# Activ and GatPoly fill keep 1.2 um from every cell outline, which covers
# AFil.c/d and GFil.d/e against the cells' own Activ, GatPoly, Cont and NWell,
# and 12 um from bond pads (Pad.d1R).
FEOL_CELL_KEEPOUT = 1.2
FEOL_PAD_KEEPOUT = 12.0

# FILL PATTERNS
# The kit's filler.py is not used. It places fill as cell instances, which the
# sign-off GDS must not gain, and its Activ step works on the whole die at
# once. This fill works on flat regions and writes plain shapes.

# Fill passes, largest first. Each pass is a unit of (layer, box) shapes and
# its step. The space between units is at least 0.8 um (MFil.b 0.42), and no
# shape exceeds the filler's largest width (MFil.a2 5 um, TM1Fil.a1 10 um).
def square(size, step):
    return [(FILLER, (0.0, 0.0, size, size))], (step, step)


# Metal1 keeps 0.6 um from wiring so that 2 um squares fit between the row
# rails over filler cells, and Metal2 so that every 800 um window reaches 25%
# (M2Fil.h, 24.2% at 1.0 um); the other layers keep 1.0 um.
METAL_SPACE = {"Metal1": 0.6, "Metal2": 0.6}
METAL_SPACE_DEFAULT = 1.0
METAL_PASSES = [square(4.0, 5.6), square(2.0, 2.8), square(1.2, 2.0)]
# Between the Metal1 rails of two rows a 2.14 um band is left free over filler
# cells. A grid of its own, one square a row centred on the band, fills it,
# since a free grid would mostly miss such narrow bands.
RAIL_WIDTH = 0.44
ROW_SQUARE = 2.0
# TopMetal: TM1Fil.c is 3.0 um, the kit's own fill keeps 3.05 to avoid
# rounding markers. Fill is 5 um wide at least (TM1Fil.a).
TOP_SPACE = 3.05
TOP_PASSES = [([(FILLER, (0.0, 0.0, 5.0, 10.0))], (8.05, 13.05)), square(5.0, 8.05)]

# Activ and GatPoly fill in one unit: a GatPoly square over an Activ square,
# 0.2 um larger on every side (GFil.j end cap 0.18). Rows of filler cells
# leave little free area, and with the overlap both layers reach their global
# minimum (AFil.g 35%, GFil.g 15%) from it. Side by side, GatPoly stayed at
# 9.9%.
FEOL_PASSES = [
    ([("activ", (0.2, 0.2, 3.6, 3.6)), ("poly", (0.0, 0.0, 3.8, 3.8))], (4.7, 4.7)),
    ([("activ", (0.2, 0.2, 1.4, 1.4)), ("poly", (0.0, 0.0, 1.6, 1.6))], (2.5, 2.5)),
]

SEALRING_SCRIPT = "ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py"


def layer(layout, spec):
    return layout.layer(spec[0], spec[1])


def um(layout, value):
    return int(round(value / layout.dbu))


def log(message, start=[time.time()]):
    print(f"[finish_gds {time.time() - start[0]:6.1f}s] {message}", flush=True)


# SEAL RING
# The kit's sealring.py writes the ring as a PCell instance. It is built here
# in a file of its own and copied flat into the design's top cell, without the
# PCell's text labels, so that no new cell enters the GDS.
def add_sealring(layout, top, die):
    pdk_root = os.environ["PDK_ROOT"]
    env = dict(os.environ, PDK="ihp-sg13g2",
               KLAYOUT_PATH=os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout"))
    with tempfile.TemporaryDirectory() as work:
        ring_file = os.path.join(work, "sealring.gds")
        result = subprocess.run(
            ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(pdk_root, SEALRING_SCRIPT),
             "-rd", f"width={die.width() * layout.dbu:.3f}",
             "-rd", f"height={die.height() * layout.dbu:.3f}",
             "-rd", f"output={ring_file}"],
            env=env, cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"finish_gds: sealring.py failed\n{result.stdout}{result.stderr}")
        ring = db.Layout()
        ring.read(ring_file)
    if abs(ring.dbu - layout.dbu) > 1e-9:
        sys.exit("finish_gds: seal ring and design differ in database unit")
    ring_top = ring.cell("sealring_top")
    shift = db.ICplxTrans(db.Trans(die.p1))
    count = 0
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        shapes = top.shapes(layout.layer(info.layer, info.datatype))
        for item in ring_top.begin_shapes_rec(index).each():
            if item.shape().is_text():
                continue
            shapes.insert(item.shape().polygon.transformed(shift * item.trans()))
            count += 1
    log(f"seal ring: {count} shapes, {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
    return db.Region(top.shapes(layer(layout, EDGESEAL)))


# KEEP-OUTS
def classify(layout, top):
    blocks, cells = set(), set()
    row = um(layout, ROW_HEIGHT)
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name.startswith("VIA_"):
            continue
        (blocks if cell.bbox().height() > row + um(layout, 1.0) else cells).add(cell.cell_index())
    return blocks, cells


def flat(layout, top, spec, skip):
    """Shapes of one layer below the top, without the block cells' contents."""
    index = layout.find_layer(spec[0], spec[1])
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(sorted(skip))
    return db.Region(shapes)


def block_outlines(layout, top, blocks, specs):
    """Outlines of the block instances that draw on any of the given layers."""
    indexes = [layout.find_layer(*s) for s in specs]
    indexes = [i for i in indexes if i is not None]
    users = {c for c in blocks
             if any(not layout.cell(c).bbox_per_layer(i).empty() for i in indexes)}
    outlines = db.Region()
    for inst in top.each_inst():
        if inst.cell_index in users:
            outlines.insert(inst.bbox())
    return outlines


def instance_outlines(layout, top):
    outlines = db.Region()
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA_"):
            outlines.insert(inst.bbox())
    return outlines


# FILL
def fill_passes(layout, region, layers, passes, name):
    """Fill a region unit by unit, largest pass first, into a holder cell."""
    holder = layout.create_cell(f"FILL_{name}")
    remaining = region
    for number, (shapes, (step_x, step_y), *origin) in enumerate(passes):
        unit = layout.create_cell(f"FILL_{name}_{number}")
        for key, box in shapes:
            unit.shapes(layers[key]).insert(db.DBox(*box).to_itype(layout.dbu))
        outline = unit.bbox()
        gap = min(um(layout, step_x) - outline.width(), um(layout, step_y) - outline.height())
        # Polygons that take no unit at all come back apart from the
        # leftovers of filled ones, and both go to the next pass.
        rest, untouched = db.Region(), db.Region()
        holder.fill_region(remaining, unit.cell_index(), outline,
                           db.Vector(um(layout, step_x), 0), db.Vector(0, um(layout, step_y)),
                           origin[0] if origin else None, rest, db.Vector(gap, gap), untouched)
        remaining = rest + untouched
    return holder


def row_pass(layout, top):
    """Row-aligned Metal1 pass, from the follow-pin rails in the top cell."""
    rails = [shape.bbox() for shape in top.shapes(layout.layer(METALS["Metal1"], DRAWN)).each()]
    rails = [box for box in rails
             if box.height() == um(layout, RAIL_WIDTH) and box.width() > um(layout, 100.0)]
    if not rails:
        return None
    boundary = min(box.center().y for box in rails)
    offset = um(layout, (ROW_HEIGHT - ROW_SQUARE) / 2)
    origin = db.Point(0, boundary % um(layout, ROW_HEIGHT) + offset)
    shapes, (step_x, _) = square(ROW_SQUARE, 2.8)
    return shapes, (step_x, ROW_HEIGHT), origin


def flatten_into(layout, top, holder):
    added = {}
    for index in layout.layer_indexes():
        shapes = db.Region(holder.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        # Neighbouring polygons of a fill region are filled each on a grid of
        # its own, so units of two of them can stand 0.4 um apart (MxFil.b).
        # Those units are left out.
        if info.datatype == FILLER and info.layer in METALS.values():
            space = 3.0 if info.layer in (METALS["TopMetal1"], METALS["TopMetal2"]) else 0.42
            close = shapes.space_check(um(layout, space)).polygons()
            if not close.is_empty():
                shapes -= shapes.interacting(close)
        top.shapes(index).insert(shapes)
        added[(info.layer, info.datatype)] = (shapes.count(), shapes.area() * layout.dbu ** 2)
    children = set(holder.called_cells())
    holder.delete()
    for index in children:
        layout.delete_cell(index)
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--keepout", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="area in um left without any fill")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"finish_gds: {len(tops)} top cells in {args.input}")
    top = tops[0]
    log(f"read {args.input}, top cell {top.name}")

    # The die is the DEF's DIEAREA, streamed as the top cell's prBoundary.
    boundary = list(top.shapes(layer(layout, PR_BOUNDARY)).each())
    if len(boundary) != 1 or not boundary[0].is_box():
        sys.exit("finish_gds: no single die box on prBoundary (189/4) in the top cell")
    die = boundary[0].box
    blocks, cells = classify(layout, top)
    log(f"die {die.to_dtype(layout.dbu)}, {len(blocks)} block and {len(cells)} cell masters")

    seal = add_sealring(layout, top, die)
    inside = db.Region(die.enlarged(-um(layout, EDGE_KEEPOUT), -um(layout, EDGE_KEEPOUT)))
    inside -= seal.sized(um(layout, SEAL_KEEPOUT))
    for area in args.keepout:
        inside -= db.Region(db.DBox(*map(float, area.split(","))).to_itype(layout.dbu))
    trans = flat(layout, top, TRANS, set())
    holders = []

    # METAL FILL
    for name, number in METALS.items():
        top_metal = name.startswith("Top")
        space = TOP_SPACE if top_metal else METAL_SPACE.get(name, METAL_SPACE_DEFAULT)
        drawn = flat(layout, top, (number, DRAWN), blocks) + flat(layout, top, (number, PIN), blocks)
        keepout = drawn.sized(um(layout, space))
        outlines = block_outlines(layout, top, blocks, [(number, DRAWN), DFPAD])
        keepout += outlines.sized(um(layout, max(BLOCK_KEEPOUT, space)))
        keepout += trans.sized(um(layout, 4.9 if top_metal else 1.0))
        for spec in [(number, NOFILL), (number, SLIT), NO_METAL_FILL]:
            keepout += flat(layout, top, spec, set())
        region = inside - keepout
        passes = TOP_PASSES if top_metal else METAL_PASSES
        rows = row_pass(layout, top) if name == "Metal1" else None
        if rows:
            passes = [METAL_PASSES[0], rows] + METAL_PASSES[1:]
        holders.append(fill_passes(layout, region, {FILLER: layout.layer(number, FILLER)},
                                   passes, name))
        log(f"{name} filled")

    # ACTIV AND GATPOLY FILL
    keepout = instance_outlines(layout, top).sized(um(layout, FEOL_CELL_KEEPOUT))
    keepout += flat(layout, top, DFPAD, set()).sized(um(layout, FEOL_PAD_KEEPOUT))
    keepout += trans.sized(um(layout, 1.1))
    for spec in [ACTIV, GATPOLY, CONT, NWELL]:
        keepout += flat(layout, top, spec, blocks | cells).sized(um(layout, FEOL_CELL_KEEPOUT))
    for spec in [(ACTIV[0], NOFILL), (GATPOLY[0], NOFILL)]:
        keepout += flat(layout, top, spec, set())
    region = inside - keepout
    layers = {"activ": layout.layer(ACTIV[0], FILLER), "poly": layout.layer(GATPOLY[0], FILLER)}
    holders.append(fill_passes(layout, region, layers, FEOL_PASSES, "FEOL"))
    log("Activ and GatPoly filled")

    for holder in holders:
        for spec, (count, area) in sorted(flatten_into(layout, top, holder).items()):
            log(f"fill {spec[0]}/{spec[1]}: {count} shapes, {area:.0f} um2")

    if len(layout.top_cells()) != 1:
        sys.exit("finish_gds: extra top cells left after fill")
    layout.write(args.output)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
