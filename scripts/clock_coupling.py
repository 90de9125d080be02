#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_coupling.py : clock net coupling of the base against the ECO
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def_nets import DefError, routing_layers, section, shapes, statements, via_layers  # noqa: E402


class InputError(ValueError):
    pass


CLASSES = ("output", "buffer", "repaired", "removed", "released", "held")

CLASS_TEXT = {
    "output":   "moved output chains, new routes",
    "buffer":   "nets of cells added by the ECO's repair",
    "repaired": "other nets routed again by the repair",
    "removed":  "moved output chains, old routes gone",
    "released": "rerouted beside changed cells",
    "held":     "held nets",
}


TREE_PARTS = ("trunk", "branch", "own branch", "own tree", "clk_reg", "other")


def tree_part(net):
    if net.startswith("clk_trunk_"):
        return "trunk"
    if net.startswith("clk_u_"):
        return "branch"
    if "clk_reg" in net:
        return "clk_reg"
    if net.startswith("clknet_") and net.endswith("_clk_own"):
        return "own tree"
    if net.startswith("clk_own"):
        return "own branch"
    return "other"


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
class Spef:
    """Total capacitance of every net, coupling of the chosen nets by
    aggressor, and the pins and drivers that each net's *CONN names."""

    HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
              "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}

    def __init__(self, path, victims):
        self.path = path
        self.total = {}
        self.ground = collections.Counter()
        self.coupled = collections.Counter()
        self.raw = collections.defaultdict(list)
        self.pin_net = {}
        self.drivers = collections.defaultdict(set)
        self.instances = set()
        self.names = {}
        self.index_net = {}
        self.scale = None
        self.read(victims)
        self.couplings = self.resolve()

    def fail(self, number, line, why="unparsed line"):
        raise InputError(f"{self.path}:{number}: {why}: {line.strip()[:80]}")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise InputError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return unescape(token)

    def node_owner(self, token):
        """Instance and pin of a node, or None for a net's own node."""
        head, colon, tail = token.rpartition(":")
        if not colon:
            return None
        return head, tail

    def read(self, victims):
        state = "header"
        net = None
        keep = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # Header, name map and ports
                if state == "header":
                    if key == "*C_UNIT":
                        units = {"PF": 1e3, "FF": 1.0}
                        if len(words) != 3 or words[2] not in units:
                            self.fail(number, line, "capacitance unit not handled")
                        self.scale = float(words[1]) * units[words[2]]
                    elif key == "*NAME_MAP":
                        state = "map"
                    elif key not in self.HEADER:
                        self.fail(number, line)
                    continue
                if state == "map":
                    if len(words) == 2 and re.fullmatch(r"\*\d+", key):
                        self.names[key] = unescape(words[1])
                        continue
                    if key == "*PORTS":
                        state = "ports"
                        continue
                    if key != "*D_NET":
                        self.fail(number, line)
                if state == "ports" and key != "*D_NET":
                    if len(words) < 2 or words[1] not in ("I", "O", "B"):
                        self.fail(number, line)
                    continue
                state = "nets"

                # Nets
                if key == "*D_NET":
                    if net is not None or len(words) != 3:
                        self.fail(number, line)
                    net = self.name(words[1])
                    self.index_net[words[1]] = net
                    self.total[net] = float(words[2]) * self.scale
                    keep = net in victims
                    part = "head"
                elif net is None:
                    self.fail(number, line, "outside a *D_NET")
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    net = None
                elif part == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                    if words[2] not in ("I", "O", "B"):
                        self.fail(number, line)
                    self.pin_net[words[1]] = net
                    if key == "*I":
                        owner = self.node_owner(words[1])
                        if owner is None:
                            self.fail(number, line, "pin without instance")
                        instance = self.name(owner[0])
                        self.instances.add(instance)
                        if words[2] == "O":
                            self.drivers[net].add(instance)
                    elif words[2] == "I":
                        self.drivers[net].add("PIN " + unescape(words[1]))
                elif part == "*CAP" and len(words) == 3 and words[0].isdigit():
                    self.ground[net] += float(words[2]) * self.scale
                elif part == "*CAP" and len(words) == 4 and words[0].isdigit():
                    value = float(words[3]) * self.scale
                    self.coupled[net] += value
                    if keep:
                        self.raw[net].append((words[1], words[2], value))
                elif part == "*RES" and len(words) == 4 and words[0].isdigit():
                    pass
                else:
                    self.fail(number, line)
        if net is not None:
            raise InputError(f"{self.path}: ends inside net {net}")
        if not self.total:
            raise InputError(f"{self.path}: no *D_NET")
        for name, total in self.total.items():
            parts = self.ground[name] + self.coupled[name]
            if abs(parts - total) > max(0.01 * total, 1e-3):
                raise InputError(f"{self.path}: net {name}: total {total:.3f} fF, "
                                 f"parts {parts:.3f} fF")

    def owner_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        owner = self.node_owner(node)
        if owner is None or owner[0] not in self.index_net:
            return None
        return self.index_net[owner[0]]

    def resolve(self):
        """Coupling of each chosen net summed by the aggressor's net."""
        couplings = {}
        for net, entries in self.raw.items():
            by_net = collections.Counter()
            for first, second, value in entries:
                nets = (self.owner_net(first), self.owner_net(second))
                if None in nets or (nets[0] == net) == (nets[1] == net):
                    raise InputError(f"{self.path}: net {net}: coupling {first} {second} "
                                     "does not join it to one other net")
                by_net[nets[1] if nets[0] == net else nets[0]] += value
            couplings[net] = by_net
        return couplings


