source flow/settings.tcl
source flow/read_libraries.tcl

read_verilog $design_netlist
link_design $design
read_sdc $design_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The wrappers' kit cells (clock buffers, gates and muxes) are points that the constraints name.
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_macros [expr {$lanes + 5 + ($lanes > 4 ? 1 : 0)}]
if {[llength $macros] != $expected_macros || [llength $macros] != [llength $macro_roles] / 2} {
  error "floorplan: [llength $macros] macros in the netlist, $expected_macros expected for LANES = $lanes; these rows hold [expr {[llength $macro_roles] / 2}]"
}

array set role_inst {}
foreach {role master} $macro_roles {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master named for $role"
  }
  set role_inst($role) [lindex $found 0]
}

# AREA AND OUTLINE
# The core is sized for the cells as they will be placed, so flops count at their scan size, all but the
# SRAM capture registers.
set cell_area 0.0
set macro_area 0.0
array set swap_to $scan_swap_map
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set data [$inst findITerm D]
  set capture 0
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set driver [[$data getNet] getFirstOutput]
    set capture [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
  }
  if {[info exists swap_to([$master getName])] && !$capture} {
    set scan_master [[ord::get_db] findMaster $swap_to([$master getName])]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Margins are whole sites and rows, so rows, sites and tracks share the die's origin.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
# The target counts the cells at their routed size: the clock tree, timing repair and the hold delay cells add area.
set routed_area [expr {$cell_area * $cell_growth + $macro_area}]
set area_width [expr {$routed_area / $target_utilization / $core_height}]

proc row_width {roles} {
  global role_inst macro_spacing
  set width 0.0
  set count 0
  foreach role $roles {
    if {$role eq "gap"} {
      continue
    }
    set master [$role_inst($role) getMaster]
    set width [expr {$width + [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    incr count
  }
  return [expr {$width + ($count - 1) * $macro_spacing}]
}

# A row with a gap keeps it at least least_gap wide, even when the cells are fewer than planned.
set row_bound 0.0
foreach row $macro_rows {
  lassign $row name orientation roles
  set width [row_width $roles]
  if {[lsearch $roles gap] >= 0} {
    set width [expr {$width + $least_gap}]
  }
  set row_bound [expr {max($row_bound, $width)}]
}
set core_width [expr {max($area_width, $row_bound)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Where the macro rows set the width, the core gives up whole rows instead, down to the nearest count that meets
# the target at the routed size.
if {$row_bound > $area_width} {
  set rows [expr {min($rows, int(round($routed_area / $target_utilization / $core_width / $row_height)))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}

puts [format "floorplan: cells %.0f um2 (at scan size), %.0f um2 routed at a growth of %.2f; macros %.0f um2" \
  $cell_area [expr {$cell_area * $cell_growth}] $cell_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%d rows), %.1f%% utilization at scan size, %.1f%% at the routed size; width by area %.1f um, by rows %.1f um" \
  $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $routed_area / ($core_width * $core_height)}] $area_width $row_bound]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Pitches follow the cell grid (0.48 um sites, 0.42 um between Metal1 tracks), not the stock platform file.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACRO ROWS
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set next_top $core_y1
foreach row $macro_rows {
  lassign $row name orientation roles
  set height 0.0
  foreach role $roles {
    if {$role ne "gap"} {
      set height [expr {max($height, [lindex [macro_size $role_inst($role)] 1])}]
    }
  }
  set y [snap_down [expr {$next_top - $height}] $core_y0 $row_height]
  set row_y($name) $y
  set row_top($name) [expr {$y + $height}]

  set gap [expr {$core_x1 - $core_x0 - [row_width $roles]}]
  set x $core_x0
  foreach role $roles {
    if {$role eq "gap"} {
      set gap_x0($name) [expr {$x - $macro_spacing}]
      set x [snap_up [expr {$x - $macro_spacing + $gap}] $core_x0 $site_width]
      set gap_x1($name) $x
      continue
    }
    lassign [macro_size $role_inst($role)] width height
    if {$role eq [lindex $roles end] && [lsearch $roles gap] >= 0} {
      set x [snap_down [expr {$core_x1 - $width}] $core_x0 $site_width]
    }
    place_macro -macro_name [$role_inst($role) getName] -location [list $x $y] -orientation $orientation -exact
    $role_inst($role) setPlacementStatus FIRM
    set x [snap_up [expr {$x + $width + $macro_spacing}] $core_x0 $site_width]
  }

  switch $name {
    A { set next_top [expr {$y - $street_height}] }
    B { set next_top [expr {$y - $centre_height}] }
    default { set next_top $y }
  }
}

set street [list $row_top(B) $row_y(A)]
set centre [list $row_top(C) $row_y(B)]
puts [format "floorplan: street %.2f um, centre band %.2f um, south band %.2f um" \
  [expr {$row_y(A) - $row_top(B)}] [expr {$row_y(B) - $row_top(C)}] [expr {$row_y(C) - $core_y0}]]
foreach name [array names gap_x0] {
  puts [format "floorplan: row %s gap from x %.2f to %.2f um" $name $gap_x0($name) $gap_x1($name)]
}

set die [$block getDieArea]

# HALOS
cut_rows -halo_width_x $halo_ends -halo_width_y $halo_back
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo_ends}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo_ends}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y0 [expr {$y1 - $halo_pin_face}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {$y0 + $halo_pin_face}]
  }
  create_blockage -region [list [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] $y1]
}

# SLITS
# The few microns between neighbouring macros, and between a macro and the die's edge, would draw nets that
# their tracks cannot hold; they are closed to routing below Metal5.
foreach row [expr {$close_slits ? $macro_rows : {}}] {
  set name [lindex $row 0]
  set edges [list [expr {[$die xMin] / double($dbu)}]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap role [lindex $row 2] {expr {$role eq "gap" ? [continue] : $role_inst($role)}}]] {
    lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
  lappend edges [expr {[$die xMax] / double($dbu)}]
  foreach {low high} $edges {
    if {$high - $low > 0 && $high - $low < 20.0} {
      foreach layer {Metal2 Metal3 Metal4} {
        create_obstruction -region [list $low $row_y($name) $high $row_top($name)] -layer $layer -except_pg
      }
    }
  }
}

# CROSSING GAPS
# The gap of row B carries every net between the street and the centre band on Metal2 and Metal4. Its rows are
# removed, so that no cells take its pins' tracks and the grid puts no rail vias in it.
foreach name $clear_gaps {
  set low [expr {round($gap_x0($name) * $dbu)}]
  set high [expr {round($gap_x1($name) * $dbu)}]
  set bottom [expr {round($row_y($name) * $dbu)}]
  set top [expr {round($row_top($name) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $low || [$box xMin] >= $high} {
      continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set pitch [$row getSpacing]
    set row_name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($low - $x) / $pitch}]
    if {$west > 0} {
      odb::dbRow_create $block ${row_name}_west $site $x $y $orient HORIZONTAL $west $pitch
    }
    set east_x [expr {$x + (($high - $x + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($end - $east_x) / $pitch}]
    if {$east > 0} {
      odb::dbRow_create $block ${row_name}_east $site $east_x $y $orient HORIZONTAL $east $pitch
    }
  }
}

# PINS
# South ports sit under their pads: the pads span the core's width and both ring gaps.
set pad_pitch [expr {($core_x1 - $core_x0 + 2 * $pad_ring_gap) / [llength $south_pads]}]
set index 0
foreach port $south_pads {
  set x [expr {$core_x0 - $pad_ring_gap + ($index + 0.5) * $pad_pitch}]
  incr index
  if {[$block findBTerm $port] eq "NULL"} {
    continue
  }
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0.0] -force_to_die_boundary
}

foreach group $pin_groups {
  lassign $group edge band ports
  lassign [set $band] low high
  set_io_pin_constraint -pin_names $ports -region $edge:[format %.2f $low]-[format %.2f $high] -group -order
}

set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned [expr {[lsearch -exact $south_pads $name] >= 0}]
  foreach group $pin_groups {
    if {[lsearch -exact [lindex $group 2] $name] >= 0} {
      set planned 1
    }
  }
  if {!$planned} {
    lappend unplanned $name
  }
}
if {[llength $unplanned] > 0} {
  error "floorplan: ports without a planned edge: $unplanned"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4

file mkdir $results
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
