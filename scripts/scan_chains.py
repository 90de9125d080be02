#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : scan chain trace and checks for the shift testbench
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
BALANCED_CHAINS = 16

INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CONSTANT = re.compile(r"\d+'b[01]")

# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


# Verilog and DEF names without escapes
def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Pin directions and bus ranges of every cell and macro model
def read_models(files):
    models = {}
    for file in files:
        text = Path(file).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, high, low, name in re.findall(
                    r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                    match.group(2)):
                pins[name] = (kind, (int(high), int(low)) if high else None)
            models[match.group(1)] = pins
    return models


class Module:
    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise SystemExit(f"scan_chains: no module in {path}")
        self.name = header.group(1)
        self.ports = []
        self.raw = {}
        self.instances = {}
        self.assigns = {}
        body = text[header.end():text.rindex("endmodule")]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            port = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", statement)
            if port:
                kind, high, low, name = port.groups()
                self.ports.append((kind, name, (int(high), int(low)) if high else None))
                continue
            if statement.startswith("wire"):
                continue
            assign = re.match(rf"^assign\s+({IDENT})\s*=\s*({IDENT}|\d+'b[01])$", statement)
            if assign:
                self.assigns[clean(assign.group(1))] = clean(assign.group(2))
                continue
            cell = re.match(rf"^(\w+)\s+({IDENT})\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise SystemExit(f"scan_chains: cannot read statement in {path}: {statement[:120]}")
            master, name, pins = cell.groups()
            self.raw[clean(name)] = (master, pins)

        self.pins = {name: (kind, bus) for kind, name, bus in self.ports}
        self.inputs = {bit for kind, name, bus in self.ports if kind == "input"
                       for bit in bits(name, bus)}

    # Pins are split into bits once every master is known
    def connect(self, models):
        unknown = set()
        self.drivers = {}
        self.conflicts = {}
        for name, (master, text) in self.raw.items():
            pins = models.get(master)
            if pins is None:
                unknown.add(master)
                pins = {}
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)", text):
                _, bus = pins.get(pin, (None, None))
                if value.startswith("{"):
                    nets = [clean(item) for item in value[1:-1].split(",")]
                    high = bus[0] if bus else len(nets) - 1
                    step = -1 if not bus or bus[0] >= bus[1] else 1
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{high + step * index}]"] = net
                elif bus and value and not value.endswith("]") and not CONSTANT.fullmatch(value):
                    for bit in bits(pin, bus):
                        connections[bit] = clean(value) + bit[len(pin):]
                else:
                    connections[pin] = clean(value)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if pins.get(pin.split("[")[0], (None,))[0] == "output" and net:
                    if net in self.drivers:
                        self.conflicts.setdefault(net, [self.drivers[net]]).append((name, pin))
                    self.drivers[net] = (name, pin)
        self.raw = None

        # A net named like a port bit is that port bit in Verilog
        for net in self.drivers:
            if net in self.assigns or net in self.inputs:
                source = "assign" if net in self.assigns else "input port"
                self.conflicts.setdefault(net, [self.drivers[net]]).insert(0, (source, net))
        return unknown

    def scan_flops(self, modules):
        count = 0
        for master, _ in self.instances.values():
            if SCAN_FLOP.match(master):
                count += 1
            elif master in modules:
                count += modules[master].scan_flops(modules)
        return count


def bits(name, bus):
    if bus is None:
        return [name]
    high, low = bus
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
# Flops from scan_in to scan_out, inverters between them, the flops of each
# partition passed, and a fault if any. A chain that meets a partition on its
# scan_out pin is followed inside the partition's netlist and must leave it
# by the scan_in port of the same number.
def trace(chain, top, modules):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    module = top
    frames = []
    flops = []
    inverters = 0
    visits = []
    entered = []

    def fault(text):
        where = f" in {'/'.join(name for _, name in frames)}" if frames else ""
        return flops[::-1], inverters, visits[::-1], f"{text}{where}, {len(flops)} flops from scan_out"

    for _ in range(MAX_STEPS):
        if not frames and net == start:
            return flops[::-1], inverters, visits[::-1], None
        if net in module.inputs:
            if not frames:
                return fault(f"reaches input {net}")
            if net != start:
                return fault(f"leaves by {net}")
            parent, instance = frames.pop()
            visits.append((instance, len(flops) - entered.pop()))
            net = parent.instances[instance][1].get(net, "")
            module = parent
            continue
        if net in module.conflicts:
            return fault(f"net {net} has {len(module.conflicts[net])} drivers")
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if CONSTANT.fullmatch(net):
            return fault(f"tied to {net}")
        if net not in module.drivers:
            return fault(f"net {net or '(open)'} has no driver")
        name, pin = module.drivers[net]
        master, connections = module.instances[name]
        if master in modules:
            if pin != f"scan_out[{chain}]":
                return fault(f"enters {name} by {pin}")
            if any(name == instance for instance, _ in visits) or \
                    any(name == instance for _, instance in frames):
                return fault(f"enters {name} twice")
            frames.append((module, name))
            entered.append(len(flops))
            module = modules[master]
            net = pin
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append((tuple(instance for _, instance in frames), name))
            net = connections.get("SI", "")
            if not net:
                return fault(f"SI of {name} is open")
        elif INVERTERS.match(master):
            inverters += 1
            net = connections.get("A", "")
        elif master.startswith("TIE"):
            return fault(f"tied by {name}")
        elif BUFFERS.match(master):
            net = connections.get("A", "")
        else:
            return fault(f"passes through {master} {name}")
    return fault(f"no end after {MAX_STEPS} steps")