# ---------------------------------------------------------------------------
# DEF and arrivals
# ---------------------------------------------------------------------------
class Layout:
    """Nets of a DEF: statements, the clock nets and their pins."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS")
        self.dbu = int(units.group(1))
        if self.dbu != 1000:
            raise InputError(f"{path}: {self.dbu} units a micron, the wire reader takes 1000")
        try:
            _, body, end, _, count = section(self.text, "NETS")
            self.nets = statements(self.text[body:end])
            self.vias = via_layers(self.text)
        except DefError as error:
            raise InputError(f"{path}: {error}")
        if len(self.nets) != count:
            raise InputError(f"{path}: {len(self.nets)} nets, NETS says {count}")
        self.clock = {}
        for name, statement in self.nets.items():
            head = statement.split("+")[0]
            if "+ USE CLOCK" in statement:
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                self.clock[unescape(name)] = [(unescape(owner), pin) for owner, pin in pins]
        if not self.clock:
            raise InputError(f"{path}: no clock net")
        self.by_name = {unescape(name): name for name in self.nets}

    def rects(self, net, widths):
        """Wires of a net as (layer, x1, y1, x2, y2) in um."""
        statement = self.nets[self.by_name[net]]
        found = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        if not found:
            return []
        routing = statement[found.end():].rstrip(" ;\n")
        routing = re.split(r"\+ (?:SOURCE|WEIGHT|PROPERTY|SHIELDNET|USE)\b", routing)[0]
        try:
            boxes, _ = shapes(net, routing, widths, self.vias)
        except DefError as error:
            raise InputError(f"{self.path}: {error}")
        scale = 1.0 / self.dbu
        return [(layer, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                for layer, x1, y1, x2, y2 in boxes]


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or "/" not in fields[0]:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                arrivals[fields[0]] = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed time: {line.strip()[:80]}")
    if not arrivals:
        raise InputError(f"{path}: no arrival")
    return arrivals


def read_names(path):
    with open(path) as handle:
        names = {unescape(line.strip()) for line in handle if line.strip()}
    if not names:
        raise InputError(f"{path}: empty")
    return names


# ---------------------------------------------------------------------------
# Geometry of a coupling
# ---------------------------------------------------------------------------
def horizontal(rect):
    return rect[4] - rect[2] < rect[3] - rect[1]


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None


def neighbours(victim, aggressor, pitches, tracks):
    """Same-layer parallel runs within the given tracks, and crossings or
    overlaps with the next layer up or down, by layer."""
    runs = {}
    for rect in victim:
        layer, x1, y1, x2, y2 = rect
        for other in aggressor:
            olayer, ox1, oy1, ox2, oy2 = other
            if olayer == layer and horizontal(rect) == horizontal(other):
                if horizontal(rect):
                    low, high = max(x1, ox1), min(x2, ox2)
                    gap = max(oy1 - y2, y1 - oy2)
                    box = (low, min(y1, oy1), high, max(y2, oy2))
                else:
                    low, high = max(y1, oy1), min(y2, oy2)
                    gap = max(ox1 - x2, x1 - ox2)
                    box = (min(x1, ox1), low, max(x2, ox2), high)
                length = high - low
                if length <= 0 or gap > tracks * pitches[layer]:
                    continue
                key = layer
            else:
                first, second = layer_number(layer), layer_number(olayer)
                if first is None or second is None or abs(first - second) != 1:
                    continue
                box = (max(x1, ox1), max(y1, oy1), min(x2, ox2), min(y2, oy2))
                if box[2] <= box[0] or box[3] <= box[1]:
                    continue
                gap = None
                length = max(box[2] - box[0], box[3] - box[1])
                key = f"{layer}/{olayer}"
            entry = runs.setdefault(key, [box, 0.0, gap])
            entry[0] = (min(entry[0][0], box[0]), min(entry[0][1], box[1]),
                        max(entry[0][2], box[2]), max(entry[0][3], box[3]))
            entry[1] += length
            if gap is not None:
                entry[2] = gap if entry[2] is None else min(entry[2], gap)
    return runs


def extent(rects):
    """Layer, box and length of a net's wires, longest layer first."""
    layers = {}
    for layer, x1, y1, x2, y2 in rects:
        entry = layers.setdefault(layer, [x1, y1, x2, y2, 0.0])
        entry[0:4] = min(entry[0], x1), min(entry[1], y1), max(entry[2], x2), max(entry[3], y2)
        entry[4] += max(x2 - x1, y2 - y1)
    return sorted(layers.items(), key=lambda item: -item[1][4])


