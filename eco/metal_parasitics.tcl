# Metal-only ECO: parasitics of both corners and the timing they give
source flow/corners.tcl

set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports

# Both corners get the one extraction, as in the flow's finish.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner $loaded_corners {
    write_spef $metal_dir/prach_$corner.spef
    read_spef -corner $corner $metal_dir/prach_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]
set timing_report_file $reports/timing.txt
source flow/timing_report.tcl
