# pnr-03 with the slits beside macros closed below Metal5
source runs/trials/pnr-03.tcl
set close_slits 1
