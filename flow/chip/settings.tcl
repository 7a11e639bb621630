# RESULTS
set results [expr {[info exists ::env(CHIP_RESULTS)] ? $::env(CHIP_RESULTS) : "build/chip/pnr"}]

# PAD RING
set pad_width 80
set corner 180
set ring_offset 140                ;# bond pads and seal ring outside the pads
set ring_gap 40                    ;# pads' inner edge to the core area
set edge_gap [expr {[info exists ::env(EDGE_PAD_GAP)] ? $::env(EDGE_PAD_GAP) : 5}]

# CORE POWER RING
# Two 10 um wires 4 um outside the core area, VSS inside and VDD outside.
set power_ring_width 10
set power_ring_spacing 5
set power_ring_offset 4
set strap_width 10
set strap_spacing 5
set strap_pitch 100
set strap_offset 50
set feed_strip_width 25            ;# supply pad feeds, under the kit's 30 um limit for top metal without slits
set feed_strip_gap 10

# ANTENNA DIODES
set antenna_diode sg13g2_antennanp
set diode_rail_width 0.44
set diode_tab 2.0                  ;# square end of a rail stub under a ring wire, for the via stack

# ROUTING
set signal_layers {Metal2 Metal5}      ;# Metal1 carries the diodes' rail stubs and is used only to reach pins
set route_iterations 64
