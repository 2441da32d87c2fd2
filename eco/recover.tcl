# Leakage recovery: LVT and SLVT cells to their RVT twins on the routed database
source flow/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set start_time [clock seconds]

# closure parasitics and the functional mode, as the finish stage reads them
foreach corner $loaded_corners {
    read_spef -corner $corner $flow_dir/prach_$corner.spef
}
set ::clock_tree_built 1
set_mode func
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]

# The shift mode gets scenes of its own on the same libraries and
# parasitics, so that every re-timing sees both modes.
read_sdc -mode shift constraints/prach_shift.sdc
foreach corner $loaded_corners {
    read_spef -name ${corner}_parasitics $flow_dir/prach_$corner.spef
    set tag [dict get $corner_tags $corner]
    set corner_libs {}
    foreach lib [get_libs *] {
        set lib_file [file tail [get_property $lib filename]]
        if {[string match *_${tag}_* $lib_file] || [lsearch -exact $macro_masters [file rootname $lib_file]] >= 0} {
            lappend corner_libs [get_property $lib filename]
        }
    }
    define_scene ${corner}_shift -mode shift -liberty [lsort -unique $corner_libs] -spef ${corner}_parasitics
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Setup is judged at the slow corner and hold at the fast one, in both
# modes. The guard band is held against this session's own slack, which
# reads the flow's figures; the documents derive it from the gap to
# sign-off's.
set guard {setup 21.0 hold 5.0}
set setup_scenes {slow slow_shift}
set hold_scenes {fast fast_shift}
set all_scenes {slow fast slow_shift fast_shift}

proc worst_slack {side scenes} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_summary {} {
    set summary {}
    foreach scene $::all_scenes {
        foreach side {max min} {
            dict set summary $scene $side [worst_slack $side $scene]
        }
    }
    return $summary
}

# Each setup endpoint is held at the guard band, or at its own closure
# slack where that is lower. One floor for the block, taken from its
# worst path, would let every other endpoint fall to that path's slack.
set closure_slack [slack_summary]
set closure_endpoints {}
foreach scene $setup_scenes {
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                     -slack_max [dict get $guard setup]] {
        dict set closure_endpoints $scene [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
}

proc setup_floor {scene endpoint} {
    set band [dict get $::guard setup]
    if {[dict exists $::closure_endpoints $scene $endpoint]} {
        return [expr {min($band, [dict get $::closure_endpoints $scene $endpoint])}]
    }
    return $band
}

# Hold keeps one floor, the band or the closure's worst where lower.
set floor {}
dict set floor setup [dict get $guard setup]
dict set floor hold [dict get $guard hold]
foreach scene $hold_scenes {
    dict set floor hold [expr {min([dict get $floor hold], [dict get $closure_slack $scene min])}]
}
set held_below 0
foreach scene $setup_scenes {
    if {[dict exists $closure_endpoints $scene]} {
        incr held_below [dict size [dict get $closure_endpoints $scene]]
    }
}
puts "recovery: setup band [dict get $guard setup] ps, $held_below endpoints held at their closure slack below it,\
    hold floor [dict get $floor hold] ps"

# Leakage at the sign-off power corner (TT), read from Liberty: the
# unconditional leakage_power group of each cell, or cell_leakage_power,
# in uW. Only SS and FF are loaded for timing.
proc read_leakage {file} {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set text [zlib gunzip $text]
    }
    set scale 1e-6
    set leakage {}
    set cell ""
    set group 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^leakage_power_unit\s*:\s*"?1([munp])W"?} $line -> prefix]} {
            set scale [dict get {m 1e3 u 1.0 n 1e-3 p 1e-6} $prefix]
        } elseif {[regexp {^cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell]} {
            set group 0
        } elseif {[regexp {^cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> value]} {
            if {![dict exists $leakage $cell]} {
                dict set leakage $cell [expr {$value * $scale}]
            }
        } elseif {[string match "leakage_power*(*)*" $line]} {
            set group 1
            set conditional 0
            set related ""
            set value ""
        } elseif {$group} {
            if {[string match "when*" $line]} {
                set conditional 1
            }
            regexp {^value\s*:\s*([-0-9.eE+]+)} $line -> value
            regexp {^related_pg_pin\s*:\s*(\w+)} $line -> related
            if {$line eq "\}"} {
                if {!$conditional && $related ne "VSS" && $value ne ""} {
                    dict set leakage $cell [expr {$value * $scale}]
                }
                set group 0
            }
        }
    }
    return $leakage
}

