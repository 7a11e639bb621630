# REPAIR ON THE CROSSTALK BOUND'S PARASITICS
# Reads the shielded, filled core and the bound's parasitics of each corner, made from the rules' extraction of this
# very layout (scripts/coupling_bound.py): coupling counted twice on late arrivals and not at all on early ones.
# Repairs setup and hold on them with the clock tree left as it is, takes the shields out, routes what changed,
# draws the shields anew on the new routes and fills again. A round for hold alone leaves setup as it stands.
source flow/settings.tcl
source flow/impl2/shields.tcl
set stage_in $::env(IMPL2_REPAIR_IN)
set stage_out $::env(IMPL2_REPAIR_OUT)
read_db $results/$stage_in.odb
set ::clock_tree_built 1

source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# THE BOUND'S PARASITICS
foreach corner $repair_corners {
  read_spef -corner $corner -max -keep_capacitive_coupling -coupling_reduction_factor $bound_late_factor \
    $results/bound/${stage_in}_$corner.spef
  read_spef -corner $corner -min -keep_capacitive_coupling -coupling_reduction_factor $bound_early_factor \
    $results/bound/${stage_in}_$corner.spef
}
stage_reports ${stage_out}_before

# CLOCK DRIVERS
# The shields about double a clock wire's load, which the tree builder did not see. A tree cell whose sinks see a
# slower edge than clock_slew_target at the slow corner takes the next size of its kind, up to the largest, so that
# the clock slew stays within sign-off's limit at the typical corner (about 1.7 times faster). The wrappers' kit
# cells, which the constraints name, keep theirs; an earlier round's hold on the tree is lifted for the resize.
set clock_sizes {1 2 4 8 16}
for {set pass 0} {$pass < 3} {incr pass} {
  set resized 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_shield_rule} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(sg13g2_(buf|inv))_(\d+)$} [[[$driver getInst] getMaster] getName] -> kind - size]} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set next [lindex $clock_sizes [expr {[lsearch $clock_sizes $size] + 1}]]
    set cell [$driver getInst]
    if {$slew > $clock_slew_target && $next ne "" && ![regexp {(^|[./])u_cell$} [$cell getName]]} {
      puts [format "repair: %s %s_%s to %s_%s, %.3f ns at its sinks" [$cell getName] $kind $size $kind $next $slew]
      $cell setDoNotTouch 0
      replace_cell [$cell getName] ${kind}_$next
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}

# THE CLOCK TREE STAYS
# Its nets keep their routes and rule, so that their shields can be drawn again beside the same wires.
set clock_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_shield_rule} {
    lappend clock_nets [$net getName]
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 1
    }
  }
}
if {[llength $clock_nets] == 0} {
  error "repair: no net under $clock_shield_rule"
}

# PINS OF EVERY NET
# Nets whose pins change or move lose their wires before the route, so that the router draws them anew.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR
remove_fillers
puts "repair: [remove_shields] shield shapes taken out"
global_route -start_incremental
if {$::env(IMPL2_REPAIR_SETUP) eq "1"} {
  repair_design
  repair_timing -setup -setup_margin $bound_setup_margin
}
if {$::env(IMPL2_REPAIR_PORTS) eq "1"} {
  source flow/impl2/port_delays.tcl
}
repair_timing -hold -hold_margin [expr {$::env(IMPL2_REPAIR_SETUP) eq "1" ? $bound_hold_margin : $bound_last_hold_margin}]
detailed_placement
check_placement

# A clock net whose sinks were moved by legalisation is routed again too, under its rule.
set touched 0
set clocks_touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
  if {$name in $clock_nets} {
    incr clocks_touched
  }
}
puts "repair: $touched nets changed, $clocks_touched of them clock nets"
global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt

# ROUTE, SHIELD AND FILL AGAIN
detailed_route -output_drc $reports/${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/${stage_out}_antenna.rpt
add_shields $results/${stage_out}_routed
filler_placement $fill_cells
global_connect
check_placement
check_drc_clean $reports/${stage_out}_fill_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_db $results/$stage_out.odb
write_def $results/$stage_out.def
