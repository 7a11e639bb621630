# Run with no CLOCK_LEVEL, this script starts one timer session on itself for each level, corner and mode, and
# prints the table from the figure lines of their logs. With CLOCK_LEVEL, CLOCK_MODE and CLOCK_CORNER set, it is that
# session: the core alone, counted from its clock ports, or the chip flat with the core inside, counted from the pads.

# Shared with the other flat timer sessions: settings, libraries, the core's constraints under u_core, inputs, netlists.
source [file join [file dirname [info script]] flat_session.tcl]

set corners {slow_1p08V_125C fast_1p32V_m40C}
set modes {func shift}
set levels {core chip}
set core_instance u_core
flat_inputs CLOCK  ;# chip_netlist, core_netlist, chip_spef_dir, core_spef_dir, chip_sdc, core_sdc

# INTERFACES
# Port groups as the core's constraints arrange them. Every other port must carry a clock or be one of the static
# controls, so that a new port cannot go unmeasured. The interface clocks' ports carry no clock in shift.
set interfaces {
  afe    {AFE bus}        {afe_frame afe_data[*]}
  framer {framer bus}     {fr_valid fr_pair[*] fr_sym[*]}
  spi    {SPI}            {spi_cs_n spi_mosi spi_miso}
  dd     {decoded data}   {dd_data[*]}
  scan   {scan chains}    {scan_in[*] scan_out[*]}
  status {status outputs} {irq led_sync[*] bist_done bist_fail}
}
set static_ports {rst_n scan_en test_mode}
set expected_clocks {clk dd_clk_div dd_clk afe_clk fr_clk spi_sclk}

# LISTED REGISTERS
# Registers named in CLOCK_REGISTERS, each a bit (u_regs.irq_q, u_regs.erased_q[2]), a range (u_regs.erased_q[3:0])
# or a whole vector (u_regs.erased_q), get a table of their insertion delay against the other sinks of their leaf.
set listed_registers [flat_setting CLOCK_REGISTERS ""]

