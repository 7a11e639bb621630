import argparse
import sys

from def_reader import default_lefs, overlap, read_def, read_lef, regions

COLUMNS = 4


def density(layout, masters, box):
    free = 0.0
    for x0, y0, x1, _, _ in layout.rows:
        row = (x0, y0, x1, y0 + 3.78)
        area = overlap(row, box)
        if area == 0.0:
            continue
        for blockage in layout.blockages:
            area -= overlap(overlap_box(row, box), blockage)
        free += area
    cells = 0.0
    count = 0
    for component in layout.components.values():
        master = masters.get(component.cell)
        if master is None or master.kind.startswith("BLOCK") or component.x is None:
            continue
        if master.kind.startswith("CORE SPACER") or component.cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cx, cy = component.x + master.width / 2, component.y + master.height / 2
        if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
            cells += master.width * master.height
            count += 1
    return count, cells, free


def overlap_box(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def main():
    parser = argparse.ArgumentParser(description="Cell density of each band of the placed core")
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters = read_lef(default_lefs())
    layout = read_def(args.def_file)
    found, rows, _ = regions(layout, masters)
    if "street" not in found:
        print(f"band density: {len(rows)} macro rows found, 3 expected", file=sys.stderr)
        return 1

    print(f"{'band':<22} {'y from':>8} {'y to':>8} {'cells':>7} {'cell um2':>10} {'free um2':>10} {'density':>8}")
    for name, box in found.items():
        count, cells, free = density(layout, masters, box)
        share = 100.0 * cells / free if free > 0 else 0.0
        print(f"{name:<22} {box[1]:8.1f} {box[3]:8.1f} {count:7d} {cells:10.0f} {free:10.0f} {share:7.1f}%")
        if name in ("street", "centre", "south"):
            width = (box[2] - box[0]) / COLUMNS
            for column in range(COLUMNS):
                part = (box[0] + column * width, box[1], box[0] + (column + 1) * width, box[3])
                count, cells, free = density(layout, masters, part)
                share = 100.0 * cells / free if free > 0 else 0.0
                label = f"  x {part[0]:.0f} to {part[2]:.0f}"
                print(f"{label:<22} {'':>8} {'':>8} {count:7d} {cells:10.0f} {free:10.0f} {share:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
