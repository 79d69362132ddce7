# Plants one fault named by FAULT in a routed database and expects the ECO guard that names it to stop,
# or the ECO's counter to see it.
set ::clock_tree_built 1
source flow/load.tcl
source flow/eco_guards.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
read_constraints
record_design

# FAULTS
set cell [$block findInst [lindex [array names ::cells_before] 0]]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] isCore]} {
    set cell $inst
    break
  }
}
set wired [lindex [array names ::wired_before] 0]

proc worst_slew {scene args} {
  utl::redirectStringBegin
  report_check_types -max_slew -scenes $scene -max_count 1 {*}$args
  regexp {\n(\S+)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)} [utl::redirectStringEnd] -> pin slack
  return [list $pin $slack]
}

switch $::env(FAULT) {
  outline {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 270}] [$die yMax]]
    set expected FLW-0015
  }
  pins {
    set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + 72}] [$box yMin] [expr {[$box xMax] + 72}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$rect
    set expected FLW-0016
  }
  place {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + 54}] $y
    set expected FLW-0008
  }
  removed {
    odb::dbInst_destroy $cell
    set expected FLW-0009
  }
  wires {
    odb::dbWire_destroy [[$block findNet $wired] getWire]
    set expected FLW-0010
  }
  hold {
    set endpoint [lindex [get_pins -hierarchical */SI] 0]
    set_min_delay 2000 -to $endpoint
    set expected FLW-0011
  }
  slew_fast {
    # Copies of the hold buffer are stacked on the load with the worst slew at the fast corner until that
    # corner is over the limit. On a net whose wire RC sets the slew, the fast corner is the worst because
    # its input pins are the heaviest, so the slow and typical corners stay under the limit.
    lassign [worst_slew fast] pin
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set net [$block findNet $name]
    set load [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        set input [$mterm getName]
      }
    }
    set copies 0
    while {[lindex [worst_slew fast -net $name] 1] >= 0 && $copies < 20} {
      set copy [odb::dbInst_create $block $master slew_fast_load_[incr copies]]
      $copy setLocation {*}[$load getLocation]
      $copy setPlacementStatus PLACED
      [$copy findITerm $input] connect $net
      estimate_parasitics -placement
    }
    foreach scene [sta::scenes] {
      set slack($scene) [lindex [worst_slew $scene -net $name] 1]
      puts "slew_fast: $name with $copies copies of $::env(HOLD_BUFFER), worst slew slack at $scene $slack($scene) ps"
    }
    if {$slack(fast) >= 0 || $slack(slow) < 0 || $slack(typ) < 0} {
      puts "FAIL slew_fast: no violation at the fast corner alone could be planted on $name"
      exit 1
    }
    foreach scene [sta::scenes] {
      puts "slew_fast: violators at $scene"
      report_check_types -max_slew -max_capacitance -violators -scenes $scene
    }
  }
}

# COUNTER
# The ECO repairs only what its counter reports, so the violation must show in the total and at the fast corner.
if {$::env(FAULT) eq "slew_fast"} {
  set counts [electrical_violations]
  if {![dict get $counts all] || ![dict get $counts fast]} {
    puts "FAIL slew_fast: the ECO's counter missed the violation at the fast corner ($counts)"
    exit 1
  }
  puts "PASS slew_fast: the ECO's counter reports $counts"
  exit
}

# GUARD
if {![catch {check_design planted} message]} {
  puts "FAIL $::env(FAULT): the guards passed a database with the fault planted"
  exit 1
}
if {[string first $expected $message] < 0 && ![regexp "FLW.0*[string range $expected 4 end]" $message]} {
  puts "FAIL $::env(FAULT): expected $expected, got: $message"
  exit 1
}
puts "PASS $::env(FAULT): $message"
