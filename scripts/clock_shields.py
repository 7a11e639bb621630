"""Shields for the clock nets of a routed core: a wire tied to the supply grid on the first track beside each clock
wire on Metal3, Metal4 and Metal5, where it fits (doc/plan.rst, "Implementation 2").

The clock nets carry a non-default rule (--rule) whose spacing keeps that track free. Each shield runs along its
clock wire on the neighbouring track and stops short of any other shape by the layer's spacing; pieces shorter than
the layer's least area allows are left out. Metal2 gets no shield: a special wire on Metal2 over a cell whose pins
are on Metal1 fails the placement check, and the clock nets keep off Metal2 but for their ways into pins.
Each piece is tied to a rail (Metal1) of the grid, ground where it can, else supply:
- on Metal4 by a stack of vias where it crosses a rail;
- on Metal3 and Metal5 by a stub on Metal4 from the shield to one of the nearest rails and the same stack there;
- or, where neither fits, by one via to a shield that crosses it on the layer above or below and is tied itself.
The stacks are vias alone: those whose upper pad is stretched to the least area serve the layers between. A piece
that can't be tied is left out, so that no metal floats. The shapes go to a Tcl file of database commands (special
wiring of the supply nets) that the layout stage sources; the report gives, layer by layer, the clock wire's sides
and how much of them a shield covers.
"""
import argparse
import collections
import math
import re
import sys

from def_reader import statements

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SHIELD_LAYERS = ("Metal3", "Metal4", "Metal5")
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
CUT_BELOW = {"Metal2": "Via1", "Metal3": "Via2", "Metal4": "Via3", "Metal5": "Via4"}
SHIELD_WIDTH = 0.20
SPACING = 0.21          # least spacing between narrow shapes, Metal2 to Metal5
WIDE_SPACING = 0.24     # next to a shape 0.39 um wide or more
WIDE = 0.39
LEAST_LENGTH = 0.72     # least area 0.144 um2 at 0.20 um
CUT_SPACING = 0.30      # 0.22, and 0.29 where three cuts stand within 0.311 um: the larger for every cut
BIN = 4.0
EPS = 1e-6

# Vias of the ties: the bottom pad runs along the layer below, the top pad along the layer above, so that each
# lies inside the stub, rail or shield that it joins. In a stack the Metal2 and Metal3 pads stand alone, so the vias
# below them have their upper pad stretched to the layer's least area (0.2 x 0.72 um).
TIE_VIA = {
    ("Metal1", "Metal2"): "Via1_XY_s",  # Metal1 pad along the rail, Metal2 pad upright, 0.72 um long
    ("Metal2", "Metal3"): "Via2_YX_s",  # Metal2 pad upright, Metal3 pad along x, 0.72 um long
    ("Metal3", "Metal4"): "Via3_XY",    # Metal3 pad along x, Metal4 pad upright
    ("Metal4", "Metal5"): "Via4_YX",    # Metal4 pad upright, Metal5 pad along x
}
CUT_VIA = {"Via1": "Via1_XY_s", "Via2": "Via2_YX_s", "Via3": "Via3_XY", "Via4": "Via4_YX"}


class Index:
    """Rectangles of one layer, binned, each with its net."""

    def __init__(self):
        self.rects = []
        self.bins = collections.defaultdict(list)

    def add(self, x0, y0, x1, y1, net, kind="wire"):
        index = len(self.rects)
        self.rects.append((x0, y0, x1, y1, net, kind))
        for i in range(int(math.floor(x0 / BIN)), int(math.floor(x1 / BIN)) + 1):
            for j in range(int(math.floor(y0 / BIN)), int(math.floor(y1 / BIN)) + 1):
                self.bins[(i, j)].append(index)
        return index

    def near(self, x0, y0, x1, y1):
        found = set()
        for i in range(int(math.floor(x0 / BIN)), int(math.floor(x1 / BIN)) + 1):
            for j in range(int(math.floor(y0 / BIN)), int(math.floor(y1 / BIN)) + 1):
                found.update(self.bins.get((i, j), ()))
        return [self.rects[k] for k in found]