# DRIVER
if {[flat_setting CLOCK_LEVEL ""] eq ""} {
  set log_dir [flat_setting CLOCK_LOG_DIR build/own/clock_figures]
  set started [clock seconds]
  set lines {}
  set problems {}

  proc finish {} {
    global lines problems started modes corners levels
    set seconds [expr {[clock seconds] - $started}]
    if {[llength $problems] > 0} {
      lappend lines "FAIL clock figures: [join $problems {; }]"
    } else {
      set sessions [expr {[llength $modes] * [llength $corners] * [llength $levels]}]
      lappend lines "N/A clock figures: figures only, no limit in the specification ($sessions sessions in $seconds s)"
    }
    puts [join $lines \n]
    exit [expr {[llength $problems] > 0}]
  }

  file mkdir $log_dir
  file delete {*}[glob -nocomplain $log_dir/*.*.*.log]
  foreach file [flat_missing_inputs [list $chip_netlist $core_netlist $chip_sdc $core_sdc] $corners \
                   [list $chip_spef_dir $core_spef_dir]] {
    lappend problems "missing $file"
  }
  if {[llength $problems] > 0} {
    finish
  }

  # SESSIONS
  # Every line of a session that starts with "clock figure" must parse, or the run fails.
  set number {(-?[0-9]+\.[0-9]+)}
  set formats [list \
    clocks    {^clock figure clocks (.*)$} \
    root      "^clock figure root (\\S+) (\\S+) $number\$" \
    boundary  "^clock figure boundary (\\S+) (rise|fall) (\\S+) $number\$" \
    driver    "^clock figure driver (\\S+) (rise|fall) $number\$" \
    source    "^clock figure source (\\S+) (\\S+) $number\$" \
    sinks     "^clock figure sinks (\\S+) (rise|fall) (registers|memories) (\[0-9\]+) $number $number\$" \
    group     "^clock figure group (\\S+) (\\S+) (rise|fall|none) (\[0-9\]+) $number $number\$" \
    memory    "^clock figure memory (\\S+) (\\S+) (\\S+) (rise|fall|none) $number (\[0-9\]+) $number $number\$" \
    register  "^clock figure register (\\S+) (\\S+) (rise|fall|none) (\\S+) $number (\[0-9\]+) $number $number $number\$" \
    unclocked {^clock figure unclocked ([0-9]+)$}]
  set figures {}
  foreach mode $modes {
    foreach corner $corners {
      foreach level $levels {
        set log $log_dir/$level.$mode.$corner.log
        set ::env(CLOCK_LEVEL) $level
        set ::env(CLOCK_MODE) $mode
        set ::env(CLOCK_CORNER) $corner
        if {[catch {exec sta -no_init -no_splash -threads 1 -exit [info script] >& $log}]} {
          lappend problems "$level $mode $corner: the session stopped, see $log"
          continue
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {![regexp -line {^clock figures done$} $text]} {
          lappend problems "$level $mode $corner: no end line in $log"
          continue
        }
        foreach line [split $text \n] {
          if {![string match "clock figure *" $line]} {
            continue
          }
          set parsed 0
          foreach {kind pattern} $formats {
            set fields [regexp -inline $pattern $line]
            if {[llength $fields] > 0} {
              set fields [lmap field [lrange $fields 1 end] {string map [list $core_instance/ ""] $field}]
              dict lappend figures $level,$mode,$corner,$kind $fields
              set parsed 1
              break
            }
          }
          if {!$parsed} {
            lappend problems "$level $mode $corner: cannot parse '$line' in $log"
          }
        }
      }
    }
  }
  if {[llength $problems] > 0} {
    finish
  }

  proc figure {level mode corner kind} {
    global figures
    if {[dict exists $figures $level,$mode,$corner,$kind]} {
      return [dict get $figures $level,$mode,$corner,$kind]
    }
    return {}
  }

  # {key values} of one kind of line, where the first key_fields fields form the key
  proc keyed {level mode corner kind key_fields} {
    set found {}
    foreach fields [figure $level $mode $corner $kind] {
      dict set found [lrange $fields 0 $key_fields-1] [lrange $fields $key_fields end]
    }
    return $found
  }

  proc skew {values} {
    format %.3f [expr {[lindex $values end] - [lindex $values end-1]}]
  }

  # CHECKS
  foreach mode $modes {
    foreach corner $corners {
      foreach level $levels {
        set where "$level $mode $corner"
        foreach fields [figure $level $mode $corner root] {
          lassign $fields clock port latency
          if {abs($latency) > 0.0005} {
            lappend problems "$where: $clock arrives at its port $port at $latency ns, where the figures count from 0"
          }
        }
        set clocks [lindex [figure $level $mode $corner clocks] 0 0]
        set sinks [keyed $level $mode $corner sinks 1]
        set sources [keyed $level $mode $corner source 1]
        foreach clock $clocks {
          if {![dict exists $sinks $clock] && ![dict exists $sources $clock]} {
            lappend problems "$where: $clock reaches no sink and has no arrival at its source"
          }
        }
        set groups [keyed $level $mode $corner group 1]
        foreach {group title patterns} $interfaces {
          if {![dict exists $groups $group]} {
            lappend problems "$where: no register found at the $title ports"
          }
        }
        foreach fields [figure $level $mode $corner group] {
          if {[lindex $fields 1] eq "none"} {
            lappend problems "$where: [lindex $fields 3] registers at the [lindex $fields 0] ports see no clock"
          }
        }
        foreach fields [figure $level $mode $corner memory] {
          if {[lindex $fields 5] == 0} {
            lappend problems "$where: no capture register found on the read data of [lindex $fields 0]"
          }
        }
        foreach fields [figure $level $mode $corner register] {
          if {[lindex $fields 2] eq "none"} {
            lappend problems "$where: the listed register [lindex $fields 0] sees no clock"
          }
        }
      }
      foreach kind {sinks group memory register} key_fields {3 3 4 3} count_at {0 0 1 2} {
        set core_rows [keyed core $mode $corner $kind $key_fields]
        set chip_rows [keyed chip $mode $corner $kind $key_fields]
        if {[lsort [dict keys $core_rows]] ne [lsort [dict keys $chip_rows]]} {
          lappend problems "$mode $corner: the core and the chip give different $kind rows"
          continue
        }
        dict for {key values} $core_rows {
          if {[lindex $values $count_at] != [lindex [dict get $chip_rows $key] $count_at]} {
            lappend problems "$mode $corner: the core and the chip count different pins for $kind $key"
          }
        }
      }
    }
  }
  if {[llength $problems] > 0} {
    finish
  }

  # TABLE
  lappend lines "Clock insertion delay and skew at the port registers, and the SRAMs' clock against their capture registers,"
  lappend lines "in ns, on $core_netlist and $chip_netlist with each corner's parasitics."
  lappend lines "Each sink's active edge is timed through the propagated tree without the 5% OCV derate, late arrivals."
  lappend lines "'core pin' counts from the clock at the core's own port on the core alone, 'pad' from the chip's pad on the"
  lappend lines "flat chip, and a generated clock from its master's edge. Both include the SDC's drive cell at the port."
  lappend lines "Edge is the clock's edge that triggers the sink. Skew is max - min."
  if {$listed_registers ne ""} {
    lappend lines "Each listed register stands against the other sinks of its clock leaf: their mean, and their spread (max - min)."
  }
  foreach mode $modes {
    foreach corner $corners {
      lappend lines ""
      lappend lines "== $mode at $corner =="

      # CLOCKS
      lappend lines ""
      set row "%-11s %-5s %-27s %5s %8s %8s %8s %8s %8s %8s"
      lappend lines [format $row Clock Edge Sinks Count "core pin" "" pad "" skew ""]
      lappend lines [format $row "" "" "" "" min max min max core chip]
      set clocks [lindex [figure core $mode $corner clocks] 0 0]
      set other_clocks [lmap name $clocks {
        if {$name in $expected_clocks} {
          continue
        }
        set name
      }]
      set core_sinks [keyed core $mode $corner sinks 3]
      set chip_sinks [keyed chip $mode $corner sinks 3]
      set core_sources [keyed core $mode $corner source 1]
      set chip_sources [keyed chip $mode $corner source 1]
      foreach clock [concat $expected_clocks $other_clocks] {
        if {$clock ni $clocks} {
          # Where the clock's port registers went, from the groups that it clocks in func.
          set moved {}
          dict for {key values} [keyed core func $corner group 3] {
            lassign $key group home
            if {$home ne $clock} {
              continue
            }
            dict for {other_key other_values} [keyed core $mode $corner group 3] {
              if {[lindex $other_key 0] eq $group} {
                dict lappend moved $group [lrange $other_key 1 2]
              }
            }
          }
          set note "not defined in $mode"
          if {[dict size $moved] > 0} {
            set places [lmap {group clock_edges} $moved {
              format "%s on %s" $group [join [lsort -unique $clock_edges] ", "]
            }]
            append note ", its port registers run on the test clock: [join $places {; }]"
          }
          lappend lines [format "%-11s %s" $clock $note]
          continue
        }
        if {[dict exists $core_sources $clock]} {
          lassign [dict get $core_sources $clock] core_pin core_latency
          lassign [dict get $chip_sources $clock] chip_pin chip_latency
          set at "at $core_pin"
          if {$chip_pin ne $core_pin} {
            append at " / $chip_pin"
          }
          lappend lines [format $row $clock rise $at 1 $core_latency $core_latency $chip_latency $chip_latency - -]
        }
        set count 0
        set edges {}
        foreach key [lsort -index 2 -decreasing [lsort -index 1 -decreasing [dict keys $core_sinks]]] {
          set core_values [dict get $core_sinks $key]
          lassign $key name edge kind
          if {$name ne $clock} {
            continue
          }
          set chip_values [dict get $chip_sinks $key]
          set label [dict get {registers registers memories "SRAM clock pins"} $kind]
          lappend lines [format $row $clock $edge $label {*}$core_values {*}[lrange $chip_values 1 2] \
            [skew $core_values] [skew $chip_values]]
          incr count
          lappend edges $edge
        }
        if {$count > 1} {
          set total {}
          foreach level {core chip} {
            set values [dict values [dict filter [set ${level}_sinks] key [list $clock * *]]]
            dict set total $level [list [tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] \
              [format %.3f [tcl::mathfunc::min {*}[lmap value $values {lindex $value 1}]]] \
              [format %.3f [tcl::mathfunc::max {*}[lmap value $values {lindex $value 2}]]]]
          }
          set edges [lsort -unique $edges]
          lappend lines [format $row $clock [expr {[llength $edges] > 1 ? "both" : $edges}] "all sinks" {*}[dict get $total core] \
            {*}[lrange [dict get $total chip] 1 2] [skew [dict get $total core]] [skew [dict get $total chip]]]
        }
      }
      set pad_delays [lmap fields [figure chip $mode $corner boundary] {
        format "%s %s %.3f" [lindex $fields 0] [lindex $fields 1] [lindex $fields 3]
      }]
      lappend lines "Pad to the core's clock pin: [join $pad_delays {, }]"
      foreach level $levels {
        set driver_delays [lmap fields [figure $level $mode $corner driver] {
          format "%s %s %.3f" {*}$fields
        }]
        lappend lines "Drive cell at the clock ports on the $level: [join $driver_delays {, }]"
      }

      # INTERFACES
      lappend lines ""
      set row "%-15s %-36s %-9s %-5s %5s %8s %8s %8s %8s %8s %8s"
      lappend lines [format $row Interface Ports Clock Edge Regs "core pin" "" pad "" skew ""]
      lappend lines [format $row "" "" "" "" "" min max min max core chip]
      set core_groups [keyed core $mode $corner group 3]
      set chip_groups [keyed chip $mode $corner group 3]
      foreach {group title patterns} $interfaces {
        foreach key [lsort -index 2 -decreasing [lsort -index 1 [dict keys $core_groups]]] {
          set core_values [dict get $core_groups $key]
          lassign $key name clock edge
          if {$name ne $group} {
            continue
          }
          set chip_values [dict get $chip_groups $key]
          lappend lines [format $row $title $patterns $clock $edge {*}$core_values {*}[lrange $chip_values 1 2] \
            [skew $core_values] [skew $chip_values]]
        }
      }

      # MEMORIES
      # Macro minus capture register: negative where the macro is clocked ahead of its capture registers.
      lappend lines ""
      set row "%-31s %-6s %-9s %-5s %5s %8s %8s %8s %8s %8s %8s %8s"
      lappend lines [format $row "" "" "" "" "" "core pin" "" "" "macro -" capture "macro -" capture]
      lappend lines [format $row SRAM Pin Clock Edge Regs macro capture "" "core pin" "" pad ""]
      lappend lines [format $row "" "" "" "" "" "" min max min max min max]
      set chip_memories [keyed chip $mode $corner memory 4]
      dict for {key core_values} [keyed core $mode $corner memory 4] {
        lassign $core_values arrival count low high
        lassign [dict get $chip_memories $key] chip_arrival chip_count chip_low chip_high
        lappend lines [format $row {*}$key $count $arrival $low $high \
          [format %.3f [expr {$arrival - $high}]] [format %.3f [expr {$arrival - $low}]] \
          [format %.3f [expr {$chip_arrival - $chip_high}]] [format %.3f [expr {$chip_arrival - $chip_low}]]]
      }
      set unclocked [lindex [figure core $mode $corner unclocked] 0 0]
      if {$unclocked > 0} {
        lappend lines "$unclocked register clock pins of the core see no clock in $mode."
      }

      # LISTED REGISTERS
      # Register minus the mean of the other sinks on its leaf: negative where the register is clocked earlier.
      if {$listed_registers ne ""} {
        lappend lines ""
        set row "%-24s %-22s %-9s %-5s %6s %8s %8s %8s %8s %8s %8s %8s %8s"
        lappend lines [format $row "" "" "" "" "" "core pin" "" "" "" pad "" "" ""]
        lappend lines [format $row Register "Clock leaf" Clock Edge Others register others others register \
          register others others register]
        lappend lines [format $row "" "" "" "" "" "" mean spread "- mean" "" mean spread "- mean"]
        set chip_registers [keyed chip $mode $corner register 3]
        dict for {key core_values} [keyed core $mode $corner register 3] {
          lassign $key name clock edge
          set columns {}
          foreach values [list $core_values [dict get $chip_registers $key]] {
            lassign $values leaf latency count mean low high
            if {$count > 0} {
              lappend columns $latency $mean [format %.3f [expr {$high - $low}]] [format %.3f [expr {$latency - $mean}]]
            } else {
              lappend columns $latency - - -
            }
          }
          lappend lines [format $row $name [lindex $core_values 0] $clock $edge [lindex $core_values 2] {*}$columns]
        }
      }
    }
  }
  lappend lines ""
  finish
}

# SESSION
set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set ::env(TIMING_MODE) $mode

# LIBRARIES
flat_read_libraries $corner

# NETLISTS
if {$level eq "chip"} {
  flat_read_chip $chip_netlist $core_netlist
} else {
  read_verilog $core_netlist
  link_design munia_core
}

# CONSTRAINTS
# On the chip, the chip's SDC sets the clocks, board and pads. Of the core's SDC only the commands that shape the
# clock network are kept (case analysis and the cut legs of the clock muxes), with its pins and cells under u_core.
if {$level eq "chip"} {
  read_sdc $chip_sdc
  flat_core_constraints $core_sdc $core_instance {create_clock create_generated_clock set_clock_uncertainty
    set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_multicycle_path set_max_delay
    set_false_path}
} else {
  read_sdc $core_sdc
}
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
# Read after the SDC, so that its port loads count.
if {$level eq "chip"} {
  read_spef $chip_spef_dir/$corner.spef
  read_spef -path $core_instance $core_spef_dir/$corner.spef
} else {
  read_spef $core_spef_dir/$corner.spef
}
worst_slack -max

# ARRIVALS
# {{clock edge} latency_ns} for one transition at a pin, from the clock's edge (rise or fall) at its source. The late
# arrival is taken. Without derates the early one differs only by the range of the pins' capacitance, a few ps in the
# core and about 0.05 ns through a pad at slow.
proc latencies {pin transition} {
  set found {}
  if {[llength [$pin vertices]] == 0} {
    return $found
  }
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock } [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    set key [list $clock $edge]
    if {![dict exists $found $key] || $latency > [dict get $found $key]} {
      dict set found $key $latency
    }
  }
  $paths finish
  return $found
}

# The transition at a clock pin that launches or samples data, from its clock-to-output or setup arcs; empty for
# any other pin.
proc active_transition {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc range_of {values} {
  format "%d %.3f %.3f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The leaf pin where a clock starts. One defined on a hierarchical pin (dd_clk_div on the chip) starts at the pin
# that drives it.
proc leaf_pin {pin} {
  if {![$pin is_hierarchical]} {
    return $pin
  }
  set connected [$pin connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_hierarchical] && [$other is_driver]} {
      set driver $other
    }
  }
  $connected finish
  return $driver
}

puts "clock figure clocks [lmap clock [all_clocks] {get_name $clock}]"

# CLOCK SOURCES
# A clock's own ports must see it at 0, so that its sinks' arrivals count from the port.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [$clock sources] {
    set pin [leaf_pin $source]
    if {$pin eq ""} {
      continue
    }
    set arrivals [latencies $pin rise]
    if {![dict exists $arrivals [list $name rise]]} {
      continue
    }
    set kind [expr {[$clock is_generated] ? "source" : "root"}]
    puts [format "clock figure %s %s %s %.3f" $kind $name [get_full_name $pin] [dict get $arrivals [list $name rise]]]
  }
}

# DRIVE CELLS
# The SDC's drive cell at a clock port delays the edge on the port's net, so that delay is part of every figure.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach source [$clock sources] {
    set latest {}
    set connected [$source connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_hierarchical] || [$pin is_top_level_port]} {
        continue
      }
      foreach transition {rise fall} {
        dict for {key latency} [latencies $pin $transition] {
          lassign $key other edge
          if {$other eq $name && (![dict exists $latest $edge] || $latency > [dict get $latest $edge])} {
            dict set latest $edge $latency
          }
        }
      }
    }
    $connected finish
    dict for {edge latency} $latest {
      puts [format "clock figure driver %s %s %.3f" $name $edge $latency]
    }
  }
}

# PAD DELAYS
if {$level eq "chip"} {
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    foreach source [$clock sources] {
      set boundary [get_pins -quiet $core_instance/[get_full_name $source]]
      if {[llength $boundary] == 0} {
        continue
      }
      set pin [leaf_pin $boundary]
      foreach transition {rise fall} {
        dict for {key latency} [latencies $pin $transition] {
          if {[lindex $key 0] eq $name} {
            puts [format "clock figure boundary %s %s %s %.3f" $name [lindex $key 1] [get_full_name $pin] $latency]
          }
        }
      }
    }
  }
}

# SINKS
# Every register's clock pin, and every clock pin of the SRAMs, the BIST clocks included.
set memory_cells {}
foreach cell [all_registers -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    dict set memory_cells [get_full_name $cell] $cell
  }
}
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $memory_cells [get_full_name [$pin instance]]]} {
    lappend sink_pins $pin registers
  }
}
dict for {cell_name cell} $memory_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[active_transition $pin] ne ""} {
      lappend sink_pins $pin memories
    }
  }
}

set sink_latency {}
set register_clock_pin {}
set by_clock {}
set unclocked 0
foreach {pin kind} $sink_pins {
  if {$kind eq "registers"} {
    dict set register_clock_pin [get_full_name [$pin instance]] $pin
  }
  set transition [active_transition $pin]
  set arrivals [expr {$transition eq "" ? {} : [latencies $pin $transition]}]
  dict set sink_latency [get_full_name $pin] $arrivals
  if {[dict size $arrivals] == 0 && $kind eq "registers"} {
    incr unclocked
  }
  dict for {key latency} $arrivals {
    dict lappend by_clock [concat $key $kind] $latency
  }
}
dict for {key values} $by_clock {
  puts "clock figure sinks $key [range_of $values]"
}
puts "clock figure unclocked $unclocked"

# INTERFACE REGISTERS
# Registers in the fan-out of an input port and in the fan-in of an output port, through pads and logic.
set listed {}
foreach {group title patterns} $interfaces {
  set registers {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend listed [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        set cell_name [get_full_name [$pin instance]]
        if {[dict exists $register_clock_pin $cell_name]} {
          dict set registers $cell_name 1
        }
      }
    }
  }
  set by_group {}
  foreach cell_name [dict keys $registers] {
    set arrivals [dict get $sink_latency [get_full_name [dict get $register_clock_pin $cell_name]]]
    if {[dict size $arrivals] == 0} {
      dict lappend by_group {none none} 0.0
    }
    dict for {key latency} $arrivals {
      dict lappend by_group $key $latency
    }
  }
  dict for {key values} $by_group {
    puts "clock figure group $group $key [range_of $values]"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni [concat $listed $clock_ports $expected_clocks $static_ports]} {
    error "port $name is in no interface group"
  }
}

# SRAM CAPTURE REGISTERS
# The read data's fan-out registers, against the macro's clock pin that launches that data.
dict for {cell_name cell} $memory_cells {
  set captures {}
  set launch_pins {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set found 0
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      set other [get_full_name [$pin instance]]
      if {[dict exists $register_clock_pin $other]} {
        dict set captures $other 1
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    set edges [[lindex [$output vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        dict set launch_pins [get_full_name [$edge from_pin]] 1
      }
    }
    $edges finish
  }
  if {[dict size $launch_pins] == 0} {
    puts "clock figure memory $cell_name none none none 0.000 0 0.000 0.000"
  }
  foreach launch [dict keys $launch_pins] {
    dict for {key arrival} [dict get $sink_latency $launch] {
      set values {}
      foreach capture [dict keys $captures] {
        set arrivals [dict get $sink_latency [get_full_name [dict get $register_clock_pin $capture]]]
        if {[dict exists $arrivals $key]} {
          lappend values [dict get $arrivals $key]
        }
      }
      set counted [expr {[llength $values] > 0 ? [range_of $values] : "0 0.000 0.000"}]
      puts [format "clock figure memory %s %s %s %.3f %s" $cell_name [lindex [split $launch /] end] $key $arrival $counted]
    }
  }
}

# LISTED REGISTERS
# Each listed register's clock pin against the other sinks on its net, the leaf of the tree. A name that matches
# no register stops the session.
proc register_bits {entry} {
  if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $entry -> name first last]} {
    return [list $entry]
  }
  set bits {}
  for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The register's name in the RTL: the cell's name inside the core, without escapes or the suffix that synthesis
# gives the flop's kind ($_DFF_PN0_).
proc register_name {cell_name} {
  global level core_instance
  if {$level eq "chip"} {
    set cell_name [string range $cell_name [string length $core_instance/] end]
  }
  regsub {\$.*$} [string map {\\ ""} $cell_name] "" name
  return $name
}

proc register_matches {name bit} {
  if {$name eq $bit} {
    return 1
  }
  set prefix "$bit\["
  return [expr {[string first $prefix $name] == 0 && [regexp {^[0-9]+\]$} [string range $name [string length $prefix] end]]}]
}

if {$listed_registers ne ""} {
  set by_name {}
  dict for {cell_name pin} $register_clock_pin {
    dict set by_name [register_name $cell_name] $cell_name
  }
  foreach entry $listed_registers {
    foreach bit [register_bits $entry] {
      set matched [lsort -dictionary [lmap name [dict keys $by_name] {
        if {![register_matches $name $bit]} {
          continue
        }
        set name
      }]]
      if {[llength $matched] == 0} {
        error "no register of the design matches $bit"
      }
      foreach name $matched {
        set pin [dict get $register_clock_pin [dict get $by_name $name]]
        set net [$pin net]
        set leaf [expr {$net eq "NULL" ? "none" : [get_full_name $net]}]
        set others {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {$other ne $pin && ![$other is_hierarchical] && ![$other is_top_level_port] && ![$other is_driver]} {
            lappend others $other
          }
        }
        $connected finish
        set arrivals [dict get $sink_latency [get_full_name $pin]]
        if {[dict size $arrivals] == 0} {
          puts [format "clock figure register %s none none %s 0.000 0 0.000 0.000 0.000" $name $leaf]
          continue
        }
        dict for {key latency} $arrivals {
          set values {}
          foreach other $others {
            set transition [active_transition $other]
            if {$transition eq ""} {
              set transition [lindex $key 1]
            }
            set other_arrivals [latencies $other $transition]
            if {[dict exists $other_arrivals $key]} {
              lappend values [dict get $other_arrivals $key]
            }
          }
          if {[llength $values] > 0} {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set counted [format "%d %.3f %.3f %.3f" [llength $values] $mean [tcl::mathfunc::min {*}$values] \
              [tcl::mathfunc::max {*}$values]]
          } else {
            set counted "0 0.000 0.000 0.000"
          }
          puts [format "clock figure register %s %s %s %s %.3f %s" $name {*}$key $leaf $latency $counted]
        }
      }
    }
  }
}

puts "clock figures done"
