source flow/settings.tcl
read_db $results/11_fill.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports
set block [ord::get_db_block]

# EXTRACTED WIRES
# The repair works from the parasitics that the fill stage extracted from this very database.
foreach corner $repair_corners {
  read_spef -corner $corner $results/11_fill_$corner.spef
}
stage_reports 12_eco_before

# PINS OF EVERY NET
# Nets whose pins change or move lose their wires before the route, so that the router draws them anew.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# INTERFACE DATA INPUTS
# In shift and capture the test clock muxes move the AFE, framer and SPI flops onto clk, which this session does not
# time, and sign-off read up to 0.06 ns of hold missing there at the fast corner (spi_mosi, fr_sym). Each data input
# of the framer and SPI buses gets a delay cell of its own, since their budgets leave over 20 ns of setup. The AFE
# inputs keep hold without one and have under a nanosecond of setup to give.
foreach port [get_ports {fr_valid fr_pair[*] fr_sym[*] spi_mosi}] {
  set port_name [get_full_name $port]
  set port_net [[$block findBTerm $port_name] getNet]
  regsub -all {[\[\]]} $port_name _ stem
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name ${stem}hold -net_name ${stem}held
}

# RESET INPUT
# In shift and capture the bypass muxes take rst_n straight to every register's reset, against clk behind the test
# clock muxes, and sign-off read 0.53 ns of removal missing on the SPI registers at the slow corner (0.29 ns at the
# fast one). Two delay cells ahead of the reset tree add about 1.1 ns (0.5 ns fast). In operation rst_n reaches only
# the reset synchronizers, within one core cycle.
foreach stage {1 2} {
  set port_net [[$block findBTerm rst_n] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name rst_n_hold$stage \
    -net_name rst_n_held$stage
}

repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

set touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets changed"
global_route -end_incremental -congestion_report_file $reports/12_congestion.rpt

# ROUTE AND FILL AGAIN
detailed_route -output_drc $reports/12_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/12_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/12_eco_fill_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/12_eco.odb
write_def $results/12_eco.def

# TIMING ON EXTRACTED WIRES
set spef_stem $results/12_eco
source flow/extract_corners.tcl
report_design_area
stage_reports 12_eco
