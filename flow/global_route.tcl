set ::scan_en_free 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source flow/repair.tcl
# SLVT cells are released here unless the make setting SLVT_STAGES leaves this stage out.
if {$::env(SLVT_CELLS) ne "none"} {
  unset_dont_use $::env(SLVT_CELLS)
}

# LAYER ADJUSTMENTS
# Lower layers carry the pin access and the M1 to M3 keep-out obstruction, so they get a larger share
# of their tracks set aside, which eases detailed routing.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt -verbose

# TIMING ON ROUTED PARASITICS
estimate_parasitics -global_routing
read_constraints
report_stage grt_before_repair

# REPAIR
# The resizer routes the nets that it changes by itself. Only the moves of each legalization, and the
# endpoint buffers, are routed again here. Slew and capacitance are repaired with a margin, because
# without it some loads of 45-pin nets ended up to 12% over the slew limit after detailed routing. The
# slew margin is 25%: in route-5, at 15%, the 116 pins over 85% of the limit after extraction read 17%
# more slew there than in this estimate on average and 30% more at worst (net5168, 248 against 323.5
# ps), so 25% keeps the worst of them under the limit. Capacitance kept its 15%.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
join_fences
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFER) -placement
join_fences
detailed_placement
global_route -end_incremental

# HOLD AFTER LEGALIZATION
# As at the tree stage, a second round repairs what legalization and the rerouted nets took from hold.
estimate_parasitics -global_routing
report_stage grt_legalized
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFER) -placement
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt
report_branch_skew grt
report_hold_endpoints grt
if {![report_clock_slew grt $::env(GRT_CLOCK_SLEW_TARGET)]} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  utl::error FLW 14 "clock-pin slew at the typical corner is over its global-route target"
}
write_db $::env(OUTPUT_DB)
