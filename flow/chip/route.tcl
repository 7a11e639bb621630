source [file join [file dirname [info script]] settings.tcl]
read_db $results/3_diodes.odb
file mkdir $results/reports

# The pad placement marks each port's net special, since the bond pad abuts the pad's exit metal, so the router
# takes only the nets between the pads and the core.

# GLOBAL ROUTE
lassign $signal_layers bottom top
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.2
global_route -congestion_report_file $results/reports/4_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/reports/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# CHECKS
check_antennas -report_file $results/reports/4_antenna.rpt

write_db $results/4_route.odb
write_def $results/4_route.def
