# Hand-off views: the LEF abstract, or the Liberty of the one corner loaded
source flow/corners.tcl

set flow_dir $::env(FLOW_DIR)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/prach.lef
} else {
    set corner $::env(VIEW)
    read_spef $flow_dir/prach_$corner.spef

    # The driving cells are the slow library's and would be counted into
    # every arc of the model, so we read a copy of the constraints
    # without them.
    set source [open constraints/prach_func.sdc]
    set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
    close $source
    set copy [open $flow_dir/prach_views.sdc w]
    puts -nonewline $copy $text
    close $copy

    set ::clock_tree_built 1
    read_sdc $flow_dir/prach_views.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name prach_$corner $flow_dir/prach_$corner.lib
}
