#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py : top supply sources under the bump array
# ---------------------------------------------------------------------------
# Writes the [power] sources of signoff/kfp_top.toml from the M9 straps of
# the top's DEF, or with --check compares the configuration with them.

import argparse
import re
import sys
import tomllib
from pathlib import Path

# ---------------------------------------------------------------------------
# Bump array
# ---------------------------------------------------------------------------
# 16 um pads on a 25 um grid, VDD and VSS alternating, so each rail's bumps
# are 50 um apart along rows and columns. A bump feeds the one strap of its
# rail that lies wholly under its pad, at the pad's centre line and 7 um
# above and below it.
PITCH = 25.0
FIRST_X = 12.5
FIRST_Y = 22.5
PAD = 16.0
FEED_OFFSETS = (-7.0, 0.0, 7.0)
STRAP_WIDTH = 1.6


def read_straps(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (int(die.group(3)) / units, int(die.group(4)) / units)
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for x0, y0, x1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) ", block):
            if x1 in ("*", x0):
                straps.setdefault(net, set()).add(int(x0) / units)
    if set(straps) != {"VDD", "VSS"}:
        raise SystemExit(f"bump_sources: M9 straps of VDD and VSS not found in {path}")
    return width, height, {net: sorted(xs) for net, xs in straps.items()}


def sources(width, height, straps):
    points = {"VDD": [], "VSS": []}
    row = 0
    while FIRST_Y + row * PITCH + max(FEED_OFFSETS) < height:
        y = FIRST_Y + row * PITCH
        column = 0
        while FIRST_X + column * PITCH < width:
            x = FIRST_X + column * PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap - x) <= (PAD - STRAP_WIDTH) / 2]
            if len(under) != 1:
                raise SystemExit(f"bump_sources: {len(under)} {net} straps under the bump at ({x}, {y})")
            points[net] += [["M9", round(under[0], 3), round(y + offset, 2)] for offset in FEED_OFFSETS]
            column += 1
        row += 1
    return points


def block(points):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points[net]), 3):
            group = points[net][index:index + 3]
            lines.append("    " + ", ".join(f'["M9", {x:.3f}, {y:.2f}]' for _, x, y in group) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/kfp_top/pdn/pdn.def")
    parser.add_argument("--check", metavar="TOML", help="compare the sources of a configuration")
    args = parser.parse_args()
    points = sources(*read_straps(args.def_file))
    if not args.check:
        print(block(points))
        return 0

    configured = tomllib.loads(Path(args.check).read_text()).get("power", {}).get("sources", {})
    failed = 0
    for net in ("VDD", "VSS"):
        have = [[layer, round(x, 3), round(y, 2)] for layer, x, y in configured.get(net, [])]
        if have != points[net]:
            print(f"bump_sources: FAIL, {net} has {len(have)} points in {args.check}, "
                  f"{len(points[net])} from {args.def_file}, and they differ")
            failed += 1
        else:
            print(f"bump_sources: {net} {len(have)} points match")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
