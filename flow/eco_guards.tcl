# ECO GUARDS
# The ECO may swap a cell to its SLVT twin, resize or add cells, and take the wires off the nets of those
# cells. Everything else must come out as it went in: the die and core, the block pins, the outline, pins
# and place of every other cell, and the wires of every other net. Hold must stay met.
proc cell_footprint {inst} {
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight] $pins]
}

proc block_outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc block_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $pins
}

proc record_design {} {
  set block [ord::get_db_block]
  array unset ::cells_before
  array unset ::wired_before
  foreach inst [$block getInsts] {
    set ::cells_before([$inst getName]) [list [cell_footprint $inst] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set ::wired_before([$net getName]) 1
    }
  }
  set ::outline_before [block_outline $block]
  set ::pins_before [block_pins $block]
}

# Returns the nets of the cells that the ECO added or resized, and of the cells that abut them, which are
# free to lose their wires. A pin beside a new cell kept its old wire but lost its access point, and the
# router then stopped on it (DRT-1231), so the neighbours' nets are routed again too.
proc changed_nets {} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::cells_before($name)]} {
      lassign $::cells_before($name) footprint master
      if {$footprint eq [cell_footprint $inst]} {
        continue
      }
    }
    lappend changed [$inst getBBox]
  }
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
      if {[$box xMin] <= [$other xMax] + $reach && [$box xMax] >= [$other xMin] - $reach
          && [$box yMin] <= [$other yMax] && [$box yMax] >= [$other yMin]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc check_design {stage} {
  set block [ord::get_db_block]
  if {[block_outline $block] ne $::outline_before} {
    utl::error FLW 15 "$stage changed the die or the core"
  }
  if {[block_pins $block] ne $::pins_before} {
    utl::error FLW 16 "$stage changed a block pin"
  }
  set swapped 0
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::cells_before($name)]} {
      incr added
      continue
    }
    lassign $::cells_before($name) footprint master
    set now [[$inst getMaster] getName]
    if {$master eq $now || [regsub {_ASAP7_75t_SL$} $now {_ASAP7_75t_L}] eq $master} {
      if {$footprint ne [cell_footprint $inst]} {
        utl::error FLW 8 "$stage changed the outline, pins or place of $name"
      }
      if {$master ne $now} {
        incr swapped
      }
    } else {
      incr resized
    }
  }
  set kept 0
  foreach name [array names ::cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 9 "$stage removed $name"
    }
  }
  set free [changed_nets]
  foreach name [array names ::wired_before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr kept
    } elseif {$name ni $free} {
      utl::error FLW 10 "$stage took the wires off $name, which it did not change"
    }
  }
  foreach scene [sta::scenes] {
    set hold [sta::worst_slack_scene $scene min]
    if {$hold < 0} {
      utl::error FLW 11 [format "hold fails at %s after %s (%.1f ps)" $scene $stage [expr {$hold * 1e12}]]
    }
  }
  puts "$stage: $swapped cells swapped to SLVT, $resized resized, $added added, $kept nets keep their wires"
}

# An LVT cell becomes its SLVT twin. Flops and clock gates have no scan or gate twin to keep, so they stay.
proc swap_to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(SDF|DFF|ICG)} $name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# VIOLATIONS AT EACH CORNER
# The tool's counters cover every corner but give one total, in which a pin counts once. No counter takes
# a corner, so each corner's count is read off its own violators report.
proc electrical_violations {} {
  set counts [list all [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  foreach scene [sta::scenes] {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -scenes $scene
    lappend counts $scene [regexp -all {\(VIOLATED\)} [utl::redirectStringEnd]]
  }
  return $counts
}

# An endpoint that is short at several corners counts once in the total.
proc hold_short_endpoints {margin} {
  set all {}
  set counts {}
  foreach scene [sta::scenes] {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count $sta::group_path_count_max -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      dict set ends $pin 1
      dict set all $pin 1
    }
    lappend counts $scene [dict size $ends]
  }
  return [list all [dict size $all] {*}$counts]
}
