set ::clock_tree_built 1
# Read without port drivers first, as the models are written. The BUFx4 that the committed SDC puts on
# clk would otherwise add its 21 to 24 ps (SS, run route-3) to the reference arrival below, while the
# models' clock arcs start at the pin.
set ::port_drivers 0
source flow/load.tcl
set corner $::env(CORNERS)
set mode $::env(MODE)

# WRITTEN SDC AND ARRIVALS
proc reference_pin {lines} {
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $lines \n]]]
  if {[llength $references] != 1} {
    utl::error FLW 21 "[llength $references] reference pins in $::env(SDC_FILE), not one"
  }
  regexp {\{([^\}]*)\}} [lindex $references 0] -> reference
  return $reference
}
proc written_sdc {} {
  set file $::env(OUTPUT_SDC).raw
  write_sdc -no_timestamp $file
  set in [open $file]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  file delete $file
  return $lines
}

proc arrival {pin min_max {edges {rise fall}}} {
  set worst ""
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$worst eq "" || ($min_max eq "max" ? $time > $worst : $time < $worst)} {
        set worst $time
      }
    }
    $paths finish
  }
  return [expr {$worst eq "" ? "" : $worst * 1e12}]
}
proc load_arrival {port min_max} {
  set worst ""
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set time [arrival $pin $min_max]
    if {$time ne "" && ($worst eq "" || ($min_max eq "max" ? $time > $worst : $time < $worst))} {
      set worst $time
    }
  }
  return $worst
}

# REFERENCE ARRIVAL
# The committed budgets count from the clock at a reference register, the one nearest the mean clock
# arrival, which the chip's session does not have. In the hand-off SDC they count from the clock at the
# clk pin. Each delay takes in the reference register's clock arrival at this corner, late for -max and
# early for -min, as the timer takes it through the reference pin.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set lines [written_sdc]
set reference [reference_pin $lines]
set late [arrival [get_pins $reference] max rise]
set early [arrival [get_pins $reference] min rise]
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port $data_inputs {
  dict set ideal $port [list [load_arrival $port max] [load_arrival $port min]]
}

# INPUT DRIVERS
# The committed budgets count to the input of a BUFx4 in front of each input pin. The SDC is read again
# with those drivers, and each input delay takes in the change in arrival at the pin's loads, less the
# reference's own change. The driver's slew becomes the input transition. An input held by case
# analysis has no arrival, and no driver delay is added to it.
set ::port_drivers 1
read_constraints
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set driven_reference [reference_pin [written_sdc]]
set driven_late [arrival [get_pins $driven_reference] max rise]
set driven_early [arrival [get_pins $driven_reference] min rise]
foreach port $data_inputs {
  lassign [dict get $ideal $port] ideal_max ideal_min
  set driven_max [load_arrival $port max]
  set driven_min [load_arrival $port min]
  dict set driver $port [expr {$ideal_max eq "" || $driven_max eq "" ? 0.0 : \
    ($driven_max - $driven_late) - ($ideal_max - $late)}] [expr {$ideal_min eq "" || $driven_min eq "" ? 0.0 : \
    ($driven_min - $driven_early) - ($ideal_min - $early)}]
  dict set slew $port [get_property [get_ports $port] slew_max]
}

# REWRITE
# The SRAM's own derates are dropped, as a session with the block's views alone has no SRAM cell, and so
# is current_design, which would name the model's cell rather than the session's top.
set out [open $::env(OUTPUT_SDC) w]
puts $out "# hdrp, mode $mode, corner $corner"
puts $out [format "# Port delays count from the clock at the clk pin. They include the clock arrival at %s,\
  %.1f ps late and %.1f ps early, from which the block's budgets count, and the delay of the BUFx4 that the\
  committed constraints put before each input." $reference $late $early]
set delay_pattern {^set_(input|output)_delay ([-0-9.]+) (.*) -(min|max) -add_delay }
set reference_pattern {-reference_pin \[get_pins \{[^\}]*\}\] }
set port_pattern {(\[get_ports \{([^\}]*)\}\])$}
set counts {}
set drivers {}
foreach line $lines {
  if {[regexp $delay_pattern$reference_pattern$port_pattern $line -> kind value clock side ports port]} {
    set value [expr {$value + ($side eq "max" ? $late : $early) * ($kind eq "input" ? 1 : -1)}]
    if {$kind eq "input"} {
      set added [lindex [dict get $driver $port] [expr {$side eq "max" ? 0 : 1}]]
      set value [expr {$value + $added}]
      lappend drivers $added
    }
    set line [format "set_%s_delay %.1f %s -%s -add_delay %s" $kind $value $clock $side $ports]
    dict incr counts ${kind}_delay
  } elseif {[regexp {reference_pin|set_driving_cell} $line]} {
    utl::error FLW 23 "unexpected form of port constraint: $line"
  } elseif {[regexp {^set_timing_derate .*get_lib_cells} $line] || [regexp {^current_design} $line]} {
    dict incr counts dropped
    continue
  }
  puts $out $line
}
dict for {port value} $slew {
  puts $out [format "set_input_transition %.1f \[get_ports {%s}\]" $value $port]
  dict incr counts input_transition
}
close $out
puts [format "handoff sdc %s %s: reference clock arrival %.1f ps late, %.1f ps early; input drivers add %.1f to\
  %.1f ps; %s" $mode $corner $late $early [tcl::mathfunc::min {*}$drivers] [tcl::mathfunc::max {*}$drivers] $counts]
