import argparse
import re
import sys
from collections import defaultdict

from def_reader import default_lefs, macro_boxes, macro_rows, core_box, read_def, read_lef, regions

# PLAN
UTILIZATION = (50.0, 58.0)          # placed cells and macros over the core, around the planned 53%
KEEPOUT_PIN_FACE = 8.0
KEEPOUT_OTHER = 4.0
STREET = (330.0, 400.0)
CENTRE = (200.0, 260.0)
SOUTH = (70.0, 140.0)                # gives up the rows that 53% takes, as it holds only the bus port registers
ROW_B_GAP = (100.0, 200.0)
ROW_C_GAP = (300.0, 600.0)
CHAINS = 4
CHAIN_SPREAD = 10
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
RING_GAP = 40.0
ROWS = (
    ("A", "N", ("u_coef0", "u_coef1", "u_coef2")),
    ("B", "FS", ("u_coef3", "u_hist", "u_pmet")),
    ("C", "FS", ("u_pdec", "u_psub", "u_erase")),
)
TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
REPEATERS = re.compile(r"sg13g2_(buf|dlygate|inv)")
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbpq?_\d")
CAPTURE_REACH = 50.0                # read data pin to its capture register, Manhattan


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_pad_order(path):
    sides = defaultdict(list)
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) >= 3 and words[0] in ("north", "south", "east", "west") and words[1].isdigit():
                sides[words[0]].append((int(words[1]), words[2]))
    return sides


def role_of(name):
    for _, _, roles in ROWS:
        for role in roles:
            if re.search(rf"(^|[./]){role}([./]|$)", name.replace("\\", "")):
                return role
    return None


def check_utilization(checks, layout, masters):
    x0, y0, x1, y1 = core_box(layout)
    area = 0.0
    for component in layout.components.values():
        master = masters.get(component.cell)
        if master is None:
            checks.report("cells", False, f"{component.name} is a {component.cell}, which no LEF has")
            return
        if not component.cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master.width * master.height
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    checks.report("utilization", UTILIZATION[0] <= share <= UTILIZATION[1],
                  f"{share:.1f}% of the {x1 - x0:.1f} x {y1 - y0:.1f} um core, planned 53% "
                  f"({UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f} accepted)")


def check_placed(checks, layout, masters):
    x0, y0, x1, y1 = core_box(layout)
    unplaced = [c.name for c in layout.components.values() if c.x is None]
    outside = []
    for component in layout.components.values():
        master = masters.get(component.cell)
        if component.x is None or master is None:
            continue
        if component.x < x0 - 1e-3 or component.y < y0 - 1e-3 or \
                component.x + master.width > x1 + 1e-3 or component.y + master.height > y1 + 1e-3:
            outside.append(component.name)
    checks.report("placed", not unplaced and not outside,
                  f"{len(layout.components)} instances, {len(unplaced)} unplaced, {len(outside)} outside the core"
                  + (f" (first {(unplaced + outside)[0]})" if unplaced or outside else ""))


def check_macros(checks, layout, masters, lanes):
    boxes = macro_boxes(layout, masters)
    expected = lanes + 5 + (1 if lanes > 4 else 0)
    two_port = sum(1 for name in boxes if layout.components[name].cell == TWO_PORT)
    checks.report("macro count", len(boxes) == expected and two_port == lanes + 2,
                  f"{len(boxes)} macros, {two_port} of them two-port; LANES = {lanes} needs {expected} "
                  f"and {lanes + 2}")
    if len(boxes) != 9:
        checks.report("macro rows", False, "the rows are planned for nine macros only")
        return boxes, []

    problems = []
    for name, box in boxes.items():
        component = layout.components[name]
        if component.status != "FIXED":
            problems.append(f"{name} is {component.status}")
        for value in (component.x, component.y):
            if abs(value * 200 - round(value * 200)) > 1e-6:
                problems.append(f"{name} is off the 5 nm grid")
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and \
                    box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
    checks.report("macros legal", not problems, "; ".join(problems) or "fixed, on grid, apart")

    rows = macro_rows(boxes)
    problems = []
    if len(rows) != 3:
        problems.append(f"{len(rows)} rows")
    else:
        for (label, orient, roles), row in zip(ROWS, rows):
            found = [role_of(name) for name in row["macros"]]
            if sorted(found, key=str) != sorted(roles):
                problems.append(f"row {label} holds {found}, planned {list(roles)}")
            for name in row["macros"]:
                if layout.components[name].orient != orient:
                    problems.append(f"{name} is {layout.components[name].orient}, planned {orient}")
            if len({round(boxes[name][1], 3) for name in row["macros"]}) != 1:
                problems.append(f"row {label} is not level")
        if role_of(rows[1]["macros"][1]) != "u_hist":
            problems.append("u_hist is not in the middle of row B")
        top = core_box(layout)[3]
        if top - rows[0]["y1"] > 3.78 + 1e-3:
            problems.append(f"row A is {top - rows[0]['y1']:.2f} um below the core's north edge")
    checks.report("macro rows", not problems, "; ".join(problems) or
                  "A (R0) u_coef0-2, B (MX) u_coef3 u_hist u_pmet, C (MX) u_pdec u_psub u_erase")
    return boxes, rows


