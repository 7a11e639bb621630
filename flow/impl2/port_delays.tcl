# DELAY CELLS AT THE INTERFACE INPUTS
# As release 1.0's eco stage (flow/eco.tcl) adds them, for the same reasons; that released stage can't share them
# without being redone. In shift and capture the test clock muxes move the framer and SPI flops onto clk, which the
# flow's constraints do not time, so each data input of the framer and SPI buses gets a delay cell of its own, and the
# reset input two ahead of its tree for removal in those modes.
foreach port [get_ports {fr_valid fr_pair[*] fr_sym[*] spi_mosi}] {
  set port_name [get_full_name $port]
  set port_net [[$block findBTerm $port_name] getNet]
  regsub -all {[\[\]]} $port_name _ stem
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name ${stem}hold -net_name ${stem}held
}
foreach stage {1 2} {
  set port_net [[$block findBTerm rst_n] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name rst_n_hold$stage \
    -net_name rst_n_held$stage
}

# BUFFERS AT THE OUTPUTS
# Every output port is driven by a buffer, as sign-off asks. Where the layout left a register or a gate driving one
# (dd_data[0] by its flop, with a scan input on the same net), a buffer goes in after the driver.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[\[\]]} [$bterm getName] _ stem
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_2 -buffer_name ${stem}port -net_name ${stem}driven
  puts "repair: output [$bterm getName] was driven by [[$driver getInst] getName], now by ${stem}port"
}
