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
# On a net one or two buffers higher, which would clock it earlier and save hold buffers on its inputs, the
# SRAM's pin slowed the registers of that whole subtree, and port register skew rose to 80 and 105 ps.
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

# GATED BRANCHES AGAINST THE REGISTER TREE
# The builder balances a gate's branch by its own delay model, before the leaves above are moved, and left
# gates' registers from 36 ps early to 46 ps late at SS against the register tree. A gate whose registers
# are earlier than GATE_SKEW (mean against mean, SS) gets a clock buffer in front of it, placed on the gate,
# so that the wire to the gate stays as the builder made it. Late gates are left as they are: taking such a
# gate's clock one buffer higher put its clock pin on a net driven from 44 um away, and at global route that
# pin read 75 ps of slew at TT. Skews are read on a legal placement, since legalizing moves leaf buffers by
# up to 20 um.
proc gate_skews {} {
  array unset ::branch_of
  foreach entry [register_latencies] {
    lappend branch([lindex $entry 1]) [dict get [lindex $entry 2] slow]
  }
  set tree [mean $branch()]
  set skews {}
  foreach gate [array names branch] {
    if {$gate ni {"" sram}} {
      dict set skews $gate [expr {([mean $branch($gate)] - $tree) * 1e12}]
    }
  }
  return $skews
}

join_fences
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set limit $::env(GATE_SKEW)
set delays 0
for {set round 1} {$round <= 2} {incr round} {
  set skews [gate_skews]
  set delayed 0
  dict for {gate skew} $skews {
    set icg [$block findInst $gate]
    set clock_pin [$icg findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstDriverInst]
    if {$skew < -$limit} {
      set buffer [odb::dbInst_create $block [$driver getMaster] gate_delay_$delays]
      lassign [$icg getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block gate_delay_net_$delays]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
      $clock_pin disconnect
      $clock_pin connect $delay_net
      incr delays
      incr delayed
    }
  }
  puts [format "cts: gate balance round %d, gate skew %+.1f to %+.1f ps at SS, %d gates delayed by one buffer" \
    $round [tcl::mathfunc::min {*}[dict values $skews]] [tcl::mathfunc::max {*}[dict values $skews]] $delayed]
  join_fences
  detailed_placement
  estimate_parasitics -placement
}

# SCAN ORDER BY CLOCK BRANCH
# Chains were stitched by location before the tree existed, so many hops crossed from one gate's branch
# to another or to the register tree and took that skew into their hold. The flops between each chain's
# first and last are put in order again by leaf: a gate's leaves stay together, leaves follow a serpentine
# over the die by their centre, and each chain takes an equal run of that order. The end flops stay, so
# the registers on the scan ports, and their clock skew, are those of the stitching.
# Placement's repair put buffers on some hops, so each scan input and scan_out buffer is traced back
# through buffers to the flop or port that feeds it.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstDriverInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      utl::error FLW 20 "scan chain: [[$iterm getInst] getName] is fed through $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc serpentine {x y} {
  set row [expr {int($y / (5.4 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  return [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
}

proc centre_key {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [serpentine [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc hop_crossings {runs} {
  set hops 0
  set leaves 0
  set branches 0
  foreach run $runs {
    for {set index 1} {$index < [llength $run]} {incr index} {
      set from [[[lindex $run [expr {$index - 1}]] findITerm CLK] getNet]
      set to [[[lindex $run $index] findITerm CLK] getNet]
      incr hops
      if {$from ne $to} {
        incr leaves
      }
      if {[clock_branch $from] ne [clock_branch $to]} {
        incr branches
      }
    }
  }
  return "$hops hops, $leaves cross a leaf, $branches cross a clock branch"
}

set next {}
set firsts {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set source [scan_source [$inst findITerm SI]]
    if {[string match scan_in* $source]} {
      dict set firsts $source $inst
    } else {
      dict set next $source $inst
    }
  } elseif {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName]]} {
    set port_buffer([$inst getName]) $inst
  }
}
set heads {}
set tails {}
set runs {}
for {set bit 0} {[dict exists $firsts "scan_in\[$bit\]"]} {incr bit} {
  set flop [dict get $firsts "scan_in\[$bit\]"]
  lappend heads [[$flop findITerm SI] getNet]
  set run {}
  while {$flop ne ""} {
    lappend run $flop
    set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
  }
  set tail [$port_buffer(scan_out_buffer_$bit) findITerm A]
  if {[scan_source $tail] ne [lindex $run end]} {
    utl::error FLW 21 "scan chain $bit: scan_out_buffer_$bit is not fed by the chain's last flop"
  }
  lappend tails $tail
  lappend runs $run
}
array unset ::branch_of
set before [hop_crossings $runs]
set flops {}
foreach run $runs {
  lappend flops {*}[lrange $run 1 end-1]
}
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  lappend leaf_flops($leaf) $flop
  lappend gate_flops([clock_branch $leaf]) $flop
}
set keys {}
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set gate [clock_branch $leaf]
  set box [$flop getBBox]
  set own [serpentine [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$gate eq ""} {
    lappend keys [list [centre_key $leaf_flops($leaf)] 0 $own $flop]
  } else {
    lappend keys [list [centre_key $gate_flops($gate)] [centre_key $leaf_flops($leaf)] $own $flop]
  }
}
set order {}
foreach key [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index 2 $keys]]] {
  lappend order [lindex $key 3]
}

set chains [llength $heads]
set new_runs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set run [concat [lindex $runs $chain 0] \
    [lrange $order [expr {[llength $order] * $chain / $chains}] [expr {[llength $order] * ($chain + 1) / $chains - 1}]] \
    [lindex $runs $chain end]]
  set net [lindex $heads $chain]
  foreach flop $run {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $net
  lappend new_runs $run
}
# Buffers that fed only scan inputs drive nothing now.
set removed 0
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set unloaded 1
    }
  }
}
puts "cts: scan order by leaf, $chains chains, before $before, after [hop_crossings $new_runs], $removed unloaded buffers removed"

# Hops and chain ends that lost their buffers get new ones where a wire is now too long.
estimate_parasitics -placement
repair_design

# LEGALIZATION
join_fences
detailed_placement

# TREE BEFORE REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is read again on the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
write_db $::env(OUTPUT_DB)
report_stage cts_tree
report_clock_tree cts_tree
report_branch_skew cts_tree
report_port_skew cts_tree
report_clock_slew cts_tree $::env(CTS_CLOCK_SLEW_TARGET)
