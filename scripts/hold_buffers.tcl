# The resizer's own count (RSZ-0032) restarts when it backs out an insertion, so cells are counted by name.
if {![file isfile $::env(HOLD_DB)]} {
  puts "FAIL hold buffers: no database at $::env(HOLD_DB)"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "hold buffers %s: %d cells, %.1f um2" [file tail $::env(HOLD_DB)] $count $area]
