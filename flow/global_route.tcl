source flow/settings.tcl
read_db $results/7_cts.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports
file mkdir $reports

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing
stage_reports 8_global_route_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -global_routing
report_design_area
stage_reports 8_global_route

write_guides $results/8_global_route.guide
write_db $results/8_global_route.odb
write_def $results/8_global_route.def
