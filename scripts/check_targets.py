#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py : area, Vt, channel and outline targets from flow reports
# ---------------------------------------------------------------------------
# Each level is judged on the latest stage that has written its report. The
# reports of the stages that CI builds (every level's synthesis and the
# partitions' placement) must exist, so a missing one fails. The top's
# floorplan and global route are checked when present, and otherwise listed
# as not found without failing.

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("kfp_tile", "kfp_pred", "kfp_top")
INSTANCES = {"kfp_tile": 4, "kfp_pred": 1, "kfp_top": 1}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The floorplan sizes the core so that the scan-swapped netlist, its port
# buffers and the taps fill exactly the target. Placement then adds repair
# buffers, 1.4 points in both partitions, and the width is rounded up to a
# site. Two points cover that growth, as in check_floorplan.tcl, which also
# holds the flow's own setting to the target.
UTILISATION = {"kfp_tile": 52.0, "kfp_pred": 50.0}
UTILISATION_TOLERANCE = 2.0

SLVT_LIMIT = 25.0
CHANNEL_LIMIT = 12.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.02

# Cells are reported, not judged, because the plan's 129,000 is an estimate.
# Its ceilings are printed beside each count and do not fail the run.
PLANNED_CELLS = 129_000
CEILINGS = {"kfp_tile": 50_000, "kfp_pred": 40_000, "kfp_top": 18_000}

REQUIRED = {
    ("kfp_tile", "synth"), ("kfp_pred", "synth"), ("kfp_top", "synth"),
    ("kfp_tile", "place"), ("kfp_pred", "place"),
}


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report readers
# ---------------------------------------------------------------------------
# Reports of 'key value' lines
def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f"{path}: cannot read '{line}'")
        pairs[fields[0]] = fields[1]
    return pairs


def number(pairs, key, path):
    if key not in pairs:
        raise ReportError(f"{path}: no {key}")
    try:
        return float(pairs[key])
    except ValueError:
        raise ReportError(f"{path}: {key} is '{pairs[key]}'") from None


# Channel boxes of the top's global route
def read_channels(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:5] != ["channel", "x0", "y0", "x1", "y1"]:
        raise ReportError(f"{path}: no channel header")
    widths = {}
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "elsewhere":
            continue
        if len(fields) != 8:
            raise ReportError(f"{path}: cannot read '{line}'")
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        except ValueError:
            raise ReportError(f"{path}: cannot read '{line}'") from None
        widths[fields[0]] = min(x1 - x0, y1 - y0)
    if not widths:
        raise ReportError(f"{path}: no channels")
    return widths


# Channel widths of the top's partition table
def read_partition_channels(path):
    widths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "instance":
            continue
        if fields[0] == "channels:":
            found = re.findall(r"(south|north) ([\d.]+)", line)
            if len(found) != 2:
                raise ReportError(f"{path}: cannot read '{line}'")
            widths.update({name: float(value) for name, value in found})
        elif len(fields) == 7 and fields[0] != "die":
            widths[f"west of {fields[0]}"] = float(fields[6])
    if not widths:
        raise ReportError(f"{path}: no channels")
    return widths