def flop_name(path, name):
    return "/".join(path + (name,))


def module_at(path, top, modules):
    module = top
    for instance in path:
        module = modules[module.instances[instance][0]]
    return module


# Clock port that a flop's CLK pin comes from, through buffers, clock gates
# and the partitions' own trees
class Clocks:
    def __init__(self, top, modules):
        self.top = top
        self.modules = modules
        self.local = {}

    # Port of the module, or a fault, that a net inside it comes from
    def inside(self, module, net):
        seen = []
        result = None
        memo = self.local.setdefault(module.name, {})
        for _ in range(256):
            if net in memo:
                result = memo[net]
                break
            seen.append(net)
            if net in module.inputs:
                result = ("port", net)
                break
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in module.drivers:
                result = ("fault", f"undriven net {net or '(open)'}")
                break
            name, pin = module.drivers[net]
            master, connections = module.instances[name]
            if BUFFERS.match(master) or INVERTERS.match(master):
                net = connections.get("A", "")
            elif CLOCK_GATES.match(master):
                net = connections.get("CLK", "")
            else:
                result = ("fault", f"{master} {name}")
                break
        if result is None:
            result = ("fault", "no end")
        for net in seen:
            memo[net] = result
        return result

    def root(self, path, name):
        module = module_at(path, self.top, self.modules)
        kind, value = self.inside(module, module.instances[name][1].get("CLK", ""))
        while kind == "port" and path:
            parent = module_at(path[:-1], self.top, self.modules)
            net = parent.instances[path[-1]][1].get(value, "")
            path = path[:-1]
            kind, value = self.inside(parent, net)
        return value if kind == "port" else f"unknown ({value})"


# A synchroniser's first stage takes its D from outside its own wrapper
def first_stage(module, name):
    match = re.match(r"^(.*u_sync[^.]*)\.", name)
    if not match:
        return False
    wrapper = match.group(1) + "."
    net = module.instances[name][1].get("D", "")
    for _ in range(4):
        while net in module.assigns:
            net = module.assigns[net]
        if net not in module.drivers:
            return True
        driver, _ = module.drivers[net]
        master, connections = module.instances[driver]
        if BUFFERS.match(master) or INVERTERS.match(master):
            net = connections.get("A", "")
            continue
        return not driver.startswith(wrapper)
    return True


