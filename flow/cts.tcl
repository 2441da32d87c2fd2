# Clock tree: one tree a clock, macros hung ahead of their registers, then repair
source flow/corners.tcl
source flow/read_constraints.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. We take their clock pins off the tree and
# hang each on a buffer of its own once the tree is built.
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
        dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "macros off the tree: [dict size $macro_clocks]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock gate above a clock net, through the tree's buffers, or the
# clock port
proc gate_of {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {$paths eq ""} {
        return "-"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# registers of every clock gate's subtree
set gated {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set master [$inst getMaster]
    if {$clock eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]
        || [$clock getNet] eq "NULL"} {
        continue
    }
    set gate [$block findInst [gate_of [$clock getNet]]]
    if {$gate ne "NULL"} {
        dict lappend gated $gate [$inst getName]
    }
}

# Endpoints on paths out of and into a set of registers, from and to
# registers and ports outside it, that lie within the hold window at the
# fast corner: their count, and how far they fall short of it, summed.
proc hold_window {registers window} {
    set cells [get_cells $registers]
    set inside {}
    foreach cell $cells {
        dict set inside [get_full_name $cell] 1
    }
    set count 0
    set shortfall 0.0
    foreach {direction other} {-from endpoint -to startpoint} {
        foreach path [find_timing_paths -path_delay min $direction $cells -scene fast \
            -slack_max $window -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path $other]
            if {[get_property $pin is_port] || ![dict exists $inside [get_full_name [get_cells -of_objects $pin]]]} {
                incr count
                set shortfall [expr {$shortfall + $window - [get_property $path slack]}]
            }
        }
    }
    list $count $shortfall
}

# The scan chains as the scan step stitched them, and the order by clock
# gate and leaf that they take again below, after the lag buffers; a lag
# buffer changes neither.
proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gate_of_flop {flop} {
    global gate_of_leaf
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $gate_of_leaf $leaf]} {
        dict set gate_of_leaf $leaf [gate_of $leaf]
    }
    dict get $gate_of_leaf $leaf
}
set gate_of_leaf {}

