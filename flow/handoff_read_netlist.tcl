source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set netlist $::env(NETLIST)
if {![file isfile $netlist]} {
  puts "FAIL netlist: no file $netlist"
  exit 1
}

# CELLS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# NETLIST
# The SRAM's Liberty view has no supply pins, so the supply connections of the LVS netlist to the four
# SRAMs raise the one warning allowed, and they are counted from the text instead.
utl::teeStringBegin
read_verilog $netlist
link_design hdrp
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set messages [utl::teeStringEnd]
set allowed {\[WARNING STA-0201\] .* instance \\u_line_buffer\.u_sram[0-3]\.u_ram  port (VDD|VSS) not found\.}
set others 0
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR)} $line] && !([info exists ::env(LVS)] && [regexp $allowed $line])} {
    puts "FAIL netlist: $line"
    incr others
  }
}
if {$others} {
  exit 1
}

# COUNTS
set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
puts "netlist [file tail $netlist]: [llength [$block getInsts]] instances, $srams SRAMs,\
  [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
if {[info exists ::env(LVS)]} {
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      puts "FAIL netlist: no $supply net in $netlist"
      exit 1
    }
    puts "netlist [file tail $netlist]: $supply reaches [llength [$net getITerms]] cell pins in the linked netlist\
      and [regexp -all "\\.$supply\\($supply\\)" $text] instance pins in the text"
  }
}

# PARASITICS
# Driver pins with no load, such as the clock tree's dummy loads and unused SRAM outputs, have nothing to
# annotate.
if {[info exists ::env(SPEF)]} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  set missing 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1 \
      + [llength [get_ports -quiet -of_objects $net]]}]
    if {$loads > 0} {
      puts "FAIL spef: driver $name has a load and no parasitics"
      incr missing
    } else {
      incr unloaded
    }
  }
  if {$missing} {
    exit 1
  }
  puts "spef [file tail $::env(SPEF)]: every driver with a load annotated, $unloaded driver pins with no load"
}
