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

# CLOCK GATES AMONG THEIR SINKS
# The placer leaves clock nets out, so a clock gate sits by its enable logic, which put band gates up to
# 76 um from their registers. Each gate is moved to the centre of its registers before the tree is built.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($x / $sinks - [$master getWidth] / 2)}] [expr {int($y / $sinks - [$master getHeight] / 2)}]
  incr moved
}
puts "cts: $moved clock gates moved to the centre of their registers"
join_fences
detailed_placement

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# LEAF SPAN
# The tree builder puts its buffers on the branch points of an H-tree over the sinks' bounding box. For a
# band accumulator's clock that box runs along the SRAM row, and a leaf buffer landed up to 50 um from
# its ten registers, which then saw a slow edge from the wire alone. Every leaf buffer is moved to the
# centre of its registers. The builder also splits a gated clock of under 200 sinks by count alone, so a
# leaf wider than LEAF_SPAN (half perimeter of its registers) is cut in two across its longer side until
# every part fits. Each part gets a copy of the leaf buffer, driven from the same parent net, so that
# every register stays at the same depth of the tree. The builder's dummy loads go with their buffer.
proc cut_to_span {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_to_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [cut_to_span [lrange $sorted $half end] $span]]
}

set span [expr {$::env(LEAF_SPAN) * $dbu}]
set leaves 0
set copies 0
set cut 0
foreach net [$block getNets] {
  set leaf [$net getFirstDriverInst]
  if {$leaf eq "NULL" || [[$leaf getMaster] getName] ne $::env(CLOCK_BUFFER)} {
    continue
  }
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set parts [cut_to_span $sinks $span]
  if {[llength $parts] > 1} {
    incr cut
  }
  incr leaves
  set parent [[$leaf findITerm A] getNet]
  set master [$leaf getMaster]
  foreach part $parts {
    set x 0
    set y 0
    foreach sink $part {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $part] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $part] - [$master getHeight] / 2}]
    if {$part eq [lindex $parts 0]} {
      $leaf setLocation $x $y
      foreach dummy $dummies {
        $dummy setLocation $x $y
      }
      continue
    }
    set copy [odb::dbInst_create $block $master clkleaf_copy_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $parent
    set copy_net [odb::dbNet_create $block clkleaf_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "cts: $leaves leaf buffers placed among their registers, $cut leaf nets wider than $::env(LEAF_SPAN) um cut, $copies copies"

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
report_clock_slew cts $::env(CTS_CLOCK_SLEW_TARGET)
write_db $::env(OUTPUT_DB)
