source flow/settings.tcl
read_db $results/3_pdn.odb
source flow/load_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS BY HEIGHT
array set row_orient {}
array set row_spans {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set box [$row getBBox]
  set row_orient($y) [$row getOrient]
  lappend row_spans($y) [list [$box xMin] [$box xMax]]
}
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# CAPTURE REGISTERS
# Each read data pin drives one register and nothing else. The register is fixed on the nearest free place
# of the first four rows beyond the pin-face halo, so that the wire from DOUT is a few microns long.
proc free_x {row_y want width} {
  global occupied row_spans
  set x $want
  if {[info exists occupied($row_y)]} {
    foreach span [lsort -integer -index 0 $occupied($row_y)] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x $high
      }
    }
  }
  foreach span $row_spans($row_y) {
    lassign $span low high
    if {$x >= $low && $x + $width <= $high} {
      return $x
    }
  }
  return {}
}

set captured 0
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  set halo [expr {round($halo_pin_face * $dbu)}]
  set origin [$core yMin]
  if {$pins_south} {
    set limit [expr {[$box yMin] - $halo - $row_step - $origin}]
    set first_row [expr {$origin + ($limit / $row_step) * $row_step}]
    set step [expr {-$row_step}]
  } else {
    set limit [expr {[$box yMax] + $halo - $origin}]
    set first_row [expr {$origin + (($limit + $row_step - 1) / $row_step) * $row_step}]
    set step $row_step
  }

  set registers {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0 && [$net getBTermCount] == 0} {
      continue
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set pin_box [$iterm getBBox]
    lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$load getInst] $net]
  }

  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register net
    set width [[$register getMaster] getWidth]
    set site [expr {round($site_width * $dbu)}]
    set want [expr {min($pin_x - $width / 2, [$core xMax] - $width)}]
    set want [expr {[$core xMin] + (max($want - [$core xMin], 0) / $site) * $site}]
    # The nearest free place over the first rows beyond the halo, counting the rows stepped over as distance
    set best {}
    for {set tries 0} {$tries < 4} {incr tries} {
      set candidate [expr {$first_row + $tries * $step}]
      if {![info exists row_spans($candidate)]} {
        continue
      }
      set x [free_x $candidate $want $width]
      if {$x eq {}} {
        continue
      }
      set cost [expr {$x - $want + $tries * $row_step}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $candidate]
      }
    }
    if {$best eq {}} {
      error "capture registers: no room for [$register getName] near its pin"
    }
    lassign $best cost x row_y
    $register setOrient $row_orient($row_y)
    $register setLocation $x $row_y
    $register setPlacementStatus FIRM
    lappend occupied($row_y) [list $x [expr {$x + $width}]]
    set_dont_touch [$net getName]
    incr captured
  }
}
puts "capture registers: $captured fixed at their read data pins"
if {[llength $missing] > 0} {
  puts "capture registers: [llength $missing] read data pins drive no single register: [lrange $missing 0 15]"
}

# SOUTH BAND
# The registers that take the AFE and framer buses from their ports, and those that drive the decoded-data
# port, are held to the south band, where the placer puts each under its own pad. The rest of these units
# goes where its other nets pull it.
set south_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set south_bottom [expr {min($south_bottom, [[$inst getBBox] yMin])}]
  }
}
set south_top [expr {$south_bottom - round($halo_back * $dbu)}]
set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $south_top

proc behind_repeaters {iterm} {
  # The register behind a chain of buffers from a port's net, in either direction
  set seen 0
  while {$iterm ne "NULL" && [incr seen] < 16} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master isSequential]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return NULL
    }
    if {[$iterm isInputSignal]} {
      set next [[$inst findITerm X] getNet]
      set loads {}
      foreach load [$next getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set iterm [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    } else {
      set iterm [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  return NULL
}

set members {}
foreach port $south_pads {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend members [behind_repeaters $iterm]
      }
    }
  } else {
    lappend members [behind_repeaters [$net getFirstOutput]]
  }
}
set count 0
foreach inst [lsort -unique $members] {
  if {$inst ne "NULL"} {
    $region addInst $inst
    incr count
  }
}
puts "south band: $count port registers held under the bus pads"

# FIRST PLACEMENT
# Wire length alone; it only gives the locations by which the scan chains are stitched.
global_placement -density $place_density

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
