set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

set stage final_$::env(MODE)
report_slack $stage
report_clock_tree $stage
if {$::env(MODE) eq "func" && $::env(CORNERS) eq "slow"} {
  report_cells final
}
report_to ${stage}_electrical_$::env(CORNERS).rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to ${stage}_setup_$::env(CORNERS).rpt report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end
report_to ${stage}_hold_$::env(CORNERS).rpt report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end
