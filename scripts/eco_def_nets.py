#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_def_nets.py : held nets made special, routed nets spliced back
# ---------------------------------------------------------------------------

import argparse
import re
import sys


class DefError(ValueError):
    pass


# ---------------------------------------------------------------------------
# DEF sections and net statements
# ---------------------------------------------------------------------------
def section(text, name):
    """Start and end offsets of a section's body, and its count."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    tail = re.search(rf"^END {name}\n", text, re.M)
    if not head or not tail or tail.start() < head.end():
        raise DefError(f"no {name} section")
    return head.start(), head.end(), tail.start(), tail.end(), int(head.group(1))


def statements(body):
    """Net statements of a section body, by name, in order."""
    nets = {}
    for chunk in body.split(";"):
        if not chunk.strip():
            continue
        words = chunk.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"unparsed net statement: {' '.join(words)[:80]}")
        nets[words[1]] = chunk.strip("\n") + " ;\n"
    return nets


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if len(names) != len(set(names)):
        raise DefError(f"{path}: a net is named twice")
    return names


# ---------------------------------------------------------------------------
# Regular wiring as rectangles and vias
# ---------------------------------------------------------------------------
def routing_layers(lef_path, keyword):
    """A routing layer value (WIDTH, PITCH) in DEF units (1000 per um)."""
    values = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == keyword and layer not in values:
                values[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not values:
        raise DefError(f"{lef_path}: no routing layer {keyword}")
    return values


def routing_widths(lef_path):
    return routing_layers(lef_path, "WIDTH")


def via_layers(text):
    """Lower and upper metal of every via the design can name."""
    layers = {}
    for number in range(1, 9):
        layers[f"VIA{number}{number + 1}"] = (f"M{number}", f"M{number + 1}")
    start, body, end, _, _ = section(text, "VIAS")
    for chunk in text[body:end].split(";"):
        words = chunk.split()
        if not words:
            continue
        metals = [word for word in words if re.fullmatch(r"M\d", word)]
        if len(metals) < 2:
            raise DefError(f"via {words[1]}: no metal layers")
        numbers = sorted(int(metal[1:]) for metal in metals)
        layers[words[1]] = (f"M{numbers[0]}", f"M{numbers[-1]}")
    return layers


def shapes(net, routing, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) and vias (layer, name, x, y) of the
    regular wiring after + ROUTED. Every wire is extended by its given
    extension or by half its width, as the reader does."""
    rects = []
    placed = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            raise DefError(f"net {net}: unknown layer {layer}")
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                raise DefError(f"net {net}: {word} is not handled")
            elif word == "VIRTUAL":
                close = words.index(")", index)
                last = (int(words[index + 2]), int(words[index + 3]), None)
                index = close + 1
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"net {net}: unparsed patch in {piece.strip()[:60]}")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"net {net}: unparsed point in {piece.strip()[:60]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else widths[layer] // 2
                if last is not None and last[2] is not None:
                    half = widths[layer] // 2
                    x1, y1, e1 = last
                    if x1 != x and y1 != y:
                        raise DefError(f"net {net}: diagonal wire in {piece.strip()[:60]}")
                    if y1 == y:
                        low, high = sorted([(x1, e1), (x, extension)])
                        rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    else:
                        low, high = sorted([(y1, e1), (y, extension)])
                        rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                last = (x, y, extension)
                index = close + 1
            elif word in vias:
                if last is None:
                    raise DefError(f"net {net}: via {word} without a point")
                placed.append((layer, word, last[0], last[1]))
                lower, upper = vias[word]
                layer = upper if layer == lower else lower
                last = (last[0], last[1], widths[layer] // 2)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError(f"net {net}: rotated via {word} is not handled")
            else:
                raise DefError(f"net {net}: unparsed word {word} in {piece.strip()[:60]}")
    return rects, placed


def special_statement(net, statement, widths, vias):
    head, found, routing = statement.rstrip(" ;\n").partition("+ ROUTED")
    if not found:
        return None
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    rects, placed = shapes(net, routing, widths, vias)
    lines = [" ".join(head.split())]
    for number, (layer, name, x, y) in enumerate(placed):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {name}")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "    " + "\n".join(lines) + " ;\n", rects


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
class Boxes:
    """Rectangles binned on a coarse grid for overlap queries."""

    def __init__(self, boxes, bin_size=5000):
        self.bin_size = bin_size
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        x1, y1, x2, y2 = (value // self.bin_size for value in box)
        return [(i, j) for i in range(x1, x2 + 1) for j in range(y1, y2 + 1)]

    def touches(self, box):
        for key in self.keys(box):
            for x1, y1, x2, y2 in self.bins.get(key, ()):
                if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                    return True
        return False


def subtract(box, holes):
    """Parts of a rectangle outside every hole."""
    parts = [box]
    for hx1, hy1, hx2, hy2 in holes:
        kept = []
        for x1, y1, x2, y2 in parts:
            if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
                kept.append((x1, y1, x2, y2))
                continue
            if x1 < hx1:
                kept.append((x1, y1, hx1, y2))
            if hx2 < x2:
                kept.append((hx2, y1, x2, y2))
            if y1 < hy1:
                kept.append((max(x1, hx1), y1, min(x2, hx2), hy1))
            if hy2 < y2:
                kept.append((max(x1, hx1), hy2, min(x2, hx2), y2))
        parts = kept
    return parts


def read_outlines(path, margin):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise DefError(f"{path}:{number}: unparsed line: {line.strip()}")
            x1, y1, x2, y2 = (int(word) for word in words[1:])
            boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return boxes


def hold(args):
    with open(args.def_in) as handle:
        text = handle.read()
    routed = set(read_names(args.route))
    widths = routing_widths(args.tech_lef)
    vias = via_layers(text)
    # Signal nets with wires in a free box, on any layer, or beside a changed
    # cell on the named layers, keep their wires but may be routed again.
    boxes = [tuple(round(value * 1000) for value in box) for box in args.free_box or []]
    free_box = Boxes(boxes) if boxes else None
    outlines = []
    for path in args.free_around or []:
        outlines += read_outlines(path, round(args.margin * 1000))
    free_around = Boxes(outlines) if outlines else None
    free_layers = set(args.free_layers.split(",")) if args.free_layers else None
    # Nets on these instances' pins stay held, since a keep-out beside a
    # clock wire can bar the way back to a block's edge pin.
    fixed_instances = set(args.held_on.split(",")) if args.held_on else set()

    nets_start, nets_body, nets_end, nets_tail, _ = section(text, "NETS")
    nets = statements(text[nets_body:nets_end])
    missing = routed - set(nets)
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in the DEF, such as {sorted(missing)[0]}")

    # Clock wires get a keep-out of some tracks on their own layer, so that
    # no new wire adds coupling to them.
    halo_layers = set(args.halo_layers.split(",")) if args.halo_layers else set()
    pitches = routing_layers(args.tech_lef, "PITCH") if args.halo_tracks else {}
    skip_boxes = [tuple(round(value * 1000) for value in box) for box in args.halo_skip or []]
    open_boxes = [tuple(round(value * 1000) for value in box) for box in args.halo_open or []]
    blockages = []

    # Signal wires within some tracks of these clock nets' wires, on the same
    # layer, stay held, so that the clock keeps its neighbours and coupling.
    beside = {}
    if args.keep_beside_nets:
        beside_pitches = routing_layers(args.tech_lef, "PITCH")
        for name, statement in nets.items():
            if "+ USE CLOCK" not in statement or not re.fullmatch(args.keep_beside_nets, name):
                continue
            converted = special_statement(name, statement, widths, vias)
            if converted is None:
                continue
            for layer, x1, y1, x2, y2 in converted[1]:
                reach = args.keep_beside_tracks * beside_pitches[layer]
                beside.setdefault(layer, []).append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
        beside = {layer: Boxes(boxes) for layer, boxes in beside.items()}
    kept_beside = 0

    regular = []
    special = []
    released = []
    for name, statement in nets.items():
        if name in routed:
            regular.append(statement)
            continue
        converted = special_statement(name, statement, widths, vias)
        if converted is None:
            raise DefError(f"net {name} is held but has no wiring")
        text_special, rects = converted
        clock = "+ USE CLOCK" in statement
        if clock and args.halo_tracks and re.fullmatch(args.halo_nets, name):
            for layer, x1, y1, x2, y2 in rects:
                if layer not in halo_layers:
                    continue
                halo = args.halo_tracks * pitches[layer] - pitches[layer] // 4
                if args.halo_skip_whole and any(subtract((x1, y1, x2, y2), [box]) != [(x1, y1, x2, y2)] for box in skip_boxes):
                    continue
                skip = (skip_boxes if re.fullmatch(args.halo_skip_nets, name) else []) + open_boxes
                for box in subtract((x1 - halo, y1 - halo, x2 + halo, y2 + halo), skip):
                    blockages.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;\n")
        if not clock and not (fixed_instances and fixed_instances & set(re.findall(r"\( (\S+) \S+ \)", statement.partition("+")[0]))) \
                and any((free_box and free_box.touches(rect[1:])) or
                             (free_around and (free_layers is None or rect[0] in free_layers)
                              and free_around.touches(rect[1:])) for rect in rects):
            if beside and any(rect[0] in beside and beside[rect[0]].touches(rect[1:]) for rect in rects):
                kept_beside += 1
                special.append(text_special)
                continue
            regular.append(statement)
            released.append(name)
            continue
        special.append(text_special)

    snets_start, snets_body, snets_end, snets_tail, snets_count = section(text, "SPECIALNETS")
    if snets_start > nets_start:
        raise DefError("SPECIALNETS must come before NETS")
    output = (text[:snets_start] + f"SPECIALNETS {snets_count + len(special)} ;\n"
              + text[snets_body:snets_end] + "".join(special) + text[snets_end:nets_start]
              + f"NETS {len(regular)} ;\n" + "".join(regular) + text[nets_end:])
    if blockages:
        start, body, end, _, count = section(output, "BLOCKAGES")
        output = (output[:start] + f"BLOCKAGES {count + len(blockages)} ;\n" + output[body:end]
                  + "".join(blockages) + output[end:])
    with open(args.def_out, "w") as handle:
        handle.write(output)
    if args.released:
        with open(args.released, "w") as handle:
            handle.write("".join(name + "\n" for name in released))
    print(f"eco_def_nets: {len(special)} nets held as special, {len(routed)} to route, "
          f"{len(released)} released around the change, {kept_beside} kept beside clock nets, "
          f"{len(blockages)} clock keep-outs")


def splice(args):
    with open(args.def_in) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    names = read_names(args.route)
    for extra in args.also or []:
        names += [name for name in read_names(extra) if name not in names]

    start, body, end, tail, count = section(text, "NETS")
    nets = statements(text[body:end])
    _, routed_body, routed_end, _, _ = section(routed_text, "NETS")
    routed = statements(routed_text[routed_body:routed_end])

    for name in names:
        if name not in nets or name not in routed:
            raise DefError(f"net {name} is missing from the {'patched' if name not in nets else 'routed'} DEF")
        if "+ ROUTED" not in routed[name]:
            raise DefError(f"net {name} has no wiring in the routed DEF")
        old_pins = sorted(re.findall(r"\( (\S+ \S+) \)", nets[name].partition("+")[0]))
        new_pins = sorted(re.findall(r"\( (\S+ \S+) \)", routed[name].partition("+")[0]))
        if old_pins != new_pins:
            raise DefError(f"net {name}: pins differ between the DEFs")
        nets[name] = routed[name]

    with open(args.def_out, "w") as handle:
        handle.write(text[:start] + f"NETS {count} ;\n" + "".join(nets.values()) + text[end:])
    print(f"eco_def_nets: wiring of {len(names)} nets spliced, {count - len(names)} nets kept")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold")
    command.add_argument("def_in")
    command.add_argument("def_out")
    command.add_argument("--route", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--free-box", type=float, nargs=4, action="append")
    command.add_argument("--free-around", action="append")
    command.add_argument("--margin", type=float, default=1.0)
    command.add_argument("--free-layers")
    command.add_argument("--released")
    command.add_argument("--held-on")
    command.add_argument("--halo-skip-whole", action="store_true")
    command.add_argument("--halo-tracks", type=int, default=0)
    command.add_argument("--halo-layers")
    command.add_argument("--halo-nets", default=".*")
    command.add_argument("--halo-skip", type=float, nargs=4, action="append")
    command.add_argument("--halo-skip-nets", default=".*")
    command.add_argument("--halo-open", type=float, nargs=4, action="append")
    command.add_argument("--keep-beside-nets")
    command.add_argument("--keep-beside-tracks", type=int, default=2)
    command.set_defaults(run=hold)

    command = commands.add_parser("splice")
    command.add_argument("def_in")
    command.add_argument("routed")
    command.add_argument("def_out")
    command.add_argument("--route", required=True)
    command.add_argument("--also", action="append")
    command.set_defaults(run=splice)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, DefError) as error:
        print(f"eco_def_nets: FAIL: {error}")
        sys.exit(2)