def span(box):
    x1, y1, x2, y2 = box
    return f"x {x1:.1f}-{x2:.1f} y {y1:.1f}-{y2:.1f}"


def band_lengths(rects, bands, channel):
    """Wire on M4 to M7 in the south channel, by x band."""
    lengths = collections.Counter()
    for layer, x1, y1, x2, y2 in rects:
        if layer not in ("M4", "M5", "M6", "M7") or y1 >= channel:
            continue
        for name, low, high in bands:
            if x2 - x1 >= y2 - y1:
                lengths[name] += max(0.0, min(x2, high) - max(x1, low))
            elif low <= (x1 + x2) / 2 < high:
                lengths[name] += min(y2, channel) - y1
    return lengths


def open_length(rects, box):
    """Wire on M4 to M7 in pieces that enter the hub box. The ECO's route
    gives such a piece no keep-out along its whole length."""
    return sum(max(x2 - x1, y2 - y1) for layer, x1, y1, x2, y2 in rects
               if layer in ("M4", "M5", "M6", "M7")
               and x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1])


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Two bases
# ---------------------------------------------------------------------------
# Parts of the tree by net name, as the clock scripts give them
PARTS = (
    ("trunk",      r"clk_core|clk_trunk_\d+"),
    ("branches",   r"clk_u_\w+"),
    ("own branch", r"clk_own|clk_own_\d+|clk_own_pin|clk_own_delay_\w+_net"),
    ("own tree",   r"clknet_\w+_clk_own"),
    ("clk_reg",    r"clk_reg|clknet_\w+_clk_reg"),
)


def part_of(name):
    for label, pattern in PARTS:
        if re.fullmatch(pattern, name):
            return label
    raise InputError(f"clock net {name} is in no part of the tree")


