# Metal-only ECO: spacing of the changed nets to the wiring of non-default rule nets
set platform $::env(PLATFORM_DIR)
set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

foreach path [list $metal_dir/spliced.def $metal_dir/changed_nets.txt $reports/ndr_hold.txt] {
    if {![file readable $path] || [file size $path] == 0} {
        error "metal ECO: $path is missing or empty, so the spacing to non-default rule nets can't be measured"
    }
}

# holding state of the scratch route
set file [open $reports/ndr_hold.txt]
set hold_lines [split [string trim [read $file]] \n]
close $file
if {![regexp {^holding (on|off)} [lindex $hold_lines 0] -> holding]
    || ![regexp {^nets ([0-9]+)$} [lindex $hold_lines 1] -> held_nets]} {
    error "metal ECO: $reports/ndr_hold.txt does not give the holding state and the rule nets of the scratch route"
}
set grown_by {}
foreach line [lrange $hold_lines 2 end] {
    if {[regexp {^(\S+) [0-9.]+ [0-9.]+ ([0-9.]+) [0-9]+$} $line -> layer_name grow]} {
        dict set grown_by $layer_name $grow
    }
}
if {$holding eq "on" && ![dict size $grown_by]} {
    error "metal ECO: $reports/ndr_hold.txt has holding on but no grown layer"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $metal_dir/spliced.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set file [open $metal_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal ECO: changed net $name is not in the spliced DEF"
    }
    dict set changed $name 1
}
close $file

# Every shape of a net's wire as {layer xMin yMin xMax yMax}, a via
# giving one box on each of its layers.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    return $boxes
}

# Edge to edge, or corner to corner where the boxes overlap in neither
# direction. Boxes that touch or overlap give 0.
proc spacing {x0 y0 x1 y1 u0 v0 u1 v1} {
    set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
    set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
    return [expr {hypot($dx, $dy)}]
}

# wires and vias of the rule nets, by layer, with the rule's spacing
set rule_boxes {}
set rule_spacing {}
set rule_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer_rule [$rule getLayerRules] {
        dict set rule_spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        incr rule_nets
    }
    foreach box [wire_boxes $net] {
        set layer [lindex $box 0]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            dict lappend rule_boxes [$layer getName] [list [$net getName] [$layer_rule getSpacing] {*}[lrange $box 1 end]]
        }
    }
}
if {$rule_nets == 0 || $rule_nets != $held_nets} {
    error "metal ECO: the spliced DEF has $rule_nets routed non-default rule nets and the scratch route\
        found $held_nets, so the spacing can't be measured"
}

# Least spacing of each changed net on each layer to a rule net's wire
# within reach, and the number of pairs of shapes below the rule.
set unwired {}
set reach [expr {round(1.0 * $units)}]
set least {}
set below 0
foreach name [dict keys $changed] {
    set boxes [wire_boxes [$block findNet $name]]
    dict set least $name {}
    if {![llength $boxes]} {
        lappend unwired $name
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set layer_name [$layer getName]
        if {![dict exists $rule_spacing $layer_name]} {
            continue
        }
        if {![dict exists $least $name $layer_name]} {
            dict set least $name $layer_name {}
        }
        if {![dict exists $rule_boxes $layer_name]} {
            continue
        }
        foreach rule_box [dict get $rule_boxes $layer_name] {
            lassign $rule_box rule_net required u0 v0 u1 v1
            if {$rule_net eq $name || $u0 - $x1 > $reach || $x0 - $u1 > $reach
                || $v0 - $y1 > $reach || $y0 - $v1 > $reach} {
                continue
            }
            set distance [spacing $x0 $y0 $x1 $y1 $u0 $v0 $u1 $v1]
            if {$distance > $reach} {
                continue
            }
            set short [expr {$distance < $required}]
            incr below $short
            set nearest [dict get $least $name $layer_name]
            if {![llength $nearest]} {
                set nearest [list $distance $required $rule_net 0 [list $x0 $y0 $x1 $y1]]
            } elseif {$distance < [lindex $nearest 0]} {
                set nearest [list $distance $required $rule_net [lindex $nearest 3] [list $x0 $y0 $x1 $y1]]
            }
            lset nearest 3 [expr {[lindex $nearest 3] + $short}]
            dict set least $name $layer_name $nearest
        }
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

set report [open $reports/ndr_spacing.txt w]
if {$holding eq "on"} {
    puts $report "Rule nets held in the scratch route: yes, each wire and via shape an obstruction grown by\
        the rule's spacing less the LEF spacing."
} else {
    puts $report "Rule nets held in the scratch route: NO, holding was off (METAL_NDR_HOLD=0)."
}
puts $report "Rule nets read: $rule_nets, reach [um $reach] um."
puts $report ""
puts $report "# layer, least spacing, rule spacing, grown by (um), changed nets on the layer, of them within"
puts $report "# reach, pairs of shapes below the rule"
foreach layer_name [lsort [dict keys $rule_spacing]] {
    set layer_least ""
    set nets 0
    set near 0
    set layer_below 0
    dict for {name layers} $least {
        if {![dict exists $layers $layer_name]} {
            continue
        }
        incr nets
        if {![llength [dict get $layers $layer_name]]} {
            continue
        }
        lassign [dict get $layers $layer_name] distance required rule_net count
        incr near
        incr layer_below $count
        if {$layer_least eq "" || $distance < $layer_least} {
            set layer_least $distance
        }
    }
    if {$nets == 0} {
        continue
    }
    if {$near} {
        set layer_least [um $layer_least]
    } else {
        set layer_least -
    }
    set grow -
    if {[dict exists $grown_by $layer_name]} {
        set grow [dict get $grown_by $layer_name]
    }
    set flag ""
    if {$layer_below} {
        set flag "  BELOW"
    }
    puts $report [format "%-4s %7s %7s %7s %3d %3d %3d%s" $layer_name $layer_least \
        [um [dict get $rule_spacing $layer_name]] $grow $nets $near $layer_below $flag]
}
puts $report ""
puts $report "# changed net, layer, least spacing (um), rule spacing (um), nearest rule net, pairs below the rule,"
puts $report "# the changed net's shape nearest to it (um)"
dict for {name layers} $least {
    if {$name in $unwired} {
        puts $report "$name: no wires"
        continue
    }
    if {![dict size $layers]} {
        puts $report "$name: no wires on a layer of the rule"
        continue
    }
    set none {}
    foreach layer_name [lsort [dict keys $layers]] {
        set nearest [dict get $layers $layer_name]
        if {![llength $nearest]} {
            lappend none $layer_name
            continue
        }
        lassign $nearest distance required rule_net count box
        set flag ""
        if {$count} {
            set flag "  BELOW"
        }
        puts $report [format "%-20s %-4s %7s %7s %-20s %3d  (%s)%s" $name $layer_name [um $distance] [um $required] \
            $rule_net $count [join [lmap value $box {um $value}]] $flag]
    }
    if {[llength $none]} {
        puts $report "$name: no rule net within [um $reach] um on [join $none {, }]"
    }
}
close $report

if {$below} {
    error "metal ECO: $below pairs of a changed net's shape and a non-default rule net's shape lie closer than\
        the rule (holding $holding), listed in $reports/ndr_spacing.txt"
}
puts "metal ECO: every changed net keeps the rule spacing to the non-default rule nets (holding $holding)"
