# CORNERS
# Setup is repaired at the slow corner and hold at both, each with its own Liberty and wire capacitance.
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $design_sdc

# CLOCKS THROUGH THE TREE
# Once the tree is built, every stage and every timing view counts each clock through it, as sign-off does. With
# ideal clocks the repairs and the views leave out the tree's insertion delay, about 0.7 ns at the fast corner at
# the core's pins, by which the views read hold at the chip that much too well.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# WIRE ESTIMATES
# The platform's values, with the capacitance moved as the sign-off extraction moves it at each corner.
set rc_file [open $platform/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach corner $repair_corners {
  set scale [dict get $rc_scale $corner]
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