set leakage_tt {}
foreach vt {RVT LVT SLVT} {
    foreach lib_file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                          OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                          SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
        set leakage_tt [dict merge $leakage_tt [read_leakage $lib_dir/asap7sc7p5t_$lib_file]]
    }
}
foreach master $macro_masters {
    set leakage_tt [dict merge $leakage_tt [read_leakage $lib_dir/$master.lib]]
}

proc leakage_of {master} {
    if {[dict exists $::leakage_tt $master]} {
        return [dict get $::leakage_tt $master]
    }
    return 0.0
}

proc leakage_sums {} {
    set cells 0.0
    set macros 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [leakage_of [$master getName]]}]
        } else {
            set cells [expr {$cells + [leakage_of [$master getName]]}]
        }
    }
    return [list cells $cells macros $macros]
}
set closure_leakage [leakage_sums]

# Footprint of a master as the router sees it: size, site, and every pin
# and routing obstruction shape. Vt twins differ only in their implant
# layers, and a swap between unequal footprints stops the run.
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    lappend shape [lsort -index 0 $pins]
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend shape [lsort $obstructions]
    return $shape
}

set checked_pairs {}
proc check_twins {from to} {
    if {[dict exists $::checked_pairs $from,$to]} {
        return
    }
    set from_master [$::db findMaster $from]
    set to_master [$::db findMaster $to]
    if {$to_master eq "NULL" || [get_lib_cells -quiet */$to] eq ""} {
        error "recovery: $from has no twin $to in the LEF and Liberty"
    }
    if {[footprint $from_master] ne [footprint $to_master]} {
        error "recovery: $from and $to differ in size or pin shapes"
    }
    dict set ::checked_pairs $from,$to 1
}

# Clock network: every cell with a pin on a clock net, sinks included, so
# that the tree's cells and loads stay as they were.
set clock_cells {}
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[get_property $clock sources]
}
foreach cell [get_cells -quiet -of_objects [get_fanout -from $clock_sources -trace_arcs all]] {
    dict set clock_cells [get_full_name $cell] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set clock_cells [get_full_name [sta::db_inst_to_sta [$iterm getInst]]] 1
        }
    }
}

# Candidates: logic cells of a faster Vt than RVT outside the clock network
set physical_cells [concat $tap_cell $filler_cells]
set candidates {}
set excluded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
        continue
    }
    if {$master in $physical_cells} {
        continue
    }
    set cell [sta::db_inst_to_sta $inst]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} {
        dict set excluded $name clock
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict set excluded $name dont_touch
        continue
    }
    set twin ${base}_ASAP7_75t_R
    check_twins $master $twin
    dict set candidates $name [dict create cell $cell master $master twin $twin \
        saved [expr {[leakage_of $master] - [leakage_of $twin]}]]
}
puts "recovery: [dict size $candidates] candidates, [dict size $excluded] cells left out"

# Placement, connections and wires of every instance and net, to prove
# at the end that only masters changed
proc layout_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        lappend record [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
            [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""] $pins]
    }
    foreach net [$::block getNets] {
        set wire [$net getWire]
        lappend record [list [$net getName] [llength [$net getSWires]] \
            [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length] [$wire count]]}]]
    }
    return $record
}
set closure_layout [layout_record]

proc swap {names key} {
    foreach name $names {
        if {![replace_cell [dict get $::candidates $name cell] [dict get $::candidates $name $key]]} {
            error "recovery: $name could not become [dict get $::candidates $name $key]"
        }
    }
}

