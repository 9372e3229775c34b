"""Sums a global route congestion report by place: inside or beside a macro,
capacity zero or not, and a coarse text map of the die.

python3 scripts/congestion_map.py REPORT MACROS [BIN_UM]

MACROS lists one macro a line: name x0 y0 x1 y1 (um), as scripts/grt_trial.tcl
writes them beside its report.
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\s*srcs: .*?\n\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    report, macro_file = sys.argv[1], sys.argv[2]
    step = float(sys.argv[3]) if len(sys.argv) > 3 else 50.0
    macros = []
    for line in open(macro_file):
        fields = line.split()
        macros.append(tuple(float(value) for value in fields[1:5]))
    if not macros:
        raise SystemExit("no macros read")
    text = open(report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        raise SystemExit(f"read {len(entries)} of {text.count('violation type:')} entries")
    totals = collections.Counter()
    cells = collections.Counter()
    for direction, capacity, _, overflow, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        inside = any(a - 8 <= x <= c + 8 and b - 8 <= y <= d + 8 for a, b, c, d in macros)
        totals[(direction, "macro" if inside else "core", "capacity 0" if capacity == "0" else "capacity > 0")] += int(overflow)
        cells[(int(x // step), int(y // step))] += int(overflow)
    print(f"total overflow {sum(totals.values())}")
    for key, value in totals.most_common():
        print(" ".join(key), value)
    shades = " .:-=+*#%@"
    size = int(max(max(c for _, _, c, _ in macros), max(d for _, _, _, d in macros)) // step) + 3
    for row in range(size, -1, -1):
        line = ""
        for column in range(size):
            value = cells[(column, row)]
            centre = ((column + 0.5) * step, (row + 0.5) * step)
            if value:
                line += shades[min(9, (value + 9) // 10)]
            elif any(a <= centre[0] <= c and b <= centre[1] <= d for a, b, c, d in macros):
                line += "M"
            else:
                line += " "
        print(f"{row * step:6.0f} {line}")


main()
