source flow/settings.tcl
read_db $results/4_global_place.odb
foreach liberty $liberty_files {
  read_liberty $liberty
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_roots.tcl

# SCAN REGISTERS
proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [excluded [$inst getName]]} {
    continue
  }
  lappend registers $inst
  set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set place($inst) [list $x $y]
}
set total [llength $registers]
if {$total < $scan_chains} {
  error "scan stitch: $total scan registers"
}

# SYNCHRONIZERS
# A first stage takes its D from another domain or an input port, past buffers and inverters, and feeds one
# register of its own domain. That register follows it in the chain, so the chain never leaves a first stage
# for a port or another cell, and no chain ends on a register whose D comes from elsewhere.
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getBTermCount] > 0 ? "port" : "open"}]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return open
}

array set follower {}
array set first_stage {}
array set foreign_data {}
foreach inst $registers {
  set source [[$inst findITerm D] getNet]
  if {$source eq "NULL"} {
    continue
  }
  set driver [data_source $source]
  if {$driver eq "port"} {
    set foreign 1
  } elseif {$driver eq "open"} {
    set foreign 0
  } elseif {[info exists domain($driver)]} {
    set foreign [expr {[lindex $domain($driver) 0] ne [lindex $domain($inst) 0]}]
  } elseif {[$driver findITerm CLK] ne "NULL" && ![[$driver getMaster] isBlock]} {
    set foreign [expr {[lindex [clock_root [[$driver findITerm CLK] getNet]] 0] ne [lindex $domain($inst) 0]}]
  } else {
    set foreign 0
  }
  if {!$foreign} {
    continue
  }
  set foreign_data($inst) 1
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" && [$output getBTermCount] == 0} {
    set next [[lindex $loads 0] getInst]
    if {[info exists domain($next)] && $domain($next) eq $domain($inst)} {
      set follower($inst) $next
      set first_stage($inst) 1
      set led_by($next) $inst
    }
  }
}
puts "scan stitch: $total registers, [array size first_stage] synchronizer first stages kept ahead of their second stage"

# BANDS
# Registers are shared into as many horizontal bands as chains, north to south, with equal counts.
# A first stage and its follower count as one unit.
set units {}
foreach inst $registers {
  if {[info exists led_by($inst)]} {
    continue
  }
  set unit [list $inst]
  while {[info exists follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
  }
  lappend units [list [lindex $place($inst) 0] [lindex $place($inst) 1] $unit]
}
set units [lsort -integer -decreasing -index 1 $units]

set chain_units {}
set band {}
set count 0
set chain 0
foreach unit $units {
  set size [llength [lindex $unit 2]]
  set target [expr {round(double($total) * ($chain + 1) / $scan_chains)}]
  if {$chain < $scan_chains - 1 && $count + $size / 2.0 > $target} {
    lappend chain_units $band
    set band {}
    incr chain
  }
  lappend band $unit
  incr count $size
}
lappend chain_units $band

# ORDER
# Inside a band, each shift domain in turn runs as a serpentine of strips, west to east in the first strip.
# Domains on an inverted clock (the falling edge of afe_clk) come first, then the others by size.
proc serpentine {units strip} {
  foreach unit $units {
    lassign $unit x y
    set index [expr {int(floor($y / $strip))}]
    lappend members($index) $unit
  }
  set order {}
  set east 1
  foreach index [lsort -integer -decreasing [array names members]] {
    if {$east} {
      set sorted [lsort -integer -increasing -index 0 $members($index)]
    } else {
      set sorted [lsort -integer -decreasing -index 0 $members($index)]
    }
    foreach unit $sorted {
      lappend order {*}[lindex $unit 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

set strip [expr {round($scan_strip_height * $dbu)}]
set chains {}
foreach band $chain_units {
  array unset by_domain
  foreach unit $band {
    lappend by_domain($domain([lindex [lindex $unit 2] 0])) $unit
  }
  set inverted {}
  set upright {}
  foreach key [array names by_domain] {
    if {[lindex $key 1]} {
      lappend inverted [list [llength $by_domain($key)] $key]
    } else {
      lappend upright [list [llength $by_domain($key)] $key]
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -decreasing -index 0 $inverted] [lsort -integer -decreasing -index 0 $upright]] {
    lappend order {*}[serpentine $by_domain([lindex $entry 1]) $strip]
  }

  # The last register moves to the end from the nearest place that is safe.
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $order $k]
    if {![info exists first_stage($inst)] && ![info exists led_by($inst)] && ![info exists foreign_data($inst)]} {
      break
    }
  }
  if {$k < 0} {
    error "scan stitch: no register of a band may end its chain"
  }
  set order [concat [lreplace $order $k $k] [list $inst]]
  lappend chains $order
}

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

set index 0
foreach order $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $net
    }
  }
  # Each chain leaves through a buffer of its own, so that the port never shares the last register's net with logic.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm X] connect $net
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_dead_drivers $old
  set switches 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    if {$domain([lindex $order $k]) ne $domain([lindex $order [expr {$k - 1}]])} {
      incr switches
    }
  }
  puts "scan stitch: chain $index, [llength $order] registers, $switches changes of shift domain"
  incr index
}

write_db $results/5_scan_stitch.odb
write_def $results/5_scan_stitch.def
