include = ["signoff/munia_core.limits.toml", "signoff/munia_core_common.toml"]
design = "designs/munia_core_eco.json"
patience = 3

# Implementation 2: release 1.3's function, ECO 1's RTL and synthesis, laid out again in release 1.0's outline and
# pinout with every clock net shielded. A new layout, so there is no [frozen] table and no goal on cell changes.
[files]
synth = "build/eco/core/synth/munia_core.v"
def = "build/impl2/core/pnr/final.def"
gds = "build/impl2/core/pnr/final.gds"
