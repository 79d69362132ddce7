set ::clock_tree_built 1
set ::port_drivers 0
source flow/load.tcl

# VIEWS
write_timing_model -library_name hdrp_$::env(CORNERS) -cell_name hdrp $::env(OUTPUT_LIB)
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
