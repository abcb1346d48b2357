# Routed-timing ECO, sourced by the flow after detailed routing and antenna
# repair: repair on extracted wires, route the changes, extract again, and
# keep only the rounds that gain.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 5 -more_rounds -all_gains -setup_margin $::env(LDC_ECO_SETUP_MARGIN) -hold_margin $::env(LDC_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]

set report $::env(REPORTS_DIR)/5_2_eco.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
