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
# The fill stays 45 um inside the die edge, clear of the seal ring (its inner
# metal edge is 36.4 um in) by more than Seal.b.
EDGE_KEEPOUT = 45.0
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

# Passes of square fill, largest first: (size, step). Steps leave at least
# 0.8 um between fill shapes (M1Fil.b 0.42), and no shape exceeds MFil.a2.
METAL_SPACE = 1.0
METAL_PASSES = [(4.0, 5.6), (2.0, 2.8), (1.2, 2.0)]
# TopMetal: TM1Fil.c is 3.0 um, the kit's own fill keeps 3.05 to avoid
# rounding markers. Fill is 5 x 10 um (TM1Fil.a, TM1Fil.a1).
TOP_SPACE = 3.05
TOP_PASSES = [((5.0, 10.0), (8.05, 13.05)), ((5.0, 5.0), (8.05, 8.05))]

# Activ and GatPoly share one pattern: a 4 um Activ square and, 1.1 um to its
# right, a 1.4 x 4 um GatPoly bar, so neither filler comes near the other
# (GFil.d) and no dummy gate is formed.
FEOL_ACTIV = (0.0, 0.0, 4.0, 4.0)
FEOL_POLY = (5.1, 0.0, 6.5, 4.0)
FEOL_STEP = (7.6, 5.1)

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
def fill_passes(layout, top, region, fill_layer, passes, name):
    """Fill a region with boxes, largest pass first, and return the fill area."""
    holder = layout.create_cell(f"FILL_{name}")
    remaining = region
    for (width, height), (step_x, step_y) in passes:
        pattern = layout.create_cell(f"FILL_{name}_{width}x{height}")
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        pattern.shapes(fill_layer).insert(box)
        gap = min(step_x - width, step_y - height)
        rest = db.Region()
        holder.fill_region(remaining, pattern.cell_index(), box,
                           db.Vector(um(layout, step_x), 0), db.Vector(0, um(layout, step_y)),
                           None, rest, db.Vector(um(layout, gap), um(layout, gap)), None)
        remaining = rest
    return holder


def flatten_into(layout, top, holder):
    added = {}
    for index in layout.layer_indexes():
        shapes = db.Region(holder.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        top.shapes(index).insert(shapes)
        info = layout.get_info(index)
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

    # The fill is computed on the input alone: the seal ring lies outside the
    # fill area.
    inside = db.Region(die.enlarged(-um(layout, EDGE_KEEPOUT), -um(layout, EDGE_KEEPOUT)))
    trans = flat(layout, top, TRANS, set())
    holders = []

    # METAL FILL
    for name, number in METALS.items():
        top_metal = name.startswith("Top")
        space = TOP_SPACE if top_metal else METAL_SPACE
        drawn = flat(layout, top, (number, DRAWN), blocks) + flat(layout, top, (number, PIN), blocks)
        keepout = drawn.sized(um(layout, space))
        outlines = block_outlines(layout, top, blocks, [(number, DRAWN), DFPAD])
        keepout += outlines.sized(um(layout, max(BLOCK_KEEPOUT, space)))
        keepout += trans.sized(um(layout, 4.9 if top_metal else 1.0))
        for spec in [(number, NOFILL), (number, SLIT), NO_METAL_FILL]:
            keepout += flat(layout, top, spec, set())
        region = inside - keepout
        passes = TOP_PASSES if top_metal else [((s, s), (p, p)) for s, p in METAL_PASSES]
        holders.append(fill_passes(layout, top, region, layout.layer(number, FILLER), passes, name))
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
    holder = layout.create_cell("FILL_FEOL")
    pattern = layout.create_cell("FILL_FEOL_UNIT")
    pattern.shapes(layout.layer(ACTIV[0], FILLER)).insert(
        db.DBox(*FEOL_ACTIV).to_itype(layout.dbu))
    pattern.shapes(layout.layer(GATPOLY[0], FILLER)).insert(
        db.DBox(*FEOL_POLY).to_itype(layout.dbu))
    holder.fill_region(region, pattern.cell_index(), pattern.bbox(),
                       db.Vector(um(layout, FEOL_STEP[0]), 0), db.Vector(0, um(layout, FEOL_STEP[1])),
                       None, None, db.Vector(), None)
    holders.append(holder)
    log("Activ and GatPoly filled")

    for holder in holders:
        for spec, (count, area) in sorted(flatten_into(layout, top, holder).items()):
            log(f"fill {spec[0]}/{spec[1]}: {count} shapes, {area:.0f} um2")

    add_sealring(layout, top, die)

    if len(layout.top_cells()) != 1:
        sys.exit("finish_gds: extra top cells left after fill")
    layout.write(args.output)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
