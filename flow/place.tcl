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

# The spares add no path and no constraint, but their flip-flops have no
# clock, so the unconstrained-endpoint report is written before them.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $::env(REPORT_DIR)/check_setup.txt
source flow/spares.tcl

buffer_ports
estimate_parasitics -placement
repair_design

# Setup is repaired with scan_en held low, as in the functional mode, so
# that paths through the scan muxes are timed as they run.
proc repair_setup {} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    unset_case_analysis [get_ports scan_en]
}

# The weakest drivers keep a tighter slew limit than the library's. Timing
# repair can string x1 inverters along a fan-out at up to 320 ps a stage
# (run P2b), and a fractional-drive gate gives about three times the slew
# of an x1 on the same net. Each such driver whose net is slower than the
# limit at the slow corner grows one size within its family, so the cure
# adds no cells.
proc drive_of {name} {
    if {![regexp {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $name -> drive]} {
        return 0
    }
    if {[string index $drive 0] eq "p"} {
        return "0.[string range $drive 1 end]"
    }
    string map {p .} $drive
}

proc family_of {master} {
    set name [$master getName]
    regsub {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $name {x*_ASAP7} pattern
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set sizes {}
    foreach candidate [[ord::get_db] getLibs] {
        foreach other [$candidate getMasters] {
            if {[string match $pattern [$other getName]]
                && [lsort [lmap term [$other getMTerms] {$term getName}]] eq $pins
                && ![get_property [lindex [get_lib_cells [$other getName]] 0] dont_use]} {
                lappend sizes [list [drive_of [$other getName]] [$other getName]]
            }
        }
    }
    lmap size [lsort -real -index 0 $sizes] {lindex $size 1}
}

proc weak_slow_drivers {} {
    global weak_drivers weak_driver_slew
    estimate_parasitics -placement
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set weak 0
        foreach pattern $weak_drivers {
            if {[string match $pattern [$master getName]]} {
                set weak 1
            }
        }
        if {!$weak} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        if {[llength $output] != 1} {
            continue
        }
        set worst [get_property $output slew_max]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst > $weak_driver_slew} {
            lappend slow [list $inst $cell $output $worst]
        }
    }
    return $slow
}

proc upsize_weak_drivers {} {
    set grown 0
    set left {}
    for {set pass 0} {$pass < 8} {incr pass} {
        set slow [weak_slow_drivers]
        set left {}
        foreach entry $slow {
            lassign $entry inst cell
            set master_name [[$inst getMaster] getName]
            set family [family_of [$inst getMaster]]
            set next [lindex $family [expr {[lsearch $family $master_name] + 1}]]
            if {$next eq ""} {
                lappend left $entry
                continue
            }
            replace_cell $cell [get_lib_cells $next]
            incr grown
        }
        if {[llength $left] == [llength $slow]} {
            break
        }
    }

    # A gate that has no larger size gets a buffer after it.
    foreach entry $left {
        set output [lindex $entry 2]
        insert_buffer -net [get_nets -of_objects $output] -buffer_cell $::weak_slew_buffer \
            -buffer_name weak_slew -net_name weak_slew
    }
    estimate_parasitics -placement
    puts "weak drivers grown: $grown, buffered: [llength $left]"
}

# Timing repair also moves cells, and a moved gate can end up driving a
# long wire beyond the library's limit, so design repair follows each
# round.
repair_setup
upsize_weak_drivers
repair_design
repair_setup
upsize_weak_drivers
repair_design
detailed_placement

# Legalizing can carry a cell tens of microns from where repair left it
# (out of a pin channel, say), so the moved nets are mended once more.
estimate_parasitics -placement
repair_design
repair_setup
upsize_weak_drivers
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
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/paths_max.txt
report_checks -path_delay min -group_path_count 10 > $reports/paths_min.txt
report_design_area > $reports/area.txt
report_cell_usage -verbose > $reports/cells.txt

# nets of the weakest drivers still over their limit after legalizing
set weak_report [open $reports/weak_slew.txt w]
set over [weak_slow_drivers]
puts $weak_report "weak_driver_nets_over_${weak_driver_slew}ps [llength $over]"
foreach entry [lrange [lsort -real -decreasing -index 3 $over] 0 19] {
    lassign $entry inst cell output worst
    puts $weak_report [format "%-60s %-28s %6.1f ps" [get_full_name $output] [[$inst getMaster] getName] $worst]
}
close $weak_report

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
