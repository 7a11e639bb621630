source flow/settings.tcl
read_db $results/6_place.odb
source flow/load_corners.tcl
source flow/stage_reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/reports
file mkdir $reports

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked after their capture registers. Their clock
# pins are taken off the tree for the build and hung on the register tree afterwards (below).
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[regexp {_CLK$} [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      dict lappend macro_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
      disconnect_pin [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

# TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr {*}$cts_tool_options
report_cts -out_file $reports/7_cts_tree.rpt

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own on a tree net some levels above the leaves of its capture registers, so that
# it is clocked a little ahead of them. That gives the read path more time and the write side more hold, and it
# keeps the macro within about one buffer delay of the registers.
proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] getFirstInput]
  return [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set max_fanout 8
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set leaves {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend leaves [$clock getNet]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "cts: [$macro getName] has no capture register on the tree"
  }

  # Candidate nets at the chosen height above the leaves, nearest to the macro's clock pins first
  set candidates [lsort -unique $leaves]
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set above {}
    foreach net $candidates {
      set up [driver_input $net]
      if {$up ne "NULL" && [$up getSigType] eq "CLOCK"} {
        lappend above $up
      }
    }
    if {[llength $above] == 0} {
      break
    }
    set candidates [lsort -unique $above]
  }
  set pin_box [[$macro findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach net $candidates {
    if {[load_count $net] >= $max_fanout} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    error "cts: no tree net with room above the capture registers of $name"
  }
  set parent [lindex $best 1]

  set buffer_name "clkbuf_macro_[string map {. _} $name]"
  set net_name "clk_macro_[string map {. _} $name]"
  make_instance $buffer_name $macro_clock_buffer
  make_net $net_name
  connect_pin [$parent getName] $buffer_name/A
  connect_pin $net_name $buffer_name/X
  foreach pin $pins {
    connect_pin $net_name $name/[lindex $pin 0]
  }
  [$block findNet $net_name] setSigType CLOCK
  # The buffer stands in the pin-face halo's edge row, under the clock pins; legalisation moves it to a free site.
  set buffer [$block findInst $buffer_name]
  set face_y [expr {[$macro getOrient] eq "R0" ? [[$macro getBBox] yMin] - round(($halo_pin_face + $row_height) * $dbu) : [[$macro getBBox] yMax] + round($halo_pin_face * $dbu)}]
  $buffer setLocation $pin_x $face_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s hung %d level(s) above its capture registers, on %s (%d loads)" $name $macro_clock_levels [$parent getName] [load_count $parent]]
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The constraints again, now with every clock counted through its tree.
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/7_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
stage_reports 7_cts

write_db $results/7_cts.odb
write_def $results/7_cts.def
