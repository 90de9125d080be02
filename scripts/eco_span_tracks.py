#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_span_tracks.py : what holds each horizontal track of a net's direct way
# ---------------------------------------------------------------------------
# Reads a held DEF of the I/O ECO's route (every net that the route does not
# take is a special net there, and the clock keep-outs are blockages) and,
# for each span given as NET:X0:X1 (um), counts the tracks of M2, M4 and M6
# in the south channel (y from 0 to the partitions' lower edge) by what
# occupies them anywhere over the span: free, a keep-out, a clock wire, a
# supply rail or a held signal wire. Run R22 used it on the two detoured
# nets of run R21.
import argparse
import re
import sys

LAYERS = ("M2", "M4", "M6")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("held_def")
    parser.add_argument("spans", nargs="+", help="NET:X0:X1 in um")
    parser.add_argument("--channel-top", type=float, default=11.904, help="channel's upper edge, um")
    args = parser.parse_args()
    text = open(args.held_def).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS")
    scale = int(units.group(1))
    top = round(args.channel_top * scale)

    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(layer, set()).update(range(int(start), int(start) + int(count) * int(step), int(step)))
    widths = {}
    for layer in LAYERS:
        if layer not in tracks:
            raise ValueError(f"no TRACKS Y on {layer}")

    shapes = []
    for layer, *box in re.findall(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                  section(text, "BLOCKAGES")):
        shapes.append((layer, *map(int, box), "keep-out"))
    for chunk in section(text, "SPECIALNETS").split(";\n"):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        kind = "clock" if "USE CLOCK" in chunk else "supply" if name in ("VDD", "VSS") else "held signal"
        for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
            shapes.append((layer, *map(int, box), kind))
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", chunk):
            half = int(width) // 2
            if half == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
            shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, kind))
    half_width = {"M2": 9, "M4": 12, "M6": 16}

    for span in args.spans:
        net, low, high = span.split(":")
        low, high = round(float(low) * scale), round(float(high) * scale)
        print(f"{net}: direct way x = {low / scale:.1f} to {high / scale:.1f} um, y = 0 to {top / scale:.3f} um")
        for layer in LAYERS:
            counts = {}
            rows = sorted(track for track in tracks[layer] if track < top)
            for track in rows:
                owners = {shape[5] for shape in shapes if shape[0] == layer and shape[1] < high and shape[3] > low
                          and shape[2] < track + half_width[layer] and shape[4] > track - half_width[layer]}
                key = "free" if not owners else " + ".join(sorted(owners))
                counts[key] = counts.get(key, 0) + 1
            listed = ", ".join(f"{key} {count}" for key, count in sorted(counts.items(), key=lambda item: -item[1]))
            print(f"  {layer}: {len(rows)} tracks: {listed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco_span_tracks: FAIL: {error}")
        sys.exit(2)
