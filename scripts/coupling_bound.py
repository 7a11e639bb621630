import argparse
import bisect
import collections
import math
import re
import sys

import net_geometry
import rcx_deck

SUPPLY = {"VDD", "VSS", "VDDARRAY", "vdd", "vss"}
BIN = 10.0   # um, spatial bins along a wire


USAGE = """Writes the parasitics of the extended crosstalk bound into the build folder: for each neighbour on the same
layer up to the extraction rules' last distance, the ground that the rules file for it is moved into coupling.
--shielded, --only and --estimate lower serve experiments only (runs/crosstalk-2.rst, "Where the miss comes from")."""


# ESTIMATE
# A side's whole capacitance is coupling(d) + ground(d). Its ground part only shrinks as a neighbour comes closer, so it
# is at least the ground at the table's first distance, where the rules split coupling from ground (on Metal1, which
# has no coupling, at least 0). The extraction lists coupling(d) already, so ground(d) less that floor is added, the
# largest over the layer's tables since the wire's own context is not known. The lower estimate takes the floor at
# the last distance instead.
def extra_per_um(tables, estimate="upper"):
    reach = max(table.rows[-1][0] for table in tables)

    def extra(distance):
        best = 0.0
        for table in tables:
            if distance > table.rows[-1][0]:
                continue
            first_coupling, first_ground = table.rows[0][1], table.rows[0][2]
            floor = first_ground if first_coupling > 0 else 0.0
            if estimate == "lower":
                floor = table.rows[-1][2]
            ground = table.at(distance)[1]
            best = max(best, ground - floor)
        return best
    return extra, reach


def side_pieces(boxes, deck, supply_names):
    """Yields (net, layer, spacing, length, neighbour) for every piece of every wire side that faces another net."""
    by_layer = collections.defaultdict(list)
    for box in boxes:
        by_layer[box.layer].append(box)
    for layer, layer_boxes in by_layer.items():
        if layer not in deck:
            raise SystemExit(f"coupling bound: the rules have no table for {layer}")
        _, reach = extra_per_um(deck[layer])
        for horizontal in (True, False):
            # Along: x for horizontal wires. Every rectangle takes part as a neighbour; only wires longer than wide
            # in the direction are victims.
            def span(box):
                return (box.x0, box.x1, box.y0, box.y1) if horizontal else (box.y0, box.y1, box.x0, box.x1)
            spans = [span(box) for box in layer_boxes]
            grid = collections.defaultdict(list)
            for index, (a0, a1, c0, c1) in enumerate(spans):
                for i in range(int(math.floor(a0 / BIN)), int(math.floor(a1 / BIN)) + 1):
                    for j in range(int(math.floor(c0 / BIN)), int(math.floor(c1 / BIN)) + 1):
                        grid[(i, j)].append(index)
            for index, box in enumerate(layer_boxes):
                if box.special:
                    continue
                a0, a1, c0, c1 = spans[index]
                if a1 - a0 <= c1 - c0:
                    continue
                for direction in (1, -1):
                    lo, hi = (c1, c1 + reach) if direction > 0 else (c0 - reach, c0)
                    found = set()
                    for i in range(int(math.floor(a0 / BIN)), int(math.floor(a1 / BIN)) + 1):
                        for j in range(int(math.floor(lo / BIN)), int(math.floor(hi / BIN)) + 1):
                            found.update(grid.get((i, j), ()))
                    candidates = []
                    for other in found:
                        if other == index:
                            continue
                        b0, b1, d0, d1 = spans[other]
                        spacing = d0 - c1 if direction > 0 else c0 - d1
                        if spacing <= 0 or spacing > reach or min(a1, b1) <= max(a0, b0):
                            continue
                        candidates.append((spacing, other))
                    candidates.sort()
                    open_parts = [(a0, a1)]
                    for spacing, other in candidates:
                        if not open_parts:
                            break
                        b0, b1 = spans[other][0], spans[other][1]
                        kept = []
                        for p0, p1 in open_parts:
                            q0, q1 = max(p0, b0), min(p1, b1)
                            if q1 <= q0:
                                kept.append((p0, p1))
                                continue
                            neighbour = layer_boxes[other]
                            if neighbour.net != box.net and not neighbour.special and neighbour.net not in supply_names:
                                yield box.net, layer, spacing, q1 - q0, neighbour.net
                            if p0 < q0:
                                kept.append((p0, q0))
                            if q1 < p1:
                                kept.append((q1, p1))
                        open_parts = kept


