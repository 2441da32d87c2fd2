# Placement: timing-driven global placement, design repair, legal placement
source flow/setup.tcl

source flow/read_constraints.tcl

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# The fence of zone A has served global placement, which put the bus side
# next to its pins. Repair would put its buffers into the group of the
# cells on a net and rewire fenced gates to loads far outside, and
# legalizing would then pull them into the fence (one cell of the report
# path moved 290 um west in run P3). So the group is emptied here.
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
}
buffer_ports
estimate_parasitics -placement
set_max_transition $max_data_slew [current_design]
repair_design

# Setup is repaired with scan_en held low, as in the functional mode, so
# that paths through the scan muxes are timed as they run. The timing
# repair's rebuffering can leave chains of small inverters with slow
# stages on a fan-out (run P2b), so design repair runs again after it and
# mends their slew, and timing repair follows once more.
proc repair_setup {} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    unset_case_analysis [get_ports scan_en]
}
repair_setup
repair_design
repair_setup
detailed_placement
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)

# reports
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/check_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/paths_max.txt
report_checks -path_delay min -group_path_count 10 > $reports/paths_min.txt
report_design_area > $reports/area.txt
report_cell_usage -verbose > $reports/cells.txt

proc endpoint_slacks {args} {
    with_output_to_variable text {
        report_checks {*}$args -format end
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> pin slack]} {
            lappend found $pin $slack
        }
    }
    return $found
}

set summary [open $reports/timing.txt w]
set worst_by_unit {}
foreach clock {clk hclk} {
    foreach side {max min} {
        set worst [lindex [endpoint_slacks -path_delay $side -path_group $clock -group_path_count 1] 1]
        set failing [endpoint_slacks -path_delay $side -path_group $clock -group_path_count 1000000 -slack_max 0]
        set total 0.0
        foreach {pin slack} $failing {
            set total [expr {$total + $slack}]
            set unit [lindex [split $pin ./] 0]
            if {$side eq "max" && ![dict exists $worst_by_unit $unit]} {
                dict set worst_by_unit $unit [list $pin $slack]
            }
        }
        puts $summary [format "%s %s wns_ps %s tns_ps %.1f failing %d" $clock $side $worst $total [expr {[llength $failing] / 2}]]
    }
}
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
puts $summary "all max [string trim $worst] [string trim $total]"
close $summary

# the worst setup path into each unit, for the RTL owners
set by_unit [open $reports/worst_by_unit.txt w]
dict for {unit found} $worst_by_unit {
    lassign $found pin slack
    puts $by_unit [format "%-20s %8.1f ps  %s" $unit $slack $pin]
}
close $by_unit
dict for {unit found} $worst_by_unit {
    set pin [string map {\[ \\[ \] \\]} [lindex $found 0]]
    report_checks -path_delay max -to [get_pins $pin] >> $reports/worst_by_unit.txt
}
