source flow/settings.tcl

# ROUTED CORE
# OpenROAD can't read the router's database, so the routed DEF goes onto the platform's and the SRAMs' LEFs.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(RULES_DEF)

# EXTRACTION
# One extraction by the platform's rules. Each corner's file has its capacitance unit moved by rc_scale, as in the
# flow's own files.
set spef_stem $::env(RULES_SPEF_STEM)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_stem.spef

set spef_file [open $spef_stem.spef]
set spef_text [read $spef_file]
close $spef_file
if {![regexp {\*C_UNIT 1 PF} $spef_text]} {
  error "extract rules: $spef_stem.spef has no capacitance unit of 1 PF to scale"
}
foreach corner [dict keys $rc_scale] {
  set spef_file [open ${spef_stem}_$corner.spef w]
  puts -nonewline $spef_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT [dict get $rc_scale $corner] PF"]
  close $spef_file
}