def check_bands(checks, layout, masters):
    found, rows, _ = regions(layout, masters)
    if len(rows) != 3:
        return found
    problems = []
    for name, (low, high) in (("street", STREET), ("centre", CENTRE), ("south", SOUTH)):
        height = found[name][3] - found[name][1]
        if not low <= height <= high:
            problems.append(f"{name} {height:.1f} um, {low:.0f} to {high:.0f} planned")
    for label, (low, high) in (("B", ROW_B_GAP), ("C", ROW_C_GAP)):
        row = rows["ABC".index(label)]
        gaps = [g for g in row["gaps"] if g[0] == "gap"]
        if len(gaps) != 1 or not low <= gaps[0][2] - gaps[0][1] <= high:
            problems.append(f"row {label} has gaps {[round(g[2] - g[1], 1) for g in gaps]}, one of "
                            f"{low:.0f} to {high:.0f} um planned")
    gaps = [g for g in rows[0]["gaps"] if g[0] == "gap"]
    if gaps:
        problems.append(f"row A has gaps {[round(g[2] - g[1], 1) for g in gaps]}, which nothing crosses")
    heights = ", ".join(f"{n} {found[n][3] - found[n][1]:.1f} um" for n in ("street", "centre", "south"))
    checks.report("bands", not problems, "; ".join(problems) or heights)
    return found


def check_keepouts(checks, layout, masters, boxes):
    zones = []
    for name, (x0, y0, x1, y1) in boxes.items():
        pins_south = layout.components[name].orient == "N"
        zones.append((name, x0 - KEEPOUT_OTHER,
                      y0 - (KEEPOUT_PIN_FACE if pins_south else KEEPOUT_OTHER),
                      x1 + KEEPOUT_OTHER, y1 + (KEEPOUT_OTHER if pins_south else KEEPOUT_PIN_FACE)))
    inside = []
    for component in layout.components.values():
        master = masters.get(component.cell)
        if master is None or master.kind.startswith("BLOCK") or component.x is None:
            continue
        for name, x0, y0, x1, y1 in zones:
            if component.x < x1 and component.x + master.width > x0 and \
                    component.y < y1 and component.y + master.height > y0:
                inside.append(f"{component.name} at {name}")
                break
    checks.report("keep-outs", not inside,
                  f"{len(inside)} cells within {KEEPOUT_PIN_FACE:.0f} um of a pin face or "
                  f"{KEEPOUT_OTHER:.0f} um of another macro edge" + (f", first {inside[0]}" if inside else ""))


def check_pins(checks, layout, pad_order, bands):
    die = layout.die
    x0, _, x1, _ = core_box(layout)
    problems = []

    def edge(pin):
        distances = {"south": pin.y - die[1], "north": die[3] - pin.y, "west": pin.x - die[0],
                     "east": die[2] - pin.x}
        return min(distances, key=distances.get)

    south = pad_order.get("south", [])
    pitch = (x1 - x0 + 2 * RING_GAP) / max(len(south), 1)
    for site, signal in south:
        pin = layout.pins.get(signal)
        if pin is None:
            if not signal.startswith("IO"):
                problems.append(f"{signal} has no pin")
            continue
        centre = x0 - RING_GAP + (site - 0.5) * pitch
        if pin.x is None or edge(pin) != "south" or abs(pin.x - centre) > pitch / 2:
            problems.append(f"{signal} is not on the south edge under its pad (site {site})")
    supplies = {name for name, pin in layout.pins.items() if pin.use in ("POWER", "GROUND")}
    for side, target in (("west", "west"), ("east", "east")):
        for _, signal in pad_order.get(side, []):
            pin = layout.pins.get(signal)
            if pin is not None and signal not in supplies and (pin.x is None or edge(pin) != target):
                problems.append(f"{signal} is not on the {target} edge")
    street = bands.get("street")
    north = pad_order.get("north", [])
    for site, signal in north:
        pin = layout.pins.get(signal)
        if pin is None or signal in supplies:
            continue
        target = "west" if site <= len(north) / 2 else "east"
        if pin.x is None or edge(pin) != target or \
                (street and not street[1] <= pin.y <= street[3]):
            problems.append(f"{signal} (north site {site}) is not on the {target} edge beside the street")
    signals = [p for p in layout.pins.values() if p.use not in ("POWER", "GROUND")]
    listed = {signal for entries in pad_order.values() for _, signal in entries}
    for pin in signals:
        if pin.name not in listed:
            problems.append(f"{pin.name} has no pad in the pad-order table")
    checks.report("pin sides", not problems, "; ".join(problems[:8]) +
                  (f" and {len(problems) - 8} more" if len(problems) > 8 else "") or
                  f"{len(signals)} signal pins on their pads' sides, buses under their pads")