# Delay of a cell from its latest input to its latest output, at the slow
# corner, where it is latest
proc stage_delay {name} {
    set latest {input "" output ""}
    foreach pin [get_pins -of_objects [dict get $::candidates $name cell]] {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        if {[dict get $latest $direction] eq "" || $arrival > [dict get $latest $direction]} {
            dict set latest $direction $arrival
        }
    }
    if {[dict get $latest input] eq "" || [dict get $latest output] eq ""} {
        return 0.0
    }
    return [expr {[dict get $latest output] - [dict get $latest input]}]
}

# Delay cost of each swap, measured: every candidate goes to RVT at once,
# each cell's stage delay is read at its own load and slew, and all go
# back. Neighbours are slower too, so the figure errs high.
set names [dict keys $candidates]
set closure_delay {}
foreach name $names {
    dict set closure_delay $name [stage_delay $name]
}
swap $names twin
set all_rvt_slack [slack_summary]
foreach name $names {
    set cost [expr {max(0.0, [stage_delay $name] - [dict get $closure_delay $name])}]
    dict set candidates $name cost $cost
    dict set candidates $name score [expr {[dict get $candidates $name saved] / max($cost, 0.5)}]
}
swap $names master

# Worst setup slack through a cell, over both modes at the slow corner
proc cell_slack {name} {
    set worst ""
    foreach pin [get_pins -of_objects [dict get $::candidates $name cell]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? 1e30 : $worst}]
}

# Paths under the floor, each with its deficit, the cells on it, and
# those near it: cells loading its nets, and drivers of its cells' other
# inputs, whose slew reaches the path through the cell's output
proc failing_paths {} {
    set found {}
    set searches {}
    foreach scene $::setup_scenes {
        lappend searches max $scene setup
    }
    lappend searches min $::hold_scenes hold
    set seen {}
    foreach {side scenes check} $searches {
        foreach end [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 100000 \
                         -slack_max [dict get $::floor $check] -sort_by_slack] {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            set limit [expr {$check eq "setup" ? [setup_floor $scenes $endpoint] : [dict get $::floor hold]}]
            if {$slack >= $limit || [dict exists $seen $check,$endpoint]} {
                continue
            }
            dict set seen $check,$endpoint 1
            set on {}
            foreach point [get_property $end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne ""} {
                    dict set on [get_full_name $cell] $cell
                }
            }
            set near {}
            dict for {name cell} $on {
                foreach neighbour [get_cells -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell]]] {
                    if {![dict exists $on [get_full_name $neighbour]]} {
                        dict set near [get_full_name $neighbour] 1
                    }
                }
            }
            lappend found [dict create check $check slack $slack deficit [expr {$limit - $slack}] \
                pin [get_property $end endpoint] on [dict keys $on] near [dict keys $near]]
        }
    }
    return $found
}

# Passes. Each takes the candidates whose slack covers their own cost,
# best leakage saved per ps first, re-times both modes, and takes back
# the swaps of the pass on every path that fell under the floor. A cell
# taken back twice stays where it is.
proc swaps_of_pass {names} {
    set found {}
    foreach name $names {
        if {[dict exists $::in_pass $name]} {
            lappend found [list $name [dict get $::candidates $name score] [dict get $::candidates $name cost]]
        }
    }
    return $found
}

