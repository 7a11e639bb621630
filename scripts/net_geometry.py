"""Routed metal of a DEF as rectangles, net by net, for the coupling checks (pair_coupling.py, coupling_bound.py).

Regular wiring: each path segment is a rectangle of the layer's width (the LEF's WIDTH; a net's non-default rule has
the same widths here), extended by half the width at both ends as DEF paths are; a RECT patch is the rectangle
given around its point. Special wiring (supply rails and stripes): each segment at its stated width, extended by half
the width. Vias and the cells' own metal are not read: the checks compare side-wall coupling between wires on one
layer, which is what the extraction rules' tables give.
"""
import re
from dataclasses import dataclass

from def_reader import statements

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


@dataclass
class Box:
    net: str
    layer: str
    x0: float
    y0: float
    x1: float
    y1: float
    special: bool = False


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in um, from the technology LEF."""
    widths = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "WIDTH" and layer in ROUTING_LAYERS and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    missing = [name for name in ROUTING_LAYERS if name not in widths]
    if missing:
        raise SystemExit(f"net geometry: {tech_lef} gives no WIDTH for {', '.join(missing)}")
    return widths


def _number(word):
    return re.fullmatch(r"-?\d+", word) is not None


def _route_boxes(name, words, start, units, widths, special, boxes):
    """Reads the wiring that starts at words[start] (ROUTED, FIXED, COVER or NEW) up to the next + or the end."""
    k = start
    layer = None
    width = None
    last = None
    after_via = False
    while k < len(words):
        word = words[k]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[k + 1]
            k += 2
            width = widths.get(layer)
            if special and k < len(words) and _number(words[k]):
                width = int(words[k]) / units
                k += 1
            last = None
            after_via = False
            continue
        if word == "+" and k + 1 < len(words) and words[k + 1] in ("SHAPE", "STYLE", "MASK"):
            k += 3
            continue
        if word == "+":
            return k
        if word == "TAPER":
            k += 1
            continue
        if word == "VIRTUAL":
            raise SystemExit(f"net geometry: net {name} has a virtual segment, which this reader does not follow")
        if word == "TAPERRULE" or word == "MASK":
            k += 2
            continue
        if word == "RECT" and last is not None:
            dx0, dy0, dx1, dy1 = (int(w) / units for w in words[k + 2:k + 6])
            if layer in widths:
                boxes.append(Box(name, layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, special))
            k += 7
            continue
        if word == "(":
            if after_via:
                raise SystemExit(f"net geometry: net {name} goes on after a via, which this reader does not follow")
            end = words.index(")", k)
            values = words[k + 1:end]
            if len(values) != 2:
                raise SystemExit(f"net geometry: net {name} has a point with an extension, which this reader does not follow")
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            point = (x, y)
            if last is not None and layer in widths and width is not None and point != last:
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                boxes.append(Box(name, layer, x0 - half, y0 - half, x1 + half, y1 + half, special))
            last = point
            k = end + 1
            continue
        # A via name after a point; the via itself is not read. A path that went on from it would be on the via's
        # other layer, which this reader does not follow, so it stops there.
        after_via = True
        k += 1
    return k


def read_wires(def_path, tech_lef, nets=None, special=True):
    """Rectangles of the routed nets (all, or those named in nets) and, with special, of the supply wiring."""
    widths = layer_widths(tech_lef)
    units = 1000
    boxes = []
    section = None
    with open(def_path) as handle:
        for words in statements(handle):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head in ("NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if head != "-" or (section == "SPECIALNETS" and not special):
                continue
            name = words[1]
            if section == "NETS" and nets is not None and name not in nets:
                continue
            k = 2
            while k < len(words):
                if words[k] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    k = _route_boxes(name, words, k, units, widths, section == "SPECIALNETS", boxes)
                else:
                    k += 1
    return boxes, widths
