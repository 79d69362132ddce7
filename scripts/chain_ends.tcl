# CHAIN ENDS
# A reading, not a check: the first and the last flop of each scan chain, found from scan_in[k] and
# scan_out[k] through buffers and inverters, with the branch of the clock tree that clocks it (the
# register tree or a clock gate) and its clock arrival against the mean of the registers, at the corner
# loaded. Port register skew is taken at these flops among the other port registers.
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# From a port's net to the register at the other end, through cells with one signal input and one
# signal output. A net that fans out or a cell of another kind stops the reading.
proc chain_end {net direction port} {
  while {1} {
    if {$direction eq "in"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        utl::error FLW 80 "chain_ends: $port reaches [llength $loads] loads on [$net getName]"
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set inst [$net getFirstDriverInst]
      if {$inst eq "NULL"} {
        utl::error FLW 81 "chain_ends: nothing drives [$net getName] behind $port"
      }
    }
    if {[sequential $inst]} {
      return $inst
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      utl::error FLW 82 "chain_ends: $port passes [$inst getName] ([[$inst getMaster] getName]), not a buffer or inverter"
    }
    set net [[lindex [expr {$direction eq "in" ? $outputs : $inputs}] 0] getNet]
  }
}

set latency {}
foreach entry [register_latencies] {
  lassign $entry name branch corners
  dict set latency $name [list $branch $corners]
}
set scene [lindex [sta::scenes] 0]
set values {}
dict for {name entry} $latency {
  if {[lindex $entry 0] ne "sram"} {
    lappend values [expr {[dict get [lindex $entry 1] $scene] * 1e12}]
  }
}
set center [mean $values]

set chains 0
set gated 0
set worst 0.0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[\d+\]$} $port -> direction]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    utl::error FLW 83 "chain_ends: $port has no net"
  }
  set inst [chain_end [$bterm getNet] $direction $port]
  set name [$inst getName]
  if {![dict exists $latency $name]} {
    utl::error FLW 84 "chain_ends: $port reaches $name, which has no clock arrival"
  }
  lassign [dict get $latency $name] branch corners
  set arrival [expr {[dict get $corners $scene] * 1e12}]
  set skew [expr {$arrival - $center}]
  if {$branch ne ""} {
    incr gated
  }
  set worst [expr {max($worst, abs($skew))}]
  incr chains
  puts [format "chain_ends %s: %s on %s, clock %.1f ps, %+.1f ps from the mean" $port $name \
    [expr {$branch eq "" ? "the register tree" : "gate $branch"}] $arrival $skew]
}
if {$chains == 0} {
  utl::error FLW 85 "chain_ends: no scan port"
}
puts [format "chain_ends %s: %d chain ends, %d behind a clock gate, largest offset from the mean %.1f ps (mean %.1f ps)" \
  $scene $chains $gated $worst $center]
