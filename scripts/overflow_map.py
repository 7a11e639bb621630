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
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(w) / units for w in words[:4])
            layer = words[4]
            along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
            across = (y1 - y0) if layer in HORIZONTAL else (x1 - x0)
            if along > across:
                wires.append((layer, (x0, y0, x1, y1), along))
    return wires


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
        for layer, wire, along in wires:
            share = overlap(wire, box) / max(overlap(wire, wire), 1e-9)
            length[layer] += along * share
        area = (box[2] - box[0]) * (box[3] - box[1])
        uses = [f"{100.0 * length[layer] * PITCH[layer] / area:6.1f}%" for layer in PITCH]
        print(f"{name:<22} {len(edges):10d} {tracks:11d}   {'':27}{' '.join(uses)}")
    print(f"whole core             {len(congestion):10d} {sum(entry[2] for entry in congestion):11d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
