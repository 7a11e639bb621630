# Worst slack at the SRAM macros' functional and BIST input pins, one timing mode and one corner per session, on
# the core's routed netlist and parasitics. Shows which side of each macro a mode times: the kit's macro views put
# no condition on A_BIST_EN or B_BIST_EN, so the BIST enable's case analysis cannot turn either side's checks off.
# Usage: MODE=func|bist CORNER=slow_1p08V_125C|fast_1p32V_m40C NETLIST=final.v SPEF=<corner>.spef CORE_SDC=...
#        sta -no_init -no_splash -exit scripts/macro_pin_slack.tcl
# A missing input, a netlist without macros or a macro without pins stops the session with an error.

foreach name {MODE CORNER NETLIST SPEF CORE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "macro_pin_slack: $name is not set" }
}
set corners {slow_1p08V_125C slack_max fast_1p32V_m40C slack_min}
if {![dict exists $corners $::env(CORNER)]} { error "macro_pin_slack: unknown corner $::env(CORNER)" }
foreach name {NETLIST SPEF CORE_SDC} {
  if {![file readable $::env($name)]} { error "macro_pin_slack: cannot read $::env($name)" }
}

source [file join [file dirname [info script]] flat_session.tcl]
flat_read_libraries $::env(CORNER)
read_verilog $::env(NETLIST)
link_design munia_core
read_spef $::env(SPEF)
set ::env(TIMING_MODE) $::env(MODE)
source $::env(CORE_SDC)
# The routed netlist has its clock tree: time it as built.
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one.
set property [dict get $corners $::env(CORNER)]
set macros [get_cells -hierarchical * -filter "ref_name=~RM_IHPSG13_*"]
if {[llength $macros] != 9} { error "macro_pin_slack: [llength $macros] macros found, 9 expected" }
puts [format "%-6s %-16s %-32s %-5s %6s %6s %7s" mode corner macro side inputs timed worst]
foreach macro [lsort [lmap m $macros {get_full_name $m}]] {
  set pins [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
  if {[llength $pins] == 0} { error "macro_pin_slack: $macro has no input pins" }
  foreach side {functional bist} {
    set inputs 0
    set timed 0
    set worst ""
    foreach pin $pins {
      set name [get_property $pin lib_pin_name]
      # Clocks and the delay-trim pins have no data check; the enables are held by case analysis.
      if {[regexp {CLK|DLY|BIST_EN$} $name]} continue
      if {[string match *_BIST_* $name] != ($side eq "bist")} continue
      incr inputs
      set slack [get_property $pin $property]
      if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} continue
      incr timed
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set shown -
    if {$worst ne ""} { set shown [format %.3f $worst] }
    puts [format "%-6s %-16s %-32s %-5s %6d %6d %7s" $::env(MODE) $::env(CORNER) $macro \
      [expr {$side eq "bist" ? "bist" : "func"}] $inputs $timed $shown]
  }
}
