source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps would cover the cells in a picture this small; they are dropped from this copy only.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
