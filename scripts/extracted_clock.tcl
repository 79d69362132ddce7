set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

# Gate skew and port register skew on extracted wires, which the final report does not print.
report_branch_skew final
report_port_skew final
