set liberty $::env(LIBERTY)
if {![file isfile $liberty]} {
  puts "FAIL liberty: no file $liberty"
  exit 1
}

# MODEL
read_liberty $liberty
set cells [get_lib_cells -quiet */hdrp]
if {[llength $cells] != 1} {
  puts "FAIL liberty: [llength $cells] cells named hdrp in $liberty"
  exit 1
}
set cell [lindex $cells 0]
set library [get_name [$cell liberty_library]]

# PINS
set inputs {}
set outputs {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} {
    continue
  }
  switch [get_property $port direction] {
    input {lappend inputs [get_name $port]}
    output {lappend outputs [get_name $port]}
  }
}

# ARCS
# Every output needs a clock-to-output arc, and every data input a setup and a hold arc. scan_en has no
# setup arc, since its setup at the functional period is a false path.
set roles {}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {$role in {setup hold {Reg Clk to Q}}} {
    dict set arcs [get_name [$arc_set to]] $role 1
  }
}
set failed 0
foreach name $inputs {
  if {$name in {clk VDD VSS}} {
    continue
  }
  foreach role {setup hold} {
    if {![dict exists $arcs $name $role] && !($name eq "scan_en" && $role eq "setup")} {
      puts "FAIL liberty: input $name has no $role arc"
      incr failed
    }
  }
}
foreach name $outputs {
  if {![dict exists $arcs $name {Reg Clk to Q}]} {
    puts "FAIL liberty: output $name has no arc from clk"
    incr failed
  }
}
if {$failed} {
  exit 1
}
set data [lmap name $inputs {expr {$name in {clk VDD VSS} ? [continue] : $name}}]
set supplies [lmap name $inputs {expr {$name in {VDD VSS} ? $name : [continue]}}]
puts "liberty $library: cell hdrp, [llength $data] data inputs, [llength $outputs] outputs, supplies\
  [join $supplies { and }] as plain inputs"
puts "liberty $library: arcs [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
