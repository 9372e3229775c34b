#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ROOT, TraceError, cell_models, default_netlist, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(default_netlist()))
    parser.add_argument("--work", default=str(ROOT / "build/own/xprop"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    print(f"netlist {arguments.netlist}")
    if not Path(arguments.netlist).is_file():
        print(f"XPROP FAIL: {arguments.netlist} is missing")
        return 1

    # BUILD
    try:
        models = cell_models(work)
    except TraceError as error:
        print(f"XPROP FAIL: {error}")
        return 1
    binary = work / "xprop_tb.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "jbd_xprop_tb",
               str(ROOT / "tb/xprop/jbd_xprop_tb.v"), str(arguments.netlist)] + models

    # RUN
    try:
        if run(command, compile_log, arguments.timeout) != 0:
            print(Path(compile_log).read_text()[-3000:])
            print(f"XPROP FAIL: compilation failed, see {compile_log}")
            return 1
        sim_log = work / "xprop.log"
        code = run(["vvp", "-n", str(binary)], sim_log, arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"XPROP FAIL: time-out after {arguments.timeout} s")
        return 1

    lines = Path(sim_log).read_text().splitlines()
    for line in lines:
        if not line.startswith(("VCD", "WARNING")) and "$finish" not in line:
            print(line)
    passed = "XPROP PASS" in lines and not any(line.startswith("XPROP FAIL") for line in lines)
    if code != 0 or not passed:
        print(f"XPROP FAIL: simulation did not pass (exit {code}), see {sim_log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
