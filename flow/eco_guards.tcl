# THRESHOLD-VOLTAGE SWAPS ON A ROUTED DATABASE
# An SLVT cell has the LVT cell's outline and pins, so a swap leaves every routed wire valid. The procs
# below record each cell's outline, pins and place, and stop the stage if anything but a swap changed.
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

proc routed_nets {block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  return $routed
}

proc record_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set ::cells_before([$inst getName]) [list [cell_footprint $inst] [[$inst getMaster] getName]]
  }
  set ::routed_before [routed_nets $block]
}

proc check_cells {stage} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::cells_before($name)]} {
      utl::error FLW 7 "$stage added $name"
    }
    lassign $::cells_before($name) footprint master
    if {$footprint ne [cell_footprint $inst]} {
      utl::error FLW 8 "$stage changed the outline, pins or place of $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      puts "$stage: $name $master -> [[$inst getMaster] getName]"
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [array size ::cells_before]} {
    utl::error FLW 9 "$stage removed cells"
  }
  set routed [routed_nets $block]
  if {$routed != $::routed_before} {
    utl::error FLW 10 "$stage left [expr {$::routed_before - $routed}] nets without wires"
  }
  puts "$stage: $swapped cells swapped, $routed routed nets kept"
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
