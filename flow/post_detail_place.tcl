source [file join [file dirname [info script]] regions.tcl]

regions_report $::env(REPORTS_DIR)/3_5_region_density.txt

# worst paths at the slow corner
set report $::env(REPORTS_DIR)/3_5_worst_paths.txt
report_worst_slack -max -digits 3 > $report
report_checks -path_delay max -corner slow -group_path_count 10 -format summary >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
