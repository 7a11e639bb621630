source flow/settings.tcl
read_db $results/8_global_route.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports

# ANTENNAS ON GLOBAL ROUTES
# Diodes go in with a margin below the technology's ratios, since detailed routes come out longer than the guides.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion.rpt
check_antennas -report_file $reports/9_antenna.rpt
check_placement
puts "antenna: [llength $diodes] diodes"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -global_routing
stage_reports 9_antenna

write_guides $results/9_antenna.guide
write_db $results/9_antenna.odb
write_def $results/9_antenna.def
