# GDS of a routed level: the DEF streamed with the kit's layer map, every cell replaced by its
# layout from the cell GDS files, macros without a layout left as empty boxes, and the port shapes
# copied from the pin datatype onto the drawn one.
#
#   klayout -zz -r scripts/def_to_gds.py -rd def_file=D -rd gds_file=G -rd layers=LYT \
#     -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="A.gds B.gds" -rd empty="fakeram_256x128 ..."

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

lef_files = lefs.split()
cell_files = cell_gds.split()
empty_cells = set(empty.split())

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the abstracts that the DEF reader drew from the LEF
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, replace)

missing = []
for cell in layout.each_cell():
    if cell.name in empty_cells:
        cell.clear_shapes()
        cell.clear_insts()

# The cell files bring every cell of the library: keep only what the design places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell that no cell file holds keeps its LEF abstract, which is no layout
library = set()
for path in cell_files:
    source = pya.Layout()
    source.read(path)
    library.update(cell.name for cell in source.each_cell())
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name not in library and name not in empty_cells and not layout.cell(cell).name.startswith("VIA"):
        missing.append(name)

# Port shapes are also drawn metal, so that checks and the level above see them as wire
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    top.shapes(drawn).insert(top.shapes(index))

if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(set(missing))[:20]))

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(list(top.each_child_cell()))} cells placed")
