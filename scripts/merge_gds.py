# ============================================================================
# merge_gds.py  Routed DEF to GDS with the cells' own layouts
# ============================================================================

# Run as: klayout -zz -r scripts/merge_gds.py -rd def=D -rd out=G
#   -rd layer_map=LYT -rd lefs="..." -rd gds="..." -rd empty=REGEX
#
# Each cell that the DEF places takes its layout by name from the GDS files,
# in the order given. A cell that no file holds stops the merge, unless its
# name matches the empty pattern: it then stays an empty cell, as a macro
# without a layout must.

import re
import sys

import pya


def words(name):
    return globals().get(name, "").split()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    names.add(fields[1])
    return names


def copy_cell(source, source_cell, target, target_cell, shared, prefix, made):
    """Shapes and instances of source_cell into target_cell. Children that
    are library cells are shared by name, others get the prefix."""
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        name = child.name if child.name in shared else prefix + child.name
        if name not in made:
            existing = target.cell(name)
            made[name] = existing if existing is not None else target.create_cell(name)
            if made[name].is_empty():
                copy_cell(source, child, target, made[name], shared, prefix, made)
        array = instance.cell_inst.dup()
        array.cell_index = made[name].cell_index()
        target_cell.insert(array)


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

library = lef_macros(words("lefs"))
placed = sorted({layout.cell(index).name for index in top.called_cells()} & library)
for name in placed:
    layout.cell(name).clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

sources = {}
for path in words("gds"):
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        print(f"merge_gds: {path} has a database unit of {source.dbu} um, the design {layout.dbu} um")
        sys.exit(1)
    for cell in source.each_cell():
        sources.setdefault(cell.name, (source, cell, path))

allowed = re.compile(globals().get("empty", "") or "(?!)")
left_empty = []
missing = []
made = {}
for name in placed:
    if name not in sources:
        (left_empty if allowed.fullmatch(name) else missing).append(name)
        continue
    source, cell, path = sources[name]
    copy_cell(source, cell, layout, layout.cell(name), library, name + "_", made)
    made[name] = layout.cell(name)

if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)
for name in left_empty:
    print(f"merge_gds: {name} has no layout and stays empty")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print(f"merge_gds: {len(placed)} cells, {len(placed) - len(left_empty)} from GDS, top {top.name}, wrote {out}")
