source flow/settings.tcl
read_db $results/12_eco.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports

# CHECKS
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/final_antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
set spef_stem $results/final
source flow/extract_corners.tcl
report_design_area
report_clock_skew > $reports/final_skew.rpt
stage_reports final

# MACRO CLOCK LEAD
# How far each SRAM's clock runs ahead of the mean of its capture registers, at each corner.
proc rise_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "final: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

set lead_file [open $reports/final_macro_clock.rpt w]
puts $lead_file [format "%-34s %-6s %8s %10s %8s" macro corner "macro ns" "capture ns" "lead ns"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^A_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend registers [[$load getInst] getName]/CLK
        }
      }
    }
  }
  foreach corner $repair_corners {
    set macro [rise_arrival [$inst getName]/A_CLK $corner]
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [rise_arrival $register $corner]}]
    }
    set mean [expr {$total / [llength $registers]}]
    puts $lead_file [format "%-34s %-6s %8.3f %10.3f %8.3f" [$inst getName] $corner $macro $mean [expr {$mean - $macro}]]
  }
}
close $lead_file
