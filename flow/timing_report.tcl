# Worst and total slack at each corner, and the worst paths

proc report_timing_summary {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 1}
      puts $report "$corner $side [string trim $text]"
    }
  }
  close $report
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 3 >> $file
}
