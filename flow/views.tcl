source flow/settings.tcl
set views $::env(PNR_VIEWS)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# A session with several corners gives every view the slow clock-to-output, which would hide hold misses at the chip.
# The constraints leave out the input drivers, which the timing model would count into every arc.
set repair_corners [list $corner]
set design_sdc $::env(VIEW_SDC)
read_db $results/final.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
read_spef -corner $corner $results/final_$corner.spef

write_timing_model -corner $corner -library_name munia_core_$corner $views/munia_core_$corner.lib
report_checks -path_delay max -format end -group_path_count 5 > $views/munia_core_$corner.checks

# CORNER-FREE VIEWS
# The abstract blocks every layer that the core uses over its whole area; the chip reaches it by its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/munia_core.lef
  write_sdc $views/munia_core.sdc
}