def spacing_to(rect):
    x0, y0, x1, y1 = rect[:4]
    return WIDE_SPACING if min(x1 - x0, y1 - y0) >= WIDE - EPS else SPACING


def clear(index, box, same_net=None, margin=None):
    """True if no shape of the index comes within its spacing of box; shapes of same_net that overlap box count as
    joined, not as neighbours."""
    x0, y0, x1, y1 = box
    reach = WIDE_SPACING if margin is None else margin
    for rect in index.near(x0 - reach, y0 - reach, x1 + reach, y1 + reach):
        space = spacing_to(rect) if margin is None else margin
        rx0, ry0, rx1, ry1, net = rect[:5]
        if same_net is not None and net == same_net and rx0 < x1 and x0 < rx1 and ry0 < y1 and y0 < ry1:
            continue
        if rx0 < x1 + space - EPS and x0 < rx1 + space - EPS and ry0 < y1 + space - EPS and y0 < ry1 + space - EPS:
            return False
    return True


# LEF
def read_tech(path):
    """Default widths of the routing layers and the rectangles of each via, layer by layer, in um."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            head = words[0].upper()
            if via is not None:
                if head == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif head == "LAYER":
                    via_layer = words[1].rstrip(";")
                    vias[via].setdefault(via_layer, [])
                elif head == "RECT":
                    vias[via][via_layer].append(tuple(float(w) for w in words[1:5]))
                continue
            if head == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = {}
                continue
            if head == "LAYER" and len(words) > 1:
                layer = words[1]
            elif head == "WIDTH" and layer is not None and layer not in widths and len(words) == 3:
                widths[layer] = float(words[1])
            elif head == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    for name in ("Metal1",) + SIGNAL_LAYERS:
        if name not in widths:
            raise SystemExit(f"clock shields: {path} gives no WIDTH for {name}")
    for name in TIE_VIA.values():
        if name not in vias:
            raise SystemExit(f"clock shields: {path} has no via {name}")
    return widths, vias


def read_masters(paths):
    """Size of each cell and its pin and obstruction rectangles on Metal2 and above, in um."""
    masters = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                head = words[0].upper()
                if head == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "rects": []}
                elif name is None:
                    continue
                elif head == "CLASS":
                    masters[name]["block"] = words[1].upper() == "BLOCK"
                elif head == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif head == "LAYER":
                    layer = words[1].rstrip(";")
                elif head == "RECT" and layer in SIGNAL_LAYERS:
                    values = [float(w) for w in words[1:5] if re.fullmatch(r"-?[\d.]+", w)]
                    if len(values) == 4:
                        masters[name]["rects"].append((layer, *values))
                elif head == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def place(rect, x, y, orient, width, height):
    """A master's rectangle placed at (x, y) with a DEF orientation of the rows (N, S, FN, FS)."""
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"clock shields: orientation {orient} is not read")
    return x + x0, y + y0, x + x1, y + y1


