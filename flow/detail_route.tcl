source flow/settings.tcl
read_db $results/9_antenna.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/10_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
stage_reports 10_route

write_db $results/10_route.odb
write_def $results/10_route.def
