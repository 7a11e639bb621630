# pnr-01 with the rows of row B's gap removed
source runs/trials/pnr-01.tcl
set clear_gaps {B}
