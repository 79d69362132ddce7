source flow/load.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# CHECKS
# A net left open or a violation left by the router stops the flow. That database is kept under
# another name for debugging.
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr open_nets
  }
}
# The router keeps the markers of its last pass under DRC, and those of earlier passes under other names.
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  utl::error FLW 5 "the router left no DRC marker category to check"
}
set markers [$category getMarkerCount]
puts "detailed route: $markers violations, $open_nets unrouted nets"
report_design_area
if {$open_nets || $markers} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  utl::error FLW 4 "detailed routing left $markers violations and $open_nets unrouted nets (see reports/route_drc.rpt)"
}
write_db $::env(OUTPUT_DB)
