# Metal-only ECO: the changed nets routed in a scratch session from the patched DEF
source flow/settings.tcl
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $metal_dir/patched.def

set block [ord::get_db_block]
set file [open $metal_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal ECO: changed net $name is not in the patched DEF"
    }
    dict set changed $name 1
}
close $file

# The clock tree's trunks are on a non-default rule with twice the LEF
# spacing, but as special wiring below they would keep only the LEF
# spacing. So each of their shapes also becomes an obstruction, grown by
# the rule's spacing less the LEF spacing, and the router's LEF spacing
# to it gives the rule's. The obstruction takes the layer's least width
# for its rules, or the wide-metal spacing of M4 to M7 would apply.
# METAL_NDR_HOLD=0 leaves the obstructions out, only to show that the
# spacing check after the splice stops the stage.
set hold_ndr $::env(METAL_NDR_HOLD)
if {$hold_ndr ni {0 1}} {
    error "metal ECO: METAL_NDR_HOLD must be 0 or 1, not '$hold_ndr'"
}
set ndr_nets 0
set obstructions 0
set grown {}
set grown_by {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    incr ndr_nets
    if {!$hold_ndr} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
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
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$grow <= 0} {
                continue
            }
            set area [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
            set obstruction [odb::dbObstruction_create $block $layer {*}$area]
            $obstruction setEffectiveWidth [$layer getWidth]
            incr obstructions
            dict lappend grown [$layer getName] [list [$net getName] {*}$area]
            dict set grown_by [$layer getName] [list [$layer_rule getSpacing] [$layer getSpacing] $grow]
        }
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]]
}

set record [open $reports/ndr_hold.txt w]
if {$hold_ndr} {
    puts $record "holding on"
} else {
    puts $record "holding off (METAL_NDR_HOLD=0)"
}
puts $record "nets $ndr_nets"
puts $record "# layer, rule spacing, LEF spacing, grown by on each side (um), obstructions"
foreach name [lsort [dict keys $grown_by]] {
    lassign [dict get $grown_by $name] rule_spacing lef_spacing grow
    puts $record "$name [um $rule_spacing] [um $lef_spacing] [um $grow] [llength [dict get $grown $name]]"
}
close $record
if {$hold_ndr} {
    puts "metal ECO: $ndr_nets non-default rule nets held at their rule by $obstructions obstructions"
} else {
    puts "metal ECO: $ndr_nets non-default rule nets not held at their rule (METAL_NDR_HOLD=0)"
}

# A pin of a changed net inside a grown area can't be reached at the
# rule's spacing, so the change has to be planned again.
set inside {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $grown [$layer getName]]} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                foreach area [dict get $grown [$layer getName]] {
                    lassign $area ndr_name x0 y0 x1 y1
                    if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
                        set pin [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
                        lappend inside "$name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
                            [$layer getName] ($pin) in the area of $ndr_name\
                            ([um $x0] [um $y0] [um $x1] [um $y1])"
                        break
                    }
                }
            }
        }
    }
}
if {[llength $inside]} {
    set file [open $reports/ndr_pins.txt w]
    puts $file "# changed net, pin, layer, pin shape (um), inside the grown area of a non-default rule net"
    puts $file [join $inside \n]
    close $file
    puts [join $inside \n]
    error "metal ECO: changed nets have [llength $inside] pin shapes within the rule spacing of a\
        non-default rule net, listed in $reports/ndr_pins.txt; plan the change again with other pins or spares"
}
file delete $reports/ndr_pins.txt

# The router moves neighbouring wires, clock trunks included, whatever
# their wire type. So every net that did not change becomes special here,
# its wires turned into special shapes, which the routers only avoid.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal ECO: [dict size $changed] nets to route, $held held as special wiring"

# global route of the changed nets alone, on the layers of the flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# Vias are blocked over the macros' signal pins, as in the flow's
# routing, so that a changed net enters them along M4.
set margin [expr {round($via_blocker_margin * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                odb::dbObstruction_create $block [[$box getTechLayer] getUpperLayer] \
                    [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                    [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
            }
        }
    }
}

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit

# The held wiring of a rule net overlaps its own obstruction, and other
# held wiring may lie closer to it than the LEF spacing. Such violations
# are not the route's doing, and the finish step checks the spliced
# layout without the obstructions, so only these are left out here.
set file [open $reports/route_drc.rpt]
set text [read $file]
close $file
set counted 0
set left_out 0
foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set sources {}
    regexp -line {srcs:(.*)$} $violation -> sources
    set sources [split [string trim $sources]]
    set on_changed 0
    foreach source $sources {
        if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
            set on_changed 1
        }
    }
    if {!$on_changed && "obstruction:" in $sources} {
        incr left_out
    } else {
        incr counted
    }
}
if {[string trim $text] ne "" && $counted + $left_out == 0} {
    error "metal ECO: $reports/route_drc.rpt is not empty but lists no violation that could be read"
}
puts "metal ECO: $left_out violations between held wiring and obstructions left out"
if {$counted} {
    error "metal ECO: the router left $counted violations, listed in $reports/route_drc.rpt with the\
        $left_out between held wiring and obstructions"
}

# Every changed net with a load must now have wires.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        error "metal ECO: changed net $name was not routed"
    }
}

write_def $metal_dir/scratch.def
