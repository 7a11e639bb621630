source flow/settings.tcl
set release $::env(ECO_RELEASE)
read_db $release/final.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl
source $::env(ECO_PATCH)
if {![info exists eco_prefix]} {
  set eco_prefix eco1_
}

set reports $results/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $repair_corners {
  read_spef -corner $corner $release/final_$corner.spef
}
stage_reports eco_before

# START STATE
# Every instance of the release with its master, place and status, and the pins of every signal net.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]}]
}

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

array set start_state {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  set start_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [net_pins]
puts "eco: [array size start_state] start cells"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# OLD CONES
# The combinational fan-in of each changed register in the release, so that the swept gates can be told by cone.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

array set old_cone {}
foreach entry $eco_changed_registers {
  set register [lindex $entry 0]
  set stack [list [pin_net $register D]]
  set visited {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![combinational [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lappend old_cone([$inst getName]) [regsub {\$.*} $register {}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

# FILL GIVES WAY
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH
# The cones of the patched netlist under new names; their leaves are the nets that the same registers, clock gates
# and SRAMs drive in the release.
proc spec_net {spec} {
  lassign $spec kind name pin
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      return [pin_net $name $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown net kind $kind"
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $eco_cell_pins {
  lassign $entry name pin spec
  [[$block findInst $name] findITerm $pin] connect [spec_net $spec]
}

# New registers are scan flops from the start; clock, scan data and enable follow below.
array set swap_to $scan_swap_map
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master_name data output reset_source
  set inst [odb::dbInst_create $block [$db findMaster $swap_to($master_name)] $name]
  [$inst findITerm D] connect [spec_net $data]
  [$inst findITerm Q] connect [spec_net $output]
  [$inst findITerm RESET_B] connect [pin_net $reset_source RESET_B]
  lappend new_cells $inst
  lappend new_registers $inst
}

foreach entry $eco_changed_registers {
  lassign $entry name data
  set data_pin [[find_inst $name] findITerm D]
  $data_pin disconnect
  $data_pin connect [spec_net $data]
}

# Loads that the patch feeds from a new register in place of an old one.
set moved_loads {}
if {[info exists eco_moved_loads]} {
  foreach entry $eco_moved_loads {
    lassign $entry name pin data
    set load_pin [[find_inst $name] findITerm $pin]
    $load_pin disconnect
    $load_pin connect [spec_net $data]
    lappend moved_loads [list $name $pin [[$load_pin getNet] getName]]
  }
}
puts "eco: [llength $new_cells] cells added from the patch, [llength $new_registers] of them registers"

# SWEEP
# Gates whose outputs no longer reach a load are removed, with the diodes on their dead nets, until none is left.
set swept {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![combinational $inst] || [$master getType] eq "CORE_ANTENNACELL" || [is_physical $master]} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [signal_loads $net]] > 0 || [$net getBTermCount] > 0)} {
        set live 1
      }
    }
    if {$outputs == 0 || $live} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    set changed 1
    foreach net $nets {
      if {[llength [signal_loads $net]] > 0 || [$net getBTermCount] > 0} {
        continue
      }
      if {[$net getFirstOutput] ne "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        lappend swept [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}
foreach entry $swept {
  if {![info exists start_state([lindex $entry 0])]} {
    error "eco: swept cell [lindex $entry 0] was not in the release"
  }
}
puts "eco: [llength $swept] dead cells swept"

set start_cells {}
foreach name [array names start_state] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_cells $inst
  }
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells on its nets, a few rounds over, so that a cone settles
# between its leaves and its register; the legalizer then finds free sites near there.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set new_place {}
foreach inst $new_cells {
  set new_place($inst) {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists new_place($peer)]} {
          if {$new_place($peer) eq ""} {
            continue
          }
          lassign $new_place($peer) x y
        } else {
          lassign [center $peer] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set new_place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {$new_place($inst) eq ""} {
    error "eco: no place for [$inst getName]"
  }
  lassign $new_place($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK
# Each new register hangs on the nearest leaf of the clk tree that stays within the kit's fanout of 8. A leaf
# counts only if buffers alone lead from it to the clk port, so no leaf behind a test clock mux or of another clock
# is taken.
proc clk_leaf {net} {
  set start $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || ![clk_leaf $net]} {
    continue
  }
  set sinks [signal_loads $net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  if {$count > 0} {
    lappend leaves [list $net $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
puts "eco: [llength $leaves] leaves of the clk tree"

set clock_record {}
foreach inst $new_registers {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net count leaf_x leaf_y
    if {$count >= $cts_cluster_size} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clk leaf with room for [$inst getName]"
  }
  lassign $best net count leaf_x leaf_y
  [$inst findITerm CLK] connect $net
  set index [lsearch -exact -index 0 $leaves $net]
  lset leaves $index 1 [expr {$count + 1}]
  lappend clock_record [list [$inst getName] [$net getName] [expr {$count + 1}] [expr {$best_distance / double($dbu)}]]
}

# SCAN
# The chains as the release stitched them, from each scan_in to its scan_out through buffers and inverter pairs.
proc chain_next {net previous} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $previous} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        set found [chain_next $output $previous]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set registers {}
  set inst NULL
  while {1} {
    set inst [chain_next $net $inst]
    if {$inst eq ""} {
      break
    }
    lappend registers $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $registers
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain "scan_in\[$chain\]"]
}
puts "eco: release chains [lmap chain $chains {llength $chain}]"

# Each chain takes the same number of new registers. A new register goes in just ahead of the nearest register of
# its chain, never between a synchronizer's stages, whose first stage drives the second's data and scan inputs.
proc ahead_candidates {chain x y} {
  set found {}
  foreach inst $chain {
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq [[$inst findITerm D] getNet]} {
      continue
    }
    lassign [center $inst] cx cy
    lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  return [lsort -real -index 0 $found]
}

set per_chain [expr {[llength $new_registers] / $scan_chains}]
if {$per_chain * $scan_chains != [llength $new_registers]} {
  error "eco: [llength $new_registers] new registers do not share out evenly over $scan_chains chains"
}
set pairs {}
foreach inst $new_registers {
  lassign [center $inst] x y
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set nearest [lindex [ahead_candidates [lindex $chains $chain] $x $y] 0]
    if {$nearest eq ""} {
      error "eco: chain $chain has no register to go ahead of"
    }
    lappend pairs [list [lindex $nearest 0] $inst $chain]
  }
}
array set taken {}
array set chain_count {}
set scan_record {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst chain
  if {[info exists taken($inst)] || [incr chain_count($chain) 0] >= $per_chain} {
    continue
  }
  lassign [center $inst] x y
  set ahead ""
  foreach candidate [ahead_candidates [lindex $chains $chain] $x $y] {
    set next [lindex $candidate 1]
    if {![info exists taken($next)]} {
      set ahead $next
      set distance [lindex $candidate 0]
      break
    }
  }
  set scan_net [[$ahead findITerm SCD] getNet]
  [$ahead findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  [$ahead findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$ahead findITerm SCE] getNet]
  set taken($inst) 1
  set taken($ahead) 1
  incr chain_count($chain)
  lappend scan_record [list [$inst getName] $chain [$ahead getName] [expr {$distance / double($dbu)}]]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain "scan_in\[$chain\]"]
}
puts "eco: chains [lmap chain $chains {llength $chain}]"

# REPAIR
# The release's cells keep their masters; new nets and paths get buffers, sizes and hold cells.
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# HOLD AT THE ECO'S ENDPOINTS
# The whole-design hold repair pads a hundred of the release's endpoints that sign-off passed with 0.14 ns to
# spare, so delay cells go only where the ECO made or rewired a data or scan input and the margin is short.
set endpoints {}
foreach inst $new_registers {
  lappend endpoints [$inst getName]/D [$inst getName]/SCD
}
foreach entry $eco_changed_registers {
  lappend endpoints [[find_inst [lindex $entry 0]] getName]/D
}
foreach entry $scan_record {
  lappend endpoints [lindex $entry 2]/SCD
}
proc endpoint_slack {endpoint side} {
  return [get_property [get_pins $endpoint] slack_$side]
}
set hold_cells 0
foreach endpoint $endpoints {
  for {set step 1} {$step <= 4} {incr step} {
    set slack [endpoint_slack $endpoint min]
    if {$slack >= $eco_hold_margin} {
      break
    }
    set stem ${eco_prefix}hold[incr hold_cells]
    insert_buffer -load_pins [get_pins $endpoint] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $stem -net_name ${stem}_net
  }
}
set endpoint_file [open $reports/eco_endpoints.txt w]
foreach endpoint $endpoints {
  puts $endpoint_file [format "%-60s setup %7.3f hold %7.3f" $endpoint [endpoint_slack $endpoint max] [endpoint_slack $endpoint min]]
}
close $endpoint_file
puts "eco: $hold_cells delay cells at [llength $endpoints] endpoints"

# Only new cells move: the release's cells are locked while the legalizer runs.
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus [lindex $start_state([$inst getName]) 2]
  $inst setDoNotTouch 0
}
check_placement

# NETS TO ROUTE
# A net whose pins changed or moved loses its wires, so that the router draws it anew.
proc unwire_changed {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

set touched [unwire_changed $pins_before]
puts "eco: $touched nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ROUTE AND ANTENNAS
# Diodes go onto the rerouted nets where the check finds a ratio over the limit, and those nets route again.
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratios"
  if {$violations == 0} {
    break
  }
  set pins_routed [net_pins]
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus [lindex $start_state([$inst getName]) 2]
  }
  puts "eco: [unwire_changed $pins_routed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/eco_fill_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# RECORD
# What the ECO added, removed, resized and moved against the release, for the run record and the frozen check.
set record [open $reports/eco_changes.txt w]
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  if {![info exists start_state($name)]} {
    lappend added [list $name [[$inst getMaster] getName]]
    continue
  }
  lassign $start_state($name) master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [list $name $master [[$inst getMaster] getName]]
  }
  if {[$inst getLocation] ne $location} {
    lappend moved [list $name $location [$inst getLocation]]
  }
}
puts $record "added [llength $added]"
foreach entry [lsort -index 0 $added] {
  puts $record "  [join $entry { }]"
}
puts $record "swept [llength $swept]"
foreach entry [lsort -index 0 $swept] {
  set cones [expr {[info exists old_cone([lindex $entry 0])] ? [lsort -unique $old_cone([lindex $entry 0])] : "none"}]
  puts $record "  [lindex $entry 0] [lindex $entry 1] cone [join $cones ,]"
}
puts $record "resized [llength $resized]"
foreach entry $resized {
  puts $record "  [join $entry { }]"
}
puts $record "moved [llength $moved]"
foreach entry $moved {
  puts $record "  [join $entry { }]"
}
puts $record "clock"
foreach entry $clock_record {
  puts $record [format "  %-36s %-24s loads %d  %.1f um" {*}$entry]
}
puts $record "scan"
foreach entry $scan_record {
  puts $record [format "  %-36s chain %d ahead of %s  %.1f um" {*}$entry]
}
puts $record "chains [lmap chain $chains {llength $chain}]"
if {[llength $moved_loads] > 0} {
  puts $record "moved loads"
  foreach entry $moved_loads {
    puts $record [format "  %-36s %-4s now on %s" {*}$entry]
  }
}
puts $record "nets routed again $touched"
close $record
puts "eco: [llength $added] cells added, [llength $swept] swept, [llength $resized] resized, [llength $moved] moved"

write_db $results/12_eco.odb
write_def $results/12_eco.def
