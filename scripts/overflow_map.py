import argparse
import re
import sys
from collections import defaultdict

from def_reader import default_lefs, overlap, read_def, read_lef, regions

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = {"Metal3", "Metal5"}


def read_congestion(path):
    # One entry a gcell edge over its capacity: box and the tracks by which it is over
    found = []
    with open(path) as report:
        text = report.read()
    for block in re.split(r"violation type:", text)[1:]:
        over = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        kind = block.split("\n", 1)[0].strip()
        if not over or not box:
            raise ValueError(f"unread congestion entry: {block[:120]!r}")
        found.append((kind, tuple(float(v) for v in box.groups()), int(over.group(1))))
    return found


def read_guides(path, units):
    # Wire length by layer of every guide box that runs along its layer's direction
    wires = []
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(w) / units for w in words[:4])
            layer = words[4]
            along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
            across = (y1 - y0) if layer in HORIZONTAL else (x1 - x0)
            if along > across:
                wires.append((layer, (x0, y0, x1, y1), along, net))
    return wires


def tile_map(name, box, wires, congestion, gcell):
    # Vertical track use of each gcell in a gap, Metal2 and Metal4 together; X marks a router overflow
    columns = max(1, round((box[2] - box[0]) / gcell))
    rows = max(1, round((box[3] - box[1]) / gcell))
    users = defaultdict(set)
    for layer, wire, _, net in wires:
        if layer in HORIZONTAL:
            continue
        column = int(((wire[0] + wire[2]) / 2 - box[0]) // gcell)
        if not 0 <= column < columns:
            continue
        for row in range(rows):
            low = box[1] + row * gcell
            if wire[1] < low + gcell and wire[3] > low:
                users[(column, row)].add((net, layer))
    over = set()
    for _, area, _ in congestion:
        column = int(((area[0] + area[2]) / 2 - box[0]) // gcell)
        row = int(((area[1] + area[3]) / 2 - box[1]) // gcell)
        over.add((column, row))
    tracks = sum(gcell / PITCH[layer] for layer in PITCH if layer not in HORIZONTAL)
    print(f"{name}: vertical track use per {gcell:.1f} um gcell, north at the top, tenths (X: overflow)")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            if (column, row) in over:
                line += "X"
            else:
                share = len(users[(column, row)]) / tracks
                line += "#" if share >= 1.0 else str(int(share * 10)) if share >= 0.1 else "."
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow and track use by band and gap")
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("guides")
    args = parser.parse_args()

    masters = read_lef(default_lefs())
    layout = read_def(args.def_file)
    found, rows, _ = regions(layout, masters)
    if "street" not in found:
        print(f"overflow map: {len(rows)} macro rows found, 3 expected", file=sys.stderr)
        return 1
    congestion = read_congestion(args.congestion)
    wires = read_guides(args.guides, layout.units)

    print(f"{'region':<22} {'over edges':>10} {'over tracks':>11}   track use from the guides, "
          f"{' '.join(f'{layer:>7}' for layer in PITCH)}")
    for name, box in found.items():
        edges = [entry for entry in congestion if overlap(entry[1], box) > 0]
        tracks = sum(entry[2] for entry in edges)
        length = defaultdict(float)
        for layer, wire, along, _ in wires:
            share = overlap(wire, box) / max(overlap(wire, wire), 1e-9)
            length[layer] += along * share
        area = (box[2] - box[0]) * (box[3] - box[1])
        uses = [f"{100.0 * length[layer] * PITCH[layer] / area:6.1f}%" for layer in PITCH]
        print(f"{name:<22} {len(edges):10d} {tracks:11d}   {'':27}{' '.join(uses)}")
    print(f"whole core             {len(congestion):10d} {sum(entry[2] for entry in congestion):11d}")

    sizes = sorted(round(min(w[1][2] - w[1][0], w[1][3] - w[1][1]), 3) for w in wires)
    gcell = sizes[len(sizes) // 2] if sizes else 7.2
    for name, box in found.items():
        if "gap" in name:
            print()
            tile_map(name, box, wires, congestion, gcell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
