# HIGH-FANOUT NETS
# A reading, not a check: every signal net with at least FANOUT_FLOOR loads on the database and parasitics
# loaded (one corner a session), with its driver, its pins' bounding box (half perimeter), the slew at
# its driver and the worst setup slack through it, against the worst slack of the block. It shows whether
# splitting such nets by location would reach the paths that bind. Made for the 1.25 GHz grade.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floor $::env(FANOUT_FLOOR)

set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "high_fanout: worst setup slack of the block %.1f ps" $worst]

set count 0
set rows {}
foreach net [$block getNets] {
  # Clock-tree nets carry the CLOCK type, and supplies theirs.
  if {[$net getSigType] ne "SIGNAL"} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    utl::error FLW 70 "high_fanout: timing has no net [$net getName]"
  }
  set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
  set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$fanout < $floor} continue
  set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set driver_name "port [[lindex [$net getBTerms] 0] getName]"
    set cell "-"
    set slew 0.0
    set slack [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] slack_max]
  } else {
    set driver_name [get_full_name $driver]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set slew [get_property $driver slew_max]
    set slack [get_property $driver slack_max]
  }
  set box [$net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
  lappend rows [list $slack [$net getName] $driver_name $cell $fanout $hpwl $slew]
  incr count
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name driver cell fanout hpwl slew
  puts [format "high_fanout: %-40s fanout %4d, box %6.1f um, driver %s (%s), slew %.1f ps, slack %.1f ps" \
    $name $fanout $hpwl $driver $cell $slew $slack]
}
puts [format "high_fanout: %d signal nets with at least %d loads" $count $floor]