def read_spef(path):
    """Header lines, name map (id to name), sections in order: (net id, head line, lines)."""
    header = []
    names = {}
    sections = []
    with open(path) as spef:
        lines = spef.read().split("\n")
    k = 0
    while k < len(lines) and not lines[k].startswith("*D_NET"):
        header.append(lines[k])
        line = lines[k]
        if re.match(r"^\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name
        k += 1
    while k < len(lines):
        line = lines[k]
        if line.startswith("*D_NET"):
            body = []
            head = line
            k += 1
            while k < len(lines) and not lines[k].startswith("*END"):
                body.append(lines[k])
                k += 1
            sections.append((head.split()[1], head, body))
        k += 1
    if not sections:
        raise SystemExit(f"coupling bound: {path} holds no *D_NET")
    # The rules' values are nominal pF; a corner's file scales them through its unit, which must therefore be in PF.
    units = [line.split() for line in header if line.startswith("*C_UNIT")]
    if len(units) != 1 or len(units[0]) != 3 or units[0][2].upper() != "PF":
        raise SystemExit(f"coupling bound: {path} gives no capacitance unit in PF")
    return header, names, sections


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=USAGE)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs")
    parser.add_argument("--explain", action="append", default=[])
    parser.add_argument("--shielded", help="file of nets taken as shielded on both sides: no added coupling to them")
    parser.add_argument("--only", help="file of nets: only pairs with one of them get added coupling")
    parser.add_argument("--estimate", choices=("upper", "lower"), default="upper")
    args = parser.parse_args()

    # INPUTS
    deck = rcx_deck.read_deck(args.rules)
    boxes, _ = net_geometry.read_wires(args.def_path, args.tech_lef)
    if not any(not box.special for box in boxes):
        raise SystemExit(f"coupling bound: {args.def_path} holds no routed signal wire")
    supply_names = {box.net for box in boxes if box.special} | SUPPLY
    explain_names = {plain(name) for name in args.explain}
    extras = {layer: extra_per_um(tables, args.estimate)[0] for layer, tables in deck.items()}

    views = collections.defaultdict(float)        # (victim, neighbour) to pF seen from the victim
    explain = {name: [] for name in explain_names}
    pieces = 0
    for net, layer, spacing, length, neighbour in side_pieces(boxes, deck, supply_names):
        net, neighbour = plain(net), plain(neighbour)
        value = extras[layer](spacing) * length
        pieces += 1
        if value > 0:
            views[(net, neighbour)] += value
        if net in explain:
            explain[net].append((layer, spacing, length, extras[layer](spacing), value, neighbour))
    shielded = set()
    if args.shielded:
        with open(args.shielded) as listing:
            shielded = {plain(line.split()[-1]) for line in listing if line.strip()}
    only = None
    if args.only:
        with open(args.only) as listing:
            only = {plain(line.split()[-1]) for line in listing if line.strip()}
    pairs = {}
    for (a, b), value in views.items():
        if a in shielded or b in shielded or (only is not None and a not in only and b not in only):
            continue
        key = (a, b) if a < b else (b, a)
        pairs[key] = max(pairs.get(key, 0.0), value)
    added = collections.defaultdict(float)
    largest = {}
    for (a, b), value in pairs.items():
        for net, other in ((a, b), (b, a)):
            added[net] += value
            if value > largest.get(net, (0.0, None))[0]:
                largest[net] = (value, other)

    header, names, sections = read_spef(args.spef)
    heaviest = {}
    parsed = {}
    for key, head, body in sections:
        net = plain(names.get(key, key))
        caps = []
        in_cap = False
        for line in body:
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith("*RES") or line.startswith("*CONN"):
                in_cap = False
                continue
            if in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4) or not re.fullmatch(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", fields[-1]):
                    raise SystemExit(f"coupling bound: {args.spef}: unparsed line {line.strip()!r}")
                caps.append(fields)
        grounds = [(fields[1], float(fields[2])) for fields in caps if len(fields) == 3]
        parsed[net] = (caps, grounds)
        if grounds:
            heaviest[net] = max(grounds, key=lambda item: item[1])[0]

    geometry_only = sorted(net for net in added if net not in parsed)
    if geometry_only:
        raise SystemExit(f"coupling bound: {len(geometry_only)} nets with added coupling are not in {args.spef},"
                         f" such as {geometry_only[0]}")
    ranked = sorted(((value, node, net) for net, (caps, grounds) in parsed.items() for node, value in grounds), reverse=True)[:2]
    out = open(args.out, "w")
    clamped = 0
    total_added = 0.0
    total_moved = 0.0
    for line in header:
        out.write(line + "\n")
        if line.startswith("*SPEF"):
            out.write(f"// Generated by scripts/coupling_bound.py from {args.spef} and {args.def_path} with the rules "
                      f"{args.rules}: coupling at every tabulated spacing moved out of ground (crosstalk bound).\n")
    for key, head, body in sections:
        net = plain(names.get(key, key))
        caps, grounds = parsed[net]
        extra = added.get(net, 0.0)
        ground_total = sum(value for _, value in grounds)
        if extra <= 0:
            out.write(head + "\n" + "".join(line + "\n" for line in body) + "*END\n\n")
            continue
        if not grounds:
            raise SystemExit(f"coupling bound: {net} has added coupling and no node with a ground capacitance")
        moved = min(extra, ground_total)
        if extra > ground_total:
            clamped += 1
        scale = (ground_total - moved) / ground_total if ground_total > 0 else 1.0
        # A net without ground capacitance takes its added coupling evenly over its nodes.
        weights = [(node, value / ground_total if ground_total > 0 else 1.0 / len(grounds)) for node, value in grounds]
        own = {node for node, _ in grounds}
        far = heaviest.get(largest[net][1])
        if far is None or far in own:
            far = next((node for _, node, other in ranked if other != net and node not in own), None)
        if far is None:
            raise SystemExit(f"coupling bound: no node of another net to tie {net}'s added coupling to")
        fields = head.split()
        out.write(f"*D_NET {fields[1]} {float(fields[2]) + extra - moved:.6g}\n")
        start = body.index("*CAP")
        end = next((k for k in range(start + 1, len(body)) if body[k].startswith("*")), len(body))
        for line in body[:start + 1]:
            out.write(line + "\n")
        count = 0
        for line in body[start + 1:end]:
            parts = line.split()
            if not parts:
                continue
            count += 1
            if len(parts) == 3:
                out.write(f"{count} {parts[1]} {float(parts[2]) * scale:.6g}\n")
            else:
                out.write(f"{count} {' '.join(parts[1:])}\n")
        for node, weight in weights:
            if weight > 0:
                count += 1
                out.write(f"{count} {node} {far} {extra * weight:.6g}\n")
        for line in body[end:]:
            out.write(line + "\n")
        out.write("*END\n\n")
        total_added += extra
        total_moved += moved
    out.close()

    print(f"coupling bound: {len(boxes)} wire rectangles, {pieces} facing pieces, {len(pairs)} net pairs with added"
          f" coupling; {total_added:.3f} (file units) added as coupling, {total_moved:.3f} of it out of ground;"
          f" {clamped} nets with less ground than the added coupling")
    if args.pairs:
        with open(args.pairs, "w") as table:
            table.write("net_a net_b added_coupling_file_units\n")
            for (a, b), value in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
                table.write(f"{a} {b} {value:.6g}\n")
    for net, rows in explain.items():
        print(f"\nexplain {net}: layer spacing_um run_um added_fF_per_um added_fF neighbour")
        for layer, spacing, length, per_um, value, neighbour in sorted(rows):
            print(f"  {layer:9s} {spacing:7.3f} {length:9.3f} {per_um * 1000:8.4f} {value * 1000:9.4f} {neighbour}")
        print(f"  sum {sum(row[4] for row in rows) * 1000:.4f} fF over {sum(row[2] for row in rows):.3f} um;"
              f" pairs as listed (larger of both views) {added.get(net, 0.0) * 1000:.4f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
