import argparse
import sys

from def_reader import core_box, default_lefs, read_def, read_lef

SPEC_PCT = 53.0
FILLERS = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of 53%% that pass, so that the figure rounds to 53")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    masters = read_lef(default_lefs())
    x0, y0, x1, y1 = core_box(layout)
    core = (x1 - x0) * (y1 - y0)
    cells = 0.0
    macros = 0.0
    unknown = set()
    for component in layout.components.values():
        master = masters.get(component.cell)
        if master is None:
            unknown.add(component.cell)
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif not component.cell.startswith(FILLERS):
            cells += area
    if unknown or core <= 0:
        print(f"FAIL core utilization: no LEF for {sorted(unknown)[:5]}" if unknown else "FAIL core utilization: no rows")
        return 1

    share = 100.0 * (cells + macros) / core
    print(f"core {x1 - x0:.1f} x {y1 - y0:.1f} um = {core:.0f} um2; standard cells {cells:.0f} um2 "
          f"(fill and decap left out), macros {macros:.0f} um2")
    print(f"FIGURE core_utilization_pct {share:.1f}")
    verdict = "PASS" if abs(share - SPEC_PCT) <= args.tolerance else "FAIL"
    print(f"{verdict} core utilization: {share:.1f}% against the specification's {SPEC_PCT:.0f}% "
          f"(within {args.tolerance:g} point)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
