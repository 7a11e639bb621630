source /opt/signoff/sdc.tcl

# MODE
# TIMING_MODE is func, bist, shift or capture as in the specification, or flow: func with both the BIST and the
# functional paths timed and scan_en free, so that layout repairs shift paths too.
set mode func
if {[info exists ::env(TIMING_MODE)]} { set mode $::env(TIMING_MODE) }
if {$mode ni {func bist shift capture flow}} { error "munia_core.sdc: unknown TIMING_MODE $mode" }
set test [expr {$mode in {shift capture}}]

# CORE CLOCK
set clk_period [expr {$test ? 40.0 : 7.142}]
create_clock -name clk -period $clk_period [get_ports clk]

# DECODED-DATA CLOCK
# The divided clock starts at the clock buffer after the divide-by-4 register, because the tree builder fails on a
# clock defined at a register output.
create_generated_clock -name dd_clk_div -source [get_ports clk] -divide_by 4 [get_pins u_dd.u_div_buf.u_cell/X]
# Forwarded copy on the output port, against which dd_data is timed.
create_generated_clock -name dd_clk -source [get_pins u_dd.u_div_buf.u_cell/X] -divide_by 1 [get_ports dd_clk]

# INTERFACE CLOCKS
# In shift and capture the clock muxes select clk, so these three clocks reach no register there.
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
# test_mode selects the test clock in the three clock muxes and bypasses the reset synchronizers.
set_case_analysis $test [get_ports test_mode]
if {$mode ne "flow"} {
    # scan_en is held by the tester: high only while shifting.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
if {$mode in {func bist}} {
    # The BIST enable register selects the BIST pins of every macro. Each mode times one side only.
    set_case_analysis [expr {$mode eq "bist"}] [get_pins {u_bist.bist_en_q*/Q}]
}

# UNSELECTED MUX LEGS
if {!$test} {
    # The kit's mux has no condition on its data arcs, so case analysis on the select does not stop clk at the
    # unselected leg of a clock mux. Cut that leg outside test mode.
    set_disable_timing -from A1 -to X [get_cells {u_afe_clk_mux.u_cell u_fr_clk_mux.u_cell u_spi_clk_mux.u_cell}]
    # The reset bypass muxes pass rst_n straight to the flops only in test mode.
    set_disable_timing -from A1 -to X [get_cells {u_rst_clk.u_bypass.u_cell u_rst_afe.u_bypass.u_cell u_rst_fr.u_bypass.u_cell}]
}

# BOARD AND PADS
# The core's inputs come from input pads and its outputs drive output pads, so a drive-4 buffer and one pad pin with
# its wire stand for the outside. The board's 10 pF loads the pads at the chip level.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Port budgets at the core are the chip's, moved by 0.25 ns for unequal pad delays where clock and data take pads of
# the same kind, and by the output pad's delay where they don't (spi_miso).
# They count from the clock at its own port, as at the chip's pins, not from the mean arrival at the registers: the
# clock reaches the capture flops through the tree, so the core itself must hold the data behind it, and the chip's
# timing of the core's Liberty then finds no hold left to fix outside.
if {!$test} {
    # AFE BUS
    set afe_inputs [get_ports {afe_frame afe_data[*]}]
    set_input_delay -clock afe_clk -max 4.75 $afe_inputs
    set_input_delay -clock afe_clk -min -0.25 $afe_inputs
    set_input_delay -clock afe_clk -clock_fall -add_delay -max 4.75 $afe_inputs
    set_input_delay -clock afe_clk -clock_fall -add_delay -min -0.25 $afe_inputs

    # FRAMER BUS
    set framer_inputs [get_ports {fr_valid fr_pair[*] fr_sym[*]}]
    set_input_delay -clock fr_clk -max 18.25 $framer_inputs
    set_input_delay -clock fr_clk -min -0.25 $framer_inputs

    # SPI
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max 50.25 $spi_inputs
    set_input_delay -clock spi_sclk -min -0.25 $spi_inputs
    set_output_delay -clock spi_sclk -max 55.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # SCAN INPUTS
    # The scan flops' data pins are timed in every mode, so scan_in keeps the tester's quarter period on clk.
    set scan_inputs [get_ports {scan_in[*]}]
    if {$mode eq "flow"} { lappend scan_inputs {*}[get_ports scan_en] }
    set_input_delay -clock clk -max [expr {0.25 * $clk_period}] $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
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
# dd_data counts from the forwarded clock at its own port.
set_output_delay -clock dd_clk -max 12.25 [get_ports {dd_data[*]}]
set_output_delay -clock dd_clk -min 0.0 [get_ports {dd_data[*]}]
# The serializer launches dd_data on clk only in the cycle after the rising edge of dd_clk_div, so each bit has three
# core cycles to the next rising edge (setup) and one core cycle after it (hold). The serializer asserts that
# launch (dd_data_after_dd_clk_rise).
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_ports {dd_data[*]}]
# Hold is checked against the launch one core cycle after the capturing edge, as that assertion guarantees.
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_ports {dd_data[*]}]

# ASYNCHRONOUS PORTS
if {!$test} {
    set async_inputs [get_ports rst_n]
    set async_outputs [get_ports {irq led_sync[*] bist_done bist_fail scan_out[*]}]
    # rst_n reaches only the first stages of the reset synchronizers, so one core cycle bounds it.
    set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
    # Its assertion is asynchronous and its release is synchronized, so it has no hold relation to any clock.
    set_false_path -hold -from $async_inputs
    # Status levels that the board and the host read without a clock; two core cycles bound the pad and wire.
    set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -to $async_outputs
    # These levels have no hold relation to any clock outside.
    set_false_path -hold -to $async_outputs

    # CLOCK-DOMAIN CROSSINGS
    foreach domain {afe_clk fr_clk spi_sclk} {
        # Synchronizer inputs, Gray pointers and the FIFO words that they qualify arrive within one core cycle.
        set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $domain] -to [get_clocks clk]
        # The receiving synchronizer resolves any overlap, so there is no hold relation.
        set_false_path -hold -from [get_clocks $domain] -to [get_clocks clk]
        # Read pointers, the engine reset and register data going out arrive within one core cycle.
        set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks $domain]
        # The receiving synchronizer or handshake resolves any overlap, so there is no hold relation.
        set_false_path -hold -from [get_clocks clk] -to [get_clocks $domain]
    }
}
