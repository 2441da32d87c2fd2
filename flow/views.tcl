# Hand-off views: the LEF abstract, or the Liberty of the one corner loaded
source flow/corners.tcl

# A file named in the environment, or else the closure flow's own
proc view_file {variable name} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $::env(FLOW_DIR)/$name
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [view_file VIEW_OUT prach.lef]
} else {
    if {[llength $loaded_corners] != 1} {
        error "views: a timing model needs exactly one corner loaded, not $loaded_corners"
    }
    set corner $loaded_corners
    read_spef [view_file SPEF_IN prach_$corner.spef]

    # A driving cell on a port is counted into every arc of the model, the
    # clock port's too, so we read a copy of the constraints without any.
    set source [open constraints/prach_func.sdc]
    set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
    close $source
    if {[string first set_driving_cell $text] >= 0} {
        error "views: a set_driving_cell is left in the copy of constraints/prach_func.sdc"
    }
    set views_sdc [view_file VIEW_SDC prach_views.sdc]
    set copy [open $views_sdc w]
    puts -nonewline $copy $text
    close $copy

    set ::clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]

    set liberty [view_file VIEW_OUT prach_$corner.lib]
    write_timing_model -corner $corner -library_name [file rootname [file tail $liberty]] $liberty
}