def check_layers(checks, layout):
    problems = []
    for pin in layout.pins.values():
        allowed = {"TopMetal1"} if pin.use in ("POWER", "GROUND") else PIN_LAYERS
        if not set(pin.layers) <= allowed or not pin.layers:
            problems.append(f"pin {pin.name} on {pin.layers}")
    for net, layers in layout.net_layers.items():
        extra = {layer for layer in layers if not layer.startswith("Via")} - SIGNAL_LAYERS
        if extra:
            problems.append(f"net {net} on {sorted(extra)}")
    for net, layers in layout.special_layers.items():
        extra = {layer for layer in layers if not layer.startswith(("Via", "TopVia1"))} - SUPPLY_LAYERS
        if extra:
            problems.append(f"supply {net} on {sorted(extra)}")
    checks.report("routing layers", not problems, "; ".join(problems[:6]) or
                  "signals and their pins on Metal1 to Metal5, supplies up to TopMetal1")


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    port = layout.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                component = layout.components.get(owner)
                master = masters.get(component.cell) if component else None
                direction = master.pins.get(pin, ["INPUT"])[0] if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def cell(self, owner):
        component = self.layout.components.get(owner)
        return component.cell if component else ""

    def is_scan(self, owner):
        master = self.masters.get(self.cell(owner))
        return master is not None and "SCD" in master.pins

    def scan_loads(self, net, inverted=False, seen=None):
        # SCD pins and ports reached from a net through buffers and inverters alone, with their parity
        seen = seen if seen is not None else set()
        found = []
        for owner, pin in self.loads.get(net, []):
            if (owner == "PIN" and pin.startswith("scan_out")) or pin == "SCD":
                found.append((owner, pin, inverted))
            elif REPEATERS.match(self.cell(owner)) and owner not in seen:
                seen.add(owner)
                flip = self.cell(owner).startswith("sg13g2_inv")
                output = self.pin_net.get((owner, "Y" if flip else "X"))
                if output:
                    found += self.scan_loads(output, inverted != flip, seen)
        return found

    def reaches_port(self, net, port):
        # Whether a net is fed from the port through buffers and inverter pairs
        inverted = False
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner == "PIN":
                return pin == port and not inverted
            if owner is None or not REPEATERS.match(self.cell(owner)):
                return False
            if self.cell(owner).startswith("sg13g2_inv"):
                inverted = not inverted
            net = self.pin_net.get((owner, "A"))
        return False

    def data_source(self, net):
        # Driver of a data net past buffers and inverters
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None or owner == "PIN" or not REPEATERS.match(self.cell(owner)):
                return owner, pin
            net = self.pin_net.get((owner, "A"))
        return None, None

    def source(self, net):
        # Driver of a net, past buffers and clock cells, as (instance or port, inverted)
        inverted = False
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return ("open", inverted)
            if owner == "PIN":
                return (pin, inverted)
            cell = self.cell(owner)
            master = self.masters.get(cell)
            if master and ("D" in master.pins or "SCD" in master.pins):
                return (owner, inverted)
            for name in ("CLK", "A", "A0", "A_N"):
                if (owner, name) in self.pin_net:
                    if cell.startswith("sg13g2_inv"):
                        inverted = not inverted
                    net = self.pin_net[(owner, name)]
                    break
            else:
                return (owner, inverted)
        return ("deep", inverted)


