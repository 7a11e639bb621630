include = ["signoff/munia_chip.limits.toml", "signoff/munia_chip_common.toml"]
design = "designs/munia_chip_eco.json"
patience = 3
cells = 43                         # the signal pads; the core partition counts its own cells

# Implementation 2: the chip's sign-off with the implementation 2 core. The chip keeps release 1.0's database with the
# new core's GDS merged in and its views used for timing, so there is no [frozen] table or goal on cell changes here.
# make impl2-unchanged shows that the core's abstract equals release 1.0's but for the pins' antenna areas and that
# the chip's DEF and netlist equal release 1.0's byte for byte; the chip's database is only copied while the abstracts
# agree so.
[vars]
core_views = "build/impl2/core/views"
core_layout = "build/impl2/core/pnr"
core_report = "build/signoff/munia_core_v2/report.json"   # the implementation 2 core's whole run on that layout

[files]
synth = "build/chip/synth/munia_chip.v"
def = "build/impl2/chip/pnr/final.def"        # a copy of release 1.0's chip database
gds = "build/impl2/chip/pnr/final.gds"
