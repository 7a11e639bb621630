source [file join [file dirname [info script]] ring.tcl]

# CORE PARTITION
# The partition is centred in the core area, with its origin on the vertical and horizontal track pitches so that
# its pins stay on the chip's routing tracks.
if {$core_inst eq "NULL"} {
    error "the chip netlist has no u_core"
}
set tech [ord::get_db_tech]
set pitch_x [[$tech findLayer Metal2] getPitch]
set pitch_y [[$tech findLayer Metal3] getPitch]
set core_area [[ord::get_db_block] getCoreArea]
set master [$core_inst getMaster]
if {[$master getWidth] > [$core_area dx] || [$master getHeight] > [$core_area dy]} {
    error "core partition [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um does not fit the core area"
}
set origin_x [expr {$pitch_x * round(([$core_area xMin] + ([$core_area dx] - [$master getWidth]) / 2.0) / $pitch_x)}]
set origin_y [expr {$pitch_y * round(([$core_area yMin] + ([$core_area dy] - [$master getHeight]) / 2.0) / $pitch_y)}]
$core_inst setOrient R0
$core_inst setOrigin $origin_x $origin_y
$core_inst setPlacementStatus FIRM
set core_box [$core_inst getBBox]
if {[$core_box xMin] < [$core_area xMin] || [$core_box yMin] < [$core_area yMin] || [$core_box xMax] > [$core_area xMax] || [$core_box yMax] > [$core_area yMax]} {
    error "core partition at ([ord::dbu_to_microns $origin_x], [ord::dbu_to_microns $origin_y]) leaves the core area"
}
puts "core partition at ([ord::dbu_to_microns $origin_x], [ord::dbu_to_microns $origin_y]) um"

add_global_connection -net VDD -inst_pattern {^u_core$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect

file mkdir $results
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
