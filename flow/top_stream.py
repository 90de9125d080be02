# ---------------------------------------------------------------------------
# top_stream.py : GDS of the routed top with its partitions
# ---------------------------------------------------------------------------
# Run as: klayout -zz -rd design=NAME -rd def=FILE -rd lefs="LEF ..."
#         -rd partitions="GDS ..." -rd out=FILE -r flow/top_stream.py

import os
import re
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
    )
] + [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
cell_gds = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

# Outline of each partition, from its abstract
outlines = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            outlines[name] = pya.DBox(0, 0, float(width), float(height))

errors = 0


def fail(message):
    global errors
    print(f"top_stream: {message}")
    errors += 1


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def content(layout, cell):
    """Shape count and box of each layer of a cell, for comparing two copies."""
    result = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            result[layer_key(layout, index)] = (shapes.size(), str(cell.dbbox_per_layer(index)))
    return result


# ---------------------------------------------------------------------------
# Top from its DEF
# ---------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.cell(design)

# Cells and partitions come from GDS, not from their LEF outlines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Each routed partition goes into the cell of its abstract. Kit cells and
# vias that the top already holds are shared, not copied again, and a shared
# cell must have the same shapes at both levels.
for path in partitions.split():
    source = pya.Layout()
    source.read(path)
    source_top = source.top_cell()
    name = source_top.name
    if name not in outlines:
        fail(f"{path} holds {name}, which the top does not place")
        continue
    if not layout.cell(name).is_empty():
        fail(f"{name} is given twice")
        continue
    if not source_top.dbbox().inside(outlines[name].enlarged(0.001)):
        fail(f"{name} reaches {source_top.dbbox()} in {path}, beyond its abstract {outlines[name]}")

    mapping = {source_top.cell_index(): layout.cell(name).cell_index()}
    copied = [source_top]
    for cell in source.each_cell():
        if cell.cell_index() == source_top.cell_index():
            continue
        if layout.has_cell(cell.name):
            target = layout.cell(cell.name)
            if content(source, cell) != content(layout, target):
                fail(f"cell {cell.name} of {name} differs from the top's")
            mapping[cell.cell_index()] = target.cell_index()
        else:
            mapping[cell.cell_index()] = layout.add_cell(cell.name)
            copied.append(cell)

    # Layers by number, since the DEF's carry names and the GDS's do not
    targets = {layer_key(layout, index): index for index in layout.layer_indexes()}
    layers = {}
    for index in source.layer_indexes():
        key = layer_key(source, index)
        if key not in targets:
            targets[key] = layout.insert_layer(pya.LayerInfo(*key))
        layers[index] = targets[key]
    for cell in copied:
        target = layout.cell(mapping[cell.cell_index()])
        for index, target_index in layers.items():
            target.shapes(target_index).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
    print(f"top_stream: {name} from {path}, {source.cells()} cells")

# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The SRAMs are abstracts with no layout of their own.
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        fail(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
if errors:
    sys.exit(1)

merged.write(out)
print(f"top_stream: wrote {out} from {def_file}, {merged.cells()} cells")
