# Global route report

# Report the slack at each corner after the repairs on global routes
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "post_global_route: worst $delay path at the $corner corner"
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 3 -digits 1
  }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
