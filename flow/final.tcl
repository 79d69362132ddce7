source flow/load.tcl
set block [ord::get_db_block]

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires over them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# EVERY ROW FULL
# The sites taken in each row must add up to the row's length, or a gap was left unfilled.
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getName]]
  set taken([$row getName]) 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {![info exists rows([$box yMin])]} {
    continue
  }
  foreach row $rows([$box yMin]) {
    lassign $row x0 x1 name
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      incr taken($name) [$box getDX]
    }
  }
}
foreach row [$block getRows] {
  set length [[$row getBBox] dx]
  if {$taken([$row getName]) != $length} {
    puts "row [$row getName]: [expr {$length - $taken([$row getName])}] of $length units not filled"
    incr gaps
  }
}
if {$gaps} {
  utl::error FLW 6 "$gaps rows have unfilled gaps"
}
puts "fill: all [llength [$block getRows]] rows full"

# OUTPUT
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
report_design_area
