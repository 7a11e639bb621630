source [file join [file dirname [info script]] settings.tcl]
read_db $results/2_power.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set diode [[ord::get_db] findMaster $antenna_diode]
set site [$diode getSite]
set diode_width [ord::dbu_to_microns [$diode getWidth]]
set row_height [ord::dbu_to_microns [$diode getHeight]]
set site_count [expr {[$diode getWidth] / [$site getWidth]}]
set site_width [ord::dbu_to_microns [$site getWidth]]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
proc snap {value} {
    expr {round($value * 200) / 200.0}
}
# Rounds onto the rows' grid from origin, upward for a positive direction, downward for a negative one and to the
# nearest line for zero.
proc on_grid {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : $direction < 0 ? floor($steps + 1e-6) : round($steps)}]
    snap [expr {$origin + $steps * $step}]
}

set core_inst [$block findInst u_core]
lassign [microns [$core_inst getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# The rows of the floorplan lie under the core partition and hold nothing; only the diodes' own rows stay.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

# RING WIRE CENTRES
# Distance of each ring wire's centre outside the core area, and the edge of the core area on each side.
set centre(VSS) [expr {$power_ring_offset + $power_ring_width / 2.0}]
set centre(VDD) [expr {$power_ring_offset + 1.5 * $power_ring_width + $power_ring_spacing}]
set edge(south) $core_y0
set edge(north) $core_y1
set edge(west) $core_x0
set edge(east) $core_x1
set outward(south) -1
set outward(north) 1
set outward(west) -1
set outward(east) 1

# TARGETS
# Each input pin of the core gets a diode outside the core's edge, and each output pad's c2p pin one inside the pad's
# inner edge. The core's abstract carries the gate area of its inputs, but its wires inside stop at the pins.
set targets {}
foreach iterm [$core_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
    }
    lassign [microns [$iterm getBBox]] x0 y0 x1 y1
    if {abs($y0 - $macro_y0) < 1e-3} {
        set side south
    } elseif {abs($y1 - $macro_y1) < 1e-3} {
        set side north
    } elseif {abs($x0 - $macro_x0) < 1e-3} {
        set side west
    } else {
        set side east
    }
    set front [dict get [list south $macro_y0 north $macro_y1 west $macro_x0 east $macro_x1] $side]
    lappend targets [list $net $side $front [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $outward($side)]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA"} {
        continue
    }
    set iterm [$inst findITerm c2p]
    lassign [microns [$iterm getBBox]] x0 y0 x1 y1
    lassign [microns [$inst getBBox]] pad_x0 pad_y0 pad_x1 pad_y1
    if {$pad_y1 <= $core_y0} {
        set side south
        set front $pad_y1
    } elseif {$pad_y0 >= $core_y1} {
        set side north
        set front $pad_y0
    } elseif {$pad_x1 <= $core_x0} {
        set side west
        set front $pad_x1
    } else {
        set side east
        set front $pad_x0
    }
    lappend targets [list [$iterm getNet] $side $front [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {-$outward($side)}]]
}

# RAIL STUBS
# A diode's rails reach the ring on Metal1 stubs that end in a wide tab under the ring wire of their net, so that the
# via stack fits. Only the tabs meet a ring wire; the narrow stubs cross the other net's wire where they must.
proc stub {net box} {
    global block tech
    set swire [lindex [[$block findNet $net] getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    }
    lassign [lmap value $box {ord::microns_to_dbu [snap $value]}] x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer Metal1] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

# Rows on the east and west edges follow the core area's row grid, flipped in turn, so that rails of
# neighbouring diodes meet only on the same net. On the north and south edges the diodes stand far apart, 5 um
# beside their pin so that the via stacks keep clear of its wire, and on the side away from the nearer corner, where
# the ring turns onto TopMetal1 and would leave no room for a stack beside it.
set half_rail [expr {$diode_rail_width / 2.0}]
set placed 0
foreach target $targets {
    lassign $target net side front x y away
    set name diode_[incr placed]

    if {$side in {south north}} {
        set offset [expr {$x < ($core_x0 + $core_x1) / 2.0 ? 5.0 : -5.0 - $diode_width}]
        set cell_x [on_grid [expr {$x + $offset}] $core_x0 $site_width 0]
        set cell_y [on_grid [expr {$away > 0 ? $front + 0.5 : $front - 0.5 - $row_height}] $core_y0 $row_height $away]
        set orient R0
    } else {
        set row [expr {int(floor(($y - $core_y0) / $row_height))}]
        set cell_y [expr {$core_y0 + $row * $row_height}]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        set cell_x [on_grid [expr {$away > 0 ? $front + 0.5 : $front - 0.5 - $diode_width}] $core_x0 $site_width $away]
    }
    set rail(VSS) [expr {$orient eq "R0" ? $cell_y : $cell_y + $row_height}]
    set rail(VDD) [expr {$orient eq "R0" ? $cell_y + $row_height : $cell_y}]

    set inst [odb::dbInst_create $block $diode $name]
    set origin_x [ord::microns_to_dbu $cell_x]
    set origin_y [ord::microns_to_dbu $cell_y]
    odb::dbRow_create $block row_$name $site $origin_x $origin_y $orient HORIZONTAL $site_count [$site getWidth]
    $inst setOrient $orient
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net

    foreach supply {VSS VDD} {
        set depth [expr {$edge($side) + $outward($side) * $centre($supply)}]
        if {$side in {west east}} {
            # Along the rail to the ring wire, from the cell's end that faces it.
            set toward [expr {$depth > $cell_x ? 1 : -1}]
            set start [expr {$toward > 0 ? $cell_x + $diode_width - 0.1 : $cell_x + 0.1}]
            set near [expr {$depth - $toward * ($power_ring_width / 2.0 + 0.3)}]
            stub $supply [list $start [expr {$rail($supply) - $half_rail}] $near [expr {$rail($supply) + $half_rail}]]
            stub $supply [list $near [expr {$rail($supply) - $diode_tab / 2.0}] \
                [expr {$depth + $toward * $diode_tab / 2.0}] [expr {$rail($supply) + $diode_tab / 2.0}]]
        } else {
            # Out of the cell's end along the rail, then across the gap: VSS from the west end, VDD from the east.
            set toward [expr {$depth > $rail($supply) ? 1 : -1}]
            set column [expr {$supply eq "VSS" ? $cell_x - 1.0 - $diode_tab : $cell_x + $diode_width + 1.0}]
            set rail_start [expr {$supply eq "VSS" ? $cell_x + 0.1 : $cell_x + $diode_width - 0.1}]
            set rail_end [expr {$supply eq "VSS" ? $column : $column + $diode_tab}]
            stub $supply [list $rail_start [expr {$rail($supply) - $half_rail}] $rail_end [expr {$rail($supply) + $half_rail}]]
            stub $supply [list $column $rail($supply) [expr {$column + $diode_tab}] [expr {$depth + $toward * $diode_tab / 2.0}]]
        }
    }
}
puts "antenna diodes: $placed"

# The diodes' rows lie outside the core partition, between it and the pads, so the core area widens to the pads'
# inner edges, kept on the rows' grid.
set site_dbu [$site getWidth]
set row_dbu [$diode getHeight]
set area [$block getCoreArea]
set pads_inner [expr {[ord::microns_to_dbu $ring_offset] + [ord::microns_to_dbu $corner]}]
set die [$block getDieArea]
set x0 [expr {[$area xMin] - (([$area xMin] - $pads_inner) / $site_dbu) * $site_dbu}]
set y0 [expr {[$area yMin] - (([$area yMin] - $pads_inner) / $row_dbu) * $row_dbu}]
set x1 [expr {[$area xMax] + (([$die xMax] - $pads_inner - [$area xMax]) / $site_dbu) * $site_dbu}]
set y1 [expr {[$area yMax] + (([$die yMax] - $pads_inner - [$area yMax]) / $row_dbu) * $row_dbu}]
$block setCoreArea [odb::Rect $x0 $y0 $x1 $y1]

add_global_connection -net VDD -inst_pattern {^diode_.*$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^diode_.*$} -pin_pattern {^VSS$} -ground
global_connect

# VIA STACKS
# Cuts from the tabs up to the ring, where a tab lies under a ring wire or a strap of its own net.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name diode_feeds
add_pdn_connect -grid diode_feeds -layers {Metal1 TopMetal1}
add_pdn_connect -grid diode_feeds -layers {Metal1 TopMetal2}
pdngen

check_placement

write_db $results/3_diodes.odb
write_def $results/3_diodes.def
