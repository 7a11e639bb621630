include = "signoff/munia_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/chip/synth/munia_chip.v"
def = "build/chip/final.def"
gds = "build/chip/final.gds"

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
# The core is a hardened block here, so bist has the pins and constraints of func.
[[mode]]
name = "func"
sdc = ["constraints/munia_chip.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/munia_chip.sdc"]
vars = { TIMING_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/munia_chip.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/munia_chip.sdc"]
vars = { TIMING_MODE = "capture" }

# TESTER
# In shift and capture the tester drives and strobes every pin on clk, with a quarter of the 40 ns period each way.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester's quarter period holds for scan_in in every mode, as the scan flops' data pins are always timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.785]

# CORE PARTITION
[[macro]]
name = "munia_core"
lef = "build/core/views/munia_core.lef"
gds = "build/core/pnr/final.gds"
lib = { slow = "build/core/views/munia_core_slow.lib", typical = "build/core/views/munia_core_typ.lib", fast = "build/core/views/munia_core_fast.lib" }

# MEMORIES INSIDE THE CORE
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_dd_clk/pad", "u_pad_dd_data*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_led_sync*/pad", "u_pad_scan_out*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the board's 10 pF lies above the 16 mA pad's Liberty limit of 2.1 pF and 1.2 ns, while its delay tables reach 15 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the core's layout stitches the four chains from scan_in to scan_out; the RTL drives scan_out low"
