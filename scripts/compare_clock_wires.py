#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_clock_wires.py : clock nets of two layouts compared
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def clock_nets(path):
    """Clock nets of a DEF: name -> (pins, Counter of route pieces)."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path}: no NETS section")
    for statement in text[start.end():end.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unparsed net statement: {statement[:80]}")
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED ")
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        routing = re.sub(r"\+ USE CLOCK.*", "", routing)
        pieces = collections.Counter(piece.strip() for piece in routing.split(" NEW ") if piece.strip())
        nets[name] = (pins, pieces)
    if not nets:
        raise ValueError(f"{path}: no clock net")
    return nets


def piece_length(piece):
    """Wire length of one route piece in database units, and its via count."""
    length = 0
    x_last = y_last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split(" RECT ")[0]):
        x = x_last if x == "*" else int(x)
        y = y_last if y == "*" else int(y)
        if x_last is not None:
            length += abs(x - x_last) + abs(y - y_last)
        x_last, y_last = x, y
    keywords = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}
    words = [word for word in piece.split()[1:] if re.fullmatch(r"[A-Za-z_]\w*", word)]
    return length, sum(1 for word in words if word not in keywords)


def totals(pieces):
    length = vias = 0
    for piece, count in pieces.items():
        piece_wire, piece_vias = piece_length(piece)
        length += piece_wire * count
        vias += piece_vias * count
    return length, vias


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        raise ValueError(f"{path}: no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--base-arrivals")
    parser.add_argument("--eco-arrivals")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    args = parser.parse_args()

    failures = 0
    base = clock_nets(args.base_def)
    eco = clock_nets(args.eco_def)

    # Nets, pins and wires
    for name in sorted(set(base) | set(eco)):
        if name not in eco or name not in base:
            print(f"clock net {name} only in the {'base' if name in base else 'ECO'}")
            failures += 1
            continue
        base_pins, base_pieces = base[name]
        eco_pins, eco_pieces = eco[name]
        if base_pins != eco_pins:
            print(f"clock net {name}: pins differ")
            failures += 1
        if base_pieces != eco_pieces:
            base_length, base_vias = totals(base_pieces)
            eco_length, eco_vias = totals(eco_pieces)
            lost = sum((base_pieces - eco_pieces).values())
            gained = sum((eco_pieces - base_pieces).values())
            print(f"clock net {name}: {lost} route pieces lost, {gained} new, "
                  f"length {base_length} -> {eco_length} dbu, vias {base_vias} -> {eco_vias}")
            failures += 1
    print(f"{len(base)} clock nets compared, {failures} differ")

    # Arrivals from the same extraction
    if args.base_arrivals or args.eco_arrivals:
        if not (args.base_arrivals and args.eco_arrivals):
            raise ValueError("both arrival files are needed")
        base_times = read_arrivals(args.base_arrivals)
        eco_times = read_arrivals(args.eco_arrivals)
        worst = 0.0
        worst_pin = ""
        for pin in sorted(set(base_times) | set(eco_times)):
            if pin not in base_times or pin not in eco_times:
                print(f"clock pin {pin} has an arrival in one layout only")
                failures += 1
                continue
            shift = abs(eco_times[pin] - base_times[pin])
            if shift >= worst:
                worst, worst_pin = shift, pin
            if shift > args.tolerance_ps:
                failures += 1
        print(f"{len(base_times)} clock arrivals compared, largest shift {worst:.2f} ps at {worst_pin}")

    print("PASS" if failures == 0 else f"FAIL: {failures} differences")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
