source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
# The technology, the cells and the bond pad are the flow platform's, as the core partition and the sign-off read
# them. The pads come from the kit's own library, which also defines the corner site of the ring's rows.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
if {[info exists ::env(CORE_LEF)]} {
    read_lef $::env(CORE_LEF)
}

read_verilog $::env(CHIP_NETLIST)
link_design munia_chip

# PAD ORDER
# Rows of the pad-order table look like "south  3  afe_clk  u_pad_afe_clk  sg13g2_IOPadIn".
set table [open $::env(PAD_ORDER)]
set listed {}
while {[gets $table line] >= 0} {
    if {![regexp {^(north|east|south|west)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> edge site signal pad cell]} {
        continue
    }
    lappend sites($edge) [list $site $pad $cell]
    if {$pad eq "none"} {
        continue
    }
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        error "pad order: $pad is not in the netlist"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "pad order: $pad is [[$inst getMaster] getName] in the netlist, $cell in the table"
    }
    if {[lsearch -exact $listed $pad] >= 0} {
        error "pad order: $pad is listed twice"
    }
    lappend listed $pad

    set pin [$inst findITerm pad]
    if {$pin ne "NULL"} {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne $signal} {
            error "pad order: $pad does not connect to $signal"
        }
    } else {
        set supply [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} $cell]
        if {$supply ne $signal} {
            error "pad order: $pad is a supply pad of $supply, not $signal"
        }
    }
}
close $table

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $listed $name] < 0} {
        error "pad order: $name is missing from the table"
    }
}

foreach {edge count} {north 22 east 14 south 22 west 14} {
    set numbers [lsort -integer [lmap entry $sites($edge) {lindex $entry 0}]]
    for {set site 1} {$site <= $count} {incr site} {
        lappend expected $site
    }
    if {$numbers ne $expected} {
        error "pad order: $edge edge must number its sites 1 to $count once each"
    }
    unset expected
}

# DIE AND CORE
# The ring sets the height. East and west hold 14 pads with an I/O filler of EDGE_PAD_GAP between neighbours.
set die_height [expr {2 * ($ring_offset + $corner) + 14 * $pad_width + 13 * $edge_gap}]

# The core partition's abstract sets the width where it is read, else CORE_WIDTH does. The width is rounded up to
# a whole micron because the narrowest I/O filler is 1 um, so the north and south rows fill without a hole.
set core_margin [expr {$ring_offset + $corner + $ring_gap}]
set core_inst [[ord::get_db_block] findInst u_core]
if {$core_inst ne "NULL"} {
    set core_width [ord::dbu_to_microns [[$core_inst getMaster] getWidth]]
} else {
    set core_width $::env(CORE_WIDTH)
}
set die_width [expr {int(ceil($core_width)) + 2 * $core_margin}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
# Rows snap the core area to the cell grid. The chip places no cells in rows, so the area is set back to the
# ring's own outline.
[ord::get_db_block] setCoreArea [odb::Rect [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $core_margin] \
    [ord::microns_to_dbu [expr {$die_width - $core_margin}]] [ord::microns_to_dbu [expr {$die_height - $core_margin}]]]
make_tracks
puts "die $die_width x $die_height um, core [expr {$die_width - 2 * $core_margin}] x [expr {$die_height - 2 * $core_margin}] um"

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
    -offset $ring_offset

set row_start [expr {$ring_offset + $corner}]
set pitch(east) [expr {$pad_width + $edge_gap}]
set pitch(west) $pitch(east)

# North and south have room to spare, so their pads are spread evenly in whole microns.
set row_length [expr {$die_width - 2 * $row_start}]
set spare [expr {$row_length - 22 * $pad_width}]
set pitch(north) [expr {$pad_width + $spare / 21}]
set pitch(south) $pitch(north)
set first(north) [expr {$row_start + ($spare - 21 * ($pitch(north) - $pad_width)) / 2}]
set first(south) $first(north)
set first(east) $row_start
set first(west) $row_start

foreach edge {north east south west} {
    set row IO_[string toupper $edge]
    foreach entry $sites($edge) {
        lassign $entry site pad cell
        if {$pad ne "none"} {
            place_pad -row $row -location [expr {$first($edge) + ($site - 1) * $pitch($edge)}] $pad
        }
    }
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# BOND PADS
# Bond pads sit outside each pad, over its 5 um to 75 um exit metal.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# Signal ports stop on the bond pads' Metal5, the highest signal layer; the pad carries them up to its opening.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal5 {*}$rect
        $bpin setPlacementStatus FIRM
    }
}
