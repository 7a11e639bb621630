source [file join [file dirname [info script]] settings.tcl]
read_db $results/1_floorplan.odb

# CORE POWER RING
# The ring lies in the gap between the pads and the core: TopMetal2 on the north and south sides, TopMetal1 on
# the east and west. VSS is the inner wire and VDD the outer one.
set ring_width $power_ring_width
set ring_core_offset $power_ring_offset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with GROUND
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $power_ring_spacing \
    -core_offsets $ring_core_offset

# STRAPS OVER THE CORE
# The core brings its supplies out on vertical TopMetal1 straps. TopMetal2 straps cross them and end on the ring.
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name core_partition -instances u_core -grid_over_boundary
add_pdn_connect -grid core_partition -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY PAD FEEDS
# Only the 14 core supply pads feed the ring. A Vdd pad has vdd on TopMetal2 from 23.5 um to 38.5 um inside
# its inner edge, so VDD reaches it on TopMetal2 from the outer wire. A Vss pad has vss only on TopMetal1, from
# 2 um to 20 um inside, so VSS leaves the inner wire on TopMetal1 under the outer one on the north and south,
# and on the east and west crosses the outer wire on TopMetal2 and drops to TopMetal1 in the gap. No cut is
# placed inside a pad.
proc supply_strap {net layer box} {
    set block [ord::get_db_block]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
        [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

set inner [expr {$ring_core_offset}]
set outer [expr {$ring_core_offset + $ring_width + $power_ring_spacing}]
set core_box [[ord::get_db_block] getCoreArea]
set core_side(west) [ord::dbu_to_microns [$core_box xMin]]
set core_side(south) [ord::dbu_to_microns [$core_box yMin]]
set core_side(east) [ord::dbu_to_microns [$core_box xMax]]
set core_side(north) [ord::dbu_to_microns [$core_box yMax]]

foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ne "sg13g2_IOPadVdd" && $cell ne "sg13g2_IOPadVss"} {
        continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2

    # Across the edge a feed covers the middle 60 um of its pad, cut back 1 um inside the core's extent so that
    # the pads beside a corner keep clear of the ring wires that turn there.
    if {$y1 >= $core_side(north) || $y2 <= $core_side(south)} {
        set edge [expr {$y1 >= $core_side(north) ? "north" : "south"}]
        set along [list [expr {max($x1 + 10, $core_side(west) + 1)}] [expr {min($x2 - 10, $core_side(east) - 1)}]]
    } else {
        set edge [expr {$x1 >= $core_side(east) ? "east" : "west"}]
        set along [list [expr {max($y1 + 10, $core_side(south) + 1)}] [expr {min($y2 - 10, $core_side(north) - 1)}]]
    }
    set sign [expr {$edge eq "north" || $edge eq "east" ? 1 : -1}]

    # On the east and west the VSS feed crosses the VDD ring wire on TopMetal2, beside the core straps that run
    # out to the ring. It takes the widest stretch of the pad that keeps 5 um from them.
    if {$cell eq "sg13g2_IOPadVss" && ($edge eq "east" || $edge eq "west")} {
        set reach [lsort -real [list [expr {$core_side($edge) + $sign * $inner}] [expr {$core_side($edge) + $sign * ($outer + $ring_width + 6)}]]]
        set free [list $along]
        foreach net {VDD VSS} {
            foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                        continue
                    }
                    if {[ord::dbu_to_microns [$sbox xMax]] <= [lindex $reach 0] || [ord::dbu_to_microns [$sbox xMin]] >= [lindex $reach 1]} {
                        continue
                    }
                    set low [expr {[ord::dbu_to_microns [$sbox yMin]] - 5}]
                    set high [expr {[ord::dbu_to_microns [$sbox yMax]] + 5}]
                    set free [concat {*}[lmap stretch $free {
                        lassign $stretch a b
                        if {$high <= $a || $low >= $b} {
                            list $stretch
                        } else {
                            lmap part [list [list $a [expr {min($b, $low)}]] [list [expr {max($a, $high)}] $b]] {
                                if {[lindex $part 1] - [lindex $part 0] < 10} continue
                                set part
                            }
                        }
                    }]]
                }
            }
        }
        if {$free eq ""} {
            error "power ring: no room for the VSS feed of [$inst getName] between the core straps"
        }
        set along [lindex [lsort -real -decreasing -index 2 [lmap stretch $free {list {*}$stretch [expr {[lindex $stretch 1] - [lindex $stretch 0]}]}]] 0]
        set along [lrange $along 0 1]
    }

    # Pieces run outward from the core edge, from and to the distances given.
    if {$cell eq "sg13g2_IOPadVdd"} {
        set pieces [list [list VDD TopMetal2 $outer [expr {$ring_gap + 30}]]]
    } elseif {$edge eq "east" || $edge eq "west"} {
        set pieces [list [list VSS TopMetal2 $inner [expr {$outer + $ring_width + 6}]] \
                         [list VSS TopMetal1 [expr {$outer + $ring_width + 3}] [expr {$ring_gap + 10}]]]
    } else {
        set pieces [list [list VSS TopMetal1 $inner [expr {$ring_gap + 10}]]]
    }
    # The kit asks for slits in top metal wider than 30 um, so a feed is two strips at most 25 um wide, 10 um apart.
    lassign $along low high
    set strip [expr {min($feed_strip_width, ($high - $low - $feed_strip_gap) / 2.0)}]
    set strips [list [list $low [expr {$low + $strip}]] [list [expr {$high - $strip}] $high]]
    foreach piece $pieces {
        lassign $piece net layer from to
        set across [list [expr {$core_side($edge) + $sign * $from}] [expr {$core_side($edge) + $sign * $to}]]
        foreach span $strips {
            if {$edge eq "east" || $edge eq "west"} {
                supply_strap $net $layer [list [lindex $across 0] [lindex $span 0] [lindex $across 1] [lindex $span 1]]
            } else {
                supply_strap $net $layer [list [lindex $span 0] [lindex $across 0] [lindex $span 1] [lindex $across 1]]
            }
        }
    }
}

# Cuts where the feeds cross ring wires of their own net.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name pad_feeds
add_pdn_connect -grid pad_feeds -layers {TopMetal1 TopMetal2}
pdngen

# The grid of existing wires also puts cuts between the pins of a pad and over the bond pads, where they
# overlap the cells' own cuts. The feeds join their pads on one layer, so every cut inside a pad is removed.
set pad_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend pad_boxes [$inst getBBox]
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            foreach pad_box $pad_boxes {
                if {[$sbox xMin] < [$pad_box xMax] && [$sbox xMax] > [$pad_box xMin] && [$sbox yMin] < [$pad_box yMax] && [$sbox yMax] > [$pad_box yMin]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "power ring: $removed cuts inside pads removed"

write_db $results/2_power.odb
write_def $results/2_power.def
