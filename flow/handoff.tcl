set ::clock_tree_built 1
set ::port_drivers 0
# The scan enable is left free, as in the flow's own repair, so that one model carries the arcs of both
# modes. Held at 0, it would leave scan_in without a check arc and the chip's shift mode untimed there.
set ::scan_en_free 1
source flow/load.tcl
set corner $::env(CORNERS)

# ARCS ON THE ROUTED DATABASE
# Each check arc is measured as write_timing_model makes it. It is the worst, over the registers that the
# port reaches, of the data delay from the port against the capture clock's delay, plus the register's
# setup or hold time. Clock-to-output arcs are measured at the SDC's loads, for the integration notes.
proc port_margin {port edge delay} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1000 \
      -endpoint_path_count 1] {
    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    set clock [$path_end target_clk_delay]
    set margin [expr {(($delay eq "max") ? $data - $clock : $clock - $data) + [$path_end margin]}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return [expr {$worst eq "" ? "" : $worst * 1e12}]
}
proc clock_to_output {port edge} {
  set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
  return [expr {[$path_end data_arrival_time] * 1e12}]
}
proc measure_arcs {corner derates} {
  foreach port {sdr_out_tvalid meta_out_tdata[0]} {
    puts [format "handoff %s: clk -> %s rise %.1f fall %.1f ps, routed database %s" $corner $port \
      [clock_to_output $port rise] [clock_to_output $port fall] $derates]
  }
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        dict set margins [get_full_name $port] $check $edge [port_margin [get_full_name $port] $edge $delay]
      }
    }
  }
  puts [format "handoff %s: setup pix_in_tdata\[0\] rise %.1f fall %.1f ps, routed database %s" $corner \
    [dict get $margins pix_in_tdata\[0\] setup rise] [dict get $margins pix_in_tdata\[0\] setup fall] $derates]
  return $margins
}
set derated [measure_arcs $corner "with the SDC's derates"]
unset_timing_derate
set nominal [measure_arcs $corner "without derates"]

# CHECK ARCS WITH ON-CHIP VARIATION
# write_timing_model sets the derates aside, and the chip's own derates reach delay arcs only, never a
# setup or hold arc. scripts/handoff_liberty.py therefore writes the derated checks measured here into
# the model, once the nominal ones have matched the model's own.
set file [open $::env(OUTPUT_CHECKS) w]
dict for {port checks} $derated {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      if {$value ne ""} {
        puts $file [format "%s %s %s %.5f %.5f" $port $check $edge [dict get $nominal $port $check $edge] $value]
      }
    }
  }
}
close $file

# TIMING MODEL
# The SDC's 4 fF port loads are taken off first. With them, the model counted an output's load into its
# arrival and then again from its load table (11 ps too much at SS in run route-3), and gave each input
# the load as its pin capacitance. OpenSTA keeps a port's load in the parasitics that it has reduced, so
# the SPEF is read again once the loads are off.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name hdrp_$corner -cell_name hdrp $::env(OUTPUT_LIB)

# ABSTRACT AND LVS NETLIST
# The abstract covers every layer that the block uses. Its keep-out is cut out afterwards by
# scripts/handoff_lef.py, which checks against a second abstract, written without the floorplan's
# keep-out obstructions and without bloat, that no shape of the block lies in it.
if {[info exists ::env(OUTPUT_LEF)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2 M3}} {
      lappend keepout [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $keepout] == 0} {
    utl::error FLW 20 "no keep-out obstruction on M1 to M3 in $::env(INPUT_DB)"
  }
  set file [open $::env(OUTPUT_KEEPOUT) w]
  puts $file [join $keepout \n]
  close $file
  write_abstract_lef $::env(OUTPUT_PLAIN_LEF)

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUTPUT_LVS_NETLIST)
}
