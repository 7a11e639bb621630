import os
import re
from dataclasses import dataclass, field

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM_REF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist")


def default_lefs():
    lefs = [f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{SRAM_REF}/lef/{name}.lef" for name in MACROS]
    return lefs


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)      # pin name to (direction, use)
    shapes: dict = field(default_factory=dict)    # pin name to the centre of its first shape


@dataclass
class Component:
    name: str
    cell: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: float = None
    y: float = None


@dataclass
class Layout:
    units: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)        # (x0, y0, x1, y1, orient)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)        # net name to [(component or PIN, pin)]
    net_layers: dict = field(default_factory=dict)  # net name to the set of routed layers
    special_layers: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)   # placement rectangles


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    master.pins[pin][1] = words[1]
                elif words[0] == "RECT" and pin and pin not in master.shapes:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    master.shapes[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def statements(lines):
    """Yields the words of each DEF statement, which ends at a semicolon outside a name."""
    words = []
    for line in lines:
        if line.lstrip().startswith("END "):
            if words:
                yield words
                words = []
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    layout = Layout()
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    layout.die = tuple(n / layout.units for n in numbers[:4])
                elif head == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count = int(words[7])
                    step = int(words[11])
                    layout.rows.append((x / layout.units, y / layout.units, (x + count * step) / layout.units,
                                        y / layout.units, words[5]))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                read_component(layout, words)
            elif section == "PINS":
                read_pin(layout, words)
            elif section == "NETS":
                read_net(layout, words, layout.nets, layout.net_layers)
            elif section == "SPECIALNETS":
                read_net(layout, words, {}, layout.special_layers)
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                for k in range(0, len(numbers) - 3, 4):
                    layout.blockages.append(tuple(n / layout.units for n in numbers[k:k + 4]))
    return layout


def read_component(layout, words):
    name, cell = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for k, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[k + 1] == "(":
            status = word
            x, y = int(words[k + 2]) / layout.units, int(words[k + 3]) / layout.units
            orient = words[k + 5]
    layout.components[name] = Component(name, cell, status, x, y, orient)


def read_pin(layout, words):
    pin = Pin(words[1], "", "", "SIGNAL", [])
    for k, word in enumerate(words):
        if word == "NET":
            pin.net = words[k + 1]
        elif word == "DIRECTION":
            pin.direction = words[k + 1]
        elif word == "USE":
            pin.use = words[k + 1]
        elif word == "LAYER":
            pin.layers.append(words[k + 1])
        elif word in ("PLACED", "FIXED") and words[k + 1] == "(":
            pin.x, pin.y = int(words[k + 2]) / layout.units, int(words[k + 3]) / layout.units
    layout.pins[pin.name] = pin


ROUTE_WORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def read_net(layout, words, nets, net_layers):
    name = words[1]
    connections = []
    layers = set()
    k = 2
    while k < len(words):
        word = words[k]
        if word == "(" and k + 3 < len(words) and words[k + 3] == ")" and not re.fullmatch(r"-?\d+|\*", words[k + 1]):
            connections.append((words[k + 1], words[k + 2]))
            k += 4
            continue
        if word == "(" and words[k + 1] == "*":
            k += 4
            continue
        if word in ROUTE_WORDS and k + 1 < len(words):
            layers.add(words[k + 1])
        k += 1
    nets[name] = connections
    if layers:
        net_layers[name] = layers


# FLOORPLAN GEOMETRY

def macro_boxes(layout, masters):
    boxes = {}
    for component in layout.components.values():
        master = masters.get(component.cell)
        if master and master.kind.startswith("BLOCK") and component.x is not None:
            boxes[component.name] = (component.x, component.y, component.x + master.width,
                                     component.y + master.height)
    return boxes


def macro_rows(boxes):
    """Groups the macros into rows by their vertical overlap, north first."""
    rows = []
    for name, box in sorted(boxes.items(), key=lambda item: -item[1][3]):
        for row in rows:
            if box[1] < row["y1"] and box[3] > row["y0"]:
                row["macros"].append(name)
                row["y0"] = min(row["y0"], box[1])
                row["y1"] = max(row["y1"], box[3])
                break
        else:
            rows.append({"macros": [name], "y0": box[1], "y1": box[3]})
    for row in rows:
        row["macros"].sort(key=lambda name: boxes[name][0])
    return rows


def core_box(layout):
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + 3.78)


def regions(layout, masters):
    # Bands between the macro rows, each row's gaps between macros and the free ends of a row
    boxes = macro_boxes(layout, masters)
    rows = macro_rows(boxes)
    x0, y0, x1, y1 = core_box(layout)
    found = {}
    if len(rows) != 3:
        return found, rows, boxes
    a, b, c = rows
    found["street"] = (x0, b["y1"], x1, a["y0"])
    found["centre"] = (x0, c["y1"], x1, b["y0"])
    found["south"] = (x0, y0, x1, c["y0"])
    for label, row in (("row A", a), ("row B", b), ("row C", c)):
        row["gaps"] = []
        edges = [x0] + [v for name in row["macros"] for v in (boxes[name][0], boxes[name][2])] + [x1]
        for k in range(0, len(edges), 2):
            low, high = edges[k], edges[k + 1]
            if high - low < 20.0:
                continue
            inner = 0 < k < len(edges) - 2
            kind = "gap" if inner else "end"
            row["gaps"].append((kind, low, high))
            found[f"{label} {kind} {'west' if k == 0 else 'east' if not inner else int(low)}"] = \
                (low, row["y0"], high, row["y1"])
    return found, rows, boxes


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
