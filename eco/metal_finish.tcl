# Metal-only ECO: the spliced layout to database, DEF and netlist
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
read_def $metal_dir/spliced.def
set block [ord::get_db_block]

# The rows were filled before routing and stay as they are. A filler
# placed now would be a change of the base layers.
set cell_count [llength [$block getInsts]]
filler_placement $filler_cells
if {[llength [$block getInsts]] != $cell_count} {
    error "metal ECO: the rows had gaps, and [expr {[llength [$block getInsts]] - $cell_count}] fillers went in"
}
check_placement

# the router's own rule check and a trace of every wire
detailed_route -check_only -output_drc $reports/drc_final.rpt
if {[file size $reports/drc_final.rpt] > 0} {
    error "metal ECO: the rule check found violations, listed in $reports/drc_final.rpt"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "metal ECO: check_wiring found $wiring_faults faults"
}

write_db $::env(DB_OUT)
write_def $metal_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $metal_dir/final.v

# the new wires of each changed net, by layer, in um, and its vias
set units [$block getDbUnitsPerMicron]
set file [open $metal_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set report [open $reports/rerouted.txt w]
puts $report "# net, wire length in um by layer, vias by cut layer"
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $changed {
    set net [$block findNet $name]
    set lengths {}
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        dict incr vias [[$box getTechLayer] getName]
                        break
                    }
                }
            } elseif {![$shapes isPatch]} {
                set width [expr {min([$shape getDX], [$shape getDY])}]
                set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
                dict incr lengths [[$shape getTechLayer] getName] $length
            }
        }
    }
    set line $name
    foreach layer [lsort [dict keys $lengths]] {
        append line [format " %s %.2f" $layer [expr {double([dict get $lengths $layer]) / $units}]]
    }
    foreach layer [lsort [dict keys $vias]] {
        append line " $layer [dict get $vias $layer]"
    }
    puts $report $line
}
close $report
