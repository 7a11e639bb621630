# Run with no XTALK_SESSION, this script starts one timer session for each level, mode, corner and analysis, with one
# corner loaded in each as sign-off does, and judges the bound. With XTALK_SESSION set it is that session.
#
# ordinary: each coupling capacitance grounded once, as sign-off's timing reads the parasitics.
# bound: each coupling capacitance counted twice on late arrivals (the neighbour switches the other way) and not at
# all on early arrivals (it switches the same way). The timer takes the factor only with the couplings kept in the
# network; read without -keep_capacitive_coupling, a factor of 0.5 or 2 left every net as at 1.
# extended: the bound on parasitics in which scripts/coupling_bound.py has moved each neighbour's part of the ground
# capacitance, at every spacing that the extraction rules tabulate, into coupling (XTALK_EXT_CORE_SPEF_DIR and
# XTALK_EXT_CHIP_SPEF_DIR, built from sign-off's parasitics and layouts).

source [file join [file dirname [info script]] flat_session.tcl]

set modes {func bist shift capture}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set analyses {ordinary bound extended}
set core_instance u_core
flat_inputs XTALK  ;# chip_netlist, core_netlist, chip_spef_dir, core_spef_dir, chip_sdc, core_sdc
set levels [flat_setting XTALK_LEVELS {core chip}]
set ext_core_spef_dir [flat_setting XTALK_EXT_CORE_SPEF_DIR ""]
set ext_chip_spef_dir [flat_setting XTALK_EXT_CHIP_SPEF_DIR ""]
set late_factor 2.0
set early_factor 0.0

# DRIVER
# Sessions run XTALK_JOBS at a time. Logs of an earlier run are removed first.
proc session_key {level mode corner analysis} {
  return $level.$mode.$corner.$analysis
}

