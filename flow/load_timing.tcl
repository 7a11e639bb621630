foreach liberty $liberty_files {
  read_liberty $liberty
}
read_sdc $design_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Slow corner with 5% on-chip variation on every delay, clock and data alike, as the constraints set it too;
# it stands here as well so that no layout step is timed without it.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
