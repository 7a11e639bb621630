source scripts/layout_read.tcl
source flow/impl2/shields.tcl
set block [ord::get_db_block]

# CLOCK NETS AND THEIR SHIELDS
# The picture keeps the SRAMs, the wires of the nets under the clock rule and the supply wiring that is shields and
# their ties; the grid and every other cell and wire are dropped from this copy only.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set shields 0
    foreach box [$swire getWires] {
      incr shields [shield_shape $box]
    }
    if {$shields == 0} {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::env(IMAGE_RULE)} {
    incr kept
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$kept == 0} {
  error "shield image: no net under $::env(IMAGE_RULE)"
}
puts "shield image: $kept clock nets drawn"
set dbu [$block getDbUnitsPerMicron]
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$area $::env(IMAGE_PNG)
