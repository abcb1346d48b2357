# sourced by the post-tree hook before timing repair
report_clock_skew > $::env(REPORTS_DIR)/4_clock_balance.txt
repair_clock_tree -max_skew 0.3 -judge_by total_slack
estimate_parasitics -placement
report_clock_skew >> $::env(REPORTS_DIR)/4_clock_balance.txt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_clock_balance.txt
