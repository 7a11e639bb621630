import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with one pin of one instance moved to "
                                                 "another net, to plant a fault for a test")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="pattern of the instance name, as in the DEF or netlist")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", help="new connection, a net name or a constant such as 1'b1")
    parser.add_argument("--net-of", help="the net on the same pin of this instance")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.readlines()

    # Statement of each instance: first and last line
    statements = []
    k = 0
    while k < len(lines):
        match = INSTANCE.match(lines[k])
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            end = k
            while not lines[end].rstrip().endswith(");"):
                end += 1
            statements.append((plain(match.group(2)), k, end))
            k = end + 1
        else:
            k += 1

    # Brackets in names are literal, so only * and ? are wildcards.
    def find(pattern):
        wanted = re.compile(re.escape(plain(pattern)).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        found = [entry for entry in statements if wanted.match(entry[0])]
        if len(found) != 1:
            sys.exit(f"netlist fault: {pattern} matches {len(found)} instances")
        return found[0]

    connection = re.compile(r"\.%s\(([^()]*)\)" % re.escape(args.pin))

    def net_on(entry):
        text = "".join(lines[entry[1]:entry[2] + 1])
        match = connection.search(text)
        if not match:
            sys.exit(f"netlist fault: {entry[0]} has no pin {args.pin}")
        return match.group(1).strip()

    target = find(args.instance)
    if args.net_of:
        new_net = net_on(find(args.net_of))
    elif args.net:
        new_net = args.net
    else:
        sys.exit("netlist fault: give --net or --net-of")
    old_net = net_on(target)
    if new_net.startswith("\\"):
        new_net += " "

    text = "".join(lines[target[1]:target[2] + 1])
    lines[target[1]:target[2] + 1] = [connection.sub(lambda match: f".{args.pin}({new_net})", text, count=1)]
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"netlist fault: {target[0]} {args.pin} moved from {old_net} to {new_net}")


if __name__ == "__main__":
    main()
