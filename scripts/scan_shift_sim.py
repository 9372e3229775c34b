#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/jbd_chip/base"

CHAINS = [
    ("HDATA[0]", "u_scan_mux_hready", "HREADY"),
    ("HDATA[1]", "u_scan_mux_miso", "MISO"),
    ("HDATA[2]", "u_scan_mux_irq", "IRQ"),
    ("HDATA[3]", "u_scan_mux_busy", "BUSY"),
]
MAX_LENGTH_SPREAD = 10
PATTERN_BITS = 288

# Cells that pass a scan bit along unchanged or inverted
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$|assign$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


class TraceError(Exception):
    pass


# NETLIST READER
# A flat structural netlist as OpenROAD writes it: module ports, wires and
# cell instances with named connections. Escaped identifiers run to the next
# white space.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0
    ports = {}
    instances = {}

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def net_reference():
        name = take()
        if stream[position] == "[":
            take()
            index = take()
            take()
            name = f"{name}[{index}]"
        return name

    while position < len(stream):
        token = take()
        if token in ("module",):
            while take() != ";":
                pass
        elif token in ("input", "output", "inout"):
            width = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = take()
                if width is None:
                    ports[name] = token
                else:
                    step = 1 if width[1] >= width[0] else -1
                    for bit in range(width[0], width[1] + step, step):
                        ports[f"{name}[{bit}]"] = token
                separator = take()
                if separator == ";":
                    break
        elif token in ("wire", "supply0", "supply1", "tri"):
            while take() != ";":
                pass
        elif token == "assign":
            target = net_reference()
            if take() != "=":
                raise TraceError(f"{path}: assign to {target} not read")
            source = net_reference()
            if take() != ";":
                raise TraceError(f"{path}: assign to {target} is not a plain net")
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
        elif token == "endmodule":
            break
        else:
            master = token
            name = take()
            if take() != "(":
                raise TraceError(f"{path}: unexpected text after {master} {name}")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise TraceError(f"{path}: instance {name} has an ordered connection")
                pin = take()
                take()
                if stream[position] == ")":
                    pins[pin] = None
                elif stream[position] == "{":
                    take()
                    bits = [net_reference()]
                    while take() == ",":
                        bits.append(net_reference())
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = net_reference()
                if take() != ")":
                    raise TraceError(f"{path}: unexpected text in pin {pin} of {name}")
            if take() != ";":
                raise TraceError(f"{path}: missing ; after instance {name}")
            instances[name] = (master, pins)
    return ports, instances


# CHAIN TRACE
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK"}


def build_loads(instances):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return loads, drivers


def chain_loads(net, instances, loads, end_mux):
    """Scan inputs and chain ends reached from net, through buffers and inverters."""
    reached = []
    pending = [(net, 0, [])]
    while pending:
        current, parity, path = pending.pop()
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                reached.append((name, parity, path))
            elif name == end_mux and pin == "A1":
                reached.append((name, parity, path))
            elif PASS_CELLS.match(master) and pin == "A":
                output = pins.get("X") or pins.get("Y")
                if output is not None:
                    step = 1 if "_inv_" in master else 0
                    pending.append((output, parity ^ step, path + [name]))
    return reached


def pad_of_port(port, instances, pad_kind):
    found = [name for name, (master, pins) in instances.items()
             if master.startswith(pad_kind) and pins.get("pad") == port]
    if len(found) != 1:
        raise TraceError(f"port {port}: {len(found)} pad cells of kind {pad_kind}*")
    return found[0]


def reaches_pad(net, pad, instances, loads):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if name == pad and pin == "c2p":
                return True
            if PASS_CELLS.match(master) and pin == "A" and "_inv_" not in master:
                pending.append(pins.get("X"))
    return False


def source_pad(net, instances, drivers):
    """The pad that drives net, through non-inverting buffers, or None."""
    while net in drivers:
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("sg13g2_IOPadIn") and pin == "p2c":
            return name
        if PASS_CELLS.match(master) and "_inv_" not in master:
            net = pins.get("A")
            continue
        return None
    return None