# Both report forms: chain, clock, length, first, last for a partition, and
# a header with total, top_flops and partition_flops for the top. First and
# last are the level's own flops in either form.
def read_report(path):
    chains = {}
    columns = ["chain", "clock", "total", "first", "last"]
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "chain":
            columns = fields
            continue
        if len(fields) != len(columns):
            raise SystemExit(f"scan_chains: cannot read {path}: {line}")
        entry = dict(zip(columns, fields))
        for key in ("chain", "total", "top_flops", "partition_flops"):
            if key in entry and not entry[key].isdigit():
                raise SystemExit(f"scan_chains: cannot read {path}: {line}")
            if key in entry:
                entry[key] = int(entry[key])
        entry["first"] = clean(entry["first"])
        entry["last"] = clean(entry["last"])
        chains[entry["chain"]] = entry
    if not chains:
        raise SystemExit(f"scan_chains: no chains in {path}")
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
    for kind, name, bus in ports:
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
    parser.add_argument("--partitions", nargs="*", default=[],
                        help="netlists of the partitions that the netlist instantiates")
    parser.add_argument("--report", required=True, help="chains.txt of the scan stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--limit", type=int, default=3300, help="most flops on one chain")
    parser.add_argument("--balance", type=float, default=0.01,
                        help="largest spread of chains 0 to 15, longest over shortest less one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    top = Module(args.netlist)
    modules = {}
    for path in args.partitions:
        module = Module(path)
        modules[module.name] = module
        models[module.name] = module.pins
    unknown = set()
    for module in [top, *modules.values()]:
        unknown |= module.connect(models)
    report = read_report(args.report)

    faults = {"trace": [], "length": [], "balance": [], "clock": [], "end": []}
    faults["trace"] += [f"no model for {master}" for master in sorted(unknown)]
    bus = top.pins.get("scan_out", (None, None))[1]
    count = len(bits("scan_out", bus)) if bus else 0
    if count == 0 or top.pins.get("scan_in") != ("input", bus):
        raise SystemExit(f"scan_chains: {top.name} has no matching scan_in and scan_out buses")
    for module in [top, *modules.values()]:
        for net, drivers in sorted(module.conflicts.items()):
            names = ", ".join(f"{name} {pin}" for name, pin in drivers)
            faults["trace"].append(f"net {net} of {module.name} has {len(drivers)} drivers: {names}")
    if sorted(report) != list(range(count)):
        faults["trace"].append(f"chain report lists chains {sorted(report)}, the netlist has {count}")

    # Length from the report, polarity from the netlist
    clocks = Clocks(top, modules)
    lengths = []
    sizes = []
    inverted = []
    on_chains = set()
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'inverters':>9} {'polarity':>9} "
          f"{'clock':>9}  {'end':>5}  result  partitions")
    for chain in range(count):
        entry = report.get(chain, {"clock": "-", "total": 0, "first": "", "last": ""})
        length = entry["total"]
        flops, inverters, visits, fault = trace(chain, top, modules)
        names = [flop_name(path, name) for path, name in flops]
        own = [name for path, name in flops if not path] or [""]
        inside = sum(number for _, number in visits)
        complete = fault is None
        if fault is None:
            if len(flops) != length:
                fault = f"{len(flops)} flops, the report gives {length}"
            elif own[0] != entry["first"] or own[-1] != entry["last"]:
                fault = f"own flops run {own[0]} to {own[-1]}, the report gives {entry['first']} to {entry['last']}"
            elif "partition_flops" in entry and inside != entry["partition_flops"]:
                fault = f"{inside} flops in partitions, the report gives {entry['partition_flops']}"
            elif on_chains & set(names):
                fault = "shares flops with another chain"
        on_chains.update(names)
        if fault:
            faults["trace"].append(f"chain {chain}: {fault}")

        # Limit, clocks and end, on what was traced
        size = len(flops) if fault is None else length
        sizes.append(size)
        if size > args.limit:
            faults["length"].append(f"chain {chain}: {size} flops")
        if not complete:
            faults["clock"].append(f"chain {chain}: checked on the {len(flops)} flops traced from scan_out only")
        roots = {}
        for path, name in flops:
            roots.setdefault(clocks.root(path, name), []).append(flop_name(path, name))
        clock = "mixed" if len(roots) > 1 else "".join(roots) or "-"
        if len(roots) > 1:
            counts = sorted(((len(members), root) for root, members in roots.items()), reverse=True)
            parts = ", ".join(f"{number} on {root}" for number, root in counts[:3])
            if len(counts) > 3:
                parts += f" and {len(counts) - 3} more"
            faults["clock"].append(f"chain {chain} mixes clocks: {parts}")
        elif roots and clock != entry["clock"]:
            faults["clock"].append(f"chain {chain}: clocked from {clock}, the report gives {entry['clock']}")
        end = "-"
        if not flops:
            faults["end"].append(f"chain {chain}: no flop traced from scan_out")
        else:
            path, name = flops[-1]
            end = "sync" if first_stage(module_at(path, top, modules), name) else "ok"
            if end == "sync":
                faults["end"].append(f"chain {chain} ends on synchroniser first stage "
                                     f"{flop_name(path, name)}")

        flip = (length + inverters) % 2 == 1
        lengths.append(length)
        inverted.append(flip)
        passed = " ".join(f"{instance}:{number}" for instance, number in visits)
        print(f"{chain:>5} {length:>7} {len(flops) if fault is None else '-':>7} {inverters:>9} "
              f"{'inverted' if flip else 'true':>9} {clock:>9}  {end:>5}  "
              f"{'ok' if fault is None else 'FAIL':>6}  {passed}")

    scan_flops = top.scan_flops(modules)
    if len(on_chains) != scan_flops and not faults["trace"]:
        faults["trace"].append(f"{len(on_chains)} of {scan_flops} scan flops on chains")
    print(f"{top.name}: {len(on_chains)} of {scan_flops} scan flops traced on {count} chains")

    # Balance of the clk_core chains
    # Chain 16 of the top holds the clk_reg flops and is left out. A level
    # with fewer chains than 16 has its balance checked over all of them.
    balanced = sizes[:BALANCED_CHAINS]
    spread = max(balanced) / min(balanced) - 1 if min(balanced) > 0 else float("inf")
    if spread > args.balance:
        longest = max(range(len(balanced)), key=lambda index: balanced[index])
        shortest = min(range(len(balanced)), key=lambda index: balanced[index])
        faults["balance"].append(f"chain {longest} holds {balanced[longest]} flops and chain {shortest} "
                                 f"{balanced[shortest]}, {100 * spread:.2f}% apart")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_includes(out, top.name, top.ports, lengths, inverted)

    # One line a check, then its faults
    details = {
        "trace": f"{len(on_chains)} of {scan_flops} scan flops traced",
        "length": f"longest chain {max(sizes)} flops, limit {args.limit}",
        "balance": f"chains 0 to {len(balanced) - 1} {100 * spread:.2f}% apart, limit {100 * args.balance:.2f}%",
        "clock": "clock of every flop on a chain",
        "end": "last flop of every chain",
    }
    for check, found in faults.items():
        print(f"CHECK {check}: {'FAIL' if found else 'PASS'}, {details[check]}, {len(found)} faults")
        for fault in found:
            print(f"FAIL {check}: {fault}")
    print(f"FIGURES {count} chains of {min(lengths)} to {max(lengths)} flops")
    return 1 if any(faults.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