def check_scan(checks, layout, masters):
    netlist = Netlist(layout, masters)
    scan_cells = {name for name in layout.components if netlist.is_scan(name)}
    lengths = []
    problems = []
    on_chain = set()
    inverted_links = 0
    for index in range(CHAINS):
        net = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        inversions = 0
        while net is not None:
            loads = netlist.scan_loads(net)
            if chain:
                loads = [load for load in loads if load[0] == "PIN" or load[0] != chain[-1]]
            inversions += sum(1 for load in loads if load[2])
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} registers "
                                f"({[load[0] for load in loads][:3]})")
                break
            owner, pin, _ = loads[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on port {pin}")
                net = None
                break
            if owner in on_chain:
                problems.append(f"chain {index} loops at {owner}")
                break
            chain.append(owner)
            on_chain.add(owner)
            net = netlist.pin_net.get((owner, "Q"))
        lengths.append(len(chain))
        inverted_links += inversions
        falling = [netlist.source(netlist.pin_net.get((name, "CLK")))[1] for name in chain]
        if True in falling:
            last_falling = len(falling) - 1 - falling[::-1].index(True)
            if False in falling[:last_falling]:
                problems.append(f"chain {index} has falling-edge registers after rising-edge ones")
        if chain and net is None:
            last = chain[-1]
            domain = netlist.source(netlist.pin_net.get((last, "CLK")))
            data = netlist.data_source(netlist.pin_net.get((last, "D")))
            if data[0] == "PIN":
                foreign = not data[1].startswith("scan")
            elif data[0] is not None and (data[0], "CLK") in netlist.pin_net and \
                    not masters[netlist.cell(data[0])].kind.startswith("BLOCK"):
                foreign = netlist.source(netlist.pin_net.get((data[0], "CLK")))[0] != domain[0]
            else:
                foreign = False
            if foreign:
                problems.append(f"chain {index} ends on {last}, a synchronizer's first stage")
    macros_on = [name for name in on_chain if masters.get(layout.components[name].cell, None) and
                 masters[layout.components[name].cell].kind.startswith("BLOCK")]
    if macros_on:
        problems.append(f"chains pass through {macros_on}")
    off_chain = scan_cells - on_chain
    if off_chain:
        problems.append(f"{len(off_chain)} scan registers on no chain, first {sorted(off_chain)[0]}")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"lengths {lengths} differ by over {CHAIN_SPREAD}")
    if not any(lengths):
        problems.append("no chain is stitched")
    unenabled = [name for name in scan_cells
                 if not netlist.reaches_port(netlist.pin_net.get((name, "SCE")), "scan_en")]
    if unenabled:
        problems.append(f"{len(unenabled)} scan registers not enabled by scan_en, first {sorted(unenabled)[0]}")
    checks.report("scan chains", not problems, "; ".join(problems[:6]) or
                  f"{CHAINS} chains of {lengths} registers from scan_in to scan_out, enabled by scan_en, "
                  f"falling-edge registers first, {inverted_links} links inverted")


def check_capture(checks, layout, masters):
    netlist = Netlist(layout, masters)
    boxes = macro_boxes(layout, masters)
    problems = []
    captured = 0
    capture_registers = set()
    for name in boxes:
        component = layout.components[name]
        master = masters[component.cell]
        for pin, (direction, _) in master.pins.items():
            if direction != "OUTPUT" or "DOUT" not in pin:
                continue
            net = netlist.pin_net.get((name, pin))
            loads = netlist.loads.get(net, []) if net else []
            if not loads:
                continue
            owner, load_pin = loads[0]
            if len(loads) != 1 or load_pin != "D" or not PLAIN_FLOPS.match(netlist.cell(owner)):
                problems.append(f"{name}/{pin} drives {[f'{o}/{p}' for o, p in loads][:3]}")
                continue
            px, py = master.shapes[pin]
            if component.orient == "FS":
                py = master.height - py
            flop = layout.components[owner]
            size = masters[flop.cell]
            distance = abs(flop.x + size.width / 2 - component.x - px) + \
                abs(flop.y + size.height / 2 - component.y - py)
            if distance > CAPTURE_REACH:
                problems.append(f"{owner} is {distance:.0f} um from {name}/{pin}")
            capture_registers.add(owner)
            captured += 1
    checks.report("capture registers", not problems and captured > 0, "; ".join(problems[:5]) or
                  f"{captured} read data pins each drive one plain register within {CAPTURE_REACH:.0f} um")
    plain = [c.name for c in layout.components.values()
             if PLAIN_FLOPS.match(c.cell) and c.name not in capture_registers]
    checks.report("scan registers", not plain,
                  f"{len(plain)} plain flops besides the capture registers" + (f", first {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed core to its floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the RTL")
    parser.add_argument("--pad-order", default="doc/pad_order.rst")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's cells and SRAMs")
    args = parser.parse_args()

    masters = read_lef(args.lef or default_lefs())
    layout = read_def(args.def_file)
    pad_order = read_pad_order(args.pad_order)
    checks = Checks()
    if not layout.rows or not layout.components:
        checks.report("layout", False, f"{args.def_file} has no rows or no components")
    else:
        check_placed(checks, layout, masters)
        check_utilization(checks, layout, masters)
        boxes, _ = check_macros(checks, layout, masters, args.lanes)
        bands = check_bands(checks, layout, masters)
        check_keepouts(checks, layout, masters, boxes)
        check_pins(checks, layout, pad_order, bands)
        check_layers(checks, layout)
        check_capture(checks, layout, masters)
        check_scan(checks, layout, masters)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
