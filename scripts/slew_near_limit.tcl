set ::scan_en_free 1
set ::clock_tree_built 1
source flow/load.tcl
# Each corner reads the extracted parasitics by itself, as in the ECO.
if {[info exists ::env(SLEW_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SLEW_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
read_constraints

# Every pin whose slew is over the fraction of its limit, at the worst corner loaded.
set_max_transition $::env(SLEW_FLOOR) [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
set file [open $::env(OUTPUT_FILE) w]
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
    puts $file "$pin $slew"
  }
}
close $file
