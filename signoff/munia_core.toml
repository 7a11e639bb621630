include = "signoff/munia_core.limits.toml"
design = "designs/munia_core.json"
patience = 3

[files]
synth = "build/core/synth/munia_core.v"
def = "build/core/pnr/final.def"
gds = "build/core/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/munia_core.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/munia_core.sdc"]
vars = { TIMING_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/munia_core.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/munia_core.sdc"]
vars = { TIMING_MODE = "capture" }

# PORTS
# The core's budgets are the chip's moved by 0.25 ns for unequal pads where clock and data take pads of one kind, and
# by the output pad's delay where they don't (spi_miso). Inputs come from pads and outputs drive pad pins.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "afe_*"
modes = ["func", "bist"]
input_ns = [-0.25, 4.75]
both_edges = true

[[timing.port]]
name = "fr_*"
modes = ["func", "bist"]
input_ns = [-0.25, 18.25]

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [-0.25, 50.25]
output_ns = [0.0, 55.0]

[[timing.port]]
name = "dd_data*"
output_ns = [0.0, 12.25]

# MEMORIES
# u_engine/u_coef0..3, u_engine/u_hist, u_decoder/u_pmet
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# u_decoder/u_pdec, u_decoder/u_psub
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# u_erasure/u_erase
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the four chains from scan_in to scan_out; the RTL drives scan_out low"