set pass_size 4000
set most_takebacks 2
set swapped {}
set takebacks {}
set pass_log {}
set swap_log {}
set pass 0
while 1 {
    set eligible {}
    dict for {name candidate} $candidates {
        if {[dict exists $swapped $name] || ([dict exists $takebacks $name] && [dict get $takebacks $name] >= $most_takebacks)} {
            continue
        }
        if {[cell_slack $name] - [dict get $floor setup] >= [dict get $candidate cost]} {
            lappend eligible [list $name [dict get $candidate score]]
        }
    }
    if {![llength $eligible]} {
        break
    }
    incr pass
    set batch [lmap item [lrange [lsort -real -decreasing -index 1 $eligible] 0 [expr {$pass_size - 1}]] {lindex $item 0}]
    swap $batch twin
    set in_pass {}
    foreach name $batch {
        dict set in_pass $name 1
    }

    set taken_back 0
    set rounds 0
    while {[llength [set failing [failing_paths]]]} {
        incr rounds
        set reverted {}
        foreach path $failing {
            set touched 0
            foreach name [concat [dict get $path on] [dict get $path near]] {
                if {[dict exists $reverted $name]} {
                    set touched 1
                    break
                }
            }
            if {$touched} {
                continue
            }

            # Swaps on the path go back by value until its deficit is
            # covered, or all of them for hold and after four rounds.
            # Without any, every swap near the path goes back, and without
            # those, every one in the endpoint's fan-in.
            set mine [swaps_of_pass [dict get $path on]]
            set whole [expr {$rounds > 4 || [dict get $path check] eq "hold"}]
            if {![llength $mine]} {
                set mine [swaps_of_pass [dict get $path near]]
                set whole 1
            }
            if {![llength $mine]} {
                set fanin [get_fanin -to [dict get $path pin] -only_cells -trace_arcs all]
                set mine [swaps_of_pass [lmap cell $fanin {get_full_name $cell}]]
            }
            set covered 0.0
            foreach item [lsort -real -increasing -index 1 $mine] {
                lassign $item name score cost
                if {!$whole && $covered >= [dict get $path deficit]} {
                    break
                }
                dict set reverted $name 1
                dict unset in_pass $name
                dict incr takebacks $name
                set covered [expr {$covered + $cost}]
            }
        }
        if {![dict size $reverted]} {
            puts "recovery: pass $pass leaves [llength $failing] paths under the floor that no swap of its own is on"
            break
        }
        swap [dict keys $reverted] master
        incr taken_back [dict size $reverted]
    }

    foreach name [dict keys $in_pass] {
        dict set swapped $name $pass
        lappend swap_log [list $pass $name [dict get $candidates $name master] [dict get $candidates $name twin] \
            [dict get $candidates $name saved] [dict get $candidates $name cost]]
    }
    set leakage [leakage_sums]
    lappend pass_log [list $pass [llength $eligible] [llength $batch] [dict size $in_pass] $taken_back $rounds \
        [worst_slack max slow] [worst_slack max slow_shift] [worst_slack min fast] [worst_slack min fast_shift] \
        [dict get $leakage cells]]
    puts "recovery: pass $pass swapped [dict size $in_pass] of [llength $batch], took back $taken_back in $rounds rounds"
}

# final timing, and the proof that only masters changed
set recovered_slack [slack_summary]
set recovered_leakage [leakage_sums]
set recovered_layout [layout_record]
foreach before $closure_layout after $recovered_layout {
    if {$before ne $after} {
        error "recovery: the layout changed beyond masters, first at [lindex $before 0]: $before against $after"
    }
}
foreach scene $hold_scenes {
    if {[dict get $recovered_slack $scene min] < [dict get $floor hold]} {
        error "recovery: hold slack [dict get $recovered_slack $scene min] ps at $scene is under the floor"
    }
}
set recovered_endpoints {}
foreach scene $setup_scenes {
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                     -slack_max [expr {2 * [dict get $guard setup]}]] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        dict set recovered_endpoints $scene $endpoint $slack
        if {$slack < [setup_floor $scene $endpoint]} {
            error "recovery: setup slack $slack ps at $endpoint ($scene) is under its floor [setup_floor $scene $endpoint] ps"
        }
    }
}

# database, DEF and netlist, then a fresh extraction for each corner
write_db $::env(DB_OUT)
write_def $eco_dir/final.def
write_verilog -remove_cells $physical_cells $eco_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner $loaded_corners {
    write_spef $eco_dir/prach_$corner.spef
}

# reports
proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.2f $value
}

set file [open $reports/passes.txt w]
puts $file "# passes of the leakage recovery, slack in ps, standard-cell leakage at TT in uW"
puts $file "# guard band setup [dict get $guard setup] hold [dict get $guard hold]; setup floor by endpoint\
    ($held_below endpoints at their closure slack below the band), hold floor [ps [dict get $floor hold]]"
