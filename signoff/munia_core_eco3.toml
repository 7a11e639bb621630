include = ["signoff/munia_core.limits.toml", "signoff/munia_core_common.toml"]
design = "designs/munia_core_eco3.json"
patience = 3

# ECO 3 on ECO 2's routed core: the RTL with ECO 3's patch, its synthesis, and ECO 2's layout with four registers
# that hold FFE_REF through the reset sweep, their cones, and the sweep comparator's four inputs moved onto them.
[files]
synth = "build/eco3/core/synth/munia_core.v"
def = "build/eco3/core/pnr/final.def"
gds = "build/eco3/core/pnr/final.gds"

# FROZEN AGAINST ECO 2
# Ports, pins, outline and every placed cell stay as ECO 2 has them. Metal1 to Metal5 carry the rerouted nets, so of
# the layers only TopMetal1 and TopVia1, which carry supply alone in the core, are held; fill and decap are not
# compared.
[frozen]
start = "build/eco2/core/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]

# The patch's cells counted from the patched netlist (scripts/eco_cones.py: 12 cone cells and 4 registers), with the
# one buffer that repair put on the register file's reset net, whose fanout the new registers took over the limit.
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
