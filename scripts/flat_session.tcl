# Shared by the timer sessions that read the chip flat with the core under it (flat timing, clock figures, timing
# reports): the libraries of one corner (macro pin slack reads them too), the core's constraints moved under the
# core's instance, the check for missing inputs, the reading of the chip with its core, and their settings.

# SETTINGS
# An environment variable's value, or the default where it is unset or empty.
proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The inputs of a run, each from PREFIX_NAME in the environment or else from the sign-off layouts of both levels and
# the committed constraints, as global variables.
proc flat_inputs {prefix} {
  foreach {name variable default} {
    CHIP_NETLIST  chip_netlist  build/signoff/munia_chip/layout/final.v
    CORE_NETLIST  core_netlist  build/signoff/munia_core/layout/final.v
    CHIP_SPEF_DIR chip_spef_dir build/signoff/munia_chip/parasitics
    CORE_SPEF_DIR core_spef_dir build/signoff/munia_core/parasitics
    CHIP_SDC      chip_sdc      constraints/munia_chip.sdc
    CORE_SDC      core_sdc      constraints/munia_core.sdc
  } {
    set ::$variable [flat_setting ${prefix}_$name $default]
  }
}

# LIBRARIES
# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
proc flat_read_libraries {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views {
    slow_1p08V_125C {memories slow_1p08V_125C pads slow_1p08V_3p0V_125C}
    typ_1p20V_25C   {memories typ_1p20V_25C   pads typ_1p2V_3p3V_25C}
    fast_1p32V_m40C {memories fast_1p32V_m55C pads fast_1p32V_3p6V_m40C}
  }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $views $corner memories].lib
  }
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $views $corner pads].lib
}

# CORE CONSTRAINTS UNDER THE CHIP
# Sources the core's SDC with the commands in skipped doing nothing and its pin, cell and net queries looked up under
# instance; a query that finds nothing stops the session. Returns the number of objects found.
proc flat_core_constraints {core_sdc instance skipped} {
  set queries {get_pins get_cells get_nets}
  set ::flat_core_objects 0
  foreach command [concat $skipped $queries] {
    rename $command ::flat_chip_$command
  }
  foreach command $skipped {
    proc ::$command {args} {}
  }
  foreach command $queries {
    proc ::$command {args} "flat_under_core $command $instance {*}\$args"
  }
  set status [catch {uplevel #0 [list source $core_sdc]} message options]
  foreach command [concat $skipped $queries] {
    rename ::$command {}
    rename ::flat_chip_$command ::$command
  }
  if {$status} {
    return -options $options $message
  }
  return $::flat_core_objects
}

proc flat_under_core {query instance args} {
  set words {}
  set value_next 0
  foreach word $args {
    if {$value_next || [string match -* $word]} {
      lappend words $word
      set value_next [expr {$word in {-of_objects -filter}}]
    } else {
      lappend words [lmap pattern $word {string cat $instance/ $pattern}]
    }
  }
  set found [::flat_chip_$query {*}$words]
  if {[llength $found] == 0} {
    error "the core's constraints ask for $query $args, which is not under $instance in the flat netlist"
  }
  incr ::flat_core_objects [llength $found]
  return $found
}

# INPUTS
# The files of a run that are not there: the given files, then each corner's SPEF in each folder, in that order.
proc flat_missing_inputs {files corners spef_dirs} {
  set missing {}
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  foreach corner $corners {
    foreach dir $spef_dirs {
      if {![file exists $dir/$corner.spef]} {
        lappend missing $dir/$corner.spef
      }
    }
  }
  return $missing
}

# THE CHIP WITH ITS CORE
proc flat_read_chip {chip_netlist core_netlist} {
  read_verilog $chip_netlist
  read_verilog $core_netlist
  link_design munia_chip
}
