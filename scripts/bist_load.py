#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BENCH = ["tb/jbd_tb_host.sv", "tb/jbd_tb_spi.sv", "tb/jbd_tb_engine.sv", "tb/jbd_tb.sv", "scripts/bist_window.sv"]
CLOCK_NS = 8.68
MARCH_CYCLES = 5120       # 10 operations on each of 512 words
NOMINAL_VOLTS = 1.2       # the specification's supply, against which the drop is judged
ANNOTATED_SHARE = 0.95
SUPPLY_PADS = 6           # core VDD pads, and as many VSS pads

# Liberty of each corner. The SRAMs have no -40 C view, so their -55 C view
# stands in at the fast corner, as in sign-off.
CORNERS = {
    "slow_1p08V_125C": (1.08, "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": (1.20, "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": (1.32, "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


class LoadError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    print("+", " ".join(str(word) for word in command), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise LoadError(f"time-out after {timeout} s, see {log}")
    return result.returncode


def need(path):
    if not Path(path).is_file():
        raise LoadError(f"{path} is missing")
    return Path(path)


# CELL MODELS FOR VERILATOR
# Verilator ignores specify blocks, so the kit's flip-flops and latches,
# which take their inputs through the delayed copies that $setuphold drives,
# would see nothing. The copies join each delayed net to its pin instead.
# The pad models declare the pad inout, which Verilator refuses on an input
# port, so each pad gets the direction of its signal. Both copies stay in the
# work folder.
def cell_models(work):
    stdcell = need(PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    stdcell, specify = re.subn(r"\bspecify\b.*?\bendspecify\b", "", stdcell, flags=re.S)
    stdcell, declared = re.subn(r"^\s*wire delayed_[^;]*;\n", "", stdcell, flags=re.M)
    stdcell, joined = re.subn(r"\bdelayed_(\w+)", r"\1", stdcell)
    if not (specify and declared and joined):
        raise LoadError("the kit's cell models no longer have the specify blocks and delayed nets expected")

    io = need(PDK / "sg13g2_io/verilog/sg13g2_io.v").read_text()
    io, inputs = re.subn(r"(module sg13g2_IOPadIn \(.*?)inout pad;", r"\1input pad;", io, flags=re.S)
    io, outputs = re.subn(r"(module sg13g2_IOPad(?:Tri)?Out\w+ \(.*?)inout pad;", r"\1output pad;", io, flags=re.S)
    io = re.sub(r"\bspecify\b.*?\bendspecify\b", "", io, flags=re.S)
    if not (inputs and outputs):
        raise LoadError("the kit's pad models no longer declare the pads expected")

    work.mkdir(parents=True, exist_ok=True)
    (work / "sg13g2_stdcell_verilator.v").write_text(stdcell)
    (work / "sg13g2_io_verilator.v").write_text(io)
    sram = PDK / "sg13g2_sram/verilog"
    return [work / "sg13g2_stdcell_verilator.v", need(PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
            work / "sg13g2_io_verilator.v",
            need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            need(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
            need(sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            need(sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]


# ACTIVITY
# The bench's bist run on the final netlist, dumped over its first March run.
def activity(arguments):
    work = Path(arguments.work)
    netlist = need(arguments.netlist)
    models = cell_models(work)
    bench = [need(ROOT / name) for name in BENCH]
    binary = work / "obj/bench"
    jobs = str(arguments.jobs)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-vcd", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-j", jobs, "--Mdir", str(work / "obj"),
               "--top-module", "jbd_tb", "-o", "bench", "-CFLAGS", "-O1", "-MAKEFLAGS", f"-j {jobs}"]
    command += [str(path) for path in bench] + [str(netlist)] + [str(path) for path in models]
    if run(command, work / "build.log", arguments.timeout) != 0 or not binary.is_file():
        raise LoadError(f"the bench did not build on {netlist}, see {work / 'build.log'}")

    # The dump takes its final name only once the window has passed every
    # check below, so that make never takes a failed run as done.
    dump = work / "bist.vcd"
    partial = work / "bist.partial.vcd"
    dump.unlink(missing_ok=True)
    partial.unlink(missing_ok=True)
    log = work / "bist.log"
    code = run([str(binary), "+test=bist", f"+period_ns={CLOCK_NS}", f"+bist_dump={partial}"], log, arguments.timeout)
    lines = log.read_text().splitlines()
    window = [line.split() for line in lines if line.startswith("BIST WINDOW ")]
    if code != 0 or len(window) != 1 or len(window[0]) != 5 or not partial.is_file():
        failure = next((line for line in lines if "BIST WINDOW FAIL" in line), f"exit {code}")
        raise LoadError(f"no BIST window was dumped ({failure}), see {log}")
    opened, closed, cycles = float(window[0][2]), float(window[0][3]), int(window[0][4])
    period = (closed - opened) / cycles
    print(f"window {opened:.1f} ns to {closed:.1f} ns, {cycles} CLK cycles at {period:.3f} ns")
    if cycles < MARCH_CYCLES:
        raise LoadError(f"the window holds {cycles} CLK cycles, fewer than the {MARCH_CYCLES} of a March run")
    if abs(period - CLOCK_NS) > 0.01 * CLOCK_NS:
        raise LoadError(f"CLK ran at {period:.3f} ns in the window, not {CLOCK_NS} ns")

    # One line for each state of each BIST port: instance, port, MEN, WEN, REN, edges.
    states = []
    pattern = re.compile(r"^BIST PORT jbd_tb\.dut\.\\?(\S+?) ?\.port_([ab]) ([01]) ([01]) ([01]) (\d+)$")
    for line in lines:
        if line.startswith("BIST PORT "):
            match = pattern.match(line)
            if not match:
                raise LoadError(f"{log}: line not read: {line}")
            states.append("\t".join(match.groups()))
    ports = {tuple(state.split("\t")[:2]) for state in states}
    if len(states) != 8 * len(ports) or not ports:
        raise LoadError(f"{log}: {len(states)} port state lines for {len(ports)} ports")
    (work / "bist_ports.tsv").write_text("".join(state + "\n" for state in states))

    # OpenROAD's VCD reader stops at a real value, and the bench and the
    # kit's two-port SRAM model hold real variables, so they are dropped.
    filtered = work / "bist.filtered.vcd"
    with open(partial) as source, open(filtered, "w") as target:
        for line in source:
            if not (line.startswith("r") or line.lstrip().startswith("$var real ")):
                target.write(line)
    filtered.rename(dump)
    partial.unlink()
    print(f"{len(ports)} BIST ports counted, activity in {dump}")
    print("ACTIVITY PASS")


def limits(path):
    try:
        with open(need(path), "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise LoadError(f"{path}: no [limits] ir_drop_pct ({error})")


# POWER, GRID AND ELECTROMIGRATION
def grid(arguments):
    work = Path(arguments.work)
    if arguments.corner not in CORNERS:
        raise LoadError(f"unknown corner {arguments.corner}")
    output = work / arguments.corner
    output.mkdir(parents=True, exist_ok=True)
    volts, io_name, sram_corner = CORNERS[arguments.corner]
    libs = [need(FLOW_HOME / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{arguments.corner}.lib"),
            need(PDK / f"sg13g2_io/lib/{io_name}.lib")]
    libs += [need(PDK / f"sg13g2_sram/lib/{macro}_{sram_corner}.lib") for macro in MACROS]
    drop_pct = limits(arguments.limits)
    environment = dict(os.environ,
                       BIST_ODB=str(need(arguments.odb)),
                       BIST_SPEF=str(need(arguments.spef)),
                       BIST_LIBS=" ".join(str(lib) for lib in libs),
                       BIST_SDC=str(need(ROOT / "constraints/jbd_bist.sdc")),
                       BIST_VCD=str(need(work / "bist.vcd")),
                       BIST_PORTS=str(need(work / "bist_ports.tsv")),
                       BIST_KIT_LEF=str(need(PDK / "sg13g2_stdcell/lef/sg13g2_tech.lef")),
                       BIST_SUPPLY=str(volts),
                       BIST_NOMINAL=str(NOMINAL_VOLTS),
                       BIST_SUPPLY_PADS=str(SUPPLY_PADS),
                       BIST_LIMIT_MV=f"{drop_pct / 100.0 * NOMINAL_VOLTS * 1000.0:.3f}",
                       BIST_ANNOTATED=str(ANNOTATED_SHARE),
                       BIST_WORK=str(output))
    print(f"corner {arguments.corner}, {volts} V, drop limit {drop_pct}% of {NOMINAL_VOLTS} V from {arguments.limits}")
    log = output / "grid.log"
    print("+", f"openroad -exit scripts/bist_load.tcl > {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.jobs), "-exit",
                                     str(ROOT / "scripts/bist_load.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=ROOT, env=environment)
    except subprocess.TimeoutExpired:
        raise LoadError(f"time-out after {arguments.timeout} s, see {log}")
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("POWER ", "ANNOTATED ", "MACRO ", "DROP ", "GRID ")):
            print(line)
    grid_failed = result.returncode != 0 or "GRID PASS" not in lines
    if grid_failed:
        errors = [line for line in lines if "Error" in line or "ERROR" in line]
        print("\n".join(errors[-5:]) or f"openroad exit {result.returncode}, see {log}")

    currents = [output / f"{net}.current.csv" for net in ("VDD", "VSS")]
    em_log = output / "em_check.log"
    em_code = run([sys.executable, str(ROOT / "scripts/em_check.py"), "--odb", str(arguments.odb),
                   "--nets", "VDD", "VSS", "--work", str(output / "em"), "--"] + [str(path) for path in currents],
                  em_log, arguments.timeout)
    print(em_log.read_text().rstrip())
    if grid_failed or em_code != 0:
        raise LoadError(f"the grid at the BIST load is not within its limits at {arguments.corner}, "
                        "or a step could not run")
    print(f"BIST LOAD PASS at {arguments.corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["activity", "grid"])
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--spef", help="parasitics of the corner")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--limits", default=str(ROOT / "signoff/jbd_chip.limits.toml"))
    parser.add_argument("--work", default=str(ROOT / "build/own/bist_load"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=10800)
    arguments = parser.parse_args()
    try:
        if arguments.step == "activity":
            if not arguments.netlist:
                raise LoadError("no --netlist given")
            activity(arguments)
        else:
            if not (arguments.odb and arguments.spef):
                raise LoadError("no --odb or --spef given")
            grid(arguments)
    except (LoadError, OSError) as error:
        print(f"BIST LOAD FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
