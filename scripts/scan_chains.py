#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : chain lengths and polarity for the shift testbench
# ---------------------------------------------------------------------------
# Chains are traced backwards from scan_out, because every net has one
# driver but may have many readers. Lengths are taken from the scan stage's
# report and polarity from the netlist, so a chain that the netlist has lost
# still runs, and fails, in simulation.

import argparse
import re
import sys
from pathlib import Path

MAX_STEPS = 100_000

INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


# Verilog and DEF names without escapes
def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Pin directions of every cell and macro model
def read_directions(files):
    directions = {}
    for file in files:
        text = Path(file).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, name in re.findall(
                    r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s*(\w+)",
                    match.group(2)):
                pins[name] = kind
            directions[match.group(1)] = pins
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"scan_chains: no module in {path}")
    module = header.group(1)
    body = text[header.end():text.rindex("endmodule")]

    ports = []
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        port = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", statement)
        if port:
            kind, high, low, name = port.groups()
            width = int(high) - int(low) + 1 if high else 0
            ports.append((kind, name, width))
            continue
        if statement.startswith("wire"):
            continue
        assign = re.match(rf"^assign\s+({IDENT})\s*=\s*({IDENT}|\d+'b[01])$", statement)
        if assign:
            assigns[clean(assign.group(1))] = clean(assign.group(2))
            continue
        cell = re.match(rf"^(\w+)\s+({IDENT})\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise SystemExit(f"scan_chains: cannot read statement: {statement[:120]}")
        master, name, pins = cell.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}]*?)\s*\)", pins):
            connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return module, ports, instances, assigns


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
def drivers_of(instances, directions):
    drivers = {}
    unknown = set()
    for name, (master, connections) in instances.items():
        pins = directions.get(master)
        if pins is None:
            unknown.add(master)
            continue
        for pin, net in connections.items():
            if pins.get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return drivers, unknown


# Flops from scan_in to scan_out, inverters between them, fault if any
def trace(chain, instances, drivers, assigns, inputs):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    for _ in range(MAX_STEPS):
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inverters, None
        if net in inputs:
            return flops, inverters, f"reaches input {net}"
        if net in assigns:
            net = assigns[net]
            continue
        if re.fullmatch(r"\d+'b[01]", net):
            return flops, inverters, f"tied to {net} after {len(flops)} flops from scan_out"
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver, {len(flops)} flops from scan_out"
        name, pin = drivers[net]
        master, connections = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = connections.get("SI", "")
            if not net:
                return flops, inverters, f"SI of {name} is open"
        elif INVERTERS.match(master):
            inverters += 1
            net = connections.get("A", "")
        elif master.startswith("TIE"):
            return flops, inverters, f"tied by {name} after {len(flops)} flops from scan_out"
        elif BUFFERS.match(master):
            net = connections.get("A", "")
        else:
            return flops, inverters, f"passes through {master} {name}"
    return flops, inverters, f"no end after {MAX_STEPS} steps"


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise SystemExit(f"scan_chains: cannot read {path}: {line}")
        chain, clock, length, first, last = fields
        chains[int(chain)] = (clock, int(length), clean(first), clean(last))
    return chains


# ---------------------------------------------------------------------------
# Testbench includes
# ---------------------------------------------------------------------------
def write_includes(out, module, ports, lengths, inverted):
    count = len(lengths)
    values = ", ".join(str(length) for length in lengths)
    signs = ", ".join(str(int(flag)) for flag in inverted)
    (out / "chains.svh").write_text(
        f"localparam string PARTITION = \"{module}\";\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{values}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{signs}}};\n")

    lines = [f"{module} dut ("]
    for kind, name, width in ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif kind == "output":
            value = ""
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name.startswith("clk"):
            value = "clock"
        elif name.startswith("rst") and name.endswith("_n"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"  .{name}({value}),")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    (out / "dut.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chains.txt of the scan stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.models)
    module, ports, instances, assigns = read_netlist(args.netlist)
    report = read_report(args.report)
    drivers, unknown = drivers_of(instances, directions)
    inputs = set()
    for kind, name, width in ports:
        if kind == "input":
            inputs.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])

    faults = [f"no model for {master}" for master in sorted(unknown)]
    widths = {name: width for kind, name, width in ports}
    count = widths.get("scan_out", 0)
    if count == 0 or widths.get("scan_in") != count:
        raise SystemExit(f"scan_chains: {module} has no matching scan_in and scan_out buses")
    if sorted(report) != list(range(count)):
        faults.append(f"chain report lists chains {sorted(report)}, the netlist has {count}")

    # Length from the report, polarity from the netlist
    lengths = []
    inverted = []
    on_chains = set()
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'inverters':>9} {'polarity':>9}  result")
    for chain in range(count):
        clock, length, first, last = report.get(chain, ("-", 0, "", ""))
        flops, inverters, fault = trace(chain, instances, drivers, assigns, inputs)
        if fault is None:
            if len(flops) != length:
                fault = f"{len(flops)} flops, the report gives {length}"
            elif flops[0] != first or flops[-1] != last:
                fault = f"runs {flops[0]} to {flops[-1]}, the report gives {first} to {last}"
            elif on_chains & set(flops):
                fault = "shares flops with another chain"
        on_chains.update(flops)
        if fault:
            faults.append(f"chain {chain}: {fault}")
        flip = (length + inverters) % 2 == 1
        lengths.append(length)
        inverted.append(flip)
        print(f"{chain:>5} {length:>7} {len(flops) if fault is None else '-':>7} {inverters:>9} "
              f"{'inverted' if flip else 'true':>9}  {'ok' if fault is None else 'FAIL'}")

    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    if len(on_chains) != scan_flops and not faults:
        faults.append(f"{len(on_chains)} of {scan_flops} scan flops on chains")
    print(f"{module}: {len(on_chains)} of {scan_flops} scan flops traced on {count} chains")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_includes(out, module, ports, lengths, inverted)

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
