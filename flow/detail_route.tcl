source flow/load.tcl

proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}

# DETAILED ROUTE
# After the ECO, only the nets that it took the wires off are open. With none open, the database is
# written as it is, since a pass of the router over a finished block takes a quarter of an hour.
set block [ord::get_db_block]
set open [open_nets $block]
puts "detailed route: [llength $open] nets open"
if {![llength $open] && [info exists ::env(ECO_ROUTE)]} {
  write_db $::env(OUTPUT_DB)
  exit
}
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# CHECKS
# A net left open or a violation left by the router stops the flow. That database is kept under
# another name for debugging.
set open_nets [llength [open_nets $block]]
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