puts $file [format "%-5s %8s %6s %6s %10s %6s %10s %10s %10s %10s %8s" pass eligible tried kept taken_back rounds \
    setup_func setup_shift hold_func hold_shift leakage]
puts $file [format "%-5s %8s %6s %6s %10s %6s %10s %10s %10s %10s %8.3f" closure - - - - - \
    [ps [dict get $closure_slack slow max]] [ps [dict get $closure_slack slow_shift max]] \
    [ps [dict get $closure_slack fast min]] [ps [dict get $closure_slack fast_shift min]] [dict get $closure_leakage cells]]
foreach entry $pass_log {
    lassign $entry number eligible tried kept taken_back rounds setup_func setup_shift hold_func hold_shift leakage
    puts $file [format "%-5s %8d %6d %6d %10d %6d %10s %10s %10s %10s %8.3f" $number $eligible $tried $kept $taken_back \
        $rounds [ps $setup_func] [ps $setup_shift] [ps $hold_func] [ps $hold_shift] $leakage]
}
puts $file "all candidates at RVT at once: setup func [ps [dict get $all_rvt_slack slow max]] shift [ps [dict get $all_rvt_slack slow_shift max]]"
close $file

set file [open $reports/swaps.txt w]
puts $file "# pass instance from to saved_uW cost_ps"
foreach entry $swap_log {
    lassign $entry number name from to saved cost
    puts $file [format "%d %s %s %s %.6f %.2f" $number $name $from $to $saved $cost]
}
close $file

set file [open $reports/timing.txt w]
puts $file "# worst slack in ps, closure and recovered, with the closure parasitics"
puts $file [format "%-6s %-5s %-6s %10s %10s" mode corner check closure recovered]
foreach scene $all_scenes {
    set mode [expr {[string match *_shift $scene] ? "shift" : "func"}]
    set corner [dict get {slow SS fast FF} [lindex [split $scene _] 0]]
    foreach side {max min} check {setup hold} {
        puts $file [format "%-6s %-5s %-6s %10s %10s" $mode $corner $check \
            [ps [dict get $closure_slack $scene $side]] [ps [dict get $recovered_slack $scene $side]]]
    }
}
close $file

# Setup endpoints within twice the band after the recovery, with their
# closure slack and floor
set file [open $reports/endpoints.txt w]
puts $file "# setup endpoints under [expr {2 * [dict get $guard setup]}] ps after the recovery, slack in ps"
puts $file [format "%-10s %10s %10s %10s  %s" scene closure floor recovered endpoint]
foreach scene $setup_scenes {
    if {![dict exists $recovered_endpoints $scene]} {
        continue
    }
    foreach {endpoint slack} [lsort -stride 2 -index 1 -real [dict get $recovered_endpoints $scene]] {
        set closure [expr {[dict exists $closure_endpoints $scene $endpoint] ? \
            [ps [dict get $closure_endpoints $scene $endpoint]] : ">[dict get $guard setup]"}]
        puts $file [format "%-10s %10s %10s %10s  %s" $scene $closure [ps [setup_floor $scene $endpoint]] [ps $slack] $endpoint]
    }
}
close $file

set file [open $reports/leakage.txt w]
puts $file "# leakage at TT from Liberty, in uW"
puts $file [format "%-10s %10s %10s" part closure recovered]
foreach part {cells macros} {
    puts $file [format "%-10s %10.3f %10.3f" $part [dict get $closure_leakage $part] [dict get $recovered_leakage $part]]
}
puts $file [format "%-10s %10.3f %10.3f" total \
    [expr {[dict get $closure_leakage cells] + [dict get $closure_leakage macros]}] \
    [expr {[dict get $recovered_leakage cells] + [dict get $recovered_leakage macros]}]]
close $file

