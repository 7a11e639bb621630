source flow/settings.tcl
read_db $results/12_eco.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports

# CHECKS
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/final_antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
set spef_stem $results/final
source flow/extract_corners.tcl
report_design_area
report_clock_skew > $reports/final_skew.rpt
stage_reports final
