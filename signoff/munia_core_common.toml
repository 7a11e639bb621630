# PAD LIBRARIES
# The bench tests the core where it stands, inside the chip's pad ring, so the pad cells need their Liberty here too.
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
# by the output pad's delay where they don't (spi_miso). Inputs come from pads and outputs drive pad pins. They count
# from the clock at its port, as the chip's do, so that the core holds its input data behind its own clock tree.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
against = "pin"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "afe_*"
modes = ["func", "bist"]
against = "pin"
input_ns = [-0.25, 4.75]
both_edges = true

[[timing.port]]
name = "fr_*"
modes = ["func", "bist"]
against = "pin"
input_ns = [-0.25, 18.25]

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
against = "pin"
input_ns = [-0.25, 50.25]
output_ns = [0.0, 55.0]

[[timing.port]]
name = "dd_data*"
output_ns = [0.0, 12.25]

# The tester's quarter period holds for scan_in in every mode, as the scan flops' data pins are always timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
against = "pin"
input_ns = [0.0, 1.785]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe.u_fifo.wr_gray_q", "u_afe.u_fifo.rd_gray_q", "u_fr.u_fifo.wr_gray_q", "u_fr.u_fifo.rd_gray_q", "u_afe.error_toggle_q", "u_spi.request_toggle_q", "u_spi.ack_toggle_q"]
reason = "Gray-coded FIFO pointers, the framing-error toggle and the SPI request and acknowledge toggles, each bit through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_afe.u_fifo.storage_q", "u_fr.u_fifo.storage_q"]
reason = "FIFO words, read at the read pointer only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_spi.command_q", "u_spi.shift_q"]
reason = "the SPI command and data words, held until the next frame and taken by the register file on the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_spi.read_data_q"]
reason = "register read data, held from two core cycles after the request and loaded by the frame eight spi_sclk edges later when the acknowledge toggle through u_ack_sync equals the request toggle; with clk running that is only once the acknowledge has come back, and with clk stopped a later frame can load the word of an earlier read, which cannot change while clk is stopped; the assertion read_data_stable in spi_slave checks that the word is steady while it is loaded"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.command_q", "u_spi.shift_q", "u_spi.count_q", "u_spi.miso_q", "u_spi.request_toggle_q"]
modes = ["func", "bist"]
reason = "spi_sclk runs only inside a frame, and no frame starts until the chip reset has ended, so the release of rst_n meets no spi_sclk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "eng_clear_q"]
modes = ["func", "bist"]
reason = "the chip reset, and the engine reset for the input FIFOs' write sides, reach each domain through its reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the four chains from scan_in to scan_out; the RTL drives scan_out low"
