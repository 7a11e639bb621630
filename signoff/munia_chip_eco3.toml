include = ["signoff/munia_chip.limits.toml", "signoff/munia_chip_common.toml"]
design = "designs/munia_chip_eco3.json"
patience = 3
cells = 43                         # the signal pads; the core partition counts its own cells

# ECO 3: the chip's sign-off with the ECO 3 core, as for ECO 1 and ECO 2. The chip keeps release 1.0's database with
# the ECO 3 core's GDS merged in and its views used for timing, so there is no [frozen] table or goal on cell changes
# here; the frozen comparison against ECO 2 and the goals stand in signoff/munia_core_eco3.toml. make eco3-unchanged
# shows that the chip's DEF and netlist equal release 1.0's, byte for byte.
[vars]
core_views = "build/eco3/core/views"
core_layout = "build/eco3/core/pnr"
core_report = "build/signoff/munia_core_eco3/report.json"   # the ECO 3 core's whole run on that layout

[files]
synth = "build/chip/synth/munia_chip.v"
def = "build/eco3/chip/pnr/final.def"         # a copy of release 1.0's chip database
gds = "build/eco3/chip/pnr/final.gds"