def trace_chains(ports, instances):
    loads, drivers = build_loads(instances)
    enable_pad = pad_of_port("SE", instances, "sg13g2_IOPadIn")
    chains = []
    for scan_in, end_mux, scan_out in CHAINS:
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            raise TraceError(f"ports {scan_in} and {scan_out} must be an input and an output")
        if end_mux not in instances:
            raise TraceError(f"chain end {end_mux} is not in the netlist")
        in_pad = pad_of_port(scan_in, instances, "sg13g2_IOPadIn")
        net = instances[in_pad][1].get("p2c")
        flops = []
        parity = 0
        while True:
            reached = chain_loads(net, instances, loads, end_mux)
            if len(reached) != 1:
                where = flops[-1] if flops else in_pad
                names = ", ".join(name for name, _, _ in reached) or "nothing"
                raise TraceError(f"chain {scan_in}: after {where} ({len(flops)} flops) "
                                 f"net {net} reaches {names}")
            name, step, _ = reached[0]
            parity ^= step
            if name == end_mux:
                break
            if name in flops:
                raise TraceError(f"chain {scan_in}: loop at {name}")
            flops.append(name)
            pins = instances[name][1]
            if source_pad(pins.get("SCE"), instances, drivers) != enable_pad:
                raise TraceError(f"chain {scan_in}: scan enable of {name} does not come from SE")
            if pins.get("Q") is not None:
                net = pins["Q"]
            elif pins.get("Q_N") is not None:
                net = pins["Q_N"]
                parity ^= 1
            else:
                raise TraceError(f"chain {scan_in}: {name} has no output connected")
        mux_pins = instances[end_mux][1]
        out_pad = pad_of_port(scan_out, instances, "sg13g2_IOPad")
        if not reaches_pad(mux_pins.get("X"), out_pad, instances, loads):
            raise TraceError(f"chain {scan_in}: {end_mux} does not reach the {scan_out} pad")
        if source_pad(mux_pins.get("S"), instances, drivers) != pad_of_port("TEST", instances, "sg13g2_IOPadIn"):
            raise TraceError(f"chain {scan_in}: the select of {end_mux} does not come from TEST")
        chains.append({"in": scan_in, "out": scan_out, "flops": flops, "invert": parity})
    return chains


# MODELS
def cell_models(work):
    """The kit's Verilog models, with a 10 ps delay on every flip-flop and latch output."""
    # Icarus updates a UDP's output in the same time step as its clock edge,
    # so a flop deeper in the zero-delay clock tree takes the new value of its
    # neighbour and a bit is lost. A small delay on Q keeps the old value
    # visible until every leaf has seen the edge.
    source = PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    text = source.read_text()
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
    if count == 0:
        raise TraceError(f"{source}: no flip-flop output found to delay")
    work.mkdir(parents=True, exist_ok=True)
    target = work / "sg13g2_stdcell_qdelay.v"
    target.write_text(delayed)
    sram = PDK / "sg13g2_sram/verilog"
    files = [target, PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             PDK / "sg13g2_io/verilog/sg13g2_io.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
             sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             ROOT / "tb/scan/bondpad_70x70.v"]
    for path in files:
        if not Path(path).is_file():
            raise TraceError(f"model {path} is missing")
    return [str(path) for path in files]


def run(command, log, timeout):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def default_netlist():
    for name in ("6_final.v", "3_place.v"):
        if (RESULTS / name).is_file():
            return RESULTS / name
    return RESULTS / "6_final.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(default_netlist()))
    parser.add_argument("--work", default=str(ROOT / "build/own/scan"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    work = Path(arguments.work)

    # TRACE
    try:
        print(f"netlist {arguments.netlist}")
        ports, instances = read_netlist(arguments.netlist)
        chains = trace_chains(ports, instances)
    except (TraceError, OSError, IndexError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    chained = set()
    print(f"{'chain':<6} {'scan in':<9} {'scan out':<9} {'flops':>6}  first / last")
    for index, chain in enumerate(chains):
        chained.update(chain["flops"])
        ends = f"{chain['flops'][0]} / {chain['flops'][-1]}" if chain["flops"] else "-"
        invert = "  inverting" if chain["invert"] else ""
        print(f"{index:<6} {chain['in']:<9} {chain['out']:<9} {len(chain['flops']):>6}  {ends}{invert}")
    outside = sorted(flops - chained)
    print(f"scan flops {len(flops)}, in chains {len(chained)}, outside {len(outside)}")
    for name in outside:
        print(f"  outside the chains: {name}")

    lengths = [len(chain["flops"]) for chain in chains]
    spread = max(lengths) - min(lengths)
    if min(lengths) == 0 or spread > MAX_LENGTH_SPREAD:
        print(f"SCAN FAIL: chain lengths {lengths} differ by {spread}, at most {MAX_LENGTH_SPREAD} allowed")
        return 1

    # SHIFT
    try:
        models = cell_models(work)
    except TraceError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    binary = work / "scan_tb.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "jbd_scan_tb",
               str(ROOT / "tb/scan/jbd_scan_tb.v"), str(arguments.netlist)] + models
    try:
        if run(command, compile_log, arguments.timeout) != 0:
            print(Path(compile_log).read_text()[-3000:])
            print(f"SCAN FAIL: compilation failed, see {compile_log}")
            return 1
        plusargs = [f"+pattern_bits={PATTERN_BITS}"]
        for index, chain in enumerate(chains):
            plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['invert']}"]
        sim_log = work / "shift.log"
        code = run(["vvp", "-n", str(binary)] + plusargs, sim_log, arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL: time-out after {arguments.timeout} s")
        return 1

    lines = Path(sim_log).read_text().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN", "mismatch")):
            print(line)
    passed = "SCAN PASS" in lines and not any(line.startswith("SCAN FAIL") for line in lines)
    if code != 0 or not passed:
        print(f"SCAN FAIL: simulation did not pass (exit {code}), see {sim_log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
