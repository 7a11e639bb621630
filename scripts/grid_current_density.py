import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

from def_reader import MACROS, SRAM_REF, statements

PLATFORM_TECH_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
CELL_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
PAD_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")
BOND_PAD_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
BIN_UM = 20.0
VIA_REACH_UM = 10.0


# TECHNOLOGY
# DCCURRENTDENSITY AVERAGE is taken in mA per um of width on a routing layer and in mA per cut on a cut layer.
def read_tech(path):
    limits = {}
    kinds = {}
    order = []
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
                if kinds[layer] in ("ROUTING", "CUT"):
                    order.append(layer)
            elif words[0] == "DCCURRENTDENSITY" and layer and words[1] == "AVERAGE":
                limits[layer] = float(words[2].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    cut_between = {}
    for index, name in enumerate(order):
        if kinds[name] == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
    return limits, cut_between


# The technology's own vias, as the special wiring may name them (the clock shields' ties): each a single cut, with a
# metal plate on either side.
def read_tech_vias(path):
    vias = {}
    kinds = {}
    name = None
    layer = None
    rects = {}
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            head = words[0].upper()
            if name is None:
                if head == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif head == "TYPE" and layer:
                    kinds[layer] = words[1].rstrip(";")
                elif head == "VIA" and len(words) > 1:
                    name = words[1]
                    rects = {}
                continue
            if head == "LAYER":
                layer = words[1].rstrip(";")
            elif head == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                rects[layer] = ((x1 - x0) / 2, (y1 - y0) / 2)
            elif head == "END" and len(words) > 1 and words[1] == name:
                cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
                metals = [layer for layer in rects if kinds.get(layer) == "ROUTING"]
                if len(cuts) == 1 and len(metals) == 2:
                    vias[name] = (cuts[0], 1, [(metal, *rects[metal]) for metal in metals])
                name = None
    return vias


# SUPPLY SHAPES
class Shapes:
    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))   # layer, bin to (x0, y0, x1, y1)
        self.vias = defaultdict(lambda: defaultdict(list))    # cut layer, bin to (x, y, cuts)

    def add_rect(self, layer, x0, y0, x1, y1):
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.rects[layer][(bx, by)].append(box)

    def add_via(self, cut, x, y, cuts, reach=VIA_REACH_UM):
        self.vias[cut][(int(x // BIN_UM), int(y // BIN_UM))].append((x, y, cuts, reach))

    def width_at(self, layer, x0, y0, x1, y1):
        """Widest shape that holds the whole segment, measured across it."""
        horizontal = abs(y1 - y0) <= abs(x1 - x0)
        best = None
        for box in self.rects[layer].get((int(x0 // BIN_UM), int(y0 // BIN_UM)), []):
            if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 for x in (x0, x1)) and \
                    all(box[1] - 1e-3 <= y <= box[3] + 1e-3 for y in (y0, y1)):
                across = box[3] - box[1] if horizontal else box[2] - box[0]
                best = across if best is None else max(best, across)
        return best

    def holds(self, layer, x, y):
        return any(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                   for box in self.rects[layer].get((int(x // BIN_UM), int(y // BIN_UM)), []))

    def cuts_near(self, cut, points):
        best = None
        for x, y in points:
            bx, by = int(x // BIN_UM), int(y // BIN_UM)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for vx, vy, cuts, reach in self.vias[cut].get((bx + dx, by + dy), []):
                        distance = math.hypot(vx - x, vy - y)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, cuts)
        return None if best is None else best[1]


# A via drawn by rectangles rather than a via rule is not read, so its segments match no via and fail the check.
# A via rule's metal plates (the cut array with its enclosures) hold segments on its two metal layers.
def read_via_cuts(words, units):
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    if not (layers and rowcol):
        return words[1], None, 0, []
    rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
    plates = []
    size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    if size and spacing and enclosure and "+ ORIGIN" not in text and "+ OFFSET" not in text:
        width = (cols * int(size.group(1)) + (cols - 1) * int(spacing.group(1))) / units
        height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / units
        bottom_x, bottom_y, top_x, top_y = (int(enclosure.group(k)) / units for k in range(1, 5))
        plates = [(layers.group(1), width / 2 + bottom_x, height / 2 + bottom_y),
                  (layers.group(3), width / 2 + top_x, height / 2 + top_y)]
    return words[1], layers.group(2), rows * cols, plates


def read_special_nets(path, nets, shapes, tech_vias):
    units = 1000
    via_cuts = dict(tech_vias)
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-":
                continue
            if section == "VIAS":
                name, cut, cuts, plates = read_via_cuts(words, units)
                via_cuts[name] = (cut, cuts, plates)
            elif section == "SPECIALNETS" and words[1] in nets:
                read_routes(words, units, via_cuts, shapes)


def read_routes(words, units, via_cuts, shapes):
    layer = None
    width = 0.0
    points = []
    k = 2
    while k < len(words):
        word = words[k]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and k + 2 < len(words):
            flush(shapes, layer, width, points)
            layer = words[k + 1]
            width = int(words[k + 2]) / units
            points = []
            k += 3
            continue
        if word == "(" and layer is not None and k + 3 < len(words) and words[k + 3] == ")":
            x = points[-1][0] if words[k + 1] == "*" else int(words[k + 1]) / units
            y = points[-1][1] if words[k + 2] == "*" else int(words[k + 2]) / units
            points.append((x, y))
            k += 4
            if k < len(words) and words[k] in via_cuts:
                cut, cuts, plates = via_cuts[words[k]]
                if cut:
                    # The solver's nodes on a large array lie anywhere on its plates.
                    reach = max([VIA_REACH_UM] + [math.hypot(half_x, half_y) for _, half_x, half_y in plates])
                    shapes.add_via(cut, x, y, cuts, reach)
                for plate_layer, half_x, half_y in plates:
                    shapes.add_rect(plate_layer, x - half_x, y - half_y, x + half_x, y + half_y)
                k += 1
            continue
        k += 1
    flush(shapes, layer, width, points)


def flush(shapes, layer, width, points):
    if layer is None or width <= 0:
        return
    half = width / 2.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        shapes.add_rect(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


# CELL AND MACRO SUPPLY PINS
# The solver also runs inside the supply pins of cells, pads and macros, whose shapes come from their LEF, placed
# and oriented. A supply pad's "pad" pin and the bond pad above it carry the feed from the sources on the bond pads.
SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VDDARRAY!", "VSS!", "vdd", "vss", "iovdd", "iovss", "pad"}


def orient_rect(orient, width, height, x0, y0, x1, y1):
    """A master's rectangle in the placed frame, whose lower left is the placement point (LEF/DEF orientations)."""
    def point(x, y):
        return {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
    (ax, ay), (bx, by) = point(x0, y0), point(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_supply_pins(paths, supply_pins):
    masters = {}
    for path in paths:
        master = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": (0.0, 0.0), "rects": []}
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin in supply_pins:
                    masters[master]["rects"].append((layer, *(float(w) for w in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def place_supply_pins(path, masters, shapes):
    units = 1000
    section = None
    count = 0
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END":
                if section:
                    break
                continue
            if words[0] != "-" or words[2] not in masters:
                continue
            for k, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[k + 1] == "(":
                    x, y = int(words[k + 2]) / units, int(words[k + 3]) / units
                    orient = words[k + 5]
                    break
            else:
                continue
            width, height = masters[words[2]]["size"]
            for layer, *rect in masters[words[2]]["rects"]:
                x0, y0, x1, y1 = orient_rect(orient, width, height, *rect)
                shapes.add_rect(layer, x + x0, y + y0, x + x1, y + y1)
            count += 1
    return count


# CURRENTS
# A segment that no grid shape holds but that runs inside the supply pins of cells and macros belongs to their own
# layouts, which the kit signs off, and is counted apart.
def judge(csv_path, grid, pins, limits, cut_between):
    worst = {}
    unmatched = []
    in_pins = 0
    rows = 0
    with open(csv_path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) < 7 or "Current" not in header[6]:
            raise ValueError(f"{csv_path}: unexpected header {header}")
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], \
                float(row[4]), float(row[5]), abs(float(row[6]))
            rows += 1
            milliamps = current * 1000.0
            if layer0 == layer1:
                layer = layer0
                width = grid.width_at(layer, x0, y0, x1, y1)
                if width is None:
                    if all(grid.holds(layer, x, y) or pins.holds(layer, x, y) for x, y in ((x0, y0), (x1, y1))):
                        in_pins += 1
                    else:
                        unmatched.append(f"{layer} ({x0}, {y0})-({x1}, {y1})")
                    continue
                density = milliamps / width
                where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
            else:
                layer = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                cuts = grid.cuts_near(layer, [(x0, y0), (x1, y1)]) if layer else None
                if not cuts:
                    unmatched.append(f"{layer0}-{layer1} ({x0}, {y0})")
                    continue
                density = milliamps / cuts
                where = f"near ({x0:.2f}, {y0:.2f}), {cuts} cuts"
            if layer not in limits:
                unmatched.append(f"{layer} has no DCCURRENTDENSITY")
                continue
            share = 100.0 * density / limits[layer]
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, density, where)
    return rows, worst, unmatched, in_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the layout whose supply wiring the solver read")
    parser.add_argument("ir_dir", help="folder of the IR-drop run's NET.current.csv files")
    parser.add_argument("--tech-lef", default=PLATFORM_TECH_LEF)
    parser.add_argument("--lef", action="append", default=[], help="another macro's LEF, such as the core's abstract")
    args = parser.parse_args()

    currents = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
    if not currents or not os.path.exists(args.def_file):
        print(f"FAIL grid current density: no {args.def_file}" if currents else
              f"FAIL grid current density: no NET.current.csv in {args.ir_dir}")
        return 1
    limits, cut_between = read_tech(args.tech_lef)
    nets = [os.path.basename(path).split(".current.csv")[0] for path in currents]
    grid = Shapes()
    read_special_nets(args.def_file, set(nets), grid, read_tech_vias(args.tech_lef))
    pins = Shapes()
    lefs = [CELL_LEF, PAD_LEF, BOND_PAD_LEF] + [f"{SRAM_REF}/lef/{name}.lef" for name in MACROS] + args.lef
    masters = read_supply_pins(lefs, SUPPLY_PINS)
    placed = place_supply_pins(args.def_file, masters, pins)

    failed = []
    overall = 0.0
    for net, path in zip(nets, currents):
        try:
            rows, worst, unmatched, in_pins = judge(path, grid, pins, limits, cut_between)
        except (OSError, ValueError) as error:
            failed.append(f"{net}: {error}")
            continue
        if rows == 0:
            failed.append(f"{net}: no segments in {path}")
        if unmatched:
            failed.append(f"{net}: {len(unmatched)} segments match no supply shape, first {unmatched[0]}")
        for layer, (share, density, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
            unit = "mA per cut" if layer in cut_between.values() else "mA/um"
            print(f"{net} {layer}: {density:.4f} {unit} of {limits[layer]} ({share:.1f}%) at {where}")
            overall = max(overall, share)
            if share > 100.0:
                failed.append(f"{net} {layer} at {share:.0f}% of its limit")
        print(f"{net}: {rows} segments, {in_pins} of them inside the supply pins of the {placed} cells and macros "
              f"and left out")

    print(f"FIGURE grid_current_density_pct {overall:.1f}")
    if failed:
        print(f"FAIL grid current density: {'; '.join(failed)}")
        return 1
    print(f"PASS grid current density: worst {overall:.1f}% of the technology's DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
