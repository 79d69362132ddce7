set study $::env(STUDY)
set study_dir $::env(STUDY_DIR)
set hold_cell [expr {[info exists ::env(HOLD_CELL)] ? $::env(HOLD_CELL) : ""}]
file mkdir $study_dir

# A cell abuts a flop when the flop's edge touches its own in the same row.
proc abutting_flops {cells} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set flop_left([$box yMin],[$box xMin]) 1
      set flop_right([$box yMin],[$box xMax]) 1
    }
  }
  set count 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[info exists flop_left([$box yMin],[$box xMax])] || [info exists flop_right([$box yMin],[$box xMin])]} {
      incr count
    }
  }
  return $count
}

proc pins_without_access {cells} {
  set count 0
  set pins 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      incr pins
      if {![llength [$iterm getPrefAccessPoints]]} {
        puts "no access point: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        incr count
      }
    }
  }
  return "$count of $pins"
}

proc slack_lines {stage} {
  foreach scene [sta::scenes] {
    puts [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

proc cell_counts {stage pattern} {
  set counts [dict create]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      dict incr counts [$master getName]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "%s: %s, %.1f um2" $stage $counts $area]
}

# LIBERTY CROSS-CHECK
# One instance of each cell between an input port and an output port, so that report_dcalc looks up
# the tables at exactly the input transition and the load given.
if {$study eq "liberty"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners fast slow
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  set netlist [open $study_dir/hold_cells.v w]
  puts $netlist "module hold_cells ([join [lmap cell $::env(CELLS) {string cat a_$cell , y_$cell}] ,]);"
  foreach cell $::env(CELLS) {
    puts $netlist "  input a_$cell;\n  output y_$cell;\n  $cell u_$cell (.A(a_$cell), .Y(y_$cell));"
  }
  puts $netlist "endmodule"
  close $netlist
  read_verilog $study_dir/hold_cells.v
  link_design hold_cells
  set_input_transition $::env(INPUT_SLEW) [all_inputs]
  set_load $::env(LOAD) [all_outputs]
  foreach cell $::env(CELLS) {
    foreach scene {fast slow} {
      puts "dcalc $cell $scene"
      report_dcalc -from u_$cell/A -to u_$cell/Y -scene $scene -max -digits 2
    }
  }
  exit
}

# PIN ACCESS ON THE DESIGN
# Every hold buffer is swapped to HOLD_CELL in place, and legalization makes room for a wider cell.
if {$study eq "pin_access"} {
  source flow/load.tcl
  set hold_buffers [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { set inst } else continue
  }]
  cell_counts "hold buffers read" hold*
  if {$hold_cell ne ""} {
    set master [[ord::get_db] findMaster $hold_cell]
    foreach inst $hold_buffers {
      $inst swapMaster $master
    }
    detailed_placement
    check_placement -verbose
  }
  cell_counts "hold buffers tried" hold*
  puts "hold buffers abutting a flop: [abutting_flops $hold_buffers]"

  pin_access
  puts "hold-buffer pins without access point: [pins_without_access $hold_buffers]"
  exit
}

# HOLD REPAIR WITH AND WITHOUT DELAY CELLS
# The hold buffers of the release run are taken out, and repair is run again with the flow's margins
# on placement parasitics, as at the tree stage. HOLD_CELLS, when set, are released for it.
if {$study eq "repair"} {
  set ::scan_en_free 1
  set ::clock_tree_built 1
  source flow/load.tcl
  source flow/repair.tcl
  unset_dont_use $::env(SLVT_CELLS)
  cell_counts "hold buffers read" hold*
  # remove_buffers takes name patterns. Given an empty match it removes every buffer of the design.
  remove_buffers hold*
  cell_counts "hold buffers left" hold*
  estimate_parasitics -placement
  slack_lines before_repair
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  slack_lines after_setup_repair

  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  # repair_timing stops early when it backs out an insertion, because that resets its count of inserted
  # buffers (RSZ-0032 then undercounts too). It is called again while hold is short of the margin.
  for {set call 1} {$call <= $::env(HOLD_CALLS)} {incr call} {
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
    cell_counts "hold buffers after call $call" hold*
    slack_lines after_hold_repair_$call
    set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
    if {$hold * 1e12 >= $::env(HOLD_MARGIN) - 0.01} {
      break
    }
  }
  join_fences
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slack_lines after_legalization
  set name [string map {* x} [expr {[info exists ::env(HOLD_CELLS)] ? [lindex $::env(HOLD_CELLS) 0] : "flow"}]]
  utl::redirectFileBegin $study_dir/setup_paths_$name.rpt
  report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 1
  utl::redirectFileEnd
  report_design_area
  exit
}

# TEST BLOCK
# Groups of scan flops in a chain, with a delay cell in front of every D and every SI, as the repair
# leaves them on the scan hops. Each group has its own clock, scan enable and ports, so that no net
# spans the block. The outline is the same for every cell tried.
if {$study eq "block"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  set groups 16
  set length 32
  set ports {}
  set netlist [open $study_dir/hold_block_$hold_cell.v w]
  for {set group 0} {$group < $groups} {incr group} {
    lappend ports clk_$group se_$group in_$group q_${group}_[expr {$length - 1}]
  }
  puts $netlist "module hold_block ([join $ports ,]);"
  for {set group 0} {$group < $groups} {incr group} {
    puts $netlist "  input clk_$group, se_$group, in_$group;\n  output q_${group}_[expr {$length - 1}];"
    for {set index 0} {$index < $length} {incr index} {
      set d in_$group
      set si in_$group
      if {$index > 0} {
        set d d_${group}_$index
        set si si_${group}_$index
        set q q_${group}_[expr {$index - 1}]
        puts $netlist "  wire $d, $si, $q;"
        puts $netlist "  $hold_cell hold_d_${group}_$index (.A($q), .Y($d));"
        puts $netlist "  $hold_cell hold_si_${group}_$index (.A($q), .Y($si));"
      }
      puts $netlist "  SDFHx1_ASAP7_75t_L flop_${group}_$index (.CLK(clk_$group), .SE(se_$group),\
        .D($d), .SI($si), .QN(q_${group}_$index));"
    }
  }
  puts $netlist "endmodule"
  close $netlist
  read_verilog $study_dir/hold_block_$hold_cell.v
  link_design hold_block

  # FLOORPLAN
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 23.76 23.76} -core_area {1.08 1.08 22.68 22.68}
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
  source flow/pdn.tcl

  # PLACEMENT
  global_placement -density $::env(PLACE_DENSITY)
  detailed_placement
  check_placement -verbose
  set hold_cells [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { set inst } else continue
  }]
  cell_counts "block cells" hold*
  puts "hold cells abutting a flop: [abutting_flops $hold_cells] of [llength $hold_cells]"

  # ROUTING
  # Layers and adjustments are those of the flow's global-route stage.
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  puts "hold-cell pins without access point: [pins_without_access $hold_cells]"
  global_route
  detailed_route -output_drc $study_dir/block_drc_$hold_cell.rpt -verbose 1
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    utl::error FLW 91 "the router left no DRC marker category to check"
  }
  puts "block $hold_cell: [$category getMarkerCount] violations after detailed route"
  write_db $study_dir/hold_block_$hold_cell.odb
  exit
}

utl::error FLW 90 "STUDY must be liberty, pin_access, repair or block"
