#!/usr/bin/env python3
"""Writes design.json (chip) and designs/munia_core.json (core) from the RTL folder and the bench settings, and
the same for ECO 1 and ECO 3 on their patched copies in build/eco/src and build/eco3/src."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIRST = ["rtl/munia_pkg.sv"]
LAST = ["rtl/munia_core.sv", "rtl/munia_chip.sv"]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
CLOCKS = [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "afe_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "fr_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0},
]


ECO_SOURCES = {"eco": "build/eco/src", "eco3": "build/eco3/src"}


def eco_path(source, path):
    return f"{source}/{path}" if path.split("/")[0] in ("rtl", "model", "tb") else path


def rtl_files():
    names = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*.sv"))
    middle = [n for n in names if n not in FIRST + LAST]
    return FIRST + middle + LAST


def main():
    bench = json.loads((ROOT / "tb" / "bench.json").read_text())
    files = rtl_files()
    chip = {
        "top": "munia_chip",
        "files": files,
        "inc": [],
        "clocks": CLOCKS,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/munia_model_pkg.sv",
        "macros": MACROS,
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/chip/ring.tcl", "sdc": ["constraints/munia_chip.sdc"]},
        "goal": {"figure": "bench_cycles_per_pair_symbol", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    core = dict(chip)
    core["top"] = "munia_core"
    core["files"] = [f for f in files if f != "rtl/munia_chip.sv"]
    core_bench = dict(bench)
    core_bench["files"] = ["rtl/munia_chip.sv"] + bench["files"]
    core_bench["instance"] = "dut.u_core"
    core["bench"] = core_bench
    chip["macros"] = MACROS + ["munia_core"]
    core["flow"] = {"config": "flow/settings.tcl", "sdc": ["constraints/munia_core.sdc"]}
    out = {"design.json": chip, "designs/munia_core.json": core}

    # ECO 1 and ECO 3: the same descriptions on the patched copies that make eco-src and eco3-src write
    for eco_name, source in ECO_SOURCES.items():
        patched = ROOT / source / "tb" / "bench.json"
        if not patched.exists():
            sys.exit(f"{patched.relative_to(ROOT)} is missing; run make {eco_name}-src first")
        eco_bench = json.loads(patched.read_text())
        for level, data in (("chip", chip), ("core", core)):
            eco = json.loads(json.dumps(data))
            eco["files"] = [eco_path(source, f) for f in eco["files"]]
            eco["model"] = eco_path(source, eco["model"])
            bench_files = [eco_path(source, f) for f in eco_bench["files"]]
            if "instance" in eco["bench"]:
                bench_files = [eco_path(source, "rtl/munia_chip.sv")] + bench_files
            eco["bench"] = dict(eco["bench"], files=bench_files, inc=[eco_path(source, f) for f in eco_bench["inc"]],
                                plusargs=eco_bench["plusargs"], seconds=eco_bench["seconds"])
            out[f"designs/munia_{level}_{eco_name}.json"] = eco
    for name, data in out.items():
        text = json.dumps(data, indent=2) + "\n"
        if "--check" in sys.argv:
            if (ROOT / name).read_text() != text:
                sys.exit(f"{name} is out of date; run scripts/design_json.py")
        else:
            (ROOT / name).write_text(text)


if __name__ == "__main__":
    main()
