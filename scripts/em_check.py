#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.0015  # um, above the 1 nm grid of the database
BUCKET = 25.0       # um, tile of the shape index


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
# Routing layers carry DCCURRENTDENSITY in mA per um of width, cut layers in
# mA per cut. The order of the LAYER blocks gives the cut between two metals.
def read_limits(path):
    layers = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[0] == "END" and words[1:] == [current["name"]]:
            layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
            current["limit"] = float(words[2].rstrip(";"))
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    cut_between = {}
    for index in range(1, len(stack) - 1):
        below, cut, above = stack[index - 1], stack[index], stack[index + 1]
        if cut["type"] == "CUT" and below["type"] == "ROUTING" and above["type"] == "ROUTING":
            cut_between[(below["name"], above["name"])] = cut["name"]
    limits = {layer["name"]: layer["limit"] for layer in stack if layer["limit"] is not None}
    routing = {layer["name"] for layer in stack if layer["type"] == "ROUTING"}
    return limits, routing, cut_between


# SHAPES
# The supply net's wires, vias and pin shapes, dumped from the database by
# OpenROAD's Python. Lines: "wire LAYER x0 y0 x1 y1" and
# "via CUTLAYER BOTTOM TOP x0 y0 x1 y1 CUTS", in um.
DUMP = r'''
import sys, odb
database_path, output_path = sys.argv[-2], sys.argv[-1]
nets = sys.argv[-3].split(",")
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
def box_text(box):
    return " ".join(f"{value / scale:.4f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
with open(output_path, "w") as output:
    for name in nets:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"net {name} is not in {database_path}")
        output.write(f"net {name}\n")
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    output.write(f"wire {box.getTechLayer().getName()} {box_text(box)}\n")
                    continue
                if box.getBlockVia() is not None:
                    params = box.getBlockVia().getViaParams()
                    cut, bottom, top = params.getCutLayer(), params.getBottomLayer(), params.getTopLayer()
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                    if cuts == 0:
                        cuts = sum(1 for shape in box.getBlockVia().getBoxes() if shape.getTechLayer() == cut)
                else:
                    via = box.getTechVia()
                    cut, bottom, top = None, via.getBottomLayer(), via.getTopLayer()
                    shapes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    cuts = len(shapes)
                    cut = shapes[0].getTechLayer() if shapes else None
                if cut is None:
                    sys.exit(f"via {box_text(box)} on {name} has no cut")
                output.write(f"via {cut.getName()} {bottom.getName()} {top.getName()} {box_text(box)} {cuts}\n")
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getType() == "ROUTING":
                    output.write(f"wire {layer.getName()} {box_text(rect)}\n")
'''


def dump_shapes(database, nets, work):
    if not Path(database).is_file():
        raise CheckError(f"database {database} is missing")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "dump_shapes.py"
    script.write_text(DUMP)
    output = work / "shapes.txt"
    command = ["openroad", "-python", "-no_init", str(script), ",".join(nets), str(database), str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not output.is_file():
        raise CheckError(f"shape dump failed: {result.stdout[-1500:]}{result.stderr[-1500:]}")
    return output


def read_shapes(path):
    shapes = {}
    net = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "net" and len(words) == 2:
                net = words[1]
                shapes[net] = {"wires": defaultdict(list), "vias": defaultdict(list)}
            elif words[0] == "wire" and len(words) == 6 and net:
                shapes[net]["wires"][words[1]].append(tuple(map(float, words[2:6])))
            elif words[0] == "via" and len(words) == 9 and net:
                box = tuple(map(float, words[4:8]))
                shapes[net]["vias"][(words[2], words[3])].append((box, int(words[8]), words[1]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: line not read: {line!r}")
    return shapes


class ShapeIndex:
    def __init__(self, boxes):
        self.tiles = defaultdict(list)
        for entry in boxes:
            box = entry[0] if isinstance(entry[0], tuple) else entry
            for i in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
                for j in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                    self.tiles[(i, j)].append(entry)

    def at(self, x, y):
        found = []
        for entry in self.tiles.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), []):
            box = entry[0] if isinstance(entry[0], tuple) else entry
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append(entry)
        return found

    def overlapping(self, x0, y0, x1, y1):
        found = {}
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                for entry in self.tiles.get((i, j), []):
                    box = entry[0] if isinstance(entry[0], tuple) else entry
                    if box[0] - TOLERANCE <= x1 and x0 <= box[2] + TOLERANCE and \
                            box[1] - TOLERANCE <= y1 and y0 <= box[3] + TOLERANCE:
                        found[id(entry)] = entry
        return list(found.values())


def wire_width(index, x0, y0, x1, y1):
    """Width that carries a segment, or None where no shape holds its ends."""
    first = index.at(x0, y0)
    second = set(index.at(x1, y1))
    if abs(y0 - y1) <= TOLERANCE and abs(x0 - x1) > TOLERANCE:
        across = lambda box: box[3] - box[1]
    elif abs(x0 - x1) <= TOLERANCE and abs(y0 - y1) > TOLERANCE:
        across = lambda box: box[2] - box[0]
    else:
        across = lambda box: min(box[2] - box[0], box[3] - box[1])
    common = [box for box in first if box in second]
    if common:
        return max(across(box) for box in common)
    # A segment between two shapes, as at a pad or a macro pin, is held to the
    # narrower of them, each measured across the current. (Taking a shape's
    # short side held pad-ring segments of the 18 um rails to the 1 um of a
    # ring filler piece at the BIST load, r30.)
    if not first or not second:
        return None
    return min(max(across(box) for box in first), max(across(box) for box in second))


# CURRENT FILE
def read_currents(path, routing):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise CheckError(f"{path}: empty")
    if [cell.strip() for cell in rows[0]] != HEADER:
        raise CheckError(f"{path}:1: header not read: {','.join(rows[0])}")
    segments = []
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                raise ValueError
            values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: line not read: {','.join(row)}")
        segments.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4]), number))
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments


