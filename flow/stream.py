# ---------------------------------------------------------------------------
# stream.py : GDS of a routed partition from its DEF
# ---------------------------------------------------------------------------
# Run as: klayout -zz -rd design=NAME -rd def=FILE -rd out=FILE -r flow/stream.py

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# ---------------------------------------------------------------------------
# Technology and views
# ---------------------------------------------------------------------------
# The platform's .lyt gives the layer map. Its LEF path counts from the DEF's
# folder, so every LEF is named here by its full path, or the vias are lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
        "fakeram7_64x28.lef",
        "fakeram7_64x256.lef",
    )
]
options.lefdef_config.read_lef_with_def = False
cell_gds = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.cell(design)

# Cells come from the library GDS, not from their LEF outlines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The SRAMs are abstracts with no layout of their own.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"stream: wrote {out} from {def_file}, {merged.cells()} cells")