proc mean_centre {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [centre_of_inst $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# The leaves of a subtree go in the order of a walk down its tree, each
# buffer's branches in the direction of travel, so that neighbours in a
# chain share as much of their clock path as the chain allows.
proc tree_key {net sign} {
    set key {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set key [linsert $key 0 [expr {$sign * [lindex [$inst getLocation] 0]}]]
        set net [$input getNet]
    }
    return $key
}

proc compare_keys {a b} {
    foreach x $a y $b {
        if {$x eq "" || $y eq ""} {
            return [expr {$x eq "" ? ($y eq "" ? 0 : -1) : 1}]
        }
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}

proc gate_order {flops} {
    set subtrees {}
    foreach flop $flops {
        dict lappend subtrees [gate_of_flop $flop] $flop
    }
    set ys [lsort -real [lmap flop $flops {lindex [centre_of_inst $flop] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set east {}
    set west {}
    dict for {gate members} $subtrees {
        lassign [mean_centre $members] x y
        if {$y < $middle} {
            lappend east [list $x $members]
        } else {
            lappend west [list $x $members]
        }
    }
    set order {}
    foreach {band direction} [list [lsort -real -index 0 $east] -increasing \
        [lsort -real -decreasing -index 0 $west] -decreasing] {
        foreach entry $band {
            set leaves {}
            foreach flop [lindex $entry 1] {
                dict lappend leaves [[$flop findITerm CLK] getNet] $flop
            }
            set sign [expr {$direction eq "-increasing" ? 1 : -1}]
            set ranked [lmap leaf [dict keys $leaves] { list [tree_key $leaf $sign] $leaf }]
            foreach entry [lsort -command compare_keys -index 0 $ranked] {
                set members [dict get $leaves [lindex $entry 1]]
                set by_x [lmap flop $members { list [lindex [centre_of_inst $flop] 0] $flop }]
                lappend order {*}[lmap pair [lsort -real $direction -index 0 $by_x] { lindex $pair 1 }]
            }
        }
    }
    return $order
}

proc steps_between {flops key} {
    set steps 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[{*}$key $previous] ne [{*}$key $next]} {
            incr steps
        }
    }
    return $steps
}

proc leaf_of_flop {flop} {
    [[$flop findITerm CLK] getNet] getName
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

# A lag buffer moves every register behind its gate, and sign-off counts
# the port budgets from the mean clock arrival, so a gate whose subtree
# holds a port register takes none: the hold that it would serve is
# repaired on the extracted wires, as elsewhere.
source flow/port_registers.tcl
set port_gates {}
set port_cells {}
foreach cell [port_register_cells] {
    dict set port_cells [string map {\\ {}} [get_full_name $cell]] 1
}
# The chains' ends after the new stitching face scan_in and scan_out.
dict for {chain flops} $chains {
    set ordered [gate_order $flops]
    foreach flop [list [lindex $ordered 0] [lindex $ordered end]] {
        dict set port_cells [string map {\\ {}} [$flop getName]] 1
    }
}
dict for {gate registers} $gated {
    foreach register $registers {
        if {[dict exists $port_cells [string map {\\ {}} $register]]} {
            dict set port_gates $gate 1
            break
        }
    }
}
puts "clock gates above port registers, kept without a lag buffer: [dict size $port_gates]"

# A gated bank that writes into registers clocked later by the tree, or
# behind another gate with little common path, needs a hold cell on
# nearly every bit of the transfer. A subtree with ten or more endpoints
# within the hold window around it gets a buffer after its gate, which
# moves all of its registers later, and then a second one the same way. A
# buffer stays where it takes a fifth of those endpoints (and ten at
# least) out of the window or cuts their shortfall by a fifth, and the
# paths out keep twice the window of setup.
set lag_master [[ord::get_db] findMaster $clock_lag_buffer]
set lagged 0
dict for {gate registers} $gated {
    if {[dict exists $port_gates $gate]} {
        puts "[$gate getName]: port registers behind it, no lag buffer"
        continue
    }
    for {set step 0} {$step < 2} {incr step} {
        lassign [hold_window $registers $clock_lag_window] count shortfall
        if {$count < 10} {
            break
        }
        set output [$gate findITerm GCLK]
        set gate_net [$output getNet]
        set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_lag$step
        set buffer [odb::dbInst_create $block $lag_master $name]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        # A net named as its buffer would clash with it in the netlist.
        set lag_net [odb::dbNet_create $block ${name}_clock]
        $lag_net setSigType CLOCK
        $output disconnect
        $output connect $lag_net
        [$buffer findITerm A] connect $lag_net
        [$buffer findITerm Y] connect $gate_net
        estimate_parasitics -placement
        lassign [hold_window $registers $clock_lag_window] count_after shortfall_after
        set setup [worst_slack -path_delay max -from [get_cells $registers] -scene slow]
        set fewer [expr {$count_after <= $count - max(10, $count / 5)}]
        set shorter [expr {$shortfall_after <= 0.8 * $shortfall}]
        if {($fewer || $shorter) && ($setup eq "-" || $setup >= 2 * $clock_lag_window)} {
            puts [format "%s: buffer %d, %d endpoints in the hold window before, %d after,\
                shortfall %.0f ps before, %.0f after, setup out %s" [$gate getName] [expr {$step + 1}] \
                $count $count_after $shortfall $shortfall_after $setup]
            incr lagged
            continue
        }
        [$buffer findITerm Y] disconnect
        [$buffer findITerm A] disconnect
        $output disconnect
        $output connect $gate_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lag_net
        estimate_parasitics -placement
        break
    }
}
puts "lag buffers after clock gates: $lagged"

# Each macro clock pin gets a buffer of its own, hung on a net of its
# macro's tree (never below another clock gate) whose clock arrives
# macro_clock_lead ahead of the earliest register that writes into the
# macro, at the fast corner. The macros' views ask about 50 ps of hold at
# every corner, which a macro clocked with its registers meets only with
# delay cells on most inputs. The earlier clock also shortens the read
# paths into the registers beside each macro, and the write paths have
# setup to spare.
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# nets of the tree below a net, down to the registers and clock gates
proc tree_nets {net buffers} {
    set nets [list $net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [[$inst getMaster] getName] ni $buffers
            || [string match *_macro_buffer [$inst getName]]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[tree_nets $output $buffers]
        }
    }
    return $nets
}

proc earliest {pins corner} {
    tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin $corner }]
}

# A macro's buffer stands beside the tap's pin nearest to the macro and
# drives the wire to the macro itself, so that the tap's registers see
# one more input pin and hardly more wire.
proc hang {buffers tap location} {
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tap
        $buffer setLocation {*}$location
    }
}

# a buffer for each macro clock pin
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
dict for {macro pins} $macro_clocks {
    foreach pin $pins {
        set iterm [lindex $pin 0]
        set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]_[[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_macro_buffer]
        $buffer setPlacementStatus PLACED
        set macro_net [odb::dbNet_create $block $name]
        $macro_net setSigType CLOCK
        [$buffer findITerm Y] connect $macro_net
        $iterm connect $macro_net
        dict lappend macro_buffers $macro $buffer
    }
}

# registers that write into each macro, found from its data inputs
set macro_launch {}
dict for {macro pins} $macro_clocks {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[[$block findInst [get_full_name $cell]] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend launch $pin
            }
        }
    }
    if {$launch eq ""} {
        error "[$macro getName]: no register writes into it"
    }
    dict set macro_launch $macro $launch
}

