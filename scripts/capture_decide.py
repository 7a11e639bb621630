import argparse
import itertools
import random
import re
import sys

from capture_map import ASSIGN, CONNECTION, INSTANCE, read_chains, read_drivers, source_of

# A next-state bit that the reference leaves unknown is compared after all if it is the same for every state of
# the registers off the chains (the SRAM capture registers) and of the macros' outputs. Each such bit's cone is
# evaluated over every value of its unknown inputs, which the cell functions of the Liberty file give.
UNKNOWN = 2
CONE_LIMIT = 20                                     # unknown inputs of a cone evaluated in full
WITNESS_WIDTH = 256

# The bench applies a pattern's inputs in this order, most significant bit first, and holds the other ports.
BENCH_INPUTS = (["spi_mosi", "spi_cs_n"] + [f"fr_sym[{bit}]" for bit in range(4, -1, -1)]
                + [f"fr_pair[{bit}]" for bit in (1, 0)] + ["fr_valid"]
                + [f"afe_data[{bit}]" for bit in range(3, -1, -1)] + ["afe_frame"])
HELD_PORTS = {"rst_n": 1, "test_mode": 1, "scan_en": 0, "clk": 0, "afe_clk": 0, "fr_clk": 0, "spi_sclk": 0,
              "scan_in[0]": 0, "scan_in[1]": 0, "scan_in[2]": 0, "scan_in[3]": 0,
              "1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
FLOP_PINS = {"CLK", "D", "RESET_B", "Q"}


def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    return functions


# Liberty's ! * + ^ become Python's ~ & | ^, which keep the same precedence, on 0/1 or on bit vectors.
def compile_function(expression):
    variables = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"v{variables.index(match.group(0))}", expression)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "mask", python)
    arguments = ", ".join(f"v{index}" for index in range(len(variables)))
    return variables, eval(f"lambda mask, {arguments}: ({python}) & mask")


# A gate's output is known only if the function is the same for every value of its unknown inputs.
def ternary_table(function, width):
    table = {}
    for values in itertools.product((0, 1, UNKNOWN), repeat=width):
        unknown = [index for index, value in enumerate(values) if value == UNKNOWN]
        results = set()
        for bits in range(1 << len(unknown)):
            trial = list(values)
            for place, index in enumerate(unknown):
                trial[index] = (bits >> place) & 1
            results.add(function(1, *trial))
        table[values] = results.pop() if len(results) == 1 else UNKNOWN
    return table


class Reference:
    def __init__(self, path, liberty):
        functions = read_functions(liberty)
        with open(path) as source:
            text = source.read()
        self.registers = {}
        gates = {}
        tables = {}
        for cell, name, body in INSTANCE.findall(text):
            name = name.lstrip("\\")
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            if cell not in functions:
                raise SystemExit(f"FAIL capture decide: {liberty} has no cell {cell}")
            outputs = functions[cell]
            if any(re.search(r"\bIQN?\b|\bint_\w+", expression) for expression in outputs.values()):
                self.registers[name] = (cell, pins)
                continue
            for pin, expression in outputs.items():
                if not pins.get(pin):
                    continue
                variables, function = compile_function(expression)
                key = (cell, pin)
                if key not in tables:
                    tables[key] = ternary_table(function, len(variables))
                gates[pins[pin]] = (tuple(pins[variable] for variable in variables), function, tables[key])
        for target, source in ASSIGN.findall(text):
            gates[target] = ((source,), lambda mask, value: value & mask, {(0,): 0, (1,): 1, (UNKNOWN,): UNKNOWN})
        self.drivers = read_drivers(path)[0]
        self.order = []
        placed = set()
        for net in gates:
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if ready:
                    if current not in placed:
                        placed.add(current)
                        self.order.append((current,) + gates[current])
                elif current in gates and current not in placed:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in gates[current][0] if input_net not in placed)
        self.gates = gates

    def ternary(self, values):
        for output, inputs, function, table in self.order:
            values[output] = table[tuple(values.get(net, UNKNOWN) for net in inputs)]
        return values

    def vectors(self, known, unknown_value, mask):
        values = {}
        for output, inputs, function, table in self.order:
            if known.get(output, UNKNOWN) != UNKNOWN:
                values[output] = mask if known[output] else 0
                continue
            arguments = []
            for net in inputs:
                if net in values:
                    arguments.append(values[net])
                elif known.get(net, UNKNOWN) != UNKNOWN:
                    arguments.append(mask if known[net] else 0)
                else:
                    arguments.append(unknown_value(net))
            values[output] = function(mask, *arguments)
        return values

    # The cone of an unknown net down to the unknown nets that no gate drives.
    def cone(self, net, known):
        inside = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in inside or current in leaves or known.get(current, UNKNOWN) != UNKNOWN:
                continue
            if current in self.gates:
                inside.add(current)
                stack.extend(self.gates[current][0])
            else:
                leaves.add(current)
        return inside, sorted(leaves)

    def exhaustive(self, net, known, inside, leaves):
        rows = 1 << len(leaves)
        mask = (1 << rows) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            column = 0
            for start in range(1 << index, rows, 1 << (index + 1)):
                column |= ((1 << (1 << index)) - 1) << start
            values[leaf] = column
        for output, inputs, function, table in self.order:
            if output in inside:
                arguments = [values[net] if net in values else (mask if known.get(net) else 0) for net in inputs]
                values[output] = function(mask, *arguments)
        return values[net], mask


