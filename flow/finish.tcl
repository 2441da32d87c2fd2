# Finish: fillers, final checks, extraction, hand-off files and reports
source flow/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)

# The decaps come after routing, though they carry M1 obstructions that
# the router never saw. No signal wire runs on M1 here, and the rule
# check below finds nothing new beside them.
filler_placement $filler_cells
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# the router's own rule check and a trace of every wire
detailed_route -check_only -output_drc $reports/drc_final.rpt
check_wiring

write_db $::env(DB_OUT)
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $flow_dir/final.v

# Both corners get the one extraction, since the kit's rules hold a
# single model. Shorts would stop it, but the rule check above has
# counted them already, so we keep the parasitics for the reports.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner $loaded_corners {
    write_spef $flow_dir/prach_$corner.spef
    read_spef -corner $corner $flow_dir/prach_$corner.spef
}

# The functional constraints as sign-off reads them, port budgets on
# the built tree.
set ::clock_tree_built 1
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]
write_sdc $flow_dir/prach.sdc

# timing
set timing_report_file $reports/timing_final.txt
source flow/timing_report.tcl
set clock_report_file $reports/clock_final.txt
source flow/clock_report.tcl
set gate_report_file $reports/gates_final.txt
source flow/gate_report.tcl
report_clock_skew > $reports/skew_final.txt
report_clock_skew -hold >> $reports/skew_final.txt
foreach corner $loaded_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/paths_max_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/paths_min_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_final.txt

# scan enable tree
set tree [open $reports/scan_enable.txt w]
set levels 0
set pins [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
while {[llength $pins]} {
    incr levels
    set next {}
    set loads 0
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        } else {
            incr loads
        }
    }
    puts $tree "level $levels pins [llength $pins] end_loads $loads"
    set pins $next
}
close $tree

# area, cells and threshold mix
report_design_area > $reports/area_final.txt
report_cell_usage -verbose > $reports/cells_final.txt
set vt_count {R 0 L 0 SL 0}
set logic_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $filler_cells || $master eq $tap_cell} {
        continue
    }
    incr logic_count
    dict incr vt_count [lindex [split $master _] end]
}
set mix [open $reports/vt_final.txt w]
dict for {vt count} $vt_count {
    puts $mix [format "%sVT %d %.1f%%" $vt $count [expr {100.0 * $count / $logic_count}]]
}
close $mix

# Static drop with the specification's macro powers, fed from the top
# straps as the block's M9 pins are.
report_power -corner $setup_corner > $reports/power_final.txt
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}] \
            -corner $setup_corner
    }
}
foreach net {VDD VSS} {
    with_output_to_variable drop {
        analyze_power_grid -net $net -corner $setup_corner -source_type STRAPS
    }
    set file [open $reports/ir_$net.txt w]
    puts $file $drop
    close $file
}
