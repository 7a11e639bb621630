source scripts/layout_read.tcl

# The supply straps would cover the cells in a picture this small; they are dropped from this copy only.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
