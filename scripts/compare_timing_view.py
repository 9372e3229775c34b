#!/usr/bin/env python3
"""Compare the chip's timing view with the flat chip at the synchronous pins.

Reads the two files of scripts/compare_timing_view.tcl: the flat side's
lines 'PORT CHECK SIGNOFF NOMINAL' (slack under the mode's derates, and with
the derates at 1) and the model side's lines 'PORT CHECK SLACK'. The model
must repeat the nominal slack within the tolerance at every pin and check
except those named with --skip. The table also gives the on-chip variation
margin (nominal minus sign-off slack) that the model leaves out. Any line
that does not parse, a missing or extra pin, or an empty file fails.
"""
import argparse
import sys


def read(path, fields):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 + fields or words[1] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            key = (words[0], words[1])
            if key in rows:
                raise ValueError(f"{path}:{number}: {key[0]} {key[1]} twice")
            rows[key] = [float(word) for word in words[2:]]
    if not rows:
        raise ValueError(f"{path}: no slack")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns")
    parser.add_argument("--skip", action="append", default=[],
                        help="'PORT CHECK' left out of the comparison")
    parser.add_argument("--corner", default="")
    args = parser.parse_args()

    try:
        flat = read(args.flat, 2)
        model = read(args.model, 1)
    except (OSError, ValueError) as error:
        print(f"view check: {error}")
        print("VIEW CHECK FAIL")
        return 1

    failures = []
    if set(flat) != set(model):
        for key in sorted(set(flat) ^ set(model)):
            failures.append(f"{key[0]} {key[1]} is in only one of the two files")
    skips = set()
    for item in args.skip:
        words = item.split()
        if len(words) != 2 or tuple(words) not in flat:
            failures.append(f"--skip {item!r} names no pin and check of the flat file")
        skips.add(tuple(words))

    print(f"timing view against the flat chip{' at ' + args.corner if args.corner else ''}, slack in ns")
    print(f"{'pin':10} {'check':6} {'sign-off':>9} {'nominal':>9} {'model':>9} {'model-nom':>10} {'OCV':>7}")
    worst_ocv = 0.0
    for key in sorted(flat):
        if key not in model:
            continue
        signoff, nominal = flat[key]
        value = model[key][0]
        difference = value - nominal
        ocv = nominal - signoff
        worst_ocv = max(worst_ocv, ocv)
        note = ""
        if key in skips:
            note = "  not compared"
        elif abs(difference) > args.tolerance:
            note = "  OVER"
            failures.append(f"{key[0]} {key[1]}: model {value:.4f} against nominal {nominal:.4f} ns")
        print(f"{key[0]:10} {key[1]:6} {signoff:9.4f} {nominal:9.4f} {value:9.4f} {difference:10.4f} {ocv:7.4f}{note}")
    print(f"the model leaves out up to {worst_ocv:.4f} ns of on-chip variation at these pins")
    for failure in failures:
        print(f"view check: {failure}")
    print("VIEW CHECK FAIL" if failures else "VIEW CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
