# TIMING OF THE FINAL LAYOUT
# On the rules' extraction of final.def (OpenROAD's extractor), each corner's file for its corner: the stage reports,
# the clock skew and each SRAM's clock lead; then the same on the crosstalk bound's parasitics, coupling counted twice
# on late arrivals and not at all on early ones.
source flow/settings.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_reports.tcl

set reports $results/reports
file mkdir $reports

foreach corner $repair_corners {
  read_spef -corner $corner $results/final_$corner.spef
}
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

# THE BOUND
foreach corner $repair_corners {
  read_spef -corner $corner -max -keep_capacitive_coupling -coupling_reduction_factor $bound_late_factor \
    $results/bound/final_$corner.spef
  read_spef -corner $corner -min -keep_capacitive_coupling -coupling_reduction_factor $bound_early_factor \
    $results/bound/final_$corner.spef
}
stage_reports final_bound
