#!/usr/bin/env python3
import argparse
import csv
import difflib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ["instance", "cell", "side", "position", "signal"]
TITLE = ".. list-table:: Package pins"

# Counter-clockwise seen from above, each side with the direction in which
# its positions are passed. Positions count from the west end of the north and
# south sides and from the south end of the east and west sides.
RING = [("west", -1), ("south", 1), ("east", 1), ("north", -1)]

SUPPLY_CELLS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
SUPPLY_COUNTS = {"VDD": 6, "VSS": 6, "IOVDD": 5, "IOVSS": 5}
SIGNAL_COUNT = 26


def fail(message):
    sys.exit(f"pad_table: {message}")


def read_pads(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        fail(f"{path}: header is not {','.join(FIELDS)}")

    pads = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS) or not all(field.strip() for field in row):
            fail(f"{path}:{number}: unparsed line {','.join(row)!r}")
        pad = dict(zip(FIELDS, (field.strip() for field in row)))
        if pad["side"] not in dict(RING):
            fail(f"{path}:{number}: unknown side {pad['side']!r}")
        if not pad["position"].isdigit():
            fail(f"{path}:{number}: position {pad['position']!r} is not a number")
        pad["position"] = int(pad["position"])
        pads.append(pad)
    return pads


def check_pads(path, pads):
    instances = [pad["instance"] for pad in pads]
    repeated = sorted({name for name in instances if instances.count(name) > 1})
    if repeated:
        fail(f"{path}: instances listed twice: {' '.join(repeated)}")

    for side, _ in RING:
        positions = sorted(pad["position"] for pad in pads if pad["side"] == side)
        if positions != list(range(1, len(positions) + 1)):
            fail(f"{path}: {side} positions are not 1 to {len(positions)}: {positions}")

    for pad in pads:
        supply_cell = SUPPLY_CELLS.get(pad["signal"])
        if supply_cell and pad["cell"] != supply_cell:
            fail(f"{path}: {pad['instance']} carries {pad['signal']} on {pad['cell']}")
        if not supply_cell and pad["cell"] in SUPPLY_CELLS.values():
            fail(f"{path}: {pad['instance']} carries {pad['signal']} on a supply pad")

    for supply, count in SUPPLY_COUNTS.items():
        found = sum(pad["signal"] == supply for pad in pads)
        if found != count:
            fail(f"{path}: {found} {supply} pads, {count} expected")
    signals = [pad["signal"] for pad in pads if pad["signal"] not in SUPPLY_CELLS]
    if len(signals) != SIGNAL_COUNT or len(set(signals)) != SIGNAL_COUNT:
        fail(f"{path}: {len(set(signals))} distinct signal pads in {len(signals)}, {SIGNAL_COUNT} expected")


def number_pins(pads):
    # Pin 1 is the first pad of the list, and the count runs on round the ring.
    ring = []
    for side, step in RING:
        ring += sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: step * pad["position"])
    start = ring.index(pads[0])
    return ring[start:] + ring[:start]


def table(pads):
    lines = [
        TITLE,
        "   :header-rows: 1",
        "   :widths: 8 24 14 10 10 34",
        "",
        "   * - pin",
        "     - pad instance",
        "     - signal",
        "     - side",
        "     - position",
        "     - pad cell",
    ]
    for pin, pad in enumerate(number_pins(pads), start=1):
        lines += [
            f"   * - {pin}",
            f"     - ``{pad['instance']}``",
            f"     - {pad['signal']}",
            f"     - {pad['side']}",
            f"     - {pad['position']}",
            f"     - ``{pad['cell']}``",
        ]
    return lines


def document_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    starts = [i for i, line in enumerate(lines) if line.rstrip() == TITLE]
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} tables titled '{TITLE[len('.. list-table:: '):]}', 1 expected")

    # The table runs on to the next line that is not indented.
    found = [lines[starts[0]]]
    for line in lines[starts[0] + 1:]:
        if line.strip() and not line[0].isspace():
            break
        found.append(line.rstrip())
    while found and not found[-1]:
        found.pop()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", default=ROOT / "doc" / "pads.csv")
    parser.add_argument("--check", metavar="DOCUMENT")
    args = parser.parse_args()

    pads = read_pads(args.pads)
    check_pads(args.pads, pads)
    expected = table(pads)
    if not args.check:
        print("\n".join(expected))
        return

    found = document_table(args.check)
    if found != expected:
        sys.stdout.writelines(difflib.unified_diff(
            [line + "\n" for line in expected], [line + "\n" for line in found],
            fromfile=str(args.pads), tofile=args.check))
        fail(f"{args.check}: the pin table differs from {args.pads}")
    print(f"pad_table: {len(pads)} pins in {args.check} match {args.pads}")


if __name__ == "__main__":
    main()
