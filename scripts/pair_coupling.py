"""Hand check of the coupling between two nets: their parallel runs on each layer from the DEF, times the extraction
rules' coupling per um at each run's spacing, against the coupling between them in each SPEF file given.

Usage: pair_coupling.py --def F --rules R --tech-lef L --nets A B [--spef LABEL=FILE ...] [--reach UM] [--added]
Runs are listed at every spacing up to --reach (default 2.6 um, the rules' last distance on Metal1 to Metal5); the
rules' coupling column is read at each run's spacing for every context of the layer (lowest and highest), and the
sums are given beside each SPEF's figure. SPEF figures are scaled to pF by the file's C_UNIT.
With --added, each run also gets the coupling that the extended crosstalk bound adds for it: the largest, over the
layer's tables, of the ground column at the run's spacing less the ground column at the table's first distance
(less nothing where that first row has no coupling), times the run; shielding by nearer wires is not applied here.
"""
import argparse
import re
import sys

import net_geometry
import rcx_deck


def parallel_runs(boxes_a, boxes_b, reach):
    """(layer, spacing, length) of each pair of parallel rectangles that face each other within reach."""
    runs = []
    for a in boxes_a:
        for b in boxes_b:
            if a.layer != b.layer:
                continue
            # Facing across y (horizontal runs) or across x (vertical runs); a rectangle is read along its longer side.
            for across, along in (((a.y0, a.y1, b.y0, b.y1), (a.x0, a.x1, b.x0, b.x1)),
                                  ((a.x0, a.x1, b.x0, b.x1), (a.y0, a.y1, b.y0, b.y1))):
                a0, a1, b0, b1 = across
                spacing = max(b0 - a1, a0 - b1)
                length = min(along[1], along[3]) - max(along[0], along[2])
                if 0 < spacing <= reach and length > 0:
                    runs.append((a.layer, round(spacing, 4), round(length, 4)))
    return runs


def spef_couplings(path, net_a, net_b):
    """Coupling between the two nets as listed in net_a's section, net_a's ground and coupling, in pF. A node is net
    b's if it carries b's id or is one of the pins or ports in b's *CONN."""
    with open(path) as spef:
        lines = spef.read().split("\n")
    unit = None
    names = {}
    for line in lines:
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
        elif line.startswith("*D_NET"):
            break
        elif re.match(r"^\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name.replace("\\", "")
    if unit is None:
        raise SystemExit(f"pair coupling: {path} has no C_UNIT")
    b_ids = {key for key, name in names.items() if name == net_b} | {net_b}
    b_nodes = set()
    current = None
    section = None
    sections = {}
    for line in lines:
        if line.startswith("*D_NET"):
            key = line.split()[1]
            current = names.get(key, key).replace("\\", "")
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "conn" and current == net_b and line.startswith(("*I", "*P")):
            b_nodes.add(line.split()[1])
        elif section == "cap" and current == net_a and line.strip():
            sections.setdefault("cap", []).append(line.split())
    pair = ground = coupling = 0.0
    for fields in sections.get("cap", []):
        if len(fields) == 3:
            ground += float(fields[2])
        elif len(fields) == 4:
            coupling += float(fields[3])
            if any(node in b_nodes or node.split(":")[0] in b_ids for node in fields[1:3]):
                pair += float(fields[3])
        else:
            raise SystemExit(f"pair coupling: {path}: unparsed line {' '.join(fields)!r}")
    return pair * unit, ground * unit, coupling * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", nargs=2, required=True)
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--reach", type=float, default=2.6)
    parser.add_argument("--added", action="store_true")
    args = parser.parse_args()
    net_a, net_b = args.nets
    boxes, _ = net_geometry.read_wires(args.def_path, args.tech_lef, nets={net_a, net_b}, special=False)
    boxes_a = [box for box in boxes if box.net == net_a]
    boxes_b = [box for box in boxes if box.net == net_b]
    if not boxes_a or not boxes_b:
        raise SystemExit(f"pair coupling: no routed wire of {net_a if not boxes_a else net_b} in {args.def_path}")
    deck = rcx_deck.read_deck(args.rules)
    runs = parallel_runs(boxes_a, boxes_b, args.reach)
    print(f"pair {net_a} / {net_b}: {len(boxes_a)} and {len(boxes_b)} wire rectangles in {args.def_path}")
    print(f"{'layer':10s} {'spacing um':>10s} {'run um':>9s} {'cc fF/um lo':>12s} {'hi':>8s} {'cc fF lo':>9s} {'hi':>8s}"
          + (f" {'added fF/um':>11s} {'added fF':>9s}" if args.added else ""))
    total_lo = total_hi = total_added = 0.0
    for layer, spacing, length in sorted(runs):
        values = [table.at(spacing)[0] * 1000 for table in deck[layer]]
        lo, hi = min(values), max(values)
        total_lo += lo * length
        total_hi += hi * length
        line = f"{layer:10s} {spacing:10.3f} {length:9.3f} {lo:12.4f} {hi:8.4f} {lo * length:9.4f} {hi * length:8.4f}"
        if args.added:
            added = 0.0
            for table in deck[layer]:
                if spacing > table.rows[-1][0]:
                    continue
                floor = table.rows[0][2] if table.rows[0][1] > 0 else 0.0
                added = max(added, (table.at(spacing)[1] - floor) * 1000)
            total_added += added * length
            line += f" {added:11.4f} {added * length:9.4f}"
        print(line)
    print(f"{'sum':10s} {'':10s} {sum(r[2] for r in runs):9.3f} {'':12s} {'':8s} {total_lo:9.4f} {total_hi:8.4f}"
          + (f" {'':11s} {total_added:9.4f}" if args.added else ""))
    for item in args.spef:
        label, path = item.split("=", 1)
        pair, ground, coupling = spef_couplings(path, net_a, net_b)
        print(f"SPEF {label}: coupling {net_a} to {net_b} {pair * 1000:.4f} fF; {net_a} ground {ground * 1000:.4f} fF,"
              f" coupling to all {coupling * 1000:.4f} fF ({path})")


if __name__ == "__main__":
    sys.exit(main())
