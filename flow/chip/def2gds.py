import klayout.db as db

# Arguments come from klayout -rd: design (the DEF), lefs, cells (GDS files), map, out.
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

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise SystemExit("no layout for cells: " + " ".join(sorted(empty)))

layout.write(out)
print(f"wrote {out}: top cell {top.name}, {top.child_instances()} instances, box {top.dbbox()}")
