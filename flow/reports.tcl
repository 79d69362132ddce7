proc report_to {file args} {
  utl::redirectFileBegin $::env(REPORT_DIR)/$file
  uplevel 1 $args
  utl::redirectFileEnd
}

# SLACK AT EACH CORNER
# One line a corner goes to the log, and the worst paths to reports/STAGE_paths_CORNER.rpt.
proc report_slack {stage} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $scene \
      [expr {min($setup, 0)}] $setup_tns [expr {min($hold, 0)}] $hold_tns]
    puts [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $scene $setup $hold]
    report_to ${stage}_paths_$scene.rpt report_checks -scenes $scene -path_delay min_max \
      -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# CELLS AND THRESHOLD VOLTAGE
# Taps, fill and decap cells are left out of the count. Utilization is that of cells, taps and SRAMs
# over the core, so fill does not count.
proc report_cells {stage} {
  set cells 0
  set slvt 0
  set area 0.0
  set fixed_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed_area [expr {$fixed_area + $master_area}]
      continue
    }
    if {![$master isCore] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $master_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: %d cells, %.1f um2, utilization %.1f%%, %d SLVT (%.1f%%)" $stage $cells $area \
    [expr {100.0 * ($area + $fixed_area) / $core_area}] $slvt [expr {100.0 * $slvt / $cells}]]
  report_to ${stage}_cells.rpt report_cell_usage -verbose
  report_to ${stage}_electrical.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_stage {stage} {
  report_slack $stage
  report_cells $stage
}

# CLOCK BRANCHES
# A register's branch is the clock gate above it, or the register tree when there is none.
proc clock_branch {net} {
  if {[info exists ::branch_of($net)]} {
    return $::branch_of($net)
  }
  set branch ""
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set branch [$driver getName]
    } elseif {[set input [$driver findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
      set branch [clock_branch [$input getNet]]
    }
  }
  set ::branch_of($net) $branch
  return $branch
}

proc register_latencies {} {
  set block [ord::get_db_block]
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set branch sram
    } else {
      set branch [clock_branch [$iterm getNet]]
    }
    lappend latencies [list [$inst getName] $branch $corners [get_full_name [$pin instance]] [[$iterm getNet] getName]]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latency of each gate's registers against the register tree's, at each corner.
proc report_branch_skew {stage} {
  array unset ::branch_of
  set latencies [register_latencies]
  utl::redirectFileBegin $::env(REPORT_DIR)/${stage}_branch_skew.rpt
  foreach scene [sta::scenes] {
    array unset branch
    foreach entry $latencies {
      lassign $entry name gate corners
      lappend branch($gate) [expr {[dict get $corners $scene] * 1e12}]
    }
    set tree [mean $branch()]
    foreach gate [lsort [array names branch]] {
      if {$gate ne ""} {
        puts [format "%s %s %d registers mean %.1f ps, skew to register tree %+.1f ps" $scene $gate \
          [llength $branch($gate)] [mean $branch($gate)] [expr {[mean $branch($gate)] - $tree}]]
      }
    }
    set ::branch_skew_$scene [array get branch]
  }
  utl::redirectFileEnd
  foreach scene [sta::scenes] {
    array unset branch
    array set branch [set ::branch_skew_$scene]
    set tree [mean $branch()]
    set skews {}
    set gated {}
    foreach gate [array names branch] {
      if {$gate ne "" && $gate ne "sram"} {
        lappend skews [expr {[mean $branch($gate)] - $tree}]
        lappend gated {*}$branch($gate)
      }
    }
    puts [format "%s %s: register tree %d registers mean %.1f ps, %d gates' %d registers mean %.1f ps, gate skew %+.1f to %+.1f ps, SRAMs %+.1f ps" \
      $stage $scene [llength $branch()] $tree [llength $skews] [llength $gated] [mean $gated] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [expr {[mean $branch(sram)] - $tree}]]
  }
}

# PORT REGISTER SKEW
# Registers on port paths, against the mean arrival at all registers, as sign-off measures the clock at ports.
# They are found through the netlist's logic from each data port. scan_en is held by case analysis in both
# sign-off modes, so it is left out.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen f[$inst getName]]} {
        continue
      }
      dict set seen f[$inst getName] 1
      if {[sequential $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    set inst [$net getFirstDriverInst]
    if {$inst eq "NULL" || [dict exists $seen b[$inst getName]]} {
      continue
    }
    dict set seen b[$inst getName] 1
    if {[sequential $inst]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return $registers
}

proc report_port_skew {stage} {
  set ports [port_registers]
  set latencies [register_latencies]
  foreach scene [sta::scenes] {
    set all {}
    foreach entry $latencies {
      if {[lindex $entry 1] ne "sram"} {
        lappend all [expr {[dict get [lindex $entry 2] $scene] * 1e12}]
      }
    }
    set center [mean $all]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach entry $latencies {
      lassign $entry name gate corners
      if {[dict exists $ports $name]} {
        incr count
        set skew [expr {abs([dict get $corners $scene] * 1e12 - $center)}]
        if {$skew > $worst} {
          set worst $skew
          set worst_name $name
        }
      }
    }
    puts [format "%s %s: port register skew %.1f ps at %s, %d port registers, mean %.1f ps" \
      $stage $scene $worst $worst_name $count $center]
  }
}

# CLOCK TREE
# Skew and latency at each corner. The spread is taken over the registers' clock pins, each at the midpoint
# of its early and late arrival, which is how the port budgets measure the tree.
proc report_clock_tree {stage} {
  set arrivals [dict get [::clock_arrival::latencies] clk]
  foreach scene [sta::scenes] {
    report_to ${stage}_clock_$scene.rpt report_clock_skew -setup -scenes $scene -digits 1
    utl::redirectFileAppendBegin $::env(REPORT_DIR)/${stage}_clock_$scene.rpt
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
    utl::redirectFileEnd
    set registers {}
    set srams {}
    dict for {pin corners} $arrivals {
      set latency [expr {[dict get $corners $scene] * 1e12}]
      if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
        lappend srams [format %.1f $latency]
      } else {
        lappend registers $latency
      }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    puts [format "%s %s: clock latency at %d registers %.1f to %.1f ps (spread %.1f), mean %.1f ps; SRAMs %s ps" \
      $stage $scene [llength $registers] $low $high [expr {$high - $low}] \
      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [join $srams {, }]]
  }
}

# CLOCK-PIN SLEW
# Its limit holds at the typical corner. Each stage's target allows for the rise seen from that stage's
# estimate to the extracted wires. The final reports give the worst pin at their own corner, with no target.
proc report_clock_slew {stage {target ""} {scene typ}} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 2]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  set line [format "%s %s: worst clock-pin slew %.1f ps at %s" $stage $scene $worst $worst_pin]
  if {$target eq ""} {
    puts $line
    return 1
  }
  puts "$line, target $target ps"
  return [expr {$worst <= $target}]
}

# HOLD SLACK BY ENDPOINT
# Endpoints under 60 ps of hold slack at any corner, for the stage-to-stage gaps of the hold margins. Port
# paths are marked, since their budgets count from the registers' mean clock arrival and move with it. Their
# start is the reference register's clock pin, so a port is looked for along the path.
proc report_hold_endpoints {stage} {
  set file [open $::env(REPORT_DIR)/${stage}_hold_endpoints.txt w]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 60] {
      set end [get_property $path endpoint]
      set kind register
      foreach point [get_property $path points] {
        if {[llength [get_ports -quiet [get_full_name [get_property $point pin]]]]} {
          set kind port
        }
      }
      puts $file [format "%s %s %.2f %s" $scene [get_full_name $end] [get_property $path slack] $kind]
    }
  }
  close $file
}
