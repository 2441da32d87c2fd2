# Clock gates: each gate's registers, how far the gate sits from them, and
# the insertion of its subtree at the slow corner
proc gated_flops {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            continue
        }
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
            lappend flops $inst
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend flops {*}[gated_flops [$output getNet]]
        }
    }
    return $flops
}

set gate_slow [lindex $loaded_corners 0]
set gate_table [open $gate_report_file w]
puts $gate_table "# gate flops distance_um gate_clk_ps flops_mean_ps insertion_ps (corner $gate_slow); distance from the gate to its flops' centre"
set gate_count 0
set gate_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set flops [gated_flops [[$inst findITerm GCLK] getNet]]
    set count [llength $flops]
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    lassign [$inst getLocation] gx gy
    set distance 0.0
    if {$count > 0} {
        set distance [expr {(abs($x / $count - $gx) + abs($y / $count - $gy)) / 1000.0}]
    }
    set clock [clock_of [get_pins $name/CLK]]
    set at_gate [arrival_at [get_pins $name/CLK] $clock $gate_slow]
    set total 0.0
    set timed 0
    foreach flop $flops {
        set time [arrival_at [get_pins [string map {\\ {}} [$flop getName]]/CLK] $clock $gate_slow]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr timed
        }
    }
    if {$timed > 0 && $at_gate ne ""} {
        set mean [expr {$total / $timed}]
        puts $gate_table [format "%s %d %.1f %.1f %.1f %.1f" $name $count $distance $at_gate $mean [expr {$mean - $at_gate}]]
    } else {
        puts $gate_table [format "%s %d %.1f untimed" $name $count $distance]
    }
    incr gate_count
    incr gate_flops $count
}
puts $gate_table "gates $gate_count gated_flops $gate_flops"
close $gate_table
