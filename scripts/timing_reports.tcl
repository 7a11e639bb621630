# Run with no REPORTS_MODE, this script starts one timer session on itself for each mode and corner, up to
# REPORTS_JOBS at a time, then writes the summary and the excerpts from their result lines. With REPORTS_MODE and
# REPORTS_CORNER set, it is that session: the chip flat with the core under u_core, one corner loaded.

# Shared with the other flat timer sessions: settings, libraries, the core's constraints under u_core, inputs, netlists.
source [file join [file dirname [info script]] flat_session.tcl]

set modes {func bist shift capture}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set core_instance u_core
set report_dir [flat_setting REPORTS_DIR build/own/timing_reports]
flat_inputs REPORTS  ;# chip_netlist, core_netlist, chip_spef_dir, core_spef_dir, chip_sdc, core_sdc
set paths_per_group 5

# INTERFACES
# Name, title, direction, chip ports, and the modes in which the constraints cut hold: outside test the reset and
# the status and scan outputs are asynchronous and keep a setup bound alone.
set interfaces {
  afe      {AFE bus}        from {afe_frame afe_data[*]}               {}
  framer   {framer bus}     from {fr_valid fr_pair[*] fr_sym[*]}       {}
  dd       {decoded data}   to   {dd_data[*]}                          {}
  spi_in   {SPI in}         from {spi_cs_n spi_mosi}                   {}
  spi_out  {SPI out}        to   {spi_miso}                            {}
  scan_in  {scan in}        from {scan_in[*]}                          {}
  scan_out {scan out}       to   {scan_out[*]}                         {func bist}
  reset    {reset}          from {rst_n}                               {func bist}
  status   {status outputs} to   {irq led_sync[*] bist_done bist_fail} {func bist}
}

