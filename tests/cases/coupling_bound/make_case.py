import sys
from pathlib import Path

# Four nets on Metal3 tracks 0.42 um apart, a VSS stripe between d and b, and two Metal2 risers 0.76 um apart.
# Seen from b, wire a stands behind c; the stripe hides d from b.
WIRES = {
    "a": [("Metal3", (5000, 11680), (35000, 11680)), ("Metal2", (35000, 11680), (35000, 20000))],
    "b": [("Metal3", (5000, 10840), (35000, 10840))],
    "c": [("Metal3", (15000, 11260), (25000, 11260))],
    "d": [("Metal3", (5000, 10000), (35960, 10000)), ("Metal2", (35960, 10000), (35960, 20000))],
}
VIAS = {"a": (35000, 11680), "d": (35960, 10000)}
CELLS = {"a": ("u1", "u2"), "b": ("u3", "u4"), "c": ("u5", "u6"), "d": ("u7", "u8")}
PLACES = {"u1": (1000, 11340), "u2": (37000, 18900), "u3": (1000, 7560), "u4": (37000, 7560),
          "u5": (10000, 11340), "u6": (28000, 11340), "u7": (1000, 3780), "u8": (37000, 22680)}

# Ground capacitance in pF of driver pin, wire nodes and load pin; c's ground lies below its added coupling.
GROUND = {"a": (0.0004, 0.0018, 0.0015, 0.0008), "b": (0.0004, 0.0016, 0.0014, 0.0004), "c": (2e-05, 4e-05, 0),
          "d": (0.0004, 0.0021, 0.0009, 0.0003)}
COUPLING = {"a": [(2, "c", 1, 0.0011)], "b": [(1, "c", 1, 0.0011)], "c": [(1, "a", 2, 0.0011), (1, "b", 1, 0.0011)]}
RESISTANCE = {"a": (2.1, 45.3, 18.2), "b": (2.1, 41.7, 2.4), "c": (9.8, 8.6), "d": (2.1, 43.8, 30.5)}


def def_text(after_via=False):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN coupling_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 25000 ) ;", f"COMPONENTS {len(PLACES)} ;"]
    lines += [f"    - {name} sg13g2_buf_1 + PLACED ( {x} {y} ) N ;" for name, (x, y) in PLACES.items()]
    lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VSS + USE GROUND",
              "      + ROUTED Metal3 200 + SHAPE STRIPE ( 0 10420 ) ( 40000 10420 ) ;", "END SPECIALNETS"]
    nets = ["a"] if after_via else list(WIRES)
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        driver, load = CELLS[net]
        lines.append(f"    - {net} ( {driver} X ) ( {load} A ) + USE SIGNAL")
        if after_via:
            lines.append("      + ROUTED Metal3 ( 5000 11680 ) ( 35000 * ) Via2_YX ( * 20000 ) ;")
            continue
        for index, (layer, (x0, y0), (x1, y1)) in enumerate(WIRES[net]):
            start = "+ ROUTED" if index == 0 else "NEW"
            second = f"( {x1} * )" if y0 == y1 else f"( * {y1} )"
            lines.append(f"      {start} {layer} ( {x0} {y0} ) {second}")
        if net in VIAS:
            x, y = VIAS[net]
            lines.append(f"      NEW Metal2 ( {x} {y} ) Via2_YX")
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def spef_text(unparsed=False):
    ids = {name: index + 1 for index, name in enumerate(list(WIRES) + list(PLACES))}
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "coupling_case"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{index} {name}" for name, index in ids.items()]
    for net in (["a"] if unparsed else WIRES):
        driver, load = CELLS[net]
        grounds = GROUND[net]
        nodes = [f"*{ids[driver]}:X"] + [f"*{ids[net]}:{k}" for k in range(1, len(grounds) - 1)] + [f"*{ids[load]}:A"]
        couplings = COUPLING.get(net, [])
        total = sum(grounds) + sum(value for *_, value in couplings)
        lines += ["", f"*D_NET *{ids[net]} {total:.6g}", "*CONN", f"*I {nodes[0]} O *D sg13g2_buf_1",
                  f"*I {nodes[-1]} I *D sg13g2_buf_1", "*CAP"]
        lines += [f"{k + 1} {node} {value:.6g}" for k, (node, value) in enumerate(zip(nodes, grounds))]
        for k, (node, other, other_node, value) in enumerate(couplings):
            text = "0.001:0.0011:0.0012" if unparsed else f"{value:.6g}"
            lines.append(f"{len(nodes) + k + 1} *{ids[net]}:{node} *{ids[other]}:{other_node} {text}")
        lines.append("*RES")
        lines += [f"{k + 1} {nodes[k]} {nodes[k + 1]} {value}" for k, value in enumerate(RESISTANCE[net])]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.def").write_text(def_text())
    (folder / "case.spef").write_text(spef_text())
    (folder / "after_via.def").write_text(def_text(after_via=True))
    (folder / "unparsed_cap.spef").write_text(spef_text(unparsed=True))


if __name__ == "__main__":
    main()