# Capacitance and coupling of every clock net in two layouts of the base,
# summed by part of the tree, with the arrival groups of both
def compare_bases(args):
    layouts = [Layout(args.base_def), Layout(args.eco_def)]
    spefs = [Spef(path, set(layout.clock)) for path, layout in zip((args.base_spef, args.eco_spef), layouts)]
    for spef, layout in zip(spefs, layouts):
        missing = sorted(set(layout.clock) - set(spef.total))
        if missing:
            raise InputError(f"{spef.path}: no *D_NET for clock net {missing[0]}")
    arrivals = [read_arrivals(path) for path in args.arrivals]

    lines = ["# " + "-" * 75,
             "# Clock net coupling, base against base (generated by scripts/clock_coupling.py)",
             "# " + "-" * 75,
             f"first DEF      {args.base_def}", f"second DEF     {args.eco_def}",
             f"first SPEF     {args.base_spef}", f"second SPEF    {args.eco_spef}",
             f"arrivals       {args.arrivals[0]}, {args.arrivals[1]}",
             "capacitance    fF from each SPEF; coupling is the part of it to other nets", ""]
    lines.append(f"{'part':<12} {'nets':>9} {'C first':>9} {'C second':>9} {'dC':>8} "
                 f"{'cc first':>9} {'cc second':>9} {'dcc':>8} {'cc/C':>11}")
    totals = [[0, 0.0, 0.0] for _ in spefs]
    for label, _ in PARTS + (("all", None),):
        row = []
        for index, (spef, layout) in enumerate(zip(spefs, layouts)):
            nets = [net for net in layout.clock if label == "all" or part_of(net) == label]
            row.append((len(nets), sum(spef.total[net] for net in nets), sum(spef.coupled[net] for net in nets)))
        (n0, c0, k0), (n1, c1, k1) = row
        share = f"{100 * k0 / c0:.0f}->{100 * k1 / c1:.0f}%" if c0 and c1 else "-"
        lines.append(f"{label:<12} {n0:>4}/{n1:<4} {c0:9.2f} {c1:9.2f} {c1 - c0:+8.2f} "
                     f"{k0:9.2f} {k1:9.2f} {k1 - k0:+8.2f} {share:>11}")
    lines.append("")

    common = sorted(set(layouts[0].clock) & set(layouts[1].clock),
                    key=lambda net: spefs[1].coupled[net] - spefs[0].coupled[net])
    lines.append(f"# Clock nets with the largest change of coupling, of {len(common)} in both (fF)")
    lines.append(f"{'net':<28} {'part':<11} {'C first':>8} {'C second':>9} {'cc first':>9} {'cc second':>9}")
    for net in common[:args.nets] + common[-5:]:
        lines.append(f"{net:<28} {part_of(net):<11} {spefs[0].total[net]:8.2f} {spefs[1].total[net]:9.2f} "
                     f"{spefs[0].coupled[net]:9.2f} {spefs[1].coupled[net]:9.2f}")
    only = [sorted(set(layouts[index].clock) - set(layouts[1 - index].clock)) for index in (0, 1)]
    lines.append(f"only in the first: {', '.join(only[0]) or 'none'}")
    lines.append(f"only in the second: {', '.join(only[1]) or 'none'}")
    lines.append("")

    lines.append("# Arrivals (ps): partition pins and own registers of both clocks, least, mean and most")
    for corner in ("SS", "FF"):
        for group, test in (("partition pins", lambda pin: "." not in pin and "$" not in pin and pin.startswith("u_")),
                            ("own registers", lambda pin: not ("." not in pin and "$" not in pin and pin.startswith("u_")))):
            parts = []
            for times in arrivals:
                values = [time for key, time in times.items() if key.startswith(corner + "/") and test(key[3:])]
                if not values:
                    raise InputError(f"no {group} at {corner} in an arrival file")
                parts.append(f"{min(values):7.1f} {sum(values) / len(values):7.1f} {max(values):7.1f}")
            lines.append(f"{corner}  {group:<15} first {parts[0]}   second {parts[1]}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--work", help="the ECO's work folder")
    parser.add_argument("--bases", action="store_true",
                        help="compare two layouts of the base by part of the tree (needs both SPEFs and --arrivals)")
    parser.add_argument("--arrivals", nargs=2, help="arrival files of the two bases")
    parser.add_argument("--base-spef")
    parser.add_argument("--eco-spef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--nets", type=int, default=15, help="nets shown in full")
    parser.add_argument("--aggressors", type=int, default=5)
    parser.add_argument("--tracks", type=float, default=10.0)
    parser.add_argument("--hub", type=float, nargs=4, default=[396, 0, 424, 18], help="x1 y1 x2 y2, um")
    parser.add_argument("--channel", type=float, default=12.0, help="south channel height, um")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.bases:
        if not (args.base_spef and args.eco_spef and args.arrivals):
            parser.error("--bases needs --base-spef, --eco-spef and --arrivals")
        return compare_bases(args)
    if not args.work:
        parser.error("--work is required")

    work = args.work
    base_spef_path = args.base_spef or os.path.join(work, "base.spef")
    eco_spef_path = args.eco_spef or os.path.join(work, "io.spef")

    # Inputs
    base_layout = Layout(args.base_def)
    eco_layout = Layout(args.eco_def)
    if set(base_layout.clock) != set(eco_layout.clock):
        raise InputError("the two DEFs have different clock nets")
    clock_nets = base_layout.clock
    base_spef = Spef(base_spef_path, clock_nets)
    eco_spef = Spef(eco_spef_path, clock_nets)
    for spef in (base_spef, eco_spef):
        missing = sorted(set(clock_nets) - set(spef.total))
        if missing:
            raise InputError(f"{spef.path}: no *D_NET for clock net {missing[0]}")
    base_times = read_arrivals(os.path.join(work, "base_arrivals.txt"))
    eco_times = read_arrivals(os.path.join(work, "arrivals.txt"))
    if set(base_times) != set(eco_times):
        raise InputError("the arrival files name different pins")
    moved = read_names(os.path.join(work, "moved.nets"))
    repaired = read_names(os.path.join(work, "repaired.nets"))
    released = set()
    for name in ("moved.released", "repaired.released"):
        released |= read_names(os.path.join(work, name))
    widths = routing_layers(args.tech_lef, "WIDTH")
    pitches = {layer: value / 1000.0 for layer, value in routing_layers(args.tech_lef, "PITCH").items()}

    added = eco_spef.instances - base_spef.instances
    added_driven = {net for net, drivers in eco_spef.drivers.items() if drivers & added}

    # Clock tree: each net's parent through its driver
    instance_net = {}
    for net, pins in clock_nets.items():
        for owner, pin in pins:
            if owner != "PIN" and owner not in eco_spef.drivers[net]:
                instance_net.setdefault(owner, set()).add(net)
    parent = {}
    for net in clock_nets:
        for driver in eco_spef.drivers[net]:
            feeding = instance_net.get(driver, set())
            if len(feeding) > 1:
                raise InputError(f"clock driver {driver} sits on {len(feeding)} clock nets")
            if feeding:
                parent[net] = next(iter(feeding))

    # Arrival shifts on each net's own sinks and below it
    corners = sorted({pin.split("/")[0] for pin in base_times})
    own_shift = collections.defaultdict(dict)
    moved_pins = collections.Counter()
    for pin, time in base_times.items():
        corner, name = pin.split("/", 1)
        nets = instance_net.get(name, set())
        if len(nets) != 1:
            raise InputError(f"clock pin {name} sits on {len(nets)} clock nets")
        net = next(iter(nets))
        shift = eco_times[pin] - time
        if abs(shift) > abs(own_shift[net].get(corner, 0.0)):
            own_shift[net][corner] = shift
        if abs(shift) > args.tolerance_ps:
            moved_pins[net, corner] += 1
    tree_shift = collections.defaultdict(dict)
    for net, shifts in own_shift.items():
        upstream = net
        seen = set()
        while upstream is not None:
            if upstream in seen:
                raise InputError(f"clock net {upstream} feeds itself")
            seen.add(upstream)
            for corner, shift in shifts.items():
                if abs(shift) > abs(tree_shift[upstream].get(corner, 0.0)):
                    tree_shift[upstream][corner] = shift
            upstream = parent.get(upstream)

    listed = [net for net in clock_nets
              if any(abs(shift) > args.tolerance_ps for shift in tree_shift[net].values())]

    # Aggressors of each listed net, classified
    # A moved net keeps its name but not its old route, so coupling that it
    # loses entirely was its route east to the old pins.
    def classify(aggressor, before, after):
        if aggressor in moved:
            return "removed" if before > 0 and after == 0 else "output"
        if aggressor in added_driven:
            return "buffer"
        if aggressor in repaired:
            return "repaired"
        if aggressor in released:
            return "released"
        if aggressor not in eco_spef.total:
            return "removed"
        return "held"

    rows = {}
    for net in listed:
        before = base_spef.couplings.get(net, collections.Counter())
        after = eco_spef.couplings.get(net, collections.Counter())
        changes = []
        for aggressor in set(before) | set(after):
            delta = after[aggressor] - before[aggressor]
            if delta != 0:
                changes.append((aggressor, before[aggressor], after[aggressor], delta,
                                classify(aggressor, before[aggressor], after[aggressor])))
        changes.sort(key=lambda change: -abs(change[3]))
        rows[net] = changes
    change = {net: eco_spef.coupled[net] - base_spef.coupled[net] for net in clock_nets}
    order = sorted(listed, key=lambda net: (-abs(change[net]), net))
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", eco_layout.text, re.M)
    if not die:
        raise InputError(f"{args.eco_def}: no DIEAREA")
    die_x1, die_x2 = int(die.group(1)) / eco_layout.dbu, int(die.group(3)) / eco_layout.dbu
    west_third = die_x1 + (die_x2 - die_x1) / 3
    east_third = die_x1 + 2 * (die_x2 - die_x1) / 3
    hub = tuple(args.hub)
    bands = [("W third", die_x1, west_third), ("W of hub", west_third, hub[0]), ("hub", hub[0], hub[2]),
             ("E of hub", hub[2], east_third), ("E third", east_third, die_x2)]
    band_heads = "".join(f" {name:>9}" for name, _, _ in bands)
    clock_rects = {net: eco_layout.rects(net, widths) for net in listed}

    # Header
    unlisted_shift = max((abs(shift) for net in clock_nets if net not in listed
                          for shift in tree_shift[net].values()), default=0.0)
    lines = []
    rule = "# " + "-" * 75
    per_corner = ", ".join(f"{corner} {sum(1 for pin in base_times if pin.startswith(corner + '/'))}"
                           for corner in corners)
    moved_text = ", ".join(f"{corner} {sum(n for (_, c), n in moved_pins.items() if c == corner)}"
                           for corner in corners)
    lines += [rule, "# Clock net coupling, base against ECO (generated by scripts/clock_coupling.py)",
              rule,
              f"base DEF       {args.base_def}",
              f"ECO DEF        {args.eco_def}",
              f"base SPEF      {base_spef_path}",
              f"ECO SPEF       {eco_spef_path}",
              f"arrivals       {os.path.join(work, 'base_arrivals.txt')}, {os.path.join(work, 'arrivals.txt')}",
              f"clock nets     {len(clock_nets)}",
              f"clock pins     {len(base_times)} ({per_corner})",
              f"pins moved     {moved_text} (over {args.tolerance_ps} ps)",
              f"ECO cells      {len(added)} added, driving {len(added_driven)} nets",
              f"rerouted nets  {len(moved)} moved, {len(repaired)} repaired, {len(released)} released",
              f"listed nets    {len(listed)} (a pin on or below the net moves over {args.tolerance_ps} ps)",
              f"other nets     {len(clock_nets) - len(listed)}, largest shift below them {unlisted_shift:.2f} ps",
              f"coupling       lateral within {args.tracks:g} tracks on a layer, or overlap with the next layer",
              ""]

    # Net table
    by_class = {net: collections.Counter() for net in listed}
    for net in listed:
        for _, _, _, delta, kind in rows[net]:
            by_class[net][kind] += delta
    lines += [rule, "# Listed clock nets by coupling change (fF; open: um of M4 to M7 in pieces that enter",
              "# the hub; moved: own sinks over the tolerance at the worse corner; shifts in ps,",
              "# largest on own sinks and on every pin below)", rule]
    shift_heads = "".join(f" {corner + ' own':>7} {corner + ' below':>8}" for corner in corners)
    class_heads = "".join(f" {kind:>8}" for kind in CLASSES)
    lines.append(f"{'net':<28} {'open':>5} {'sinks':>5} {'moved':>5} {'C base':>7} {'C ECO':>7} {'dC':>6} {'cc base':>7} "
                 f"{'cc ECO':>7} {'change':>7}{class_heads}{shift_heads}")
    for net in order:
        sinks = sum(1 for owner, _ in clock_nets[net]
                    if owner != "PIN" and owner not in eco_spef.drivers[net])
        moved_count = max((moved_pins[net, corner] for corner in corners), default=0)
        classes = "".join(f" {by_class[net][kind]:>+8.2f}" for kind in CLASSES)
        shifts = "".join(
            (f" {own_shift[net][corner]:>+7.2f}" if corner in own_shift.get(net, {}) else f" {'':>7}")
            + f" {tree_shift[net].get(corner, 0.0):>+8.2f}" for corner in corners)
        lines.append(f"{net:<28} {open_length(clock_rects[net], hub):>5.1f} {sinks:>5} {moved_count:>5} {base_spef.total[net]:>7.2f} "
                     f"{eco_spef.total[net]:>7.2f} {eco_spef.total[net] - base_spef.total[net]:>+6.2f} "
                     f"{base_spef.coupled[net]:>7.2f} "
                     f"{eco_spef.coupled[net]:>7.2f} {change[net]:>+7.2f}{classes}{shifts}")
    lines.append("")

    # Totals by class and by part of the tree
    lines += [rule, "# Coupling change by aggressor class, over the listed nets (fF)", rule]
    gained = collections.Counter()
    lost = collections.Counter()
    pairs = collections.Counter()
    for net in listed:
        for _, _, _, delta, kind in rows[net]:
            (gained if delta > 0 else lost)[kind] += delta
            pairs[kind] += 1
    lines.append(f"{'class':<10} {'pairs':>6} {'gained':>9} {'lost':>9} {'net':>9}  aggressors")
    for kind in CLASSES:
        lines.append(f"{kind:<10} {pairs[kind]:>6} {gained[kind]:>+9.2f} {lost[kind]:>+9.2f} "
                     f"{gained[kind] + lost[kind]:>+9.2f}  {CLASS_TEXT[kind]}")
    lines.append(f"{'all':<10} {sum(pairs.values()):>6} {sum(gained.values()):>+9.2f} "
                 f"{sum(lost.values()):>+9.2f} {sum(gained.values()) + sum(lost.values()):>+9.2f}")
    lines.append("")

    lines += [rule, "# Largest pairs of each class (fF)", rule]
    for kind in CLASSES:
        ranked = sorted(((delta, net, aggressor) for net in listed
                         for aggressor, _, _, delta, pair_kind in rows[net] if pair_kind == kind),
                        key=lambda pair: -abs(pair[0]))
        for delta, net, aggressor in ranked[:args.aggressors]:
            lines.append(f"{kind:<10} {net:<28} {aggressor:<28} {delta:>+6.2f}")
    lines.append("")

    lines += [rule, "# Coupling change by part of the clock tree, over the listed nets (fF)", rule]
    parts = collections.defaultdict(lambda: [0, collections.Counter()])
    for net in listed:
        part = tree_part(net)
        parts[part][0] += 1
        parts[part][1].update(by_class[net])
    lines.append(f"{'part':<12} {'nets':>5}{class_heads} {'all':>8}")
    for part in TREE_PARTS:
        if part in parts:
            count, sums = parts[part]
            lines.append(f"{part:<12} {count:>5}" + "".join(f" {sums[kind]:>+8.2f}" for kind in CLASSES)
                         + f" {sum(sums.values()):>+8.2f}")
    lines.append("")

    # Where the clock wires and the changed routes run
    lines += [rule, f"# Wire on M4 to M7 in the south channel (y < {args.channel:g}) by x band (um)", rule]
    lines.append("bands          " + ", ".join(f"{name} {low:.1f}-{high:.1f}" for name, low, high in bands))
    lines.append(f"{'wires':<28} {'nets':>5}{band_heads}")
    groups = collections.defaultdict(lambda: [0, collections.Counter()])
    for net in listed:
        groups[tree_part(net)][0] += 1
        groups[tree_part(net)][1].update(band_lengths(clock_rects[net], bands, args.channel))
    for label, layout, names in (("moved chains, base", base_layout, moved),
                                 ("moved chains, ECO", eco_layout, moved),
                                 ("repair's nets, ECO", eco_layout, (repaired | added_driven) - moved)):
        present = [name for name in names if name in layout.by_name]
        groups[label][0] = len(present)
        for name in present:
            groups[label][1].update(band_lengths(layout.rects(name, widths), bands, args.channel))
    for label in [part for part in TREE_PARTS if part in groups] + ["moved chains, base", "moved chains, ECO",
                                                                    "repair's nets, ECO"]:
        count, lengths = groups[label]
        lines.append(f"{label:<28} {count:>5}" + "".join(f" {lengths[name]:>9.1f}" for name, _, _ in bands))
    lines.append("")
    lines.append(f"{'clock net':<28} {'part':>10}" + band_heads)
    for net in sorted(clock_nets):
        lengths = band_lengths(eco_layout.rects(net, widths), bands, args.channel)
        if sum(lengths.values()) >= 1.0:
            lines.append(f"{net:<28} {tree_part(net):>10}"
                         + "".join(f" {lengths[name]:>9.1f}" for name, _, _ in bands))
    lines.append("")

    # Old routes of the moved chains
    gone = collections.Counter()
    for net in listed:
        for aggressor, before, _, _, kind in rows[net]:
            if kind == "removed":
                gone[aggressor] += before
    reach = sum(1 for aggressor in gone if aggressor in base_layout.by_name
                and max((rect[3] for rect in base_layout.rects(aggressor, widths)), default=0) >= east_third)
    lines += [rule, f"# Old routes of the moved chains: coupling lost by the listed nets (fF), "
              f"{reach} of {len(gone)} reach x >= {east_third:.1f}", rule]
    for aggressor, value in gone.most_common(args.nets):
        wires = extent(base_layout.rects(aggressor, widths)) if aggressor in base_layout.by_name else []
        where = "; ".join(f"{layer} {span(entry[:4])}" for layer, entry in wires[:2]) or "no wires"
        lines.append(f"{aggressor:<28} {value:>6.2f}  {where}")
    lines.append(f"{'all':<28} {sum(gone.values()):>6.2f}")
    lines.append("")

    # Worst nets in full
    lines += [rule, f"# The {args.nets} nets with the largest change: wires and aggressors (um, fF)", rule]
    for net in order[:args.nets]:
        victim = clock_rects[net]
        if victim != base_layout.rects(net, widths):
            raise InputError(f"clock net {net} has other wires in the ECO")
        lines.append(f"{net}  cc {base_spef.coupled[net]:.2f} -> {eco_spef.coupled[net]:.2f}")
        for layer, entry in extent(victim):
            if entry[4] >= 1.0:
                lines.append(f"    wire {layer:<4} {span(entry[:4]):<34} {entry[4]:>6.1f}")
        for aggressor, before, after, delta, kind in rows[net][:args.aggressors]:
            layout = eco_layout if after > 0 else base_layout
            lines.append(f"    {kind:<9} {aggressor:<28} {before:>6.2f} -> {after:>6.2f} ({delta:>+6.2f})")
            if aggressor not in layout.by_name:
                lines.append("        no wires in the DEF")
                continue
            runs = neighbours(victim, layout.rects(aggressor, widths), pitches, args.tracks)
            for key, (box, length, gap) in sorted(runs.items(), key=lambda item: -item[1][1])[:2]:
                gap_text = f" gap {gap:.3f}" if gap is not None else ""
                lines.append(f"        {key:<8} {span(box):<34} {length:>6.1f}{gap_text}")
            if not runs:
                lines.append(f"        no wire within {args.tracks:g} tracks or on the next layer")
        lines.append("")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(2)
