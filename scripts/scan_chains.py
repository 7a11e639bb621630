import argparse
import re
import sys
from collections import defaultdict

from def_reader import default_lefs, read_def, read_lef

REPEATERS = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
CHAINS = 4


def trace(layout, masters, index):
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    loads[net].append((owner, pin))
                continue
            master = masters.get(layout.components[owner].cell)
            if master is None or master.pins.get(pin, ["INPUT"])[0] != "OUTPUT":
                loads[net].append((owner, pin))

    def next_stops(net, inverted, seen):
        stops = []
        for owner, pin in loads.get(net, []):
            cell = "" if owner == "PIN" else layout.components[owner].cell
            if owner == "PIN" or pin == "SCD":
                stops.append((owner, pin, inverted))
            elif REPEATERS.match(cell) and owner not in seen:
                seen.add(owner)
                flip = cell.startswith("sg13g2_inv")
                output = pin_net.get((owner, "Y" if flip else "X"))
                if output:
                    stops += next_stops(output, inverted != flip, seen)
        return stops

    order = []
    inversions = 0
    net = pin_net.get(("PIN", f"scan_in[{index}]"))
    if net is None:
        return None, 0, f"scan_in[{index}] has no net"
    while True:
        stops = [stop for stop in next_stops(net, False, set()) if not order or stop[0] != order[-1]]
        if len(stops) != 1:
            return order, inversions, f"forks or stops after {len(order)} registers"
        owner, pin, inverted = stops[0]
        inversions += inverted
        if owner == "PIN":
            if pin != f"scan_out[{index}]":
                return order, inversions, f"ends on {pin}"
            return order, inversions, None
        if owner in order:
            return order, inversions, f"loops at {owner}"
        order.append(owner)
        net = pin_net.get((owner, "Q"))
        if net is None:
            return order, inversions, f"{owner} has no Q net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--order", help="file for the register order of every chain")
    parser.add_argument("--plusargs", help="file for the chain lengths as simulator plusargs")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    masters = read_lef(default_lefs())
    lengths = []
    problems = []
    orders = []
    for index in range(CHAINS):
        order, inversions, problem = trace(layout, masters, index)
        if problem:
            problems.append(f"chain {index} {problem}")
        if inversions % 2:
            problems.append(f"chain {index} inverts its data")
        orders.append(order or [])
        lengths.append(len(order or []))

    if args.order:
        with open(args.order, "w") as out:
            for index, order in enumerate(orders):
                out.write(f"chain {index} {len(order)}\n")
                for position, name in enumerate(order):
                    out.write(f"  {position + 1} {name}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index, length in enumerate(lengths):
                out.write(f"+chain_length{index}={length}\n")

    if problems:
        print(f"FAIL scan chain order: {'; '.join(problems)}")
        return 1
    print(f"scan chain order: {lengths} registers in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
