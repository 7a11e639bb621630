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

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/6_place_wns.rpt
report_tns >> $reports/6_place_wns.rpt
report_worst_slack -min >> $reports/6_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_drv.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $results/6_place.odb
write_def $results/6_place.def