# Units. Synthesis gives the logic flat names, so a cell whose name has
# no unit takes that of the register or macro at the end of its worst
# setup path, found by following the load of least slack.
set unit_memo {}
proc unit_of {cell} {
    set name [get_full_name $cell]
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[dict exists $::unit_memo $name]} {
        return [dict get $::unit_memo $name]
    }
    dict set ::unit_memo $name top
    set next ""
    set worst ""
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slack [get_property $load slack_max]
            if {![string is double -strict $slack]} {
                set slack 1e30
            }
            if {$next eq "" || $slack < $worst} {
                set next $load
                set worst $slack
            }
        }
        if {$next eq "" && [get_ports -quiet -of_objects $net] ne ""} {
            dict set ::unit_memo $name ports
        }
    }
    if {$next ne ""} {
        set load_cell [get_cells -of_objects $next]
        if {[get_property $load_cell is_sequential] || [get_property $load_cell is_macro]} {
            regexp {^([^.]+)\.} [get_full_name $load_cell] -> unit
            dict set ::unit_memo $name [expr {[info exists unit] ? $unit : "top"}]
        } else {
            dict set ::unit_memo $name [unit_of $load_cell]
        }
    }
    return [dict get $::unit_memo $name]
}

set file [open $reports/units.txt w]
puts $file "# logic instance and its unit"
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} {
        continue
    }
    set cell [sta::db_inst_to_sta $inst]
    set name [get_full_name $cell]
    if {[dict exists $excluded $name] && ![get_property $cell is_sequential]} {
        set unit "clock_tree"
    } else {
        set unit [unit_of $cell]
    }
    dict set unit_cells $name $unit
    puts $file "$name $unit"
}
close $file

# Cells left at LVT or SLVT by unit, with the worst setup path through
# those that slack holds there
set left {}
set left_names {}
dict for {name candidate} $candidates {
    if {![dict exists $swapped $name]} {
        dict lappend left [dict get $unit_cells $name] [list $name [cell_slack $name]]
        dict set left_names $name 1
    }
}
set left_out {}
foreach name [dict keys $excluded] {
    dict incr left_out [dict get $unit_cells $name]
}
set file [open $reports/lvt_left.txt w]
puts $file "# cells left at LVT or SLVT by unit: held by setup slack, left out as clock network or dont_touch cells,"
puts $file "# and the worst path through those held, slack in ps"
puts $file [format "%-14s %6s %8s %8s  %s" unit held left_out worst "startpoint -> endpoint"]
foreach unit [lsort -unique [concat [dict keys $left] [dict keys $left_out]]] {
    set cells [expr {[dict exists $left $unit] ? [dict get $left $unit] : {}}]
    set path "-"
    set worst ""
    if {[llength $cells]} {
        lassign [lindex [lsort -real -index 1 $cells] 0] name worst
        set through [get_pins -of_objects [dict get $candidates $name cell] -filter "direction == output"]
        foreach end [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 1 -through $through] {
            if {[get_property $end slack] <= $worst + 0.01} {
                set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            }
        }
    }
    puts $file [format "%-14s %6d %8d %8s  %s" $unit [llength $cells] \
        [expr {[dict exists $left_out $unit] ? [dict get $left_out $unit] : 0}] [ps $worst] $path]
}
close $file

# Every cell left at LVT or SLVT, with what holds it: the worst setup
# path through it, or the reason it was never a candidate
set file [open $reports/lvt_cells.txt w]
puts $file "# cell master unit slack_ps held_by"
foreach name [lsort [concat [dict keys $left_names] [dict keys $excluded]]] {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[dict exists $excluded $name]} {
        set reason [dict get $excluded $name]
        if {$reason eq "clock"} {
            set reason [expr {[get_property $cell is_sequential] ? "clock_sink" : "clock_network"}]
        }
        puts $file [format "%s %s %s - %s" $name $master [dict get $unit_cells $name] $reason]
        continue
    }
    set slack [cell_slack $name]
    set path "-"
    set through [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 1 -through $through] {
        set path "[get_full_name [get_property $end startpoint]]->[get_full_name [get_property $end endpoint]]"
    }
    puts $file [format "%s %s %s %s %s" $name $master [dict get $unit_cells $name] [ps $slack] $path]
}
close $file

puts "recovery: [dict size $swapped] cells to RVT in $pass passes, [expr {[clock seconds] - $start_time}] s"
