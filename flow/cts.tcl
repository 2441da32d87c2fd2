# Clock tree: one tree a clock, macros on the register tree, then repair
source flow/corners.tcl
source flow/read_constraints.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. We take their clock pins off the tree and
# later hang each on a buffer of its own beside the leaves of its branch.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        set peers {}
        foreach peer [$net getITerms] {
            set master [[$peer getInst] getMaster]
            if {[$master getType] eq "CORE" && ![string match ICG* [$master getName]] && [$peer isInputSignal]} {
                lappend peers [$peer getInst]
            }
        }
        lappend macro_clocks [list $iterm $net $peers]
        $iterm disconnect
    }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each macro clock pin gets a buffer of its own on the net that feeds the
# leaf buffer of the nearest register of its branch. A leaf buffer would
# clock it late, since one pin loads it like fifty registers.
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
    lassign $entry iterm net peers
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set best 1e30
    foreach peer $peers {
        lassign [centre_of [$peer getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $peer
        }
    }
    set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    set feed_net ""
    foreach term [$leaf_buffer getITerms] {
        if {[$term isInputSignal]} {
            set feed_net [$term getNet]
        }
    }

    set name [string map {. _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block $name]
    $macro_net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $feed_net
        } elseif {[$term isOutputSignal]} {
            $term connect $macro_net
        }
    }
    $iterm connect $macro_net
    puts "[$iterm getName]: buffered from [$feed_net getName], beside [$nearest getName]"
}
global_connect
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with scan_en held low, as the functional mode has it.
# Left free, it gives some cells faster arcs, and paths that sign-off
# times come out up to 40 ps short. Hold is repaired with it free, so
# that the shift paths get their buffers too.
#
# Setup goes first: slew repair ahead of it strings weak buffers along
# the long bank-select wires, which setup repair then fails to undo.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_design
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# reports
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
set clock_report_file $reports/clock_cts.txt
source flow/clock_report.tcl
report_clock_skew > $reports/skew_cts.txt
report_clock_skew -hold >> $reports/skew_cts.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/paths_max_cts.txt
report_checks -path_delay min -group_path_count 5 > $reports/paths_min_cts.txt
report_design_area > $reports/area_cts.txt
set timing_report_file $reports/timing_cts.txt
source flow/timing_report.tcl
