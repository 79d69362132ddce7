source flow/load.tcl

# SYNTHESIS BUFFERS
# ABC buffered without knowing the placement. The buffers are taken out here, and repair_design
# rebuilds what the placed nets need.
remove_buffers

# TIE CELLS
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# PORT BUFFERS
# buffer_ports skips scan_en because it is under case analysis, so that buffer is inserted by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered
global_connect

# GLOBAL PLACEMENT
# gpl charges every placement blockage in the core to each fence's own area (GPL-0301 above 100%),
# so the keep-out's blockage is set aside while it runs. The keep-out has no rows, so no cell can land there.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
# Timing-driven placement adds buffers of its own, which still need their supply pins.
global_connect

estimate_parasitics -placement
report_tns
report_wns
write_db $::env(OUTPUT_DB)
