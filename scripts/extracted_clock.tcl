set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

# Gate skew and port register skew on extracted wires, which the final report does not print. Each corner
# runs in a session of its own, so the gate table is named by the corner, final_CORNER_branch_skew.rpt.
set corner [lindex $corners 0]
report_branch_skew final_$corner
report_port_skew final_$corner
