# PORT PATHS
# A reading, not a check: for each output port in PORTS, the worst setup path to it at the corner loaded,
# and the net that feeds the port's buffer, with its driver's load and slew and every load's place. It
# shows what a patch added in front of a port. Made for run route-8.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port $::env(PORTS) {
  if {[get_ports -quiet $port] eq ""} {
    utl::error FLW 60 "port_paths: no port $port"
  }
  # report_checks frees the path ends of an earlier search, so it runs first.
  report_checks -to [get_ports $port] -path_delay max -fields {slew cap fanout} -digits 1
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path_end eq ""} {
    utl::error FLW 61 "port_paths: no path to $port"
  }
  puts [format "port_paths %s: arrival %.1f ps, slack %.1f ps" $port \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end slack] * 1e12}]]
  # The port's buffer is the driver of the port's net, and the net in front of it is read at its input.
  # The port's net carries the port's name.
  set buffer_pin [lindex [get_pins -of_objects [get_nets $port] -filter "direction == output"] 0]
  if {$buffer_pin eq ""} {
    utl::error FLW 62 "port_paths: no cell drives $port"
  }
  set buffer [get_cells -of_objects $buffer_pin]
  set input_pin [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  set net [get_nets -of_objects $input_pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  puts [format "port_paths %s: buffer %s, net %s driven by %s (%s), %d loads, slew %.1f ps at the buffer" \
    $port [get_full_name $buffer] [get_full_name $net] [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name] [llength $loads] \
    [get_property $input_pin slew_max]]
  foreach load $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    lassign [$inst getLocation] x y
    puts [format "port_paths %s:   load %s (%s) at %.3f %.3f um" $port [get_full_name $load] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