# Taps are the nets of the macro's tree that the tree builder made. Each
# is ranked by how far its arrival, plus the delay of the buffer and its
# wire, misses the target, and by 1 ps for every 5 um of that wire. The
# delay is guessed at 20 ps, then taken from each tap tried, and the best
# of eight tries is kept. A second pass hangs again the macros that later
# taps pushed out of the tolerance.
set tree_buffers [concat $clock_buffers $clock_root_buffer]
set microns [$block getDbUnitsPerMicron]
set macro_taps {}
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {macro pins} $macro_clocks {
        set buffers [dict get $macro_buffers $macro]
        set clock_pin [get_pins [[lindex $pins 0 0] getName]]
        set target [expr {[earliest [dict get $macro_launch $macro] fast] - $macro_clock_lead}]
        if {$pass > 0 && abs([clock_arrival $clock_pin fast] - $target) <= $macro_clock_tolerance} {
            continue
        }

        lassign [centre_of [[lindex $pins 0 0] getBBox]] pin_x pin_y
        set candidates {}
        foreach tap [lrange [tree_nets [lindex $pins 0 1] $tree_buffers] 1 end] {
            set distance 1e30
            foreach term [$tap getITerms] {
                if {[$term getInst] in $buffers} {
                    continue
                }
                lassign [centre_of [[$term getInst] getBBox]] x y
                set term_distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $microns}]
                if {$term_distance < $distance} {
                    set distance $term_distance
                    set location [[$term getInst] getLocation]
                }
            }
            set arrival [clock_arrival [get_pins [[$tap getFirstOutput] getName]] fast]
            lappend candidates [list $tap $location $arrival $distance]
        }

        set best ""
        set best_miss 1e30
        set delay 20.0
        for {set try 0} {$try < 8 && $candidates ne ""} {incr try} {
            set ranked [lsort -real -index end [lmap candidate $candidates {
                lassign $candidate tap location tap_arrival distance
                list {*}$candidate [expr {abs($tap_arrival + $delay - $target) + $distance / 5.0}]
            }]]
            lassign [lindex $ranked 0] tap location tap_arrival
            set candidates [lmap candidate [lrange $ranked 1 end] { lrange $candidate 0 3 }]
            hang $buffers $tap $location
            estimate_parasitics -placement
            set arrival [clock_arrival $clock_pin fast]
            set delay [expr {$arrival - $tap_arrival}]
            if {abs($arrival - $target) < $best_miss} {
                set best_miss [expr {abs($arrival - $target)}]
                set best [list $tap $location]
            }
            if {$best_miss <= $macro_clock_tolerance} {
                break
            }
        }
        hang $buffers {*}$best
        dict set macro_taps $macro [lindex $best 0]
    }
    estimate_parasitics -placement
}

