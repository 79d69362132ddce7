set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

set stage final_$::env(MODE)
report_slack $stage
report_clock_tree $stage
report_clock_slew $stage {} $::env(CORNERS)

if {$::env(MODE) eq "func" && $::env(CORNERS) eq "slow"} {
  report_cells final
}
report_to ${stage}_electrical_$::env(CORNERS).rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to ${stage}_setup_$::env(CORNERS).rpt report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end
report_to ${stage}_hold_$::env(CORNERS).rpt report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end

# POWER
# OpenSTA's default activity, not the workload's, so this is a figure for comparing runs only.
if {$::env(MODE) eq "func" && $::env(CORNERS) eq "typ"} {
  utl::teeStringBegin
  report_power -digits 3
  set power [utl::teeStringEnd]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
      utl::error FLW 22 "report_power has no $group row"
    }
    puts [format "%s typ: power %s %.3f mW (leakage %.3f mW), default activity" $stage $group \
      [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
  }
}