# DEF
def generated_via(words, units):
    """Rectangles of a via that the DEF's VIAS section builds from a via rule."""
    values = {}
    k = 0
    while k < len(words):
        if words[k] == "+" and k + 1 < len(words):
            key = words[k + 1]
            if key == "LAYERS":
                values[key] = words[k + 2:k + 5]
                k += 5
                continue
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                values[key] = [int(w) for w in words[k + 2:k + 4]]
                k += 4
                continue
            if key == "ENCLOSURE":
                values[key] = [int(w) for w in words[k + 2:k + 6]]
                k += 6
                continue
            if key in ("ORIGIN", "OFFSET", "PATTERN"):
                raise SystemExit(f"clock shields: via {words[0]} has {key}, which this reader does not follow")
        k += 1
    if "VIARULE" not in words:
        rects = {}
        k = 0
        while k < len(words):
            if words[k] == "RECT":
                layer = words[k + 1]
                numbers = [int(w) / units for w in words[k + 2:k + 10] if re.fullmatch(r"-?\d+", w)]
                rects.setdefault(layer, []).append(tuple(numbers[:4]))
                k += 2
            k += 1
        return rects
    bottom, cut, top = values["LAYERS"]
    cx, cy = (v / units for v in values["CUTSIZE"])
    sx, sy = (v / units for v in values["CUTSPACING"])
    rows, cols = values["ROWCOL"]
    bx, by, tx, ty = (v / units for v in values["ENCLOSURE"])
    width = cols * cx + (cols - 1) * sx
    height = rows * cy + (rows - 1) * sy
    rects = {bottom: [(-width / 2 - bx, -height / 2 - by, width / 2 + bx, height / 2 + by)],
             top: [(-width / 2 - tx, -height / 2 - ty, width / 2 + tx, height / 2 + ty)],
             cut: [(-width / 2, -height / 2, width / 2, height / 2)]}
    return rects


