# The flow's own repair times the shift paths as well, so scan_en stays free in this session.
set ::scan_en_free 1
source flow/load.tcl
source flow/reports.tcl
source flow/repair.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock estimate (51 ohm/um) is far above M5's 19 ohm/um, where the tree is routed.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which it does not balance against the registers.
# The SRAM clock pins are taken off the net here and joined to the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the nearest register that its own clock net reaches without a clock gate.
proc root_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return $net
}

foreach entry $srams {
  lassign $entry sram clock_net
  set pin [$sram findITerm clk]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[root_net [$clock_pin getNet]] ne $clock_net} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf
  puts "[$sram getName]: clock from [$leaf getName] of [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
}

# LEGALIZATION
join_fences
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is read again on the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_stage cts_before_repair

# SLVT cells are released here, and repair swaps to them only on paths that miss.
unset_dont_use $::env(SLVT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFER) -placement

# DETAILED PLACEMENT
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_clock_tree cts
write_db $::env(OUTPUT_DB)
