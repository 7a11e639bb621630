# EXTRACTION
# One extraction by the platform's rules; each corner's file has its capacitance moved by the spread of rc_scale,
# and the timer reads each corner's own file.
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_stem.spef
set spef_file [open $spef_stem.spef]
set spef_text [read $spef_file]
close $spef_file
if {![regexp {\*C_UNIT 1 PF} $spef_text]} {
  error "extraction: $spef_stem.spef has no capacitance unit of 1 PF to scale"
}
foreach corner [dict keys $rc_scale] {
  set spef_file [open ${spef_stem}_$corner.spef w]
  puts -nonewline $spef_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT [dict get $rc_scale $corner] PF"]
  close $spef_file
}
unset spef_text
foreach corner $repair_corners {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}
