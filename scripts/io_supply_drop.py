import argparse
import os
import re
import sys

from def_reader import statements

PAD_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")
TECH_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
IO_VOLTS = 3.3
LIMIT_PCT = 3.0

# OUTPUT TOGGLE RATES
# Full charge cycles per second at the worst data pattern: dd_clk is clk / 4, dd_data changes once per dd_clk cycle,
# spi_miso once per SPI clock, scan_out once per scan clock. Other outputs are static flags.
MODES = {
    "func": {"dd_clk": 35.0e6, "dd_data": 17.5e6, "spi_miso": 5.0e6},
    "shift": {"dd_clk": 6.25e6, "dd_data": 3.125e6, "scan_out": 12.5e6},
}
SUPPLIES = {"iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}


def read_sheet_resistance(path):
    ohms = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not words[-1] == ";":
                layer = words[1]
            elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
                ohms[layer] = float(words[2])
    return ohms


# The ring's rails run along each pad's width (LEF x), so a rectangle's height is its rail width.
def read_rails(path, ohms):
    masters = {}
    master = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "siemens_um": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin in SUPPLIES and layer in ohms:
                width = float(words[4]) - float(words[2])
                rails = masters[master]["siemens_um"]
                rails[pin] = rails.get(pin, 0.0) + width / ohms[layer]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_ring(path, masters):
    units = 1000
    die = None
    cells = []
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) / units, int(words[7]) / units)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END" and section:
                break
            elif section and words[0] == "-" and words[2] in masters and masters[words[2]]["size"]:
                k = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y, orient = int(words[k + 2]) / units, int(words[k + 3]) / units, words[k + 5]
                width, height = masters[words[2]]["size"]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                cells.append((words[1], words[2], x + width / 2, y + height / 2))
    return die, cells


# Position along the ring, counter-clockwise from the south-west corner.
def ring_position(die, x, y):
    width, height = die
    edges = [(y, x), (width - x, width + y), (height - y, width + height + (width - x)),
             (x, 2 * width + height + (height - y))]
    return min(edges)[1]


def output_currents(cells, load_pf, rates):
    currents = {}
    for name, master, _, _ in cells:
        port = re.sub(r"^u_pad_", "", name)
        base = re.sub(r"\d+$", "", port)
        rate = rates.get(port, rates.get(base))
        if rate and "Out" in master:
            currents[name] = load_pf * 1e-12 * IO_VOLTS * rate
    return currents


def gauss(matrix, vector):
    size = len(vector)
    rows = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            if factor:
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    result = [0.0] * size
    for row in reversed(range(size)):
        total = rows[row][size] - sum(rows[row][k] * result[k] for k in range(row + 1, size))
        result[row] = total / rows[row][row]
    return result


def solve(cells, die, conductance_um, supply_master, currents):
    nodes = sorted(cells, key=lambda cell: ring_position(die, cell[2], cell[3]))
    positions = [ring_position(die, cell[2], cell[3]) for cell in nodes]
    perimeter = 2 * (die[0] + die[1])
    count = len(nodes)
    matrix = [[0.0] * count for _ in range(count)]
    for k in range(count):
        following = (k + 1) % count
        length = (positions[following] - positions[k]) % perimeter
        siemens = conductance_um / max(length, 1e-3)
        matrix[k][k] += siemens
        matrix[following][following] += siemens
        matrix[k][following] -= siemens
        matrix[following][k] -= siemens
    feeds = {k for k, cell in enumerate(nodes) if cell[1] == supply_master}
    if not feeds:
        return None, None
    free = [k for k in range(count) if k not in feeds]
    drops = gauss([[matrix[i][j] for j in free] for i in free], [currents.get(nodes[i][0], 0.0) for i in free])
    worst = max(range(len(free)), key=lambda k: drops[k])
    return drops[worst], nodes[free[worst]][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the chip's layout")
    parser.add_argument("sdc", help="the chip's constraints, for the board load on the outputs")
    args = parser.parse_args()

    if not os.path.exists(args.def_file) or not os.path.exists(args.sdc):
        print(f"FAIL I/O supply drop: no {args.def_file if not os.path.exists(args.def_file) else args.sdc}")
        return 1
    with open(args.sdc) as handle:
        loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(loads) != 1:
        print(f"FAIL I/O supply drop: {len(loads)} 'set_load ... [all_outputs]' lines in {args.sdc}, one expected")
        return 1
    load_pf = float(loads[0])

    masters = read_rails(PAD_LEF, read_sheet_resistance(TECH_LEF))
    die, cells = read_ring(args.def_file, masters)
    pads = [cell for cell in cells if "IOPad" in cell[1]]
    if die is None or not pads:
        print(f"FAIL I/O supply drop: no pad ring in {args.def_file}")
        return 1

    failed = []
    worst_pct = 0.0
    for rail, supply_master in SUPPLIES.items():
        conductance_um = min(masters[cell[1]]["siemens_um"].get(rail, 0.0) for cell in pads)
        if conductance_um <= 0.0:
            failed.append(f"{rail}: a pad has no {rail} rail")
            continue
        for mode, rates in MODES.items():
            currents = output_currents(pads, load_pf, rates)
            drop, where = solve(cells, die, conductance_um, supply_master, currents)
            if drop is None:
                failed.append(f"{rail}: no {supply_master} in the ring")
                continue
            pct = 100.0 * drop / IO_VOLTS
            worst_pct = max(worst_pct, pct)
            print(f"{rail} {mode}: {1000 * sum(currents.values()):.2f} mA into {len(currents)} outputs at "
                  f"{load_pf:g} pF, worst drop {1000 * drop:.3f} mV ({pct:.4f}%) at {where}; rail "
                  f"{1.0 / conductance_um * 1000:.3f} mohm per um")
            if pct > LIMIT_PCT:
                failed.append(f"{rail} {mode} at {pct:.2f}% of {IO_VOLTS} V")

    print(f"FIGURE io_supply_drop_pct {worst_pct:.4f}")
    if failed:
        print(f"FAIL I/O supply drop: {'; '.join(failed)} (limit {LIMIT_PCT:g}%)")
        return 1
    print(f"PASS I/O supply drop: worst {worst_pct:.4f}% of {IO_VOLTS} V against {LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
