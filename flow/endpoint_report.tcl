# Setup paths at the slow corner, one a failing endpoint, for the endpoint
# table of a run record (scripts/endpoint_table.py)
set ::env(CORNER) slow
source flow/corners.tcl

set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
} else {
    estimate_parasitics -placement
}

# Clock-gating checks come out in a group of their own, so every group
# is listed.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX) -format full_clock -fields {input_pins fanout} -digits 1 \
    > $::env(ENDPOINT_OUT)
report_tns -digits 1 >> $::env(ENDPOINT_OUT)
report_wns -digits 1 >> $::env(ENDPOINT_OUT)