# DRIVER
if {[flat_setting REPORTS_MODE ""] eq ""} {
  set started [clock seconds]
  set script [file normalize [info script]]
  set jobs [flat_setting REPORTS_JOBS 4]
  set time_limit [flat_setting REPORTS_TIME_LIMIT 900]
  set problems {}
  set lines {}

  proc finish {} {
    global problems lines report_dir modes corners started
    set seconds [expr {[clock seconds] - $started}]
    if {[llength $problems] > 0} {
      lappend lines "" {*}$problems
      set shown [lrange $problems 0 2]
      if {[llength $problems] > 3} {
        lappend shown "[expr {[llength $problems] - 3}] more above"
      }
      lappend lines "FAIL timing reports: [join $shown {; }]"
    } else {
      lappend lines "PASS timing reports: [expr {[llength $modes] * [llength $corners]}] sessions in $seconds s, no negative slack"
    }
    set handle [open $report_dir/summary.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    exit [expr {[llength $problems] > 0}]
  }

  file mkdir $report_dir
  file delete {*}[glob -nocomplain $report_dir/*.rpt $report_dir/excerpt_*.txt $report_dir/summary.txt]
  foreach file [flat_missing_inputs [list $chip_netlist $core_netlist $chip_sdc $core_sdc] $corners \
                   [list $chip_spef_dir $core_spef_dir]] {
    lappend problems "missing $file"
  }
  if {[llength $problems] > 0} {
    finish
  }

  # SESSIONS
  # A session's output is its report. A session that runs past the time limit is stopped.
  set waiting {}
  foreach mode $modes {
    foreach corner $corners {
      lappend waiting [list $mode $corner]
    }
  }
  set running 0
  set stopped {}

  proc start_sessions {} {
    global waiting running jobs script report_dir time_limit
    while {$running < $jobs && [llength $waiting] > 0} {
      lassign [lindex $waiting 0] mode corner
      set waiting [lrange $waiting 1 end]
      set ::env(REPORTS_MODE) $mode
      set ::env(REPORTS_CORNER) $corner
      set channel [open |[list sta -no_init -no_splash -threads 1 -exit $script 2>@1] r]
      set report [open $report_dir/$mode.$corner.rpt w]
      fconfigure $channel -blocking 0
      set timer [after [expr {$time_limit * 1000}] [list stop_session $channel $mode $corner]]
      fileevent $channel readable [list session_output $channel $report $mode $corner $timer]
      incr running
    }
  }

  proc stop_session {channel mode corner} {
    global stopped time_limit
    dict set stopped $mode,$corner "$mode $corner: stopped after $time_limit s"
    catch {exec kill {*}[pid $channel]}
  }

  proc session_output {channel report mode corner timer} {
    global running stopped report_dir
    puts -nonewline $report [read $channel]
    if {![eof $channel]} {
      return
    }
    close $report
    after cancel $timer
    fconfigure $channel -blocking 1
    if {[catch {close $channel}] && ![dict exists $stopped $mode,$corner]} {
      dict set stopped $mode,$corner "$mode $corner: the session stopped, see $report_dir/$mode.$corner.rpt"
    }
    incr running -1
    start_sessions
    if {$running == 0} {
      set ::sessions_done 1
    }
  }

  start_sessions
  vwait sessions_done

  # RESULTS
  # Every session must end with its done line, and every result line must parse.
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      set report $report_dir/$mode.$corner.rpt
      if {[dict exists $stopped $mode,$corner]} {
        lappend problems [dict get $stopped $mode,$corner]
        continue
      }
      set handle [open $report]
      set text [read $handle]
      close $handle
      if {![regexp -line {^result done$} $text]} {
        lappend problems "$mode $corner: no end line in $report"
        continue
      }
      foreach line [split $text \n] {
        if {![string match "result *" $line] || $line eq "result done"} {
          continue
        }
        if {[catch {llength $line} count] || [lindex $line 1] ni {summary group interface}
            || ([lindex $line 1] eq "summary" && $count != 6)
            || ([lindex $line 1] eq "group" && $count != 7)
            || ([lindex $line 1] eq "interface" && $count ni {4 7})} {
          lappend problems "$mode $corner: cannot parse '$line' in $report"
          continue
        }
        dict lappend results $mode,$corner,[lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  if {[llength $problems] > 0} {
    finish
  }

  proc results {mode corner kind} {
    global results
    if {[dict exists $results $mode,$corner,$kind]} {
      return [dict get $results $mode,$corner,$kind]
    }
    return {}
  }

  proc slack_text {value} {
    if {$value eq ""} {
      return -
    }
    format %.3f $value
  }

  # SUMMARY
  set row "%-8s %-16s %9s %9s %7s %9s %9s %7s"
  lappend lines [format $row "" "" setup "" "" hold "" ""]
  lappend lines [format $row mode corner "WNS ns" "TNS ns" failing "WNS ns" "TNS ns" failing]
  set summary {}
  foreach mode $modes {
    foreach corner $corners {
      set figures {}
      foreach fields [results $mode $corner summary] {
        lassign $fields check worst total failing
        if {$worst >= 1e20} {
          lappend problems "$mode $corner: no $check path"
          set worst ""
          set total ""
        } elseif {$worst < 0} {
          lappend problems "$check [format %.3f $worst] ns in $mode at $corner ($failing endpoints)"
        }
        dict set figures $check [list $worst $total $failing]
      }
      if {![dict exists $figures setup] || ![dict exists $figures hold]} {
        lappend problems "$mode $corner: no summary line"
        continue
      }
      dict set summary $mode,$corner $figures
      lassign [dict get $figures setup] setup setup_total setup_failing
      lassign [dict get $figures hold] hold hold_total hold_failing
      lappend lines [format $row $mode $corner [slack_text $setup] [slack_text $setup_total] $setup_failing \
        [slack_text $hold] [slack_text $hold_total] $hold_failing]
    }
  }

  # EMPTY SECTIONS
  foreach mode $modes {
    foreach corner $corners {
      foreach check {setup hold} {
        if {[llength [lsearch -all -index 0 -exact [results $mode $corner group] $check]] == 0} {
          lappend problems "$mode $corner: no $check path in any clock group"
        }
      }
      set found [results $mode $corner interface]
      foreach {name title direction ports cut_modes} $interfaces {
        foreach check {setup hold} {
          set entry [lsearch -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $found $check] $name]
          if {$entry eq ""} {
            lappend problems "$mode $corner: no $check line for the $title"
          } elseif {[llength $entry] == 2 && !($check eq "hold" && $mode in $cut_modes)} {
            lappend problems "$mode $corner: no $check path $direction the $title ports"
          }
        }
      }
    }
  }

  # EXCERPTS
  # One short file per mode for runs/, from complete sets of corners only.
  if {[catch {exec git describe --always --dirty --abbrev=7} commit]} {
    set commit unknown
  }
  foreach mode $modes {
    set complete 1
    foreach corner $corners {
      if {![dict exists $summary $mode,$corner]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set text {}
    lappend text "Timing in mode $mode, generated by make timing-reports at commit $commit; do not edit."
    lappend text "The chip is timed flat with $core_netlist under $core_instance, from $chip_netlist"
    lappend text "and each corner's SPEF of both levels, with propagated clocks and 5% OCV. Slack in ns."
    lappend text "Full reports: $report_dir/$mode.<corner>.rpt"
    lappend text ""
    lappend text [format $row "" "" setup "" "" hold "" ""]
    lappend text [format $row mode corner "WNS ns" "TNS ns" failing "WNS ns" "TNS ns" failing]
    foreach corner $corners {
      lassign [dict get $summary $mode,$corner setup] setup setup_total setup_failing
      lassign [dict get $summary $mode,$corner hold] hold hold_total hold_failing
      lappend text [format $row $mode $corner [slack_text $setup] [slack_text $setup_total] $setup_failing \
        [slack_text $hold] [slack_text $hold_total] $hold_failing]
    }

    # worst path of each group
    lappend text ""
    lappend text "Worst path of each clock group (launch->capture), at the corner with the least slack"
    set group_row "%-22s %-5s %8s %8s %8s  %s"
    lappend text [format $group_row group check slow typ fast path]
    foreach check {setup hold} {
      set by_group {}
      foreach corner $corners {
        foreach fields [results $mode $corner group] {
          lassign $fields kind group slack start end
          if {$kind eq $check} {
            dict set by_group $group $corner [list $slack $start $end]
          }
        }
      }
      foreach group [lsort [dict keys $by_group]] {
        set slacks {}
        set worst {}
        foreach corner $corners {
          if {![dict exists $by_group $group $corner]} {
            lappend slacks -
            continue
          }
          lassign [dict get $by_group $group $corner] slack start end
          lappend slacks [slack_text $slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack "$start -> $end"]
          }
        }
        lappend text [format $group_row [string map {" " _} $group] $check {*}$slacks [lindex $worst 1]]
      }
    }

    # interfaces at the pins
    lappend text ""
    lappend text "Interfaces at the chip's pins, worst slack over the group's ports (- where the constraints cut hold)"
    set port_row "%-15s %-4s %-37s %8s %8s %8s %8s %8s %8s"
    lappend text [format $port_row "" "" "" setup "" "" hold "" ""]
    lappend text [format $port_row interface "" ports slow typ fast slow typ fast]
    foreach {name title direction ports cut_modes} $interfaces {
      set slacks {}
      foreach check {setup hold} {
        foreach corner $corners {
          set entry [lsearch -inline -exact -index 0 \
            [lsearch -all -inline -exact -index 1 [results $mode $corner interface] $check] $name]
          lappend slacks [slack_text [lindex $entry 2]]
        }
      }
      lappend text [format $port_row $title $direction $ports {*}$slacks]
    }
    set handle [open $report_dir/excerpt_$mode.txt w]
    puts $handle [join $text \n]
    close $handle
  }
  finish
}

# SESSION
set mode $::env(REPORTS_MODE)
set corner $::env(REPORTS_CORNER)
set ::env(TIMING_MODE) $mode

# LIBRARIES
flat_read_libraries $corner

# NETLISTS
flat_read_chip $chip_netlist $core_netlist

# CONSTRAINTS
# The chip's SDC sets clocks, board and pads. The core's SDC then adds case analysis, the cut legs of its clock
# muxes and the bounds of its crossings, with pins and cells looked up under u_core. Its clocks, budgets, loads and
# derates repeat the chip's and are skipped.
set clock_tree_built 1
read_sdc $chip_sdc

set core_objects [flat_core_constraints $core_sdc $core_instance {create_clock create_generated_clock
  set_clock_uncertainty set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}]
set_propagated_clock [all_clocks]

# PATH GROUPS
# One group for each pair of launching and capturing clock. Paths with no clock at one end stay in the timer's own
# groups (path delay, asynchronous).
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    group_path -name [get_name $launch]->[get_name $capture] -from $launch -to $capture
  }
}

# PARASITICS
# Read once, after the SDC, so that its port loads count.
read_spef $chip_spef_dir/$corner.spef
read_spef -path $core_instance $core_spef_dir/$corner.spef

# SUMMARY
puts ""
puts "TIMING OF munia_chip IN MODE $mode AT $corner"
puts "Netlists $chip_netlist and $core_netlist (under $core_instance), parasitics of $corner"
puts "Constraints $chip_sdc, and $core_objects pins and cells of $core_sdc under $core_instance"
puts ""
set summary {}
foreach {check min_max} {setup max hold min} {
  lappend summary [list $check [worst_slack -$min_max] [total_negative_slack -$min_max] \
    [sta::endpoint_violation_count $min_max]]
}
puts [format "%-6s %10s %10s %10s" check "WNS ns" "TNS ns" failing]
foreach fields $summary {
  lassign $fields check worst total failing
  puts [format "%-6s %10.3f %10.3f %10d" $check $worst $total $failing]
}

# CLOCK GROUPS
foreach {check min_max} {setup max hold min} {
  puts "\nWORST [string toupper $check] ENDPOINTS OF EACH CLOCK GROUP"
  report_checks -path_delay $min_max -group_path_count $paths_per_group -format end -digits 3
}
foreach {check min_max} {setup max hold min} {
  puts "\nWORST [string toupper $check] PATH OF EACH CLOCK GROUP"
  report_checks -path_delay $min_max -fields {slew capacitance fanout} -digits 3
}

# INTERFACE PATHS
foreach {name title direction ports cut_modes} $interfaces {
  foreach {check min_max} {setup max hold min} {
    puts "\n[string toupper "$title $check paths"], $direction [join $ports]"
    if {$check eq "hold" && $mode in $cut_modes} {
      puts "The constraints cut hold at these ports in $mode."
    }
    report_checks -$direction [get_ports $ports] -path_delay $min_max -group_path_count $paths_per_group \
      -format end -digits 3
    report_checks -$direction [get_ports $ports] -path_delay $min_max -fields {slew capacitance fanout} -digits 3
  }
}

# RESULT LINES
puts "\nRESULTS"
foreach fields $summary {
  puts [list result summary {*}$fields]
}
foreach group [sta::path_group_names] {
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $min_max]
    if {[llength $ends] == 0} {
      continue
    }
    set worst [lindex $ends 0]
    puts [list result group $check $group [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
foreach {name title direction ports cut_modes} $interfaces {
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $min_max -sort_by_slack]
    if {[llength $ends] == 0} {
      puts [list result interface $name $check]
      continue
    }
    set worst [lindex $ends 0]
    puts [list result interface $name $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
puts "result done"
