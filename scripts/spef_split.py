"""Capacitance split of a SPEF file: ground and coupling capacitance summed over every net, in pF at the file's C_UNIT.

A coupling capacitor stands in both nets' sections; it is counted once per section, as each net's total counts it.
Usage: spef_split.py FILE [FILE ...]
"""
import re
import sys


def split(path):
    unit = None
    ground = coupling = total = 0.0
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                else:
                    raise SystemExit(f"spef split: {path}: unparsed line {line.strip()!r}")
    if unit is None or nets == 0:
        raise SystemExit(f"spef split: {path}: no C_UNIT or no net")
    return nets, ground * unit, coupling * unit, total * unit


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    print(f"{'file':60s} {'nets':>7s} {'ground pF':>10s} {'coupling pF':>12s} {'total pF':>9s} {'coupling %':>10s}")
    for path in sys.argv[1:]:
        nets, ground, coupling, total = split(path)
        print(f"{path:60s} {nets:7d} {ground:10.2f} {coupling:12.2f} {total:9.2f} {100 * coupling / total:10.1f}")


if __name__ == "__main__":
    main()
