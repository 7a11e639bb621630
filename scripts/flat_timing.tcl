# Run with no FLAT_MODE, this script starts one timer session for each mode and corner on itself, with one corner
# loaded in each as sign-off does, and judges their results. With FLAT_MODE and FLAT_CORNER it is that session.

# Shared with the other flat timer sessions: settings, libraries, the core's constraints under u_core, inputs, netlists.
source [file join [file dirname [info script]] flat_session.tcl]

set modes {func bist shift capture}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set core_instance u_core
flat_inputs FLAT  ;# chip_netlist, core_netlist, chip_spef_dir, core_spef_dir, chip_sdc, core_sdc
set without_spef [flat_setting FLAT_WITHOUT_SPEF {}]  ;# chip, core or both: a trial on levels without parasitics, never a pass

# DRIVER
# Session logs of an earlier run are removed first, so that nothing reads them as this run's.
if {[flat_setting FLAT_MODE ""] eq ""} {
  set log_dir [flat_setting FLAT_LOG_DIR build/own/flat]
  file mkdir $log_dir
  file delete {*}[glob -nocomplain $log_dir/*.*.log]
  set spef_dirs {}
  foreach level {chip core} {
    if {$level ni $without_spef} {
      lappend spef_dirs [set ${level}_spef_dir]
    }
  }
  set missing [flat_missing_inputs [list $chip_netlist $core_netlist $chip_sdc $core_sdc] $corners $spef_dirs]
  if {[llength $missing] > 0} {
    puts "FAIL flat timing: missing [join $missing {, }]"
    exit 1
  }

  set problems {}
  set worst_setup {}
  set worst_hold {}
  set worst_clock_slew 0.0
  puts [format "%-8s %-18s %10s %10s %10s %10s %14s" mode corner setup_ns setup_tns hold_ns hold_tns clock_slew_ns]
  foreach mode $modes {
    foreach corner $corners {
      set log $log_dir/$mode.$corner.log
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      if {[catch {exec sta -no_init -exit [info script] >& $log} message]} {
        lappend problems "$mode $corner: the session stopped, see $log"
        continue
      }
      if {[catch {exec grep {^flat result } $log} result] || [llength $result] != 9} {
        lappend problems "$mode $corner: no result in $log"
        continue
      }
      lassign [lrange $result 4 end] setup setup_tns hold hold_tns clock_slew
      puts [format "%-8s %-18s %10.3f %10.3f %10.3f %10.3f %14.3f" $mode $corner $setup $setup_tns $hold $hold_tns $clock_slew]
      set worst_clock_slew [expr {max($worst_clock_slew, $clock_slew)}]
      if {$setup < 0} {
        lappend problems "setup $setup ns in $mode at $corner"
      }
      if {$hold < 0} {
        lappend problems "hold $hold ns in $mode at $corner"
      }
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
      }
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
  }
  puts "FIGURE flat_setup_slack_ns $worst_setup"
  puts "FIGURE flat_hold_slack_ns $worst_hold"
  puts "FIGURE flat_clock_slew_ns $worst_clock_slew"
  if {[llength $without_spef] > 0} {
    lappend problems "trial without the parasitics of $without_spef"
  }
  if {[llength $problems] > 0} {
    puts "FAIL flat timing: [join $problems {; }]"
    exit 1
  }
  puts "PASS flat timing: worst setup $worst_setup ns, worst hold $worst_hold ns over [llength $modes] modes at [llength $corners] corners"
  exit 0
}

# SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(TIMING_MODE) $mode

# LIBRARIES
flat_read_libraries $corner

# NETLISTS
flat_read_chip $chip_netlist $core_netlist

# PARASITICS
# Read once, after the SDC, so that its port loads count. Read a second time in one session, they doubled the
# capacitance of some of the core's nets (0.049 to 0.096 pF on one nand4 output, 1.3 ns on its path).
proc read_parasitics {} {
  global chip_spef_dir core_spef_dir corner core_instance without_spef
  if {"chip" ni $without_spef} {
    read_spef $chip_spef_dir/$corner.spef
  }
  if {"core" ni $without_spef} {
    read_spef -path $core_instance $core_spef_dir/$corner.spef
  }
}

# CONSTRAINTS
# The chip's SDC sets clocks, board and pads. The core's SDC then adds what lies inside the core (case analysis on
# the BIST enable, the unselected legs of the clock muxes, the crossings), with its pins and cells under u_core.
# Its clocks, port budgets, loads and derates are the chip's already, so those commands are skipped.
set clock_tree_built 1
read_sdc $chip_sdc

set promoted [flat_core_constraints $core_sdc $core_instance {create_clock create_generated_clock
  set_clock_uncertainty set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}]
puts "flat constraints: $promoted pins and cells of the core's constraints found under $core_instance"
set_propagated_clock [all_clocks]
read_parasitics

# REPORTS
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# CLOCK SLEW
# The slowest transition at any leaf pin of the clock network: buffers, gates, muxes and the registers' clock pins.
# The board side of the pads is left out, since the board's load sets it.
set clock_slew 0.0
set clock_slew_pin none
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  if {[get_name $pin] eq "pad" && [string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat result %s %s %.3f %.3f %.3f %.3f %.3f" $mode $corner $setup $setup_tns $hold $hold_tns $clock_slew]
puts "flat clock slew $mode $corner $clock_slew $clock_slew_pin"
