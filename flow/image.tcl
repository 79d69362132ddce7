read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# UNITS
# Synthesis flattened the design and named its logic cells _<number>_, so only the registers, the SRAMs
# and a few tie cells keep their unit's prefix. Each such logic cell joins the unit of the nearest
# prefixed cell that it drives, found by walking back from those cells; buffers added by the flow and
# the top level's own registers stay grey.

# Prefixed cells
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    set owner([$inst getId]) $unit
    lappend queue $inst
  }
}

# Logic cells
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [info exists walked([$net getId])]} {
      continue
    }
    set walked([$net getId]) 1
    foreach output [$net getITerms] {
      set driver [$output getInst]
      if {[$output isOutputSignal] && ![info exists owner([$driver getId])]
          && [regexp {^_\d+_$} [$driver getName]]} {
        set owner([$driver getId]) $owner([$inst getId])
        lappend queue $driver
      }
    }
  }
}
foreach inst $queue {
  lappend members($owner([$inst getId])) $inst
}

# Sizes and positions
foreach unit [array names members] {
  set x 0
  foreach inst $members($unit) {
    incr x [lindex [$inst getLocation] 0]
  }
  lappend by_size [list [llength $members($unit)] $unit]
  lappend by_position [list [expr {$x / [llength $members($unit)]}] $unit]
}

# PICTURE
# Display controls work only inside the GUI, which runs this block off screen and returns.
gui::show {
  # Cells, keep-out and regions
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Blockages/Placement" color white
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Regions" color "#ffffff40"
  gui::set_display_controls "Misc/Labels" visible true

  # Pins and SRAMs
  # Pin markers are drawn only with the pin names and the nets on; the routing itself stays off. The
  # SRAMs show as their M4 obstruction, which is drawn lighter than the layer.
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M4" color "#c08040"
  gui::set_display_controls "Layers/M5" color "#c08040"
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Names" color black

  # Unit colours
  # The GUI has eight highlight groups of fixed colours, listed here brightest first for the largest
  # units. A unit beyond the eighth gets a pink mark on each cell instead.
  set palette {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 7 #0000ff 6 #800080 5 #008000}
  foreach pair [lsort -integer -decreasing -index 0 $by_size] {
    set unit [lindex $pair 1]
    set palette [lassign $palette group colour($unit)]
    if {$group eq ""} {
      set colour($unit) pink
    }
    foreach inst $members($unit) {
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {$group ne ""} {
        gui::highlight_inst [$inst getName] $group
      } else {
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2000.0}]] -color pink -size 5 "#"
      }
    }
  }

  # Region names
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    add_label -position [list [expr {[$box xMin] / 1000.0 + 1}] [expr {[$box yMax] / 1000.0 - 1}]] \
      -anchor "top left" -color black -size 11 [$region getName]
  }

  # Legend, units west to east
  set entries {}
  foreach pair [lsort -integer -index 0 $by_position] {
    set unit [lindex $pair 1]
    lappend entries $colour($unit) $unit
  }
  lappend entries #ffbb76 "SRAM" #c08040 "pins" white "keep-out" #404040 "fence region" \
    #a0a0a4 "no unit prefix: buffers, clock tree, top-level registers"
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set row 0
  foreach {swatch text} $entries {
    set x [expr {$die_left + ($row / 5) * ($die_right - $die_left) / 3}]
    set y [expr {$die_bottom - 6 - ($row % 5) * 4}]
    add_label -position [list $x $y] -anchor "left center" -color $swatch -size 10 "■"
    add_label -position [list [expr {$x + 3}] $y] -anchor "left center" -color white -size 9 $text
    puts "legend: $swatch $text"
    incr row
  }

  # Image
  save_image -area [list [expr {$die_left - 4}] [expr {$die_bottom - 26}] [expr {$die_right + 4}] \
    [expr {$die_top + 4}]] -width 1200 $::env(IMAGE_FILE)
} false
