# Plants one fault named by FAULT in a routed database and expects the ECO guard that names it to stop.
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
