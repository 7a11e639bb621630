# MODE
# TIMING_MODE is func, bist, shift or capture. The core is a hardened block here, so bist has the pins of func.
set mode func
if {[info exists ::env(TIMING_MODE)]} { set mode $::env(TIMING_MODE) }
if {$mode ni {func bist shift capture}} { error "munia_chip.sdc: unknown TIMING_MODE $mode" }
set test [expr {$mode in {shift capture}}]

# CORE CLOCK
set clk_period [expr {$test ? 40.0 : 7.142}]
create_clock -name clk -period $clk_period [get_ports clk]

# DECODED-DATA CLOCK
# The divider lies inside the core, so the divided clock is defined where it leaves the core.
create_generated_clock -name dd_clk_div -source [get_ports clk] -divide_by 4 [get_pins u_core/dd_clk]
# Forwarded copy on the output pad, against which dd_data is timed.
create_generated_clock -name dd_clk -source [get_pins u_core/dd_clk] -divide_by 1 [get_ports dd_clk]

# INTERFACE CLOCKS
if {!$test} {
    create_clock -name afe_clk -period 20.0 [get_ports afe_clk]
    create_clock -name fr_clk -period 40.0 [get_ports fr_clk]
    create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.214 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE CONSTANTS
# test_mode selects the test clock in the core's clock muxes and bypasses its reset synchronizers.
set_case_analysis $test [get_ports test_mode]
# scan_en is held by the tester: high only while shifting.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
if {$test} {
    # The core's clock muxes take clk in shift and capture, so the tester holds the interface clocks low there.
    set_case_analysis 0 [get_ports {afe_clk fr_clk spi_sclk}]
}

# BOARD
# Budgets at the pads count from the clock at its pad, where the board sees it. The pads' own delays and the core's
# tree then lie inside the budget, as the core's budgets count from its clock pins.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {!$test} {
    # AFE BUS
    set afe_inputs [get_ports {afe_frame afe_data[*]}]
    set_input_delay -clock afe_clk -max 4.5 $afe_inputs
    set_input_delay -clock afe_clk -min 0.0 $afe_inputs
    set_input_delay -clock afe_clk -clock_fall -add_delay -max 4.5 $afe_inputs
    set_input_delay -clock afe_clk -clock_fall -add_delay -min 0.0 $afe_inputs

    # FRAMER BUS
    set framer_inputs [get_ports {fr_valid fr_pair[*] fr_sym[*]}]
    set_input_delay -clock fr_clk -max 18.0 $framer_inputs
    set_input_delay -clock fr_clk -min 0.0 $framer_inputs

    # SPI
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max 50.0 $spi_inputs
    set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # SCAN INPUTS
    # The scan flops' data pins are timed in every mode, so scan_in keeps the tester's quarter period on clk.
    set_input_delay -clock clk -max [expr {0.25 * $clk_period}] [get_ports {scan_in[*]}]
    set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
    # A chain may begin in an interface clock's domain inside the core, where scan_en holds its first flop to its
    # functional input outside test mode. One core cycle bounds that crossing, as inside the core.
    set interface_clocks [get_clocks {afe_clk fr_clk spi_sclk}]
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_in[*]}] -to $interface_clocks
    # The flop that receives it is not loaded from scan_in outside test mode, so there is no hold relation.
    set_false_path -hold -from [get_ports {scan_in[*]}] -to $interface_clocks
} else {
    # TESTER
    # In shift and capture the tester drives and strobes every pin on clk, with a quarter period each way.
    set tester_inputs [get_ports {rst_n afe_frame afe_data[*] fr_valid fr_pair[*] fr_sym[*] spi_mosi spi_cs_n scan_in[*]}]
    set tester_outputs [get_ports {spi_miso irq led_sync[*] bist_done bist_fail scan_out[*]}]
    set_input_delay -clock clk -max [expr {0.25 * $clk_period}] $tester_inputs
    set_input_delay -clock clk -min 0.0 $tester_inputs
    set_output_delay -clock clk -max [expr {0.25 * $clk_period}] $tester_outputs
    set_output_delay -clock clk -min 0.0 $tester_outputs
}

# DECODED-DATA BUS
set_output_delay -clock dd_clk -max 12.0 [get_ports {dd_data[*]}]
set_output_delay -clock dd_clk -min 0.0 [get_ports {dd_data[*]}]
# The core launches dd_data on clk only in the cycle after the rising edge of dd_clk_div, so each bit has three core
# cycles to the next rising edge (setup) and one core cycle after it (hold). The serializer asserts that launch
# (dd_data_after_dd_clk_rise).
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_ports {dd_data[*]}]
# Hold is checked against the launch one core cycle after the capturing edge, as that assertion guarantees.
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_ports {dd_data[*]}]

# ASYNCHRONOUS PORTS
if {!$test} {
    set async_inputs [get_ports rst_n]
    set async_outputs [get_ports {irq led_sync[*] bist_done bist_fail scan_out[*]}]
    # rst_n reaches only the first stages of the core's reset synchronizers, so one core cycle bounds it.
    set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
    # Its assertion is asynchronous and its release is synchronized, so it has no hold relation to any clock.
    set_false_path -hold -from $async_inputs
    # Status levels that the board and the host read without a clock; two core cycles bound the pad and the board.
    set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -to $async_outputs
    # These levels have no hold relation to any clock outside.
    set_false_path -hold -to $async_outputs
}
