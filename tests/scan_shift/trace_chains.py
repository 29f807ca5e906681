#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

CHAINS = 16
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    return text


def parse(text):
    cells = {}
    drivers = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "//")):
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers, aliases


def is_scan_flop(cell):
    return cell.startswith("SDF")


# Follow one chain back from scan_out to scan_in
def trace(index, cells, drivers, aliases):
    net = f"scan_out[{index}]"
    stages = []
    inversions = 0
    visited = set()
    while True:
        if net in aliases:
            net = aliases[net]
            continue
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if int(port.group(1)) != index:
                fail(f"chain {index} starts at {net}")
            break
        if net not in drivers:
            fail(f"chain {index} breaks at net {net}, which no cell drives")
        name, pin = drivers[net]
        if name in visited:
            fail(f"chain {index} loops at {name}")
        visited.add(name)
        cell, pins = cells[name]
        if is_scan_flop(cell) and pin in ("QN", "Q"):
            stages.append(name)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif cell.startswith(BUFFERS) and pin == "Y":
            net = pins.get("A")
        elif cell.startswith(INVERTERS) and pin == "Y":
            inversions += 1
            net = pins.get("A")
        else:
            fail(f"chain {index} breaks at net {net}, driven by {cell} {name}")
        if net is None:
            fail(f"chain {index} breaks at {name}, whose scan input is open")
    stages.reverse()
    return stages, inversions % 2


# Compare with the order that the stitch wrote
def compare_stitch(path, chains):
    stitched = {index: [] for index in range(CHAINS)}
    try:
        with open(path) as report:
            for line in report:
                fields = line.split(None, 1)
                if len(fields) == 2:
                    stitched.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    except OSError as error:
        fail(f"cannot read the stitch report: {error}")
    faults = 0
    for index, (stages, _) in enumerate(chains):
        names = [name.lstrip("\\") for name in stages]
        expected = stitched[index]
        if len(names) != len(expected):
            faults += 1
            print(f"scan_shift: chain {index} holds {len(names)} flops, the stitch placed {len(expected)}")
        elif names != expected:
            faults += 1
            stage = next(i for i, (got, want) in enumerate(zip(names, expected)) if got != want)
            print(f"scan_shift: chain {index} stage {stage} is {names[stage]}, the stitch placed {expected[stage]}")
    return faults


# Write the netlist with every cell on its RVT model
# The kit ships behavioural models for RVT alone. LVT and SLVT cells of the same
# name have the same function, so the copy renames them.
def write_simulation_netlist(text, path):
    with open(path, "w") as out:
        out.write("// Routed netlist with RVT cell names, written by trace_chains.py\n")
        out.write(VT_SUFFIX.sub("_ASAP7_75t_R", text))


# Write the chain figures for the bench
def write_header(chains, path):
    lengths = ", ".join(str(len(stages)) for stages, _ in chains)
    parity = "".join(str(parity) for _, parity in reversed(chains))
    with open(path, "w") as out:
        out.write("// Scan chain lengths and parities, written by trace_chains.py\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        out.write(f"localparam bit [{CHAINS - 1}:0] CHAIN_PARITY = {CHAINS}'b{parity};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(len(stages) for stages, _ in chains)};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--stitch-report", help="chain order written by the stitch")
    parser.add_argument("--header", required=True, help="chain figures for the bench")
    parser.add_argument("--simulation-netlist", required=True, help="netlist copy for the simulator")
    parser.add_argument("--report", required=True, help="chain table")
    options = parser.parse_args()

    # Read the netlist
    print(f"scan_shift: reading {options.netlist}", flush=True)
    text = read_netlist(options.netlist)
    cells, drivers, aliases = parse(text)
    flops = {name for name, (cell, _) in cells.items() if is_scan_flop(cell)}
    print(f"scan_shift: {len(cells)} cells, {len(flops)} scan flops", flush=True)
    if not flops:
        fail("no scan flops in the netlist")

    # Trace every chain
    chains = [trace(index, cells, drivers, aliases) for index in range(CHAINS)]
    with open(options.report, "w") as report:
        report.write("chain length parity first last\n")
        for index, (stages, parity) in enumerate(chains):
            if not stages:
                fail(f"chain {index} holds no flop")
            print(f"scan_shift: chain {index:2d} traced, {len(stages):5d} flops, parity {parity}")
            report.write(f"{index} {len(stages)} {parity} {stages[0]} {stages[-1]}\n")

    # Check that every scan flop sits on exactly one chain
    chained = [name for stages, _ in chains for name in stages]
    if len(chained) != len(set(chained)):
        fail("a scan flop sits on two chains")
    unchained = flops - set(chained)
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, for example {sorted(unchained)[0]}")
    print(f"scan_shift: all {len(flops)} scan flops are on the {CHAINS} chains")

    if options.stitch_report:
        faults = compare_stitch(options.stitch_report, chains)
        if faults:
            fail(f"{faults} chains differ from the stitch report")
        print("scan_shift: every chain matches the stitch report")

    write_header(chains, options.header)
    write_simulation_netlist(text, options.simulation_netlist)
    print(f"scan_shift: wrote {options.header} and {options.simulation_netlist}")


if __name__ == "__main__":
    main()