if {[flat_setting XTALK_SESSION ""] eq ""} {
  set log_dir [flat_setting XTALK_LOG_DIR build/own/crosstalk]
  set jobs [flat_setting XTALK_JOBS 4]
  file mkdir $log_dir
  file delete {*}[glob -nocomplain $log_dir/core.*.log $log_dir/chip.*.log $log_dir/*.nets]
  set spef_dirs {}
  set files {}
  foreach level $levels {
    if {$level ni {core chip}} {
      puts "FAIL crosstalk bound: unknown level $level"
      exit 1
    }
    lappend files $core_netlist $core_sdc
    lappend spef_dirs $core_spef_dir $ext_core_spef_dir
    if {$level eq "chip"} {
      lappend files $chip_netlist $chip_sdc
      lappend spef_dirs $chip_spef_dir $ext_chip_spef_dir
    }
  }
  if {$ext_core_spef_dir eq "" || $ext_chip_spef_dir eq ""} {
    puts "FAIL crosstalk bound: XTALK_EXT_CORE_SPEF_DIR and XTALK_EXT_CHIP_SPEF_DIR name no folder of extended parasitics"
    exit 1
  }
  set missing [flat_missing_inputs [lsort -unique $files] $corners [lsort -unique $spef_dirs]]
  if {[llength $missing] > 0} {
    puts "FAIL crosstalk bound: missing [join $missing {, }]"
    exit 1
  }

  set queue {}
  foreach level $levels {
    foreach mode $modes {
      foreach corner $corners {
        foreach analysis $analyses {
          lappend queue [list $level $mode $corner $analysis]
        }
      }
    }
  }
  set problems {}
  set misses {}
  while {[llength $queue] > 0} {
    set running {}
    foreach session [lrange $queue 0 [expr {$jobs - 1}]] {
      lassign $session level mode corner analysis
      set log $log_dir/[session_key {*}$session].log
      set ::env(XTALK_SESSION) [join $session ,]
      lappend running [list $session [open |[list sh -c {sta -no_init -exit "$1" > "$2" 2>&1} sh [info script] $log] r]]
    }
    unset ::env(XTALK_SESSION)
    set queue [lrange $queue $jobs end]
    foreach entry $running {
      lassign $entry session channel
      if {[catch {close $channel}]} {
        lappend problems "[join $session { }]: the session stopped, see $log_dir/[session_key {*}$session].log"
      }
    }
  }

  # RESULTS
  set worst {}
  puts "setup and hold: worst slack (ns) and total negative slack (ns), ordinary, bound, extended bound"
  puts [format "%-5s %-8s %-16s %8s %8s %8s %8s %8s %8s  %8s %8s %8s %8s %8s %8s" level mode corner \
    setup bound ext tns bound ext hold bound ext tns bound ext]
  foreach level $levels {
    foreach mode $modes {
      foreach corner $corners {
        set row {}
        foreach analysis $analyses {
          set log $log_dir/[session_key $level $mode $corner $analysis].log
          if {![file exists $log] || [catch {exec grep {^xtalk result } $log} result] || [llength $result] != 10} {
            lappend problems "$level $mode $corner $analysis: no result in $log"
            set row {}
            break
          }
          dict set row $analysis [lrange $result 6 end]
          # A parasitics line that the timer could not place drops a capacitor with a warning only.
          if {![catch {exec grep -m1 -i {^warning.*spef} $log} warning]} {
            lappend problems "$level $mode $corner $analysis: $warning"
          }
        }
        if {$row eq ""} {
          continue
        }
        set figures {}
        foreach index {0 1 2 3} {
          foreach analysis $analyses {
            lappend figures [lindex [dict get $row $analysis] $index]
          }
        }
        puts [format "%-5s %-8s %-16s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
          $level $mode $corner {*}$figures]
        foreach analysis {bound extended} {
          lassign [dict get $row $analysis] setup setup_tns hold hold_tns
          if {$setup < 0} {
            lappend misses [list $analysis setup $setup $setup_tns "$level $mode $corner"]
          }
          if {$hold < 0} {
            lappend misses [list $analysis hold $hold $hold_tns "$level $mode $corner"]
          }
          foreach {kind value} [list setup $setup hold $hold] {
            if {![dict exists $worst $analysis.$kind] || $value < [dict get $worst $analysis.$kind]} {
              dict set worst $analysis.$kind $value
            }
          }
        }
      }
    }
  }

  # WORST PATHS OF THE BOUND
  foreach analysis {bound extended} {
    foreach level $levels {
      foreach mode $modes {
        foreach corner $corners {
          set log $log_dir/[session_key $level $mode $corner $analysis].log
          if {[file exists $log] && ![catch {exec grep {^xtalk endpoint } $log} ends]} {
            if {$mode eq "func" || [regexp {xtalk endpoint \S+ -} $ends]} {
              puts "\n$level $mode $corner $analysis, worst endpoints"
              puts $ends
            }
          }
        }
      }
    }
  }
  puts ""
  foreach analysis {bound extended} {
    foreach kind {setup hold} {
      if {![dict exists $worst $analysis.$kind]} {
        lappend problems "no $analysis $kind figure"
        dict set worst $analysis.$kind none
      }
    }
  }
  puts "FIGURE crosstalk_setup_slack_ns [dict get $worst bound.setup]"
  puts "FIGURE crosstalk_hold_slack_ns [dict get $worst bound.hold]"
  puts "FIGURE crosstalk_extended_setup_slack_ns [dict get $worst extended.setup]"
  puts "FIGURE crosstalk_extended_hold_slack_ns [dict get $worst extended.hold]"
  foreach miss $misses {
    lassign $miss analysis kind slack tns where
    puts "MISS $where $analysis $kind $slack ns (TNS $tns)"
  }
  if {[llength $misses] > 0} {
    set summary {}
    foreach analysis {bound extended} {
      set found [lsearch -all -inline -index 0 $misses $analysis]
      if {[llength $found] == 0} {
        lappend summary "$analysis: met"
        continue
      }
      set parts {}
      foreach kind {setup hold} {
        set worst_miss [lindex [lsort -real -index 2 [lsearch -all -inline -index 1 $found $kind]] 0]
        if {$worst_miss ne ""} {
          lassign $worst_miss - - slack tns where
          lappend parts "$kind $slack ns (TNS $tns, $where)"
        }
      }
      lappend summary "$analysis: [llength $found] misses, worst [join $parts {, }]"
    }
    lappend problems [join $summary {; }]
  }
  if {[llength $problems] > 0} {
    puts "FAIL crosstalk bound: [join $problems {; }]"
    exit 1
  }
  puts "PASS crosstalk bound: worst setup [dict get $worst bound.setup] ns, worst hold [dict get $worst bound.hold] ns\
    with coupling x$late_factor late and x$early_factor early; at every tabulated spacing, worst setup\
    [dict get $worst extended.setup] ns, worst hold [dict get $worst extended.hold] ns; [llength $levels] levels,\
    [llength $modes] modes, [llength $corners] corners"
  exit 0
}

# SESSION
lassign [split $::env(XTALK_SESSION) ,] level mode corner analysis
set ::env(TIMING_MODE) $mode
flat_read_libraries $corner

if {$level eq "chip"} {
  flat_read_chip $chip_netlist $core_netlist
  set clock_tree_built 1
  read_sdc $chip_sdc
  flat_core_constraints $core_sdc $core_instance {create_clock create_generated_clock set_clock_uncertainty
    set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}
  set parasitics [list $chip_spef_dir/$corner.spef {} $core_spef_dir/$corner.spef $core_instance]
  if {$analysis eq "extended"} {
    set parasitics [list $ext_chip_spef_dir/$corner.spef {} $ext_core_spef_dir/$corner.spef $core_instance]
  }
} else {
  read_verilog $core_netlist
  link_design munia_core
  set clock_tree_built 1
  read_sdc $core_sdc
  set parasitics [list $core_spef_dir/$corner.spef {}]
  if {$analysis eq "extended"} {
    set parasitics [list $ext_core_spef_dir/$corner.spef {}]
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PARASITICS
# Read after the SDC, so that its port loads count, and once for each side of the analysis.
foreach {spef path} $parasitics {
  set where [expr {$path eq "" ? {} : [list -path $path]}]
  if {$analysis eq "ordinary"} {
    read_spef {*}$where $spef
  } else {
    read_spef {*}$where -max -keep_capacitive_coupling -coupling_reduction_factor $late_factor $spef
    read_spef {*}$where -min -keep_capacitive_coupling -coupling_reduction_factor $early_factor $spef
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "xtalk result %s %s %s %s %.3f %.3f %.3f %.3f" $level $mode $corner $analysis \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
if {$analysis eq "ordinary"} {
  exit 0
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {capacitance slew net}
report_checks -path_delay min -digits 3 -fields {capacitance slew net}

# NETS OF THE WORST PATHS
# Every path below 0.1 ns, or else the worst of each kind, gives its nets to the table of couplings.
set path_nets {}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -slack_max 0.1 -sort_by_slack]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  foreach end [lrange $ends 0 9] {
    puts [format "xtalk endpoint %s %.3f %s" $delay [expr {[$end slack] * 1e9}] [get_full_name [[$end vertex] pin]]]
  }
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set path_nets [get_full_name $net] $delay
      }
    }
  }
}
set nets_file [open [flat_setting XTALK_LOG_DIR build/own/crosstalk]/[session_key $level $mode $corner $analysis].nets w]
dict for {net delay} $path_nets {
  puts $nets_file "path $net"
}

# CLOCK NETS
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_hierarchical] && [sta::is_clock $pin]} {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
}
foreach net [dict keys $clock_nets] {
  puts $nets_file "clock $net"
}
close $nets_file
