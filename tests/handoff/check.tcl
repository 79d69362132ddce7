set mode $::env(MODE)
set corner $::env(CORNER)
set lef $::env(VIEWS)/hdrp.lef
set liberty $::env(VIEWS)/hdrp_$corner.lib
set sdc $::env(VIEWS)/hdrp_${mode}_$corner.sdc
set label "$mode $corner"

# VIEWS
foreach file [list $lef $liberty $sdc] {
  if {![file isfile $file]} {
    puts "FAIL $label: no file $file"
    exit 1
  }
}

# READ
# The kit's technology LEF is read first, outside the check. Any warning or error while the block's views
# are read fails it.
read_lef $::env(TECH_LEF)
utl::teeStringBegin
set failed [catch {
  read_lef $lef
  read_liberty $liberty
  read_verilog tests/handoff/hdrp_top.v
  link_design hdrp_top
  read_sdc $sdc
} error]
set messages [utl::teeStringEnd]
if {$failed} {
  puts "FAIL $label: $error"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    puts "FAIL $label: $line"
    incr failed
  }
}
if {$failed} {
  exit 1
}

# PINS
# The abstract, the model and the wrapper must name the same pins.
set master [[ord::get_db] findMaster hdrp]
set abstract_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set liberty_pins {}
foreach port [get_lib_pins -of_objects [get_lib_cells */hdrp]] {
  if {![$port is_bus]} {
    lappend liberty_pins [get_name $port]
  }
}
set liberty_pins [lsort $liberty_pins]
set wired {}
foreach iterm [[[ord::get_db_block] findInst u_hdrp] getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend wired [[$iterm getMTerm] getName]
  }
}
set signal_pins [lsearch -all -inline -not -regexp $abstract_pins {^(VDD|VSS)$}]
proc missing {names others} {
  return [lmap name $names {expr {$name in $others ? [continue] : $name}}]
}
foreach {names first others second} [list $abstract_pins LEF $liberty_pins Liberty \
    $liberty_pins Liberty $abstract_pins LEF $signal_pins LEF $wired wrapper $wired wrapper $abstract_pins LEF] {
  set lost [missing $names $others]
  if {[llength $lost]} {
    puts "FAIL $label: [llength $lost] pins of the $first view missing from the $second: [lrange $lost 0 4]"
    incr failed
  }
}
if {$failed} {
  exit 1
}
puts "check $label: LEF, Liberty and wrapper agree on [llength $abstract_pins] pins"

# PORTS AGAINST THE BUDGETS
# The worst setup and hold slack of each interface, from its inputs into the block and from the block to
# its outputs, with the SDC's clock uncertainty and derates.
proc worst_slack {from to delay} {
  set slacks {}
  if {[llength $from]} {
    foreach path_end [find_timing_paths -from [get_ports $from] -path_delay $delay -group_path_count 1] {
      lappend slacks [$path_end slack]
    }
  }
  if {[llength $to]} {
    foreach path_end [find_timing_paths -to [get_ports $to] -path_delay $delay -group_path_count 1] {
      lappend slacks [$path_end slack]
    }
  }
  return $slacks
}
set interfaces {
  "pixel input" {pix_in_tdata* pix_in_tuser* pix_in_tlast pix_in_tvalid} pix_in_tready
  "SDR output" sdr_out_tready {sdr_out_tdata* sdr_out_tuser* sdr_out_tlast sdr_out_tvalid}
  "metadata output" meta_out_tready {meta_out_tdata* meta_out_tuser meta_out_tlast meta_out_tvalid}
  "reset and scan" {rst_n scan_en scan_in*} scan_out*
}
foreach {name from to} $interfaces {
  set result {}
  foreach {check delay} {setup max hold min} {
    set slacks [worst_slack $from $to $delay]
    if {![llength $slacks]} {
      puts "FAIL $label: $name has no $check path"
      incr failed
      continue
    }
    set slack [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]
    if {$slack < 0} {
      puts [format "FAIL %s: %s misses its %s budget by %.1f ps" $label $name $check [expr {-$slack}]]
      incr failed
    }
    lappend result [format "%s %+.1f" $check $slack]
  }
  puts "check $label: $name worst slack [join $result {, }] ps"
}
if {$failed} {
  exit 1
}

# MODEL ARCS
# For the integration notes, as the model gives them at the SDC's 4 fF loads, with the SDC's derates and
# without.
proc report_arcs {label derates} {
  foreach port {sdr_out_tvalid meta_out_tdata[0]} {
    set delays {}
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
      lappend delays [format "%s %.1f" $edge [expr {[$path_end data_arrival_time] * 1e12}]]
    }
    puts "check $label: model clk -> $port [join $delays {, }] ps $derates"
  }
  set margins {}
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_from [get_ports pix_in_tdata[0]] -path_delay max] 0]
    lappend margins [format "%s %.1f" $edge [expr {[$path_end margin] * 1e12}]]
  }
  puts "check $label: model setup pix_in_tdata\[0\] [join $margins {, }] ps $derates"
}
report_arcs $label "with the SDC's derates"
unset_timing_derate
report_arcs $label "without derates"
puts "PASS $label: views read with no warning, pins agree, every interface within its budget"
