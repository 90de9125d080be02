# ---------------------------------------------------------------------------
# check_views.py : hand-off views present and naming their cell
# ---------------------------------------------------------------------------
# Run as: klayout -zz -rd folder=DIR -rd cells="CELL ..." -rd corners="SS TT FF"
#         -rd modes="func shift" -r scripts/check_views.py

import os
import re
import sys

import pya

folder = globals()["folder"]
cells = globals()["cells"].split()
corners = globals()["corners"].split()
modes = globals()["modes"].split()
if not (cells and corners and modes):
    print("check_views: no cells, corners or modes named")
    sys.exit(1)


def has_line(path, pattern):
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.search(pattern, line):
                return True
    return False


def gds_top_is(path, cell):
    layout = pya.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    return tops == [cell]


# ---------------------------------------------------------------------------
# Views of each cell
# ---------------------------------------------------------------------------
views = []
for cell in cells:
    name = re.escape(cell)
    views.append((f"{cell}.gds", lambda path, cell=cell: gds_top_is(path, cell)))
    views.append((f"{cell}.lef", lambda path, name=name: has_line(path, rf"^\s*MACRO\s+{name}\s*$")))
    views.append((f"{cell}.v", lambda path, name=name: has_line(path, rf"^\s*module\s+{name}\b")))
    for corner in corners:
        views.append((f"{cell}.{corner}.lib", lambda path, name=name: has_line(path, rf"^\s*cell\s*\(\s*\"?{name}\"?\s*\)")))
        views.append((f"{cell}.{corner}.spef", lambda path, name=name: has_line(path, rf"^\*DESIGN\s+\"{name}\"")))
    for mode in modes:
        views.append((f"{cell}.{mode}.sdc", lambda path, name=name: has_line(path, rf"^\s*current_design\s+{name}\s*$")
                      and has_line(path, r"^\s*create_clock\b")))

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
failures = 0
for file, names_its_cell in views:
    path = os.path.join(folder, file)
    if not os.path.isfile(path):
        verdict, size = "missing", 0
    elif os.path.getsize(path) == 0:
        verdict, size = "empty", 0
    else:
        size = os.path.getsize(path)
        try:
            verdict = "ok" if names_its_cell(path) else "wrong cell"
        except Exception as error:
            verdict = f"unreadable ({error})"
    if verdict != "ok":
        failures += 1
    print(f"{file:<24} {size:>12} {verdict}")

print(f"check_views: {len(views)} views in {folder}, {failures} failed")
sys.exit(1 if failures else 0)
