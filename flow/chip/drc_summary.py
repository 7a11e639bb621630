import glob
import os
import sys

import klayout.db  # noqa: F401  (binds the geometry types that rdb values return)
import klayout.rdb as rdb

# Usage: python3 drc_summary.py RUN_DIR
# Prints each broken rule with its marker count, the cells that hold the markers and the first few marker boxes
# (in that cell's coordinates), and exits 1 on any marker.
run_dir = sys.argv[1]
reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
if not reports:
    sys.exit(f"no DRC reports in {run_dir}")

total = 0
for path in reports:
    database = rdb.ReportDatabase("")
    database.load(path)
    for category in database.each_category():
        items = list(database.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        total += len(items)
        cells = {}
        for item in items:
            name = database.cell_by_id(item.cell_id()).name()
            cells[name] = cells.get(name, 0) + 1
        where = " ".join(f"{name}:{count}" for name, count in sorted(cells.items()))
        boxes = []
        for item in items[:3]:
            for value in item.each_value():
                shape = value.box() if value.is_box() else value.polygon() if value.is_polygon() else value.edge_pair() if value.is_edge_pair() else None
                if shape is not None:
                    boxes.append(str(shape.bbox()))
                    break
        print(f"{category.name():<16} {len(items):6d}  in {where}  first at {' '.join(boxes)}")

print(f"{len(reports)} reports, {total} markers")
sys.exit(1 if total else 0)
