# STAGE REPORTS
# Slack at each corner, the worst paths and the electrical checks, written after every stage from the current
# parasitics; the summary line goes to the log too.
proc stage_reports {stage} {
  global reports repair_corners
  set summary {}
  foreach corner $repair_corners {
    foreach side {max min} {
      sta::with_output_to_variable text {report_checks -path_delay $side -scene $corner -format end -digits 3}
      set slack NA
      foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s*\((MET|VIOLATED)\)\s*$} $line -> value] && ($slack eq "NA" || $value < $slack)} {
          set slack $value
        }
      }
      lappend summary "$corner $side $slack"
    }
  }
  set file [open $reports/${stage}_wns.rpt w]
  puts $file "[join $summary \n]"
  puts $file "tns max [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $file "tns min [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  close $file
  report_checks -path_delay max -group_path_count 10 -scene slow -format full_clock_expanded > $reports/${stage}_setup.rpt
  foreach corner $repair_corners {
    report_checks -path_delay min -group_path_count 10 -scene $corner > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  puts "$stage: [join $summary {, }]"
}
