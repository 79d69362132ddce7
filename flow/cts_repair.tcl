set ::scan_en_free 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source flow/repair.tcl

# The tree is routed on M5, as at the tree build.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# TIMING REPAIR
# SLVT cells are released here, and repair swaps to them only on paths that miss, unless the make setting
# SLVT_STAGES leaves this stage out.
if {$::env(SLVT_CELLS) ne "none"} {
  unset_dont_use $::env(SLVT_CELLS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFER) -placement
join_fences
detailed_placement

# HOLD AFTER LEGALIZATION
# Legalizing some 8,000 new buffers moved them and their neighbours, and in route-4 took the least hold
# slack at FF from the margin to 5 ps under it. A second round repairs what legalization took.
estimate_parasitics -placement
report_stage cts_legalized
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
repair_endpoint_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFER) -placement
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_branch_skew cts
report_hold_endpoints cts
report_clock_slew cts $::env(CTS_CLOCK_SLEW_TARGET)
write_db $::env(OUTPUT_DB)
