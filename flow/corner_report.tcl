# worst setup and hold slack of each path group, one corner at a time
proc report_corners {stage} {
  global reports
  foreach corner {slow fast} {
    puts "$stage, corner $corner, setup"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    puts "$stage, corner $corner, hold"
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
  }
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout slew cap} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout slew cap} -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
