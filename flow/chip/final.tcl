source [file join [file dirname [info script]] settings.tcl]
read_db $results/4_route.odb

# CHECKS
check_placement
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}
check_antennas -report_file $results/reports/final_antenna.rpt
drt::check_drc -output_file $results/reports/final_drc.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
