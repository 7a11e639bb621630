source scripts/layout_read.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply straps and rails would hide the cells; they are dropped from this copy only.
foreach net [$block getNets] {
  $net destroySWires
}

# CHANGED AREA
# The picture keeps the SRAMs, the cells that the ECO added and the wires of their nets, framed with a margin.
set added {}
set changes [open $::env(IMAGE_CHANGES)]
set inside 0
foreach line [split [read $changes] \n] {
  if {[regexp {^added } $line]} {
    set inside 1
    continue
  }
  if {$inside && ![string match "  *" $line]} {
    break
  }
  if {$inside && [regexp {^  (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $changes

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[dict size $added] == 0} {
  error "eco image: no added cells in $::env(IMAGE_CHANGES)"
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
               [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]]
puts "eco image: [dict size $added] added cells within [lmap value $area {format %.1f $value}] um"
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
