# FINAL CHECKS AND FILES
# The checks of release 1.0's final stage on the last repaired database, and the files that sign-off and the views
# read. The timing of the final layout reads the rules' extraction of final.def (flow/impl2/final_timing.tcl).
source flow/settings.tcl
source flow/impl2/shields.tcl
read_db $results/$::env(IMPL2_FINAL_IN).odb

set reports $results/reports
file mkdir $reports

check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/final_antenna.rpt
check_drc_clean $reports/final_drc.rpt
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