def read_layout(path, widths, vias, masters, rule):
    """Every shape of the routed core on Metal1 to Metal5 and the cut layers, the clock wires, and the ground rails."""
    index = collections.defaultdict(Index)
    clock_wires = []    # (net, layer, x0, y0, x1, y1)
    rails = []          # (y centre, x0, x1, width, net) of the supply nets' Metal1 rails
    units = 1000
    section = None
    vias = dict(vias)

    def add_via(name, x, y, net, kind):
        if name not in vias:
            raise SystemExit(f"clock shields: via {name} of net {net} is not defined")
        for layer, rects in vias[name].items():
            for rx0, ry0, rx1, ry1 in rects:
                index[layer].add(x + rx0, y + ry0, x + rx1, y + ry1, net, kind)

    def add_route(net, words, k, special, clock):
        layer = None
        width = None
        last = None
        while k < len(words):
            word = words[k]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if word == "SHIELD":
                    k += 1
                layer = words[k + 1]
                k += 2
                width = widths.get(layer)
                if special and k < len(words) and re.fullmatch(r"\d+", words[k]):
                    width = int(words[k]) / units
                    k += 1
                last = None
                continue
            if word == "+" and k + 1 < len(words) and words[k + 1] in ("SHAPE", "STYLE", "MASK"):
                k += 3
                continue
            if word == "+":
                return k
            if word in ("TAPER",):
                k += 1
                continue
            if word in ("TAPERRULE", "MASK"):
                k += 2
                continue
            if word == "RECT" and last is not None:
                dx0, dy0, dx1, dy1 = (int(w) / units for w in words[k + 2:k + 6])
                index[layer].add(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, net)
                k += 7
                continue
            if word == "(":
                end = words.index(")", k)
                values = words[k + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                point = (x, y)
                if last is not None and point != last and width is not None:
                    half = width / 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    box = (x0 - half, y0 - half, x1 + half, y1 + half)
                    index[layer].add(*box, net)
                    if clock:
                        clock_wires.append((net, layer, *box))
                    if special and net in SUPPLIES and layer == "Metal1" and y0 == y1:
                        rails.append((y0, x0 - half, x1 + half, width, net))
                last = point
                k = end + 1
                continue
            if last is not None:
                add_via(word, last[0], last[1], net, "via")
            k += 1
        return k

    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "VIAS":
                vias[words[1]] = generated_via(words[1:], units)
            elif section == "COMPONENTS":
                name, master = words[1], words[2]
                if master not in masters:
                    raise SystemExit(f"clock shields: no LEF gives cell {master}")
                k = words.index("(")
                x, y = int(words[k + 1]) / units, int(words[k + 2]) / units
                orient = words[k + 4]
                width, height = masters[master]["size"]
                if masters[master]["block"]:
                    # A memory's whole outline counts as blocked on Metal1 to Metal4, where its pins and
                    # obstructions lie.
                    for layer in ("Metal2", "Metal3", "Metal4"):
                        index[layer].add(x, y, x + width, y + height, name, "block")
                    for layer, *rect in masters[master]["rects"]:
                        if layer == "Metal5":
                            index[layer].add(*place(rect, x, y, orient, width, height), name, "block")
                    continue
                for layer, *rect in masters[master]["rects"]:
                    index[layer].add(*place(rect, x, y, orient, width, height), name, "cell")
            elif section == "PINS":
                if "LAYER" in words and ("PLACED" in words or "FIXED" in words):
                    k = words.index("LAYER")
                    layer = words[k + 1]
                    numbers = [int(w) / units for w in words[k + 2:k + 12] if re.fullmatch(r"-?\d+", w)]
                    placed = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    px, py = int(words[placed + 2]) / units, int(words[placed + 3]) / units
                    x0, y0, x1, y1 = numbers[:4]
                    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
                              "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0)}
                    orient = words[placed + 5]
                    if orient not in turned:
                        raise SystemExit(f"clock shields: pin {words[1]} has orientation {orient}, which is not read")
                    x0, y0, x1, y1 = turned[orient]
                    if layer in SIGNAL_LAYERS:
                        index[layer].add(px + x0, py + y0, px + x1, py + y1, words[1], "pin")
            elif section in ("NETS", "SPECIALNETS"):
                net = words[1]
                clock = section == "NETS" and "NONDEFAULTRULE" in words and \
                    words[words.index("NONDEFAULTRULE") + 1] == rule
                k = 2
                while k < len(words):
                    if words[k] in ("ROUTED", "FIXED", "COVER"):
                        k = add_route(net, words, k, section == "SPECIALNETS", clock)
                    else:
                        k += 1
    return index, clock_wires, rails


GROUND = "VSS"
SUPPLIES = ("VSS", "VDD")   # a shield is tied to the ground rails where it can, else to the supply rails


# SHIELDS
def free_pieces(index, layer, lo, hi, across0, across1, placed):
    """Pieces of [lo, hi] along the layer's direction in the band [across0, across1] that keep their spacing to every
    shape, joining the shields already on the same track."""
    vertical = VERTICAL[layer]
    if vertical:
        box = (across0 - WIDE_SPACING, lo - WIDE_SPACING, across1 + WIDE_SPACING, hi + WIDE_SPACING)
    else:
        box = (lo - WIDE_SPACING, across0 - WIDE_SPACING, hi + WIDE_SPACING, across1 + WIDE_SPACING)
    blocked = []
    for rect in index[layer].near(*box):
        x0, y0, x1, y1, net, kind = rect
        a0, a1, c0, c1 = (y0, y1, x0, x1) if vertical else (x0, x1, y0, y1)
        if kind == "shield" and abs(c0 - across0) < EPS and abs(c1 - across1) < EPS:
            continue       # the same track's shield: joined below
        space = spacing_to(rect)
        if c0 < across1 + space - EPS and across0 < c1 + space - EPS:
            blocked.append((a0 - space, a1 + space))
    # Shields already on this track: a piece joins one that it meets, and keeps the spacing to one that it does not.
    for a0, a1, _ in placed:
        blocked.append((a0 - SPACING, a0))
        blocked.append((a1, a1 + SPACING))
    blocked.sort()
    pieces = []
    start = lo
    for b0, b1 in blocked:
        if b1 <= start:
            continue
        if b0 > start:
            pieces.append((start, min(b0, hi)))
        start = max(start, b1)
        if start >= hi:
            break
    if start < hi:
        pieces.append((start, hi))
    return [(p0, p1) for p0, p1 in pieces if p1 - p0 >= LEAST_LENGTH - EPS]


def via_shapes(vias, name, x, y):
    return [(layer, x + r[0], y + r[1], x + r[2], y + r[3]) for layer, rects in vias[name].items() for r in rects]


def shapes_fit(index, shapes, net):
    """True if each shape keeps its spacing (cuts: CUT_SPACING) to all but the net's own overlapping shapes."""
    for layer, x0, y0, x1, y1 in shapes:
        if layer.startswith("Via"):
            if not clear(index[layer], (x0, y0, x1, y1), margin=CUT_SPACING):
                return False
        elif layer == "Metal1":
            continue       # every Metal1 pad of a tie lies inside its rail
        elif not clear(index[layer], (x0, y0, x1, y1), same_net=net):
            return False
    return True


def stack(vias, x, y, top="Metal4"):
    """Shapes of the stack of vias from a rail at (x, y) up to the layer top."""
    shapes = []
    for bottom, upper in (("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4")):
        shapes += via_shapes(vias, TIE_VIA[(bottom, upper)], x, y)
        if upper == top:
            break
    return shapes


def inside(shape, box):
    """True if the rectangle shape (layer, x0, y0, x1, y1) lies within box (x0, y0, x1, y1) but for the 5 nm by which
    a via's lower pad is wider than a wire."""
    return (shape[1] >= box[0] - 0.006 and shape[2] >= box[1] - 0.006 and shape[3] <= box[2] + 0.006
            and shape[4] <= box[3] + 0.006)


def tie(index, vias, rails_by_bin, layer, centre, p0, p1, pitch_x):
    """(net, shapes) that tie the piece [p0, p1] at centre to a rail, ground first, or None. Every shape is checked
    but the pads that lie inside the piece itself."""
    half = SHIELD_WIDTH / 2
    if VERTICAL[layer]:
        piece = (centre - half, p0, centre + half, p1)
    else:
        piece = (p0, centre - half, p1, centre + half)

    def fits(shapes, net):
        return shapes_fit(index, [shape for shape in shapes if not (shape[0] == layer and inside(shape, piece))], net)

    for net in SUPPLIES:
        if layer == "Metal4":
            # Where the piece crosses a rail: the stack under it, or beside it on the rail with a stub on Metal3
            # along the rail's track from the stack to a via under the shield.
            for y, x0, x1, width, rail_net in rails_near(rails_by_bin, p0, p1):
                if rail_net != net or not (p0 + 0.2 <= y <= p1 - 0.2 and x0 + 0.2 <= centre <= x1 - 0.2):
                    continue
                for move in (0, -1, 1, -2, 2, -3, 3):
                    x = centre + move * pitch_x
                    if not x0 + 0.2 <= x <= x1 - 0.2:
                        continue
                    if move:
                        shapes = stack(vias, x, y, "Metal3")
                        shapes += via_shapes(vias, TIE_VIA[("Metal3", "Metal4")], centre, y)
                        lo, hi = sorted((x, centre))
                        shapes.append(("Metal3", lo - 0.145, y - half, hi + 0.145, y + half))
                    else:
                        shapes = stack(vias, x, y)
                    if fits(shapes, net):
                        return net, shapes
            continue
        # A stub on Metal4, on a vertical track, from the shield to one of the two nearest rails
        first = math.ceil((p0 + 0.2) / pitch_x)
        last = math.floor((p1 - 0.2) / pitch_x)
        near = sorted((rail for rail in rails_near(rails_by_bin, centre - 7.6, centre + 7.6) if rail[4] == net),
                      key=lambda rail: abs(rail[0] - centre))
        joint = TIE_VIA[("Metal3", "Metal4")] if layer == "Metal3" else TIE_VIA[("Metal4", "Metal5")]
        for k in range(first, last + 1):
            x = k * pitch_x
            for y, x0, x1, width, rail_net in [rail for rail in near if rail[1] + 0.2 <= x <= rail[2] - 0.2][:2]:
                lo, hi = sorted((y, centre))
                if hi - lo < LEAST_LENGTH:
                    middle = (lo + hi) / 2
                    lo, hi = middle - LEAST_LENGTH / 2, middle + LEAST_LENGTH / 2
                shapes = via_shapes(vias, joint, x, centre)
                shapes.append(("Metal4", x - half, lo - 0.045, x + half, hi + 0.045))
                shapes += stack(vias, x, y)
                if fits(shapes, net):
                    return net, shapes
    return None


def tie_across(index, vias, layer, centre, p0, p1):
    """(net, shapes) that tie the piece [p0, p1] at centre by one via to a tied shield that crosses it on the layer
    above or below, or None."""
    vertical = VERTICAL[layer]
    position = SIGNAL_LAYERS.index(layer)
    for other in SIGNAL_LAYERS[max(position - 1, 0):position + 2]:
        if other == layer or other not in SHIELD_LAYERS:
            continue
        lower, upper = (other, layer) if SIGNAL_LAYERS.index(other) < position else (layer, other)
        name = {"Metal3": "Via3_XY", "Metal4": "Via4_YX"}[lower]
        if vertical:
            box = (centre - 0.2, p0, centre + 0.2, p1)
        else:
            box = (p0, centre - 0.2, p1, centre + 0.2)
        for x0, y0, x1, y1, net, kind in index[other].near(*box):
            if kind != "shield":
                continue
            if vertical:
                x, y = centre, (y0 + y1) / 2
                inside = x0 + 0.15 <= x <= x1 - 0.15 and p0 + 0.15 <= y <= p1 - 0.15
            else:
                x, y = (x0 + x1) / 2, centre
                inside = y0 + 0.15 <= y <= y1 - 0.15 and p0 + 0.15 <= x <= p1 - 0.15
            if not inside:
                continue
            shapes = via_shapes(vias, name, x, y)
            if shapes_fit(index, shapes, net):
                return net, shapes
    return None


def rails_near(rails_by_bin, y0, y1):
    found = []
    for j in range(int(math.floor(y0 / BIN)), int(math.floor(y1 / BIN)) + 1):
        found += [rail for rail in rails_by_bin.get(j, ()) if y0 <= rail[0] <= y1]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and memory LEFs")
    parser.add_argument("--rule", default="CLOCK_SHIELD", help="non-default rule of the clock nets")
    parser.add_argument("--pitch", nargs=2, type=float, default=(0.48, 0.42), help="track pitch in x and in y")
    parser.add_argument("--tcl", required=True, help="database commands that draw the shields")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    widths, vias = read_tech(args.tech_lef)
    masters = read_masters(args.lef)
    index, clock_wires, rails = read_layout(args.def_file, widths, vias, masters, args.rule)
    if not clock_wires:
        raise SystemExit(f"clock shields: no wire of a net under rule {args.rule} in {args.def_file}")
    for net in SUPPLIES:
        if not any(rail[4] == net for rail in rails):
            raise SystemExit(f"clock shields: no {net} rail on Metal1 in {args.def_file}")
    rails_by_bin = collections.defaultdict(list)
    for rail in rails:
        rails_by_bin[int(math.floor(rail[0] / BIN))].append(rail)
    pitch_x, pitch_y = args.pitch

    sides = collections.Counter()       # clock wire side length by layer
    covered = collections.Counter()     # shielded side length by layer
    counts = collections.Counter()
    untied_length = collections.Counter()   # length of the pieces left out for want of a tie
    later = []                               # pieces without a rail that a shield crossing them may tie
    placed = collections.defaultdict(list)   # (layer, track centre) to shield pieces along it
    shapes_out = []
    for net, layer, x0, y0, x1, y1 in sorted(clock_wires, key=lambda w: (SIGNAL_LAYERS.index(w[1]) if w[1] in SIGNAL_LAYERS else 9, w)):
        if layer not in SIGNAL_LAYERS:
            continue
        vertical = VERTICAL[layer]
        a0, a1, c0, c1 = (y0, y1, x0, x1) if vertical else (x0, x1, y0, y1)
        if a1 - a0 <= c1 - c0 + EPS:
            continue        # a via's stub or a wire across the layer's direction
        if layer not in SHIELD_LAYERS:
            sides[layer] += 2 * (a1 - a0)
            continue
        pitch = pitch_x if vertical else pitch_y
        centre = (c0 + c1) / 2
        for side in (-1, 1):
            track = round((centre + side * pitch) / pitch) * pitch
            sides[layer] += a1 - a0
            key = (layer, round(track, 3))
            pieces = free_pieces(index, layer, a0, a1, track - SHIELD_WIDTH / 2, track + SHIELD_WIDTH / 2,
                                 placed[key])
            for p0, p1 in pieces:
                counts["pieces"] += 1
                # A piece that meets a shield already on its track is joined to it and needs no tie of its own.
                joined = {net for a0, a1, net in placed[key] if a0 <= p1 + EPS and p0 <= a1 + EPS}
                if len(joined) > 1:
                    counts["two nets"] += 1
                    continue
                if joined:
                    net, tied = joined.pop(), []
                    counts["joined"] += 1
                else:
                    found = tie(index, vias, rails_by_bin, layer, track, p0, p1, pitch_x)
                    if found is None:
                        later.append((layer, key, track, vertical, p0, p1))
                        continue
                    net, tied = found
                    counts["tied"] += 1
                    counts[f"tied to {net}"] += 1
                if vertical:
                    box = (track - SHIELD_WIDTH / 2, p0, track + SHIELD_WIDTH / 2, p1)
                else:
                    box = (p0, track - SHIELD_WIDTH / 2, p1, track + SHIELD_WIDTH / 2)
                index[layer].add(*box, net, "shield")
                for shape in tied:
                    if shape[0] != "Metal1":
                        index[shape[0]].add(*shape[1:], net, "tie")
                placed[key].append((p0, p1, net))
                covered[layer] += p1 - p0
                shapes_out.append((net, "wire", layer, box))
                if tied:
                    shapes_out.append((net, "tie", tied))

    # SECOND PASSES
    # A piece without a rail of its own is tied by a via to a shield that crosses it on the layer above or below,
    # once that shield is tied; its place is taken again against all that was drawn since.
    for round_ in range(4):
        waiting = []
        for layer, key, track, vertical, q0, q1 in later:
            for p0, p1 in free_pieces(index, layer, q0, q1, track - SHIELD_WIDTH / 2, track + SHIELD_WIDTH / 2,
                                      placed[key]):
                joined = {net for a0, a1, net in placed[key] if a0 <= p1 + EPS and p0 <= a1 + EPS}
                if joined:
                    continue
                found = tie_across(index, vias, layer, track, p0, p1)
                if found is None:
                    waiting.append((layer, key, track, vertical, p0, p1))
                    continue
                net, tied = found
                counts["tied across"] += 1
                if vertical:
                    box = (track - SHIELD_WIDTH / 2, p0, track + SHIELD_WIDTH / 2, p1)
                else:
                    box = (p0, track - SHIELD_WIDTH / 2, p1, track + SHIELD_WIDTH / 2)
                index[layer].add(*box, net, "shield")
                for shape in tied:
                    index[shape[0]].add(*shape[1:], net, "tie")
                placed[key].append((p0, p1, net))
                covered[layer] += p1 - p0
                shapes_out.append((net, "wire", layer, box))
                shapes_out.append((net, "tie", tied))
        if len(waiting) == len(later):
            later = waiting
            break
        later = waiting
    for layer, key, track, vertical, p0, p1 in later:
        counts["untied"] += 1
        counts[f"untied {layer}"] += 1
        untied_length[layer] += p1 - p0

    # TCL
    names = CUT_VIA

    def dbu(value):
        return int(round(value * 1000))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/clock_shields.py from %s; do not edit.\n" % args.def_file)
        out.write("set shield_block [ord::get_db_block]\nset shield_tech [[ord::get_db] getTech]\n")
        for net in SUPPLIES:
            out.write(f"set shield_wire({net}) [odb::dbSWire_create [$shield_block findNet {net}] ROUTED]\n")
        for name in SIGNAL_LAYERS:
            out.write(f"set shield_layer({name}) [$shield_tech findLayer {name}]\n")
        for name in TIE_VIA.values():
            out.write(f"set shield_via_def({name}) [$shield_tech findVia {name}]\n")
        out.write("proc shield_box {net layer x0 y0 x1 y1} {\n  global shield_wire\n"
                  "  odb::dbSBox_create $shield_wire($net) $layer $x0 $y0 $x1 $y1 STRIPE\n}\n")
        out.write("proc shield_via {net via x y} {\n  global shield_wire\n"
                  "  odb::dbSBox_create $shield_wire($net) $via $x $y STRIPE\n}\n")
        written = collections.Counter()
        for entry in shapes_out:
            net, kind = entry[0], entry[1]
            if kind == "wire":
                _, _, layer, box = entry
                out.write("shield_box %s $shield_layer(%s) %d %d %d %d\n" % (net, layer, *map(dbu, box)))
                written[net] += 1
                continue
            # A tie: its vias by name at their centres, its stubs and pads as boxes.
            tied = entry[2]
            centres = []
            for shape in tied:
                if shape[0].startswith("Via"):
                    centre = (shape[0], (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
                    if centre not in centres:
                        centres.append(centre)
            via_pads = set()
            for layer, x, y in centres:
                out.write("shield_via %s $shield_via_def(%s) %d %d\n" % (net, names[layer], dbu(x), dbu(y)))
                written[net] += 1
                for shape in via_shapes(vias, names[layer], x, y):
                    via_pads.add((shape[0],) + tuple(round(v, 4) for v in shape[1:]))
            for shape in tied:
                layer = shape[0]
                if layer.startswith("Via") or layer == "Metal1":
                    continue
                if (layer,) + tuple(round(v, 4) for v in shape[1:]) in via_pads:
                    continue
                out.write("shield_box %s $shield_layer(%s) %d %d %d %d\n" % (net, layer, *map(dbu, shape[1:])))
                written[net] += 1
        for net in SUPPLIES:
            out.write(f"puts \"clock shields: {written[net]} shapes on {net}\"\n")

    with open(args.report, "w") as report:
        report.write(f"clock shields on {args.def_file}: nets under rule {args.rule}, tied to {' or '.join(SUPPLIES)}\n")
        report.write(f"{'layer':8s} {'clock sides um':>15s} {'shielded um':>12s} {'share':>7s}\n")
        total_sides = total_covered = 0.0
        for layer in SIGNAL_LAYERS:
            share = 100.0 * covered[layer] / sides[layer] if sides[layer] else 0.0
            report.write(f"{layer:8s} {sides[layer]:15.1f} {covered[layer]:12.1f} {share:6.1f}%\n")
            total_sides += sides[layer]
            total_covered += covered[layer]
        share = 100.0 * total_covered / total_sides if total_sides else 0.0
        report.write(f"{'all':8s} {total_sides:15.1f} {total_covered:12.1f} {share:6.1f}%\n")
        report.write(f"pieces {counts['pieces']}: tied {counts['tied']} ({counts['tied to VSS']} to VSS, "
                     f"{counts['tied to VDD']} to VDD), tied by a via to a crossing shield {counts['tied across']}, joined to a shield on their track {counts['joined']}, "
                     f"left out untied {counts['untied']}, left out between shields of both nets {counts['two nets']}\n")
        for layer in SIGNAL_LAYERS:
            report.write(f"untied on {layer}: {counts['untied ' + layer]} pieces, {untied_length[layer]:.1f} um\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
