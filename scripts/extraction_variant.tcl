# One extraction of a routed core by the flow's own extraction step, with one or more of the differences to sign-off's
# parasitics step switched on, for the correlation of the two (make extraction-correlation):
#   EXT_SOURCE  odb: the routed database as the flow extracts it; def: the routed DEF read into a new database
#   EXT_CORNER  1: a process corner is defined (model 0) before extraction
#   EXT_CUTS    1: each cut layer's resistance is set again from the technology LEF
#   EXT_ARGS    further options of extract_parasitics
#   EXT_RULES   another rules file than the platform's
# Writes EXT_SPEF, nominal capacitance (1 PF), and prints the database's layer resistances and capacitances.
source flow/settings.tcl
set source [expr {[info exists ::env(EXT_SOURCE)] ? $::env(EXT_SOURCE) : "odb"}]
if {$source eq "odb"} {
  read_db $::env(EXT_ODB)
} elseif {$source eq "def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(EXT_DEF)
} else {
  error "extraction variant: EXT_SOURCE is $source, neither odb nor def"
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  puts [format "LAYER %-10s %-8s res %s cap %s edge %s" [$layer getName] [$layer getType] [$layer getResistance] \
    [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
if {[info exists ::env(EXT_CUTS)] && $::env(EXT_CUTS)} {
  set lef [open $tech_lef]
  set text [read $lef]
  close $lef
  foreach {all name ohms} [regexp -all -inline {LAYER (\w+)\s+TYPE\s+CUT\s*;[^E]*?RESISTANCE\s+([0-9.]+)} $text] {
    [$tech findLayer $name] setResistance $ohms
    puts "CUT $name $ohms"
  }
}
if {[info exists ::env(EXT_CORNER)] && $::env(EXT_CORNER)} {
  define_process_corner -ext_model_index 0 X
}
set args [expr {[info exists ::env(EXT_ARGS)] ? $::env(EXT_ARGS) : ""}]
if {[info exists ::env(EXT_RULES)]} {
  set rcx_rules $::env(EXT_RULES)
}
puts "EXTRACT -ext_model_file $rcx_rules $args"
extract_parasitics -ext_model_file $rcx_rules {*}$args
write_spef $::env(EXT_SPEF)
