source flow/settings.tcl
read_db $results/6_place.odb
source flow/load_timing.tcl

set reports $results/reports
file mkdir $reports

# GLOBAL ROUTE
# Congestion is allowed so that the map shows every overflow instead of stopping at the first. The router
# writes its report only where there is overflow, so an empty one stands for none.
close [open $reports/7_congestion.rpt w]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/7_congestion.rpt
write_guides $results/7_route_map.guide

estimate_parasitics -global_routing
report_worst_slack -max > $reports/7_route_map_wns.rpt
report_tns >> $reports/7_route_map_wns.rpt

write_db $results/7_route_map.odb
