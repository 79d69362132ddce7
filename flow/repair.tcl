# FENCES
# Buffers from the tree and from repair join no group, so legalization would push those that land in a
# fence out of it, up to 20 um from their logic. Each new cell inside a fence is added to its group.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined their fence"
}

# HOLD LEFT BY REPAIR
# repair_timing does not delay a path whose driver also starts a critical setup path (RSZ-0064), as on
# scan inputs fed from the histogram counters. A buffer is put in front of each such endpoint instead,
# where the endpoint itself has setup slack to spare.
proc repair_endpoint_hold {margin buffer parasitics} {
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_property $path endpoint]
    }
    set pins {}
    foreach pin $endpoints {
      if {[get_property $pin slack_max] > 100} {
        lappend pins [get_full_name $pin]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name hold_endpoint_$inserted -net_name hold_endpoint_net_$inserted
      incr inserted
    }
    estimate_parasitics $parasitics
  }
  puts "hold at endpoints: $inserted buffers inserted"
}
