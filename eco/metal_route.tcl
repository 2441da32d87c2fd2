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

# The router moves neighbouring wires, clock trunks included, whatever
# their wire type. So every net that did not change becomes special here,
# its wires turned into special shapes, which the routers only avoid.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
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
if {[file size $reports/route_drc.rpt] > 0} {
    error "metal ECO: the router left violations, listed in $reports/route_drc.rpt"
}

# Every changed net with a load must now have wires.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        error "metal ECO: changed net $name was not routed"
    }
}

write_def $metal_dir/scratch.def
