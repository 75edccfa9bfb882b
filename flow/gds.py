# GDS merge
# Run as: klayout -b -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME -rd lefs="..." -rd gds="..." -rd map=MAP
import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
top_name = names["top"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()
map_file = names["map"]

# Read the cell and macro layouts
macros = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    macros.append(layout)
    print(f"gds: read {path}, {layout.cells()} cells")

# Read the routed design, every instance taken from the layouts above
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = macros
config.macro_resolution_mode = 2
config.produce_fills = True
design = pya.Layout()
design.read(def_file, options)
top = design.cell(top_name)
if top is None:
    raise RuntimeError(f"gds: no cell {top_name} in {def_file}")

# Refuse cells that no layout gave
empty = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# Keep the design and what it instantiates, nothing else
for index in list(design.each_top_cell()):
    if index != top.cell_index():
        design.delete_cell_rec(index)

design.write(out_file)
print(f"gds: wrote {out_file}, {design.cells()} cells, dbu {design.dbu}")
