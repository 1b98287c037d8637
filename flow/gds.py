import re
import sys

import klayout.db as db


def words(value):
    return [word for word in value.split() if word]


technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# absolute paths, or the vias go missing when the DEF lies in another folder
lefdef.lef_files = words(lef_files)
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the DEF's cells are abstracts; their layouts come from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in words(gds_files):
    layout.read(path)

# a hardened block's GDS holds the same cells and vias as the top; each is read
# once, and the block's own cell then takes the place of its abstract
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in words(globals().get("block_files", "")):
    block_layout = db.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        print(f"gds: no instance of {name} for {path}")
        sys.exit(1)
    abstract.name = name + "__abstract"
    layout.read(path, skip)
    block = layout.cell(name)
    abstract.move_instances(block)
    abstract.move_shapes(block)
    layout.delete_cell(block.cell_index())
    abstract.name = name
    print(f"gds: {name} from {path}, {sum(1 for _ in abstract.each_inst())} instances")

empty = re.compile(allow_empty)
missing = sorted({
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA") and not empty.match(layout.cell(index).name)
})
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)

# pins of the ports also on the drawn layer, so that wires of the level above
# land on metal
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)
print(f"gds: {pins} pin shapes copied to their drawn layers")

# the top cell and what it calls, without the libraries' other cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
# no time stamps, so that the same layout streams to the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"gds: wrote {out_file}, {result.cells()} cells")
