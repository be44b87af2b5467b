# Slack at each corner on the extracted wires

# The stock report reads the SPEF once, which left the fast corner's hold a
# few ps off. Read it again for each corner before the last report.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set report $::env(REPORTS_DIR)/6_corners.rpt
report_clock_skew -digits 1 > $report
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -group_path_count 5 -format end -digits 1 >> $report
  }
}
