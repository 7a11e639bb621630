#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed registers in the patched netlist, as a patch for the routed database.

Each changed register's data input is traced back through combinational cells to registers, clock gates, SRAMs and
ports. The cone's cells are copied under new names; its leaves are the nets that those sources drive in the
database. New registers take the names of the patched netlist, so that equivalence pairs them with the RTL.

Where the patch feeds existing logic from a new register in place of an old one (--moved OLD=NEW), the layout's
netlist decides which loads move: a load of OLD whose endpoints all lie among NEW's endpoints in the patched netlist,
and none among OLD's, moves to NEW; a load that reaches only other endpoints stays.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[lh]|sg13g2_s?lgcp|RM_)")
TRANSPARENT = re.compile(r"^sg13g2_(buf_|dlygate)")


def fail(message):
    print(f"FAIL eco cones: {message}")
    sys.exit(1)


# NETLIST
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            if net.strip().startswith("{"):
                bits = [part for part in net.strip()[1:-1].split(",")]
                for index, part in enumerate(bits):
                    if part.strip():
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(part)
            elif net.strip():
                connections[pin] = net_name(net)
        cells[net_name(name)] = (master, connections)
    return ports, cells


def base_name(instance):
    return instance.split("$")[0]


def layout_name(name):
    """Brackets in a flattened name are escaped in the layout, as in the release's own names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def output_nets(master, pins, directions):
    return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]


LOADS = {}


def loads_of(net, cells, directions):
    if id(cells) not in LOADS:
        loads = {}
        for name, (master, pins) in cells.items():
            for pin, pin_net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    loads.setdefault(pin_net, []).append((name, pin))
        LOADS[id(cells)] = loads
    return LOADS[id(cells)].get(net, [])


def signal_loads(net, cells, directions):
    """Loads of a net, seen through buffers and delay cells."""
    found = []
    for cell, pin in loads_of(net, cells, directions):
        master, pins = cells[cell]
        if TRANSPARENT.match(master):
            for output in output_nets(master, pins, directions):
                found += signal_loads(output, cells, directions)
        else:
            found.append((cell, pin))
    return found


def endpoints(net, ports, cells, directions):
    """Register, clock gate, SRAM and output port pins that a net reaches through combinational cells."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            found.add(net)
        for cell, pin in loads_of(net, cells, directions):
            master, pins = cells[cell]
            if SEQUENTIAL.match(master):
                found.add(f"{base_name(cell)}/{pin}")
            else:
                stack += output_nets(master, pins, directions)
    return found


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="patched netlist")
    parser.add_argument("release", help="release netlist of the same synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[], help="register that exists in both netlists")
    parser.add_argument("--moved", action="append", default=[], help="OLD=NEW: registers whose loads move")
    parser.add_argument("--layout", help="netlist of the routed database, needed with --moved")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the copied cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.moved and not args.layout:
        fail("--moved needs --layout")

    directions = read_lef_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    _, release_cells = read_netlist(args.release)
    release_registers = {base_name(name) for name, (master, _) in release_cells.items() if SEQUENTIAL.match(master)}

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"no LEF for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    by_base = {}
    for name in registers:
        by_base.setdefault(base_name(name), []).append(name)
    new_registers = sorted(name for name in registers if base_name(name) not in release_registers
                           and not cells[name][0].startswith("RM_"))
    changed = []
    for wanted in args.changed:
        found = by_base.get(wanted, [])
        if len(found) != 1:
            fail(f"register {wanted} matches {len(found)} cells of the patched netlist")
        changed.append(found[0])
    targets = new_registers + changed

    # Cone of each register, and the union that the patch copies
    cone_of = {}
    leaves = {}
    for register in targets:
        master, pins = cells[register]
        if "D" not in pins:
            fail(f"{register} has no data input")
        seen = []
        stack = [pins["D"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in drivers:
                driver, pin = drivers[net]
                if driver in registers:
                    leaves[net] = ("pin", driver, pin)
                    continue
                seen.append(driver)
                for input_pin, input_net in cells[driver][1].items():
                    if directions[cells[driver][0]].get(input_pin) == "INPUT":
                        stack.append(input_net)
            elif ports.get(net) == "input":
                leaves[net] = ("port", net)
            else:
                fail(f"net {net} in the cone of {register} has no driver")
        cone_of[register] = sorted(set(seen))
    union = sorted({cell for cone in cone_of.values() for cell in cone})

    # Each new register's reset comes from an existing register on the same reset net.
    reset_source = {}
    for register in new_registers:
        reset_net = cells[register][1].get("RESET_B")
        sharing = sorted(name for name in registers if name not in new_registers and SEQUENTIAL.match(cells[name][0])
                         and cells[name][1].get("RESET_B") == reset_net and base_name(name).startswith("u_regs."))
        if not sharing:
            fail(f"no existing register of the register file shares the reset of {register}")
        reset_source[register] = sharing[0]

    # MOVED LOADS
    moved = []
    kept = []
    if args.moved:
        layout_ports, layout_cells = read_netlist(args.layout)
        for name, (master, _) in layout_cells.items():
            if master not in directions:
                fail(f"no LEF for {master}")
        for pair in args.moved:
            old, _, new = pair.partition("=")
            old_cells = by_base.get(old, [])
            new_cells = by_base.get(new, [])
            if len(old_cells) != 1 or len(new_cells) != 1 or new_cells[0] not in new_registers:
                fail(f"{pair}: the patched netlist must hold {old} and the new register {new} once each")
            old_reach = endpoints(cells[old_cells[0]][1]["Q"], ports, cells, directions)
            new_reach = endpoints(cells[new_cells[0]][1]["Q"], ports, cells, directions)
            found = [name for name in layout_cells if base_name(name) == old and SEQUENTIAL.match(layout_cells[name][0])]
            if len(found) != 1:
                fail(f"register {old} matches {len(found)} cells of the layout")
            for cell, pin in signal_loads(layout_cells[found[0]][1]["Q"], layout_cells, directions):
                master, pins = layout_cells[cell]
                if SEQUENTIAL.match(master):
                    reach = {f"{base_name(cell)}/{pin}"}
                else:
                    reach = set()
                    for output in output_nets(master, pins, directions):
                        reach |= endpoints(output, layout_ports, layout_cells, directions)
                if reach and reach <= new_reach and not reach & old_reach:
                    moved.append((cell, pin, new_cells[0], sorted(reach)))
                elif not reach & new_reach:
                    kept.append((cell, pin, old, sorted(reach)))
                else:
                    fail(f"load {cell}/{pin} of {old} reaches {sorted(reach)}, which mixes {old}'s and {new}'s endpoints")
            if not any(entry[2] == new_cells[0] for entry in moved):
                fail(f"no load of {old} in the layout reaches only {new}'s endpoints")

    # PATCH
    def new_net(net):
        if net in drivers and drivers[net][0] in new_registers:
            return layout_name(net)
        return args.prefix + net.strip("_").replace(".", "_")

    def spec(net):
        if net in leaves:
            kind = leaves[net]
            if kind[0] == "pin" and kind[1] in new_registers:
                return f"{{new {{{new_net(net)}}}}}"
            if kind[0] == "pin":
                return f"{{pin {{{kind[1]}}} {kind[2]}}}"
            return f"{{port {{{kind[1]}}}}}"
        return f"{{new {{{new_net(net)}}}}}"

    lines = ["# generated by scripts/eco_cones.py from the patched netlist; make eco writes it anew"]
    lines.append("set eco_cells {")
    for cell in union:
        lines.append(f"  {{{args.prefix + cell.strip('_').replace('.', '_')} {cells[cell][0]}}}")
    lines.append("}")
    lines.append("set eco_cell_pins {")
    for cell in union:
        master, pins = cells[cell]
        for pin, net in sorted(pins.items()):
            lines.append(f"  {{{args.prefix + cell.strip('_').replace('.', '_')} {pin} {spec(net)}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    for register in new_registers:
        master, pins = cells[register]
        lines.append(f"  {{{{{layout_name(register)}}} {master} {spec(pins['D'])} {{new {{{new_net(pins['Q'])}}}}} "
                     f"{{{reset_source[register]}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for register in changed:
        lines.append(f"  {{{{{register}}} {spec(cells[register][1]['D'])}}}")
    lines.append("}")
    if args.moved:
        lines.append(f"set eco_prefix {args.prefix}")
        lines.append("set eco_moved_loads {")
        for cell, pin, register, _ in moved:
            lines.append(f"  {{{{{layout_name(cell)}}} {pin} {{new {{{new_net(cells[register][1]['Q'])}}}}}}}")
        lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"patched netlist: {len(registers)} sequential cells, {len(new_registers)} new registers\n")
        report.write(f"{'register':48} {'cone cells':>10}\n")
        for register in targets:
            report.write(f"{base_name(register):48} {len(cone_of[register]):>10}\n")
        masters = {}
        for cell in union:
            masters[cells[cell][0]] = masters.get(cells[cell][0], 0) + 1
        report.write(f"cone cells, each counted once: {len(union)}\n")
        report.write(f"cells of the patch: {len(union) + len(new_registers)} "
                     f"({len(union)} cone cells and {len(new_registers)} registers)\n")
        report.write(f"leaves: {sum(1 for kind in leaves.values() if kind[0] == 'pin')} register, clock gate or SRAM "
                     f"outputs, {sum(1 for kind in leaves.values() if kind[0] == 'port')} ports\n")
        for master in sorted(masters):
            report.write(f"  {master:24} {masters[master]:>5}\n")
        if args.moved:
            report.write(f"loads moved to a new register: {len(moved)}, loads kept: {len(kept)}\n")
            for cell, pin, register, reach in moved:
                report.write(f"  moved {cell}/{pin} to {base_name(register)}, reaching {' '.join(reach)}\n")
            for cell, pin, register, reach in kept:
                report.write(f"  kept  {cell}/{pin} on {register}, reaching {' '.join(reach)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
