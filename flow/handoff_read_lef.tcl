set lef $::env(LEF)
if {![file isfile $lef]} {
  puts "FAIL lef: no file $lef"
  exit 1
}

# ABSTRACT
read_lef $::env(TECH_LEF)
utl::teeStringBegin
read_lef $lef
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages warning]} {
  puts "FAIL lef: $warning"
  exit 1
}
set master [[ord::get_db] findMaster hdrp]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro hdrp in $lef"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "lef: hdrp %.3f x %.3f um, class %s, %d pins" $width $height [$master getType] \
  [llength [$master getMTerms]]]

# PINS BY EDGE
set edges {}
set groups {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies "$name [[$box getTechLayer] getName]" [expr {double([$box xMin]) / $dbu}]
      }
    }
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    puts "FAIL lef: pin $name has [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
    x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
    set along [expr {($y0 + $y1) / 2}]
  } elseif {abs($x1 - $width) < 1e-6} {
    set edge east
    set along [expr {($y0 + $y1) / 2}]
  } elseif {$y0 == 0} {
    set edge south
    set along [expr {($x0 + $x1) / 2}]
  } elseif {abs($y1 - $height) < 1e-6} {
    set edge north
    set along [expr {($x0 + $x1) / 2}]
  } else {
    puts "FAIL lef: pin $name is on no edge of the block"
    exit 1
  }
  dict lappend edges "$edge [[$box getTechLayer] getName]" $along
  dict lappend groups "$edge [[$box getTechLayer] getName]" [regsub {(\[[0-9]+\])?$} $name ""]
}
dict for {key positions} $edges {
  set names [lsort -unique [dict get $groups $key]]
  puts [format "lef: pins %s: %d on %s from %.2f to %.2f um (%s)" [lindex $key 0] [llength $positions] \
    [lindex $key 1] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] [join $names ", "]]
}
dict for {key positions} $supplies {
  puts [format "lef: supply %s: %d straps on %s from x = %.3f to %.3f um" [lindex $key 0] [llength $positions] \
    [lindex $key 1] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# KEEP-OUT
# The block's M1 to M3, their vias and the implant layers must be free there, every other layer covered.
set file [open $::env(KEEPOUT)]
lassign [lrange [split [string trim [lindex [split [read $file] \n] 0]]] 1 end] left bottom right top
close $file
set free_layers {M1 V1 M2 V2 M3 LVTN LVTP SLVTN SLVTP}
set layers {}
set covered {}
set failed 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  set inside [expr {[$box xMin] < $right * $dbu && [$box xMax] > $left * $dbu \
    && [$box yMin] < $top * $dbu && [$box yMax] > $bottom * $dbu}]
  if {$inside && $layer in $free_layers} {
    puts "FAIL lef: obstruction on $layer in the keep-out"
    incr failed
  }
  if {$layer ni $free_layers && [$box xMin] <= $left * $dbu && [$box yMin] <= $bottom * $dbu \
      && [$box xMax] >= $right * $dbu && [$box yMax] >= $top * $dbu} {
    dict set covered $layer 1
  }
}
dict for {layer count} $layers {
  if {$layer ni $free_layers && ![dict exists $covered $layer]} {
    puts "FAIL lef: obstruction on $layer leaves the keep-out open"
    incr failed
  }
}
if {$failed} {
  exit 1
}
set free {}
foreach layer [dict keys $layers] {
  if {$layer in $free_layers} {
    lappend free $layer
  }
}
puts [format "lef: keep-out %.3f %.3f %.3f %.3f um free of obstructions on %s" $left $bottom $right $top \
  [join [lsort $free] ", "]]
puts "lef: obstructions cover the keep-out on [join [lsort [dict keys $covered]] {, }]"
