# Placed design as DEF, and the worst paths at the slow corner

source [file join [file dirname [info script]] revision_pairs.tcl]
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -corner slow -format end >> $report
report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout capacitance slew} >> $report
