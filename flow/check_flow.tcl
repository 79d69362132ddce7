source flow/load.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# CONSTRAINTS
# Warnings while the SDC was read already stopped flow/load.tcl. Anything check_setup prints
# (an unconstrained endpoint, an unclocked register, a loop) fails here.
utl::teeStringBegin
check_setup -verbose
set setup_report [string trim [utl::teeStringEnd]]
if {$setup_report ne ""} {
  fail "check_setup:\n$setup_report"
} else {
  puts "PASS check_setup: every endpoint constrained, every register clocked"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
    lappend problems "off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    fail "macro $name: [join $problems {, }]"
  } else {
    puts "PASS macro $name"
  }
}

# SUPPLY PINS
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins unconnected"
} else {
  puts "PASS supply pins: every one on its net"
}
# Cells are not on their rows yet, so the grid is checked without them.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "power grid $net_name: $message"
  } else {
    puts "PASS power grid $net_name"
  }
}

if {$failures} {
  utl::error FLW 3 "flow check: $failures failed"
}
puts "flow check: all passed"
