set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)
read_def $::env(IMAGE_DEF)

# An area in um (x0 y0 x1 y1) gives a detail; without one the whole die is drawn.
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area [list -area $::env(IMAGE_AREA)]
}
save_image {*}$area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