# Die box of the floorplan log (IFP-0100)
def read_die(path):
    for line in path.read_text().splitlines():
        match = re.search(r"Die BBox:\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            return x1 - x0, y1 - y0
    raise ReportError(f"{path}: no die box")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, level, source, measured, limit, result):
        self.rows.append((target, level, source, measured, limit, result))

    def print(self):
        header = ("Target", "Level", "Source", "Measured", "Limit", "Result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(6)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


# Cells and SLVT share of a level at its latest stage
def level_counts(build, level, table):
    for stage, name in (("place", "summary.txt"), ("synth", "cells.rpt")):
        path = build / level / stage / name
        if not path.is_file():
            if (level, stage) in REQUIRED:
                table.add("report", level, f"{stage}/{name}", "missing", "required in CI", "FAIL")
                return None
            continue
        try:
            pairs = read_pairs(path)
            cells = number(pairs, "cells", path)
            share = number(pairs, "slvt_pct", path)
        except ReportError as error:
            table.add("report", level, f"{stage}/{name}", str(error), "readable", "FAIL")
            return None
        return stage, f"{stage}/{name}", pairs, path, int(cells), share
    table.add("report", level, "place, synth", "not found", "-", "not found")
    return None


def main():
    parser = argparse.ArgumentParser(description="Flow reports against the plan's targets.")
    parser.add_argument("--build", default="build", help="build folder (default: build)")
    args = parser.parse_args()
    build = Path(args.build)
    table = Table()

    # Utilisation, SLVT share and cells of each level
    counts = {}
    for level in LEVELS:
        found = level_counts(build, level, table)
        if found is None:
            continue
        stage, source, pairs, path, cells, share = found
        counts[level] = (stage, cells, share)

        if level in UTILISATION:
            target = UTILISATION[level]
            limit = f"{target:.1f} +- {UTILISATION_TOLERANCE:.1f}%"
            if stage != "place":
                table.add("utilisation", level, source, "not placed", limit, "FAIL")
            else:
                try:
                    measured = number(pairs, "utilisation_pct", path)
                    result = "pass" if abs(measured - target) <= UTILISATION_TOLERANCE else "FAIL"
                    table.add("utilisation", level, source, f"{measured:.1f}%", limit, result)
                except ReportError as error:
                    table.add("utilisation", level, source, str(error), limit, "FAIL")

        result = "pass" if share <= SLVT_LIMIT else "FAIL"
        table.add("SLVT share", level, source, f"{share:.1f}% of {cells:,}", f"<= {SLVT_LIMIT:.0f}%", result)

    # Whole design, each tile counted four times. A level that is not placed
    # counts its synthesized cells, which placement only adds to, so the
    # ratio is then a lower bound.
    if counts:
        total = sum(INSTANCES[level] * cells for level, (_, cells, _) in counts.items())
        fast = sum(INSTANCES[level] * cells * share / 100 for level, (_, cells, share) in counts.items())
        stages = ", ".join(f"{level[4:]} {stage}" for level, (stage, _, _) in counts.items())
        missing = [level for level in LEVELS if level not in counts]
        without = f" (without {', '.join(missing)})" if missing else ""
        result = "pass" if 100 * fast / total <= SLVT_LIMIT else "FAIL"
        table.add("SLVT share", "design", stages, f"{100 * fast / total:.1f}% of {total:,}{without}",
                  f"<= {SLVT_LIMIT:.0f}%", result)

        for level, (stage, cells, _) in counts.items():
            over = "over ceiling" if cells > CEILINGS[level] else "report"
            table.add("cells", level, stage, f"{cells:,}", f"ceiling {CEILINGS[level]:,}", over)
        ceiling = sum(INSTANCES[level] * CEILINGS[level] for level in LEVELS)
        measured = f"{total:,} = {total / PLANNED_CELLS:.2f} x plan{without}"
        over = "over ceiling" if total > ceiling else "report"
        table.add("cells", "design", stages, measured,
                  f"{ceiling / PLANNED_CELLS:.2f} x {PLANNED_CELLS:,}", over)

    # Channels of the top, from global route or else the floorplan
    channels = None
    for stage, name, reader in (("global_route", "channels.txt", read_channels),
                                ("floorplan", "partitions.txt", read_partition_channels)):
        path = build / "kfp_top" / stage / name
        if path.is_file():
            try:
                channels = (f"{stage}/{name}", reader(path))
            except ReportError as error:
                table.add("channel width", "kfp_top", f"{stage}/{name}", str(error), "readable", "FAIL")
                channels = ()
            break
    if channels is None:
        table.add("channel width", "kfp_top", "global_route, floorplan", "not found", "-", "not found")
    elif channels:
        source, widths = channels
        for name, width in widths.items():
            result = "pass" if 0 < width <= CHANNEL_LIMIT + 5e-4 else "FAIL"
            table.add("channel width", "kfp_top", source, f"{name} {width:.3f} um",
                      f"<= {CHANNEL_LIMIT:.0f} um", result)

    # Outline of the top
    path = build / "kfp_top" / "floorplan" / "floorplan.log"
    limit = f"{ASPECT:.0f}:1 +- {100 * ASPECT_TOLERANCE:.0f}%"
    if not path.is_file():
        table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log", "not found", limit, "not found")
    else:
        try:
            width, height = read_die(path)
            ratio = width / height
            result = "pass" if abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE else "FAIL"
            table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log",
                      f"{ratio:.3f}:1 ({width:.3f} x {height:.3f})", limit, result)
        except ReportError as error:
            table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log", str(error), limit, "FAIL")

    table.print()
    results = [row[5] for row in table.rows]
    passed = results.count("pass")
    failed = results.count("FAIL")
    print(f"check_targets: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
