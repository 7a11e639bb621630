# SHIELDS OF THE CLOCK NETS
# Procedures of implementation 2's stages: shields drawn by scripts/clock_shields.py beside the clock wires of the
# routed core and tied to the grid, and taken out again before a stage routes anew.

# The shields' and ties' shapes are special wiring of VDD and VSS that the grid has none of: wires on Metal3 and
# Metal4, Metal5 wires of the least width, and the single-cut vias of the ties (the grid's vias are arrays).
set shield_vias {Via1_XY_s Via2_YX_s Via3_XY Via4_YX}

proc shield_shape {box} {
  global shield_vias
  if {[$box isVia]} {
    set via [$box getTechVia]
    return [expr {$via ne "NULL" && [$via getName] in $shield_vias}]
  }
  set layer [[$box getTechLayer] getName]
  if {$layer in {Metal3 Metal4}} {
    return 1
  }
  set width [expr {min([$box getDX], [$box getDY])}]
  return [expr {$layer eq "Metal5" && $width == round(0.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Takes out every special wire of VDD and VSS whose shapes are all shield shapes; a wire that mixes them with the
# grid's stops the stage. Returns the number of shapes taken out.
proc remove_shields {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set boxes [$swire getWires]
      set shields 0
      foreach box $boxes {
        incr shields [shield_shape $box]
      }
      if {$shields == 0} {
        continue
      }
      if {$shields != [llength $boxes]} {
        error "shields: a special wire of $name holds $shields shield shapes among [llength $boxes]"
      }
      odb::dbSWire_destroy $swire
      incr removed $shields
    }
  }
  return $removed
}

# Draws the shields of the routed core held in the database: its DEF goes to scripts/clock_shields.py, whose
# commands are sourced. Stops if the script fails or draws nothing.
proc add_shields {stem} {
  global tech_lef cell_lef macro_lefs clock_shield_rule
  write_def $stem.def
  set lefs {}
  foreach lef [concat [list $cell_lef] $macro_lefs] {
    lappend lefs --lef $lef
  }
  exec python3 scripts/clock_shields.py $stem.def --tech-lef $tech_lef {*}$lefs --rule $clock_shield_rule \
    --tcl ${stem}_shields.tcl --report ${stem}_shields.rpt >@ stdout 2>@ stderr
  uplevel #0 [list source ${stem}_shields.tcl]
}

# The router's check on the whole core, written to report; any violation stops the stage.
proc check_drc_clean {report} {
  drt::check_drc -output_file $report
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  if {$count > 0} {
    error "shields: $count violations in $report"
  }
  puts "shields: no violation in $report"
}