# lead of each macro clock on its earliest writing register
puts "macro tap clock_fast lead_fast lead_slow"
dict for {macro pins} $macro_clocks {
    set clock_pin [get_pins [[lindex $pins 0 0] getName]]
    set launch [dict get $macro_launch $macro]
    puts [format "%s %s %.1f %.1f %.1f" [$macro getName] [[dict get $macro_taps $macro] getName] \
        [clock_arrival $clock_pin fast] \
        [expr {[earliest $launch fast] - [clock_arrival $clock_pin fast]}] \
        [expr {[earliest $launch slow] - [clock_arrival $clock_pin slow]}]]
}
global_connect
detailed_placement

# Scan chains again, now by clock gate and leaf. The scan step stitched
# each chain by location before there was a tree, so neighbours in a chain
# sit on different leaf buffers, and every such step needs hold buffers on
# SI for the skew between the two leaves. Leaves under different clock
# gates share the least clock path, so their skew and its on-chip
# variation are the largest. Each chain keeps its flops, and so its clock,
# and none of them is a synchronizer stage (the scan step swaps none), so
# neither is either new end. It takes them one gated subtree after another, the subtrees in
# the chain's snake order, then the leaves of a subtree, and the flops of
# a leaf along the direction of travel.

set listing [open $::env(CHAIN_LIST_CTS) w]
puts $listing "# chain position instance domain; every scan flop shifts its input inverted"
set steps {leaves_before 0 leaves_after 0 gates_before 0 gates_after 0}
dict for {chain flops} $chains {
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set out_input [$out_buffer findITerm A]
    set ordered [gate_order $flops]
    if {[lsort $ordered] ne [lsort $flops]} {
        error "chain $chain: its flops changed in the ordering"
    }
    dict incr steps leaves_before [steps_between $flops leaf_of_flop]
    dict incr steps gates_before [steps_between $flops gate_of_flop]
    dict incr steps leaves_after [steps_between $ordered leaf_of_flop]
    dict incr steps gates_after [steps_between $ordered gate_of_flop]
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
}
close $listing
puts "scan steps between clock leaves: [dict get $steps leaves_before] before, [dict get $steps leaves_after] after"
puts "scan steps between gated subtrees: [dict get $steps gates_before] before, [dict get $steps gates_after] after"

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

# The macros' paths that the lead shortens: hold from each macro's
# outputs at the fast corner and setup into its inputs at the slow one.
set macro_report [open $reports/macros_cts.txt w]
puts $macro_report "# macro tap lead_fast_ps hold_out_fast setup_in_slow setup_out_slow hold_in_fast"
dict for {macro pins} $macro_clocks {
    set name [$macro getName]
    set clock_pin [get_pins [[lindex $pins 0 0] getName]]
    set launch [dict get $macro_launch $macro]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    puts $macro_report [format "%s %s %.1f %s %s %s %s" $name [[dict get $macro_taps $macro] getName] \
        [expr {[earliest $launch fast] - [clock_arrival $clock_pin fast]}] \
        [worst_slack -path_delay min -from [get_cells $name] -scene fast] \
        [worst_slack -path_delay max -to $inputs -scene slow] \
        [worst_slack -path_delay max -from [get_cells $name] -scene slow] \
        [worst_slack -path_delay min -to $inputs -scene fast]]
}
close $macro_report
