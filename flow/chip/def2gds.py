import klayout.db as db

# Arguments come from klayout -rd: design (the DEF), lefs, cells (GDS files), map, out, and optionally blocks (GDS
# files of hardened blocks, each with its top cell named as the block's LEF macro).
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
config.map_file = map
config.paths_relative_to_cwd = True

# Every macro must come from its GDS. Taking LEF geometry in its place would hide a missing layout.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# A hardened block is left empty by the DEF reader and filled from its own GDS. Cells that the block shares with
# the kit's libraries keep the copy already read, so every kit cell stays under its own name.
try:
    block_files = blocks.split()
except NameError:
    block_files = []
for path in block_files:
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
if len(layout.top_cells()) != 1:
    raise SystemExit("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise SystemExit("no layout for cells: " + " ".join(sorted(empty)))

layout.write(out)
print(f"wrote {out}: top cell {top.name}, {top.child_instances()} instances, box {top.dbbox()}")
