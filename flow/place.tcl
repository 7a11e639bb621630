source flow/settings.tcl
read_db $results/5_scan_stitch.odb
source flow/load_timing.tcl

set reports $results/reports
file mkdir $reports

# TIMING-DRIVEN PLACEMENT
# It goes on from the first placement, so the stitched chains keep their order along the die.
global_placement -timing_driven -incremental -density $place_density

# REPAIR
# The scan enable reaches every register and gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# SUPPLIES
# Repair adds cells after the grid, so every supply pin is joined again and then counted.
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "place: [llength $open_supplies] supply pins on no net, first [lindex $open_supplies 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/6_place_wns.rpt
report_tns >> $reports/6_place_wns.rpt
report_worst_slack -min >> $reports/6_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_drv.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/6_place_check_setup.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v
