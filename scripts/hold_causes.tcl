set ::scan_en_free 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source flow/repair.tcl

# The tree is routed on M5, as at the tree build.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN)

# BRANCH OF EACH CLOCK PIN
array set branch {}
foreach entry [register_latencies] {
  lassign $entry db_name gate corners name leaf
  if {$gate eq ""} {
    set gate tree
  }
  set branch($name) $gate
  set leaf_of($name) $leaf
  set latency($name) $corners
}

proc side {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return [list port [get_full_name $pin]]
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![info exists ::branch($name)]} {
    return [list none $name]
  }
  set gate $::branch($name)
  return [list [expr {$gate in {tree sram} ? $gate : "gate"}] $gate $::leaf_of($name)]
}

proc end_side {end} {
  if {[get_ports -quiet $end] ne ""} {
    return [list port $end]
  }
  return [side [get_pins $end]]
}

proc kind {start end} {
  set pin [lindex [split $end /] end]
  if {[lindex $start 0] eq "port" || [lindex [end_side $end] 0] eq "port"} {
    return port
  }
  if {[string match *fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $end]]]]]} {
    return sram_input
  }
  return [expr {$pin eq "SI" ? "scan_hop" : "functional"}]
}

# HOLD ENDPOINTS BEFORE REPAIR
# Every endpoint under the repair margin at either corner, with its worst path's start and slack.
array set endpoints {}
foreach scene {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  puts "hold_causes $scene: [llength $paths] endpoints under $margin ps before repair"
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start_pin [get_property $path startpoint]
    set slack [get_property $path slack]
    # A port path starts at its budget's reference register, so the port is looked for along the path.
    set launch [side $start_pin]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        set launch [list port [get_full_name $pin]]
      }
    }
    if {![info exists endpoints($end)]} {
      set endpoints($end) [dict create start [get_full_name $start_pin] launch $launch \
        capture [end_side $end] slow {} fast {}]
    }
    dict set endpoints($end) $scene $slack
  }
}

# HISTOGRAM
foreach scene {slow fast} {
  array unset bins
  foreach end [array names endpoints] {
    set slack [dict get $endpoints($end) $scene]
    if {$slack ne ""} {
      set bin [expr {int(floor($slack / 5.0)) * 5}]
      incr bins($bin)
    }
  }
  foreach bin [lsort -integer [array names bins]] {
    puts [format "hold_causes %s: slack %4d to %4d ps: %5d endpoints" $scene $bin [expr {$bin + 5}] $bins($bin)]
  }
}

# CLASSES
proc class_of {end} {
  set entry $::endpoints($end)
  lassign [dict get $entry launch] launch launch_gate launch_leaf
  lassign [dict get $entry capture] capture capture_gate capture_leaf
  set class "[kind [dict get $entry launch] $end] $launch>$capture"
  if {$launch eq $capture && $launch in {tree gate}} {
    if {$launch_leaf eq $capture_leaf} {
      append class " same leaf"
    } elseif {$launch_gate eq $capture_gate} {
      append class [expr {$launch eq "gate" ? " same gate" : " other leaf"}]
    } else {
      append class " other gate"
    }
  }
  return $class
}
array set classes {}
foreach end [array names endpoints] {
  set class [class_of $end]
  if {[get_ports -quiet $end] ne ""} {
    set class_of_end($end) $class
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set class_of_end([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $class
  }
  incr classes($class)
}

# WORST THREE BEFORE REPAIR
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 3 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_full_name [get_property $path endpoint]]
    set start_cell [get_cells -quiet -of_objects $start]
    if {[get_ports -quiet $end] ne ""} {
      continue
    }
    set end_cell [get_full_name [get_cells -of_objects [get_pins $end]]]
    set launch_latency [expr {$start_cell eq "" || ![info exists latency([get_full_name $start_cell])] ? "port" :
      [format %.1f [expr {[dict get $latency([get_full_name $start_cell]) $scene] * 1e12}]]}]
    puts [format "hold_causes %s worst: %.1f ps from %s (%s, clock %s ps) to %s (%s, clock %.1f ps)" $scene \
      [get_property $path slack] [get_full_name $start] [lindex [side $start] 1] $launch_latency \
      $end [lindex [side [get_pins $end]] 1] [expr {[dict get $latency($end_cell) $scene] * 1e12}]]
  }
  report_to hold_causes_worst_$scene.rpt report_checks -path_delay min -scenes $scene -group_path_count 3 \
    -format full_clock_expanded -digits 1
}

# REPAIR, AS THE FLOW DOES IT
if {$::env(SLVT_CELLS) ne "none"} {
  unset_dont_use $::env(SLVT_CELLS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $margin
repair_endpoint_hold $margin $::env(HOLD_BUFFER) -placement

# BUFFERS BY CLASS
# Each new buffer counts once, for the endpoints that its output reaches through other new buffers and
# through logic. A buffer whose endpoints fall in more than one class is counted as mixed.
proc reached {inst {depth 4}} {
  set ends {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[info exists ::before([$load getName])] && [sequential $load]} {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      } elseif {$depth > 0} {
        lappend ends {*}[reached $load [expr {$depth - 1}]]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return [lsort -unique $ends]
}
array set buffers {}
array set area {}
set total 0
set total_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    continue
  }
  set classes_here {}
  foreach end [reached $inst] {
    if {[info exists class_of_end($end)]} {
      lappend classes_here $class_of_end($end)
    } else {
      lappend classes_here "other"
    }
  }
  set classes_here [lsort -unique $classes_here]
  if {[llength $classes_here] > 1} {
    set classes_here [lsearch -all -inline -not -exact $classes_here other]
  }
  set class [expr {[llength $classes_here] == 1 ? [lindex $classes_here 0] : "mixed"}]
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr buffers($class)
  set area($class) [expr {[info exists area($class)] ? $area($class) + $cell_area : $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

foreach class [lsort [array names classes]] {
  set count [expr {[info exists buffers($class)] ? $buffers($class) : 0}]
  set class_area [expr {[info exists area($class)] ? $area($class) : 0.0}]
  puts [format "hold_causes class %-36s %5d endpoints %5d buffers %7.1f um2" $class $classes($class) $count $class_area]
}
foreach class [lsort [array names buffers]] {
  if {![info exists classes($class)]} {
    puts [format "hold_causes class %-36s %5s endpoints %5d buffers %7.1f um2" $class - $buffers($class) $area($class)]
  }
}
puts [format "hold_causes: %d endpoints, %d buffers, %.1f um2" [array size endpoints] $total $total_area]

# BUFFERS BY GATE
# Endpoints captured under each gate, and those launched there, for the gated classes.
array set by_gate {}
foreach end [array names endpoints] {
  foreach side {launch capture} {
    set gate [lindex [dict get $endpoints($end) $side] 1]
    if {[lindex [dict get $endpoints($end) $side] 0] eq "gate"} {
      incr by_gate($side,$gate)
    }
  }
}
utl::redirectFileBegin $::env(REPORT_DIR)/hold_causes_gates.rpt
foreach key [lsort [array names by_gate]] {
  puts "$key $by_gate($key)"
}
foreach end [lsort [array names endpoints]] {
  puts "$end [class_of $end] slow [dict get $endpoints($end) slow] fast [dict get $endpoints($end) fast]"
}
utl::redirectFileEnd
