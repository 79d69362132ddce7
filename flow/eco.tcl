set ::scan_en_free 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source flow/repair.tcl
source flow/eco_guards.tcl
unset_dont_use $::env(SLVT_CELLS)
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
# Each corner reads the extracted parasitics by itself. Read once for all corners, the fast corner's
# hold came out a few ps away from sign-off's.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
report_stage eco_before_repair
report_hold_endpoints eco_before_repair
record_design

# SETUP
# Every LVT cell on the worst path becomes its SLVT twin, until the worst path has the margin. A twin has
# the same outline and pins, so no wire changes.
for {set round 0} {$round < 50} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $paths]} {
    break
  }
  set faster 0
  foreach point [get_property [lindex $paths 0] points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell]} {
      incr faster [swap_to_slvt [sta::sta_to_db_inst $cell]]
    }
  }
  if {!$faster} {
    puts "eco: the worst path has no LVT cell left to swap"
    break
  }
}

# SLEW, CAPACITANCE AND HOLD
# Whatever is left over a Liberty limit at any corner, or under the hold margin in either mode, is
# repaired with buffers and new sizes. Cells that the repair did not touch are locked while the new ones
# are legalized. Only the nets of new or resized cells and of their neighbours lose their wires, for the
# next stage to route.
set electrical [electrical_violations]
set hold_short [hold_short_endpoints $::env(ECO_HOLD_MARGIN)]
puts [format "eco: %d slew and capacitance violations (%s), hold under %s ps: %d (%s)" [dict get $electrical all] \
  [dict remove $electrical all] $::env(ECO_HOLD_MARGIN) [dict get $hold_short all] [dict remove $hold_short all]]
if {[tcl::mathfunc::max {*}[dict values $electrical]] || [dict get $hold_short all]} {
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::cells_before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $::cells_before($name) 0] eq [cell_footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set unwired 0
  foreach name [changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_route -end_incremental
  global_connect
  puts "eco: wires taken off $unwired nets of new or resized cells and their neighbours"
}

# RESULT
report_stage eco
check_design eco
write_db $::env(OUTPUT_DB)
