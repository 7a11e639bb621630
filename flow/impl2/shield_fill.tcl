# SHIELDS AND FILL
# The routed core gets its clock shields (flow/impl2/shields.tcl), then fill and decap as release 1.0's fill stage
# places them; no extraction here: the rules' extraction reads this stage's DEF.
source flow/settings.tcl
source flow/impl2/shields.tcl
read_db $results/10_route.odb

set reports $results/reports
file mkdir $reports

add_shields $results/11_shields_routed
filler_placement $fill_cells
global_connect
check_placement
check_drc_clean $reports/11_shields_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/11_shields.odb
write_def $results/11_shields.def
