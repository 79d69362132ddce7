source flow/load.tcl

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, so scan_en, which fans out to every scan flop,
# is released while it runs and gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
# Global placement leaves a few outside cells deep inside a fence, up to 30 um from its edge, and the
# legalizer's own search radius does not reach that far.
detailed_placement -max_displacement {40 40}
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT THE SLOW CORNER
proc report_to {file args} {
  utl::redirectFileBegin $::env(REPORT_DIR)/$file
  uplevel 1 $args
  utl::redirectFileEnd
}

estimate_parasitics -placement
report_to place_setup_paths.rpt report_checks -path_delay max -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to place_hold_paths.rpt report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to place_electrical.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to place_area.rpt report_design_area
utl::redirectStringBegin
check_setup -verbose
set setup_report [utl::redirectStringEnd]
set file [open $::env(REPORT_DIR)/place_check_setup.rpt w]
puts $file [expr {[string trim $setup_report] eq "" ? "check_setup: no unconstrained endpoint, unclocked register or loop" : $setup_report}]
close $file
report_to place_cells.rpt report_cell_usage -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(OUTPUT_DB)
