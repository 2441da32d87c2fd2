# Spare cell clusters, added after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area: the rows, less the macros with their halo and any
# hard placement blockage
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc in_keep_out {x y} {
    foreach box $::keep_outs {
        if {[in_box $x $y $box]} {
            return 1
        }
    }
    return 0
}

proc in_cell_area {x y} {
    if {[in_keep_out $x $y]} {
        return 0
    }
    foreach box $::rows {
        if {[in_box $x $y $box]} {
            return 1
        }
    }
    return 0
}

# Grid nodes over the die, centred, that fall on the cell area
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(ceil($die_x / $spare_pitch))}]
set lines [expr {int(ceil($die_y / $spare_pitch))}]
set x_start [expr {($die_x - ($columns - 1) * $spare_pitch) / 2.0}]
set y_start [expr {($die_y - ($lines - 1) * $spare_pitch) / 2.0}]
set nodes {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$x_start + $column * $spare_pitch}]
        set y [expr {$y_start + $line * $spare_pitch}]
        if {[in_cell_area $x $y]} {
            lappend nodes [list $x $y]
        }
    }
}
set grid_nodes [llength $nodes]

# Sample points along every row, and the distance from each to its
# nearest node. While a point lies beyond the reach, the farthest one
# takes a cluster of its own.
set row_step [expr {max(1, int(round($spare_sample / $row_height)))}]
set samples {}
foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {int(round($y0 / $row_height)) % $row_step != 0} {
        continue
    }
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x [expr {$x0 + $spare_sample / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_sample}]} {
        if {![in_keep_out $x $y]} {
            lappend samples $x $y
        }
    }
}
set distances {}
foreach {x y} $samples {
    set nearest 1e9
    foreach node $nodes {
        lassign $node node_x node_y
        set nearest [expr {min($nearest, abs($x - $node_x) + abs($y - $node_y))}]
    }
    lappend distances $nearest
}
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_reach} {
        break
    }
    set node_x [lindex $samples [expr {2 * $worst_index}]]
    set node_y [lindex $samples [expr {2 * $worst_index + 1}]]
    lappend nodes [list $node_x $node_y]
    set updated {}
    set index 0
    foreach {x y} $samples {
        lappend updated [expr {min([lindex $distances $index], abs($x - $node_x) + abs($y - $node_y))}]
        incr index
    }
    set distances $updated
}
puts [format "spares: %d grid nodes on the rows, %d more for pockets, pitch %.1f um" \
    $grid_nodes [expr {[llength $nodes] - $grid_nodes}] $spare_pitch]

# A cluster fills three rows around its node, the tie cell in the middle
# row, so that its net stays short. Every input of the cluster, the
# flip-flops' clock and data too, is on the tie cell's output, and every
# output stays open. Legalizing places them on the sites.
set cluster_rows {
    {buf buf aoi22 oai22}
    {dff inv inv nand2 tie nor2 xor2}
    {dff inv inv nand2 nor2 xnor2}
}
set masters [dict create tie [$db findMaster $spare_tie]]
foreach {kind master count} $spare_mix {
    dict set masters $kind [$db findMaster $master]
}
dict for {kind master} $masters {
    if {$master eq "NULL"} {
        error "spares: no master for $kind"
    }
}

set number 0
foreach node $nodes {
    lassign $node node_x node_y
    set prefix [format spare_%03d $number]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set used {}
    set row_y [expr {$node_y - $row_height}]
    foreach kinds $cluster_rows {
        set width 0
        foreach kind $kinds {
            incr width [[dict get $masters $kind] getWidth]
        }
        set x [expr {round($node_x * $dbu) - $width / 2}]
        foreach kind $kinds {
            set master [dict get $masters $kind]
            if {$kind eq "tie"} {
                set name ${prefix}_tie
            } else {
                set name ${prefix}_${kind}_[expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
                dict incr used $kind
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }

            # The tree builder stops at a dont_touch flip-flop, so the
            # spare flip-flops stay free.
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
        }
        set row_y [expr {$row_y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    incr number
}

set file [open $::env(REPORT_DIR)/spares.txt w]
puts $file [format "pitch_um %.1f reach_um %.1f grid_nodes %d pocket_nodes %d clusters %d" \
    $spare_pitch $spare_reach $grid_nodes [expr {[llength $nodes] - $grid_nodes}] [llength $nodes]]
set number 0
foreach node $nodes {
    puts $file [format "cluster spare_%03d %.2f %.2f %s" $number {*}$node \
        [expr {$number < $grid_nodes ? "grid" : "pocket"}]]
    incr number
}
close $file