def read_expected(path, chains):
    patterns = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "pattern":
                patterns.append((int(fields[2], 16), {}))
            else:
                chain, position = int(fields[0]), int(fields[1])
                patterns[-1][1][chains[chain][position - 1]] = (chain, position, fields[2], fields[3])
    return patterns


def decide(args):
    chains = read_chains(args.chains)
    if args.reverse_chain is not None:
        chains[args.reverse_chain].reverse()
    reference = Reference(args.reference, args.liberty)
    patterns = read_expected(args.expected, chains)
    chained = {name for order in chains for name in order}
    missing = sorted(chained - set(reference.registers))
    if missing:
        print(f"FAIL capture decide: {args.reference} has no register {missing[0]}")
        return 1

    # Only registers on clk's rising edge with a reset that stays high in test mode are decided.
    decidable = {}
    for name in chained:
        cell, pins = reference.registers[name]
        if set(pins) == FLOP_PINS and source_of(pins["CLK"], reference.drivers) == ("clk", 0):
            decidable[name] = pins

    generator = random.Random(1)
    mask = (1 << WITNESS_WIDTH) - 1
    counts = {"decided": 0, "depends": 0, "wide": 0, "other": 0}
    lines = []
    for index, (inputs, bits) in enumerate(patterns):
        ports = dict(HELD_PORTS)
        for place, port in enumerate(BENCH_INPUTS):
            ports[port] = (inputs >> (len(BENCH_INPUTS) - 1 - place)) & 1
        reset = reference.ternary(dict(ports))
        known = dict(ports)
        for name in chained:
            known[reference.registers[name][1]["Q"]] = int(bits[name][2])
        reference.ternary(known)

        # Vector 0 sets every unknown input to 0 and vector 1 to 1, since a compare of a whole word needs them.
        random_inputs = {}

        def witness_value(net):
            if net not in random_inputs:
                random_inputs[net] = (generator.getrandbits(WITNESS_WIDTH) | 2) & ~1 & mask
            return random_inputs[net]
        witness = reference.vectors(known, witness_value, mask)

        for name in sorted(chained):
            chain, position, state, expected = bits[name]
            pins = decidable.get(name)
            value = None if pins is None or reset.get(pins["RESET_B"]) != 1 else known[pins["D"]]
            if expected in "01":
                if value is not None and value != int(expected):
                    print(f"FAIL capture decide: pattern {index} {name}: the reference gives {expected}, "
                          f"the cell functions {'x' if value == UNKNOWN else value}")
                    return 1
                continue
            if value is None:
                counts["other"] += 1
                continue
            if value == UNKNOWN:
                vector = witness[pins["D"]]
                if vector not in (0, mask):
                    counts["depends"] += 1
                    continue
                inside, leaves = reference.cone(pins["D"], known)
                if len(leaves) > CONE_LIMIT:
                    counts["wide"] += 1
                    continue
                column, rows = reference.exhaustive(pins["D"], known, inside, leaves)
                if column not in (0, rows):
                    counts["depends"] += 1
                    continue
                value = int(column == rows)
            counts["decided"] += 1
            lines.append(f"{index} {chain} {position} {value} {name}")

    with open(args.decided, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    total = sum(counts.values())
    print(f"capture decide: {total} next-state bits unknown in the reference, {counts['decided']} the same for every "
          f"state off the chains, {counts['depends']} depend on it, {counts['wide']} with more than {CONE_LIMIT} "
          f"unknown inputs, {counts['other']} on other clocks or resets, in {args.decided}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Decides the scan capture reference's unknown next-state bits")
    parser.add_argument("chains", help="chain order from scan_chains.py")
    parser.add_argument("reference", help="netlist before scan")
    parser.add_argument("liberty", help="cell library with the cells' functions")
    parser.add_argument("expected", help="the reference's states and next states")
    parser.add_argument("decided", help="output: pattern, chain, position, value and register of each decided bit")
    parser.add_argument("--reverse-chain", type=int, help="reverse this chain's order, as in the map")
    return decide(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
