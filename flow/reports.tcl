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

# CLOCK-PIN SLEW AT THE TYPICAL CORNER
# Its limit holds at the typical corner. Each stage's target allows for the rise seen from that stage's
# estimate to the extracted wires.
proc report_clock_slew {stage target} {
  array set keys {-scenes typ}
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
  puts [format "%s typ: worst clock-pin slew %.1f ps at %s, target %s ps" $stage $worst $worst_pin $target]
  return [expr {$worst <= $target}]
}
