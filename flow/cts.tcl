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

# Scan chains again, now by clock leaf. The scan step stitched each chain
# by location before there was a tree, so neighbours in a chain sit on
# different leaf buffers, and every such step needs hold buffers on SI for
# the skew between the two leaves (about 2,500 cells in run R3). Each chain
# keeps its flops, but takes them one leaf group after another, the groups
# in the chain's snake order and the flops of a group along the direction
# of travel.
proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ys [lsort -real [lmap flop $flops {lindex [centre_of_inst $flop] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set east {}
    set west {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [centre_of_inst $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set count [llength $members]
        set entry [list [expr {$x / $count}] $members]
        if {$y / $count < $middle} {
            lappend east $entry
        } else {
            lappend west $entry
        }
    }
    set by_x {apply {{a b} { expr {[lindex [centre_of_inst $a] 0] - [lindex [centre_of_inst $b] 0]} }}}
    set order {}
    foreach entry [lsort -real -index 0 $east] {
        lappend order {*}[lsort -command $by_x [lindex $entry 1]]
    }
    foreach entry [lsort -real -decreasing -index 0 $west] {
        lappend order {*}[lsort -decreasing -command $by_x [lindex $entry 1]]
    }
    return $order
}

set chain_file [open $::env(CHAIN_LIST) r]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {^(\d+) \d+ (\S+) (\S+)$} $line -> chain name domain]} {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "scan flop $name of chain $chain is not in the layout"
        }
        dict lappend chains $chain $flop
        dict set chain_domain $chain $domain
    }
}
close $chain_file

set listing [open $::env(CHAIN_LIST_CTS) w]
puts $listing "# chain position instance domain; every scan flop shifts its input inverted"
set steps_before 0
set steps_after 0
dict for {chain flops} $chains {
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set out_input [$out_buffer findITerm A]
    set ordered [leaf_order $flops]
    if {[llength $ordered] != [llength $flops]} {
        error "chain $chain: [llength $ordered] flops after ordering, [llength $flops] before"
    }
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr steps_before
        }
    }
    foreach flop $ordered {
        [$flop findITerm SI] disconnect
    }
    $out_input disconnect
    set net $first_net
    set position 0
    foreach flop $ordered {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        puts $listing "$chain $position [$flop getName] [dict get $chain_domain $chain]"
        incr position
    }
    $out_input connect $net
    foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr steps_after
        }
    }
}
close $listing
puts "scan steps between clock leaves: $steps_before before, $steps_after after"

# Buffers that placement put on the old scan connections now drive nothing.
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr unloaded
        set removed 1
    }
}
puts "buffers left without a load and removed: $unloaded"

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
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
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
set gate_report_file $reports/gates_cts.txt
source flow/gate_report.tcl
report_clock_skew > $reports/skew_cts.txt
report_clock_skew -hold >> $reports/skew_cts.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/paths_max_cts.txt
report_checks -path_delay min -group_path_count 5 > $reports/paths_min_cts.txt
report_design_area > $reports/area_cts.txt
set timing_report_file $reports/timing_cts.txt
source flow/timing_report.tcl
