# Routing: global route, repair on its wires, detailed route, antennas
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Setup and hold are timed with scan_en held low, as in the functional
# mode. The shift paths got their hold repair at the clock tree with the
# enable free, and sign-off's shift mode checks them.
set_case_analysis 0 [get_ports scan_en]

set reports $::env(REPORT_DIR)

# global route, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set timing_report_file $reports/timing_global_route.txt
source flow/timing_report.tcl

# Setup repair on the global routes. Hold waits for the extracted wires:
# at global route the clock nets' estimates put 235 endpoints under hold
# at FF that the routed layout meets, and hold repair there took about
# 1,500 buffers where 500 serve after detailed routing (run R6).
global_route -start_incremental
repair_timing -setup

# The repairs run with scan_en held low, and a constant net has no slew,
# so the scan enable's tree is mended with the enable free. In trial T1 a
# BUFx2 of that tree drove 41 loads at 347 ps at the slow corner after
# routing, against the library's 320 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement
global_connect
estimate_parasitics -global_routing
set timing_report_file $reports/timing_global_repair.txt
source flow/timing_report.tcl

# The router drops vias onto the macros' small M4 pins, and their
# landing pads then break spacing to the macro's own obstruction and, on
# the 128x64 register file, to its supply stripes 24 nm away. We block
# the via layer over every macro signal pin for the detailed route, so
# that the pins are entered along M4, and take the blockers off after.
set block [ord::get_db_block]
set margin [expr {round($via_blocker_margin * [$block getDbUnitsPerMicron])}]
set blockers {}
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
                lappend blockers [odb::dbObstruction_create $block [[$box getTechLayer] getUpperLayer] \
                    [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                    [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
            }
        }
    }
}

# detailed route, then setup and hold repair on extracted wires, which
# routes again
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact -allow_connection_faults] \
    -route_args [list -droute_time_limit $route_time_limit]
foreach blocker $blockers {
    odb::dbObstruction_destroy $blocker
}

# The kit's technology LEF states no antenna rules, so this check has
# nothing to find and no repair follows it.
check_antennas -report_file $reports/antenna.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