def check_net(path, net_shapes, limits, routing, cut_between):
    worst = {}
    excess = []
    unmatched = []
    wire_index = {layer: ShapeIndex(boxes) for layer, boxes in net_shapes["wires"].items()}
    via_index = {pair: ShapeIndex(entries) for pair, entries in net_shapes["vias"].items()}
    via_current = defaultdict(float)
    via_lines = {}

    def record(layer, density, limit, where):
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, limit, where)
        if density > limit:
            excess.append((density / limit, layer, density, limit, where))

    for layer0, x0, y0, layer1, x1, y1, current, number in read_currents(path, routing):
        milliamps = current * 1000.0
        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{path}:{number}: no DCCURRENTDENSITY for {layer0}")
            index = wire_index.get(layer0)
            width = wire_width(index, x0, y0, x1, y1) if index else None
            if not width:
                unmatched.append(number)
                continue
            record(layer0, milliamps / width, limits[layer0], f"line {number} ({x0}, {y0})-({x1}, {y1}), {width:.2f} um")
        else:
            pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
            if pair not in cut_between:
                raise CheckError(f"{path}:{number}: no cut layer joins {layer0} and {layer1}")
            # The nodes on both metals can sit off the via, on each metal's
            # own node grid, so the arrays under either end are taken, else
            # those between the two ends.
            index = via_index.get(pair)
            arrays = {}
            if index:
                for entry in index.at(x0, y0) + index.at(x1, y1):
                    arrays[id(entry)] = entry
                if not arrays:
                    for entry in index.overlapping(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
                        arrays[id(entry)] = entry
            if not arrays:
                unmatched.append(number)
                continue
            key = tuple(sorted(arrays))
            via_current[key] += milliamps
            via_lines.setdefault(key, (number, pair, x0, y0, list(arrays.values())))

    # Segments that reach the same via arrays share their cuts.
    for key, milliamps in via_current.items():
        number, pair, x, y, arrays = via_lines[key]
        cut = cut_between[pair]
        if cut not in limits:
            raise CheckError(f"{path}: no DCCURRENTDENSITY for {cut}")
        cuts = sum(entry[1] for entry in arrays)
        record(cut, milliamps / cuts, limits[cut], f"line {number} ({x}, {y}), {cuts} cuts")
    return worst, excess, unmatched


def default_currents(nets):
    return [str(ROOT / f"build/signoff/jbd_chip/ir/{net}.current.csv") for net in nets]


def main():
    results = ROOT / "build/flow/results/ihp-sg13g2/jbd_chip/base"
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="*", help="NET.current.csv files of the ir check")
    parser.add_argument("--lef", default=str(FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--odb", default=str(results / "6_final.odb"))
    parser.add_argument("--shapes", help="shape list in place of the database")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="nets whose current file must be present")
    parser.add_argument("--work", default=str(ROOT / "build/own/em"))
    arguments = parser.parse_args()
    nets = arguments.nets
    currents = arguments.currents or default_currents(nets)

    try:
        limits, routing, cut_between = read_limits(arguments.lef)
        files = {Path(path).name.removesuffix(".current.csv"): path for path in currents}
        missing = [net for net in nets if net not in files]
        if missing:
            raise CheckError(f"no current file for {', '.join(missing)} (given: {', '.join(currents) or 'none'})")
        for path in files.values():
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        shape_file = arguments.shapes or dump_shapes(arguments.odb, sorted(files), Path(arguments.work))
        shapes = read_shapes(shape_file)

        failed = False
        print(f"{'net':<6} {'layer':<10} {'worst':>9} {'limit':>7} {'use':>6}  where")
        for net, path in sorted(files.items()):
            if net not in shapes:
                raise CheckError(f"{shape_file} has no shapes of {net}")
            worst, excess, unmatched = check_net(path, shapes[net], limits, routing, cut_between)
            for layer in sorted(worst, key=lambda name: list(limits).index(name)):
                density, limit, where = worst[layer]
                unit = "mA/cut" if layer not in routing else "mA/um"
                print(f"{net:<6} {layer:<10} {density:9.4f} {limit:7.2f} {100 * density / limit:5.1f}%  {where} [{unit}]")
            for ratio, layer, density, limit, where in sorted(excess, reverse=True)[:20]:
                print(f"excess {net} {layer}: {density:.4f} against {limit} ({ratio:.2f} times), {where}")
            if excess:
                print(f"{net}: {len(excess)} segments over their limit")
                failed = True
            if unmatched:
                print(f"{net}: {len(unmatched)} segments on no shape of the net, first at lines "
                      f"{', '.join(map(str, sorted(unmatched)[:10]))}")
                failed = True
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"EM FAIL: {error}")
        return 1
    print("EM FAIL" if failed else "EM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
