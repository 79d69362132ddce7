# LIBRARIES
# One corner a session, LVT and SLVT cells and the SRAM's single view.
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  error "CORNER must be slow or fast, not $corner"
}
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "[llength $files] Liberty files for $group $vt $process"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

if {![file isfile $::env(CLOCK_DB)]} {
  puts "FAIL setup: no database at $::env(CLOCK_DB)"
  exit 1
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# CLOCK TREE
# With a tree, the clock port drives buffers only, and every register hangs below them.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL clock: no clk port or net in $::env(CLOCK_DB)"
  exit 1
}
set buffers 0
set direct 0
foreach iterm [[$port getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    incr buffers
  } else {
    incr direct
  }
}
if {$buffers == 0 || $direct > 0} {
  puts "FAIL clock: no clock tree in $::env(CLOCK_DB), clk drives $direct sinks directly and $buffers buffers"
  exit 1
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate with the platform RC"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# SKEW
proc captured {pattern command} {
  utl::teeStringBegin
  uplevel 1 $command
  set text [utl::teeStringEnd]
  if {![regexp -line $pattern $text -> value]} {
    puts "FAIL clock: no match for '$pattern' in the output of $command"
    exit 1
  }
  return $value
}
set setup_skew [captured {^\s*(-?[0-9.]+) setup skew$} {report_clock_skew -setup -digits 1}]
set hold_skew [captured {^\s*(-?[0-9.]+) hold skew$} {report_clock_skew -hold -digits 1}]

# INSERTION DELAY
# Latency at each register's clock pin, midway between its early and late arrival. SRAMs are listed apart.
set registers {}
set srams {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
  if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
    lappend srams [format %.1f $latency]
  } else {
    lappend registers $latency
  }
}
if {[llength $registers] == 0} {
  puts "FAIL clock: no register clock pins reached by clk"
  exit 1
}
set low [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

# UTILIZATION
set utilization [captured {^Design area .* ([0-9.]+)% utilization\.$} {report_design_area}]

puts "clock $corner: parasitics from $parasitics"
puts [format "clock %s: skew %.1f ps for setup, %.1f ps for hold (report_clock_skew, uncertainty included)" \
  $corner $setup_skew $hold_skew]
puts [format "clock %s: insertion delay at %d registers min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
  $corner [llength $registers] $low $mean $high [expr {$high - $low}]]
puts "clock $corner: SRAM clock latency [join $srams {, }] ps"
puts "clock $corner: utilization $utilization%"
puts "PASS clock $corner: clock tree present, clk drives $buffers clock buffers and no register"
