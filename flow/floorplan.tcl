# Floorplan: outline, macros, keep-outs, pins and taps
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design prach
read_sdc constraints/prach_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [$master getWidth] * [$master getHeight]}]
    }
    expr {$total / $::dbu / $::dbu}
}

# cell and macro area
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set cell_area [area_of $cells]
set macro_area [area_of $macros]

# The netlist is flat and only registers and macros carry their unit's
# name, so every other cell goes to the unit of the first registers that
# it feeds, walking back from them level by level.
set owner [dict create]
set front {}
foreach inst [$block getInsts] {
    if {[string match u_* [$inst getName]]} {
        dict set owner [$inst getName] [$inst getName]
        lappend front $inst
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set name [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver getIoType] eq "OUTPUT" && ![dict exists $owner [$source getName]]} {
                    dict set owner [$source getName] $name
                    lappend next $source
                }
            }
        }
    }
    set front $next
}

proc zone_cells {zone} {
    set found {}
    foreach inst $::cells {
        set name [$inst getName]
        if {![dict exists $::owner $name]} {
            continue
        }
        foreach unit [dict get $::zone_units $zone] {
            if {[string match $unit.* [dict get $::owner $name]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The fixed outline, which must still give the starting utilization
set grid_x 0.432
set start_utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
if {abs($start_utilization - $core_utilization) > 0.005} {
    error [format "the netlist fills %.1f%% of the fixed outline, planned %.1f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros by role
proc find_macros {master_name {prefix *}} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set banks [find_macros fakeram7_256x256]
set root_store [find_macros fakeram_256x128 u_root_store.*]
set peak_store [find_macros fakeram_256x128 u_merge.*]
set delay_long [find_macros fakeregfile_128x64]
set delay_short [find_macros fakeregfile_64x64]
set found [lmap group {banks root_store peak_store delay_long delay_short} { llength [set $group] }]
if {$found ne {5 1 1 1 1}} {
    error "expected 5 banks, a root store, a peak store and two delay lines, found $found"
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# The grid lays M5 straps in pairs a pitch apart from the core's west
# edge, VSS centred on the offset and VDD a width and a spacing east of it.
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set core_box [$block getCoreArea]
set core_west [expr {[$core_box xMin] / double($dbu)}]
set core_east [expr {[$core_box xMax] / double($dbu)}]
set first_strap [dict create \
    VSS [expr {$core_west + $strap_offset}] \
    VDD [expr {$core_west + $strap_offset + $strap_width + $strap_spacing}]]

# A strap counts only where it lies wholly over the x span that all M4
# pins of its net share. One that overhangs the pins' end gets vias of a
# single cut only.
proc supply_span {inst net orientation} {
    set master [$inst getMaster]
    set low -1e9
    set high 1e9
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set low [expr {max($low, [$box xMin] / double($::dbu))}]
                set high [expr {min($high, [$box xMax] / double($::dbu))}]
            }
        }
    }
    if {$low > $high} {
        error "[$master getName] has no M4 pin of $net"
    }
    if {$orientation eq "MY"} {
        set width [expr {[$master getWidth] / double($::dbu)}]
        return [list [expr {$width - $high}] [expr {$width - $low}]]
    }
    list $low $high
}

proc straps_over {inst net orientation x} {
    lassign [supply_span $inst $net $orientation] low high
    set half [expr {$::strap_width / 2}]
    set first [dict get $::first_strap $net]
    set west [expr {ceil(($x + $low + $half - $first) / $::strap_pitch - 1e-6)}]
    set east [expr {floor(($x + $high - $half - $first) / $::strap_pitch + 1e-6)}]
    set last [expr {floor(($::core_east - $half - $first) / $::strap_pitch + 1e-6)}]
    expr {max(0, int(min($east, $last) - max($west, 0)) + 1)}
}

# The x nearest to the one asked for, in steps and within the bounds,
# that puts enough straps of each rail over every macro given
proc on_straps {insts x orientation step low high} {
    set reach [expr {int(ceil($::strap_pitch / $step)) + 1}]
    for {set n 0} {$n <= $reach} {incr n} {
        foreach sign {-1 1} {
            set candidate [expr {round(($x + $sign * $n * $step) * $::dbu) / double($::dbu)}]
            if {$candidate < $low - 1e-6 || $candidate > $high + 1e-6} {
                continue
            }
            set counts {}
            foreach inst $insts {
                foreach net {VDD VSS} {
                    lappend counts [straps_over $inst $net $orientation $candidate]
                }
            }
            if {[tcl::mathfunc::min {*}$counts] >= $::macro_least_straps} {
                return $candidate
            }
        }
    }
    error [format "no x from %.3f to %.3f puts %d M5 straps of each rail over %s" \
        $low $high $::macro_least_straps [lmap inst $insts { $inst getName }]]
}

# zone widths from the cell area of their units
foreach zone {A B C D} {
    set zone_members($zone) [zone_cells $zone]
    set zone_area($zone) [area_of $zone_members($zone)]
}
set zone_a [snap [expr {max($zone_a_least, $zone_area(A) / ($die_height * $zone_density))}] $grid_x]
set zone_b [snap [expr {max($zone_b_least, $zone_area(B) / ($die_height * $zone_density))}] $grid_x]

# Zone C: banks flush with the south edge in mirrored pairs, each pair's
# pins facing one channel. Bank 4 faces a channel of its own, which the
# back of the root store closes. A macro short of M5 straps moves east,
# widening the channel west of it.
set bank_width [lindex [size_of [lindex $banks 0]] 0]
set bank_height [lindex [size_of [lindex $banks 0]] 1]
set x [expr {$zone_a + $zone_b}]
set channels {}
foreach {first second} $banks {
    set x [on_straps $first $x MY $site_width $x $die_width]
    place $first $x 0 MY
    set x [expr {$x + $bank_width}]
    set channel_west $x
    set x [expr {$x + $channel_width}]
    if {$second ne ""} {
        set x [on_straps $second $x R0 $site_width $x $die_width]
        place $second $x 0 R0
        lappend channels [list $channel_west $x]
        set x [expr {$x + $bank_width}]
    }
}

# Zone D: root store behind the last channel and peak store at the east
# edge, pins facing the correlator and merge logic between them. The IFFT
# delay lines stand stacked at the north edge near the middle, at least a
# narrow gap from either store.
set x [on_straps $root_store $x MY $site_width $x $die_width]
lappend channels [list $channel_west $x]
set zone_d [expr {$die_width - $x}]
set root_width [lindex [size_of $root_store] 0]
place $root_store $x 0 MY
set root_end [expr {$x + $root_width}]
set peak_x [snap [expr {$die_width - [lindex [size_of $peak_store] 0]}] $site_width]
set peak_x [on_straps $peak_store $peak_x R0 $site_width $root_end $peak_x]
place $peak_store $peak_x 0 R0

set long_height [lindex [size_of $delay_long] 1]
set short_height [lindex [size_of $delay_short] 1]
set delay_x [snap [expr {($root_end + $peak_x) / 2.0}] $grid_x]
set delay_x [on_straps [list $delay_long $delay_short] $delay_x R0 $grid_x \
    [expr {$root_end + $narrow_gap}] [expr {$peak_x - $narrow_gap - [lindex [size_of $delay_long] 0]}]]
set long_y [snap [expr {$die_height - $long_height}] 0.048]
set short_y [snap [expr {$long_y - $short_height}] 0.048]
place $delay_long $delay_x $long_y R0
place $delay_short $delay_x $short_y R0

# A fence keeps out every other cell, buffers and clock tree too, so only
# the small zone of the bus side and its crossings gets one. It holds them
# next to their pins, which the wires to the compute side would pull east.
set channel_top [expr {$bank_height + $macro_halo}]
set zone_c_end [lindex $channels end 1]
set zone_boxes [dict create \
    A [list 0 0 $zone_a $die_height] \
    B [list $zone_a 0 [expr {$zone_a + $zone_b}] $die_height] \
    C [list [expr {$zone_a + $zone_b}] $channel_top $zone_c_end $die_height] \
    D [list $zone_c_end 0 $die_width $die_height]]
foreach zone $fenced_zones {
    set box [dict get $zone_boxes $zone]
    set region [odb::dbRegion_create $block zone_$zone]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region zone_$zone]
    foreach inst $zone_members($zone) {
        $group addInst $inst
    }
}

# A keep-out loses its rows too, so that no tap or end cap stands in it.
set keep_outs {}
proc keep_out {x0 y0 x1 y1} {
    if {[list $x0 $y0 $x1 $y1] in $::keep_outs} {
        return
    }
    lappend ::keep_outs [list $x0 $y0 $x1 $y1]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    set dbu $::dbu
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 * $dbu || [$box yMax] <= $y0 * $dbu ||
            [$box xMin] >= $x1 * $dbu || [$box xMax] <= $x0 * $dbu} {
            continue
        }
        lassign [$row getOrigin] origin_x origin_y
        set step [$row getSpacing]
        set count [$row getSiteCount]
        set west_count [expr {max(0, int(floor(($x0 * $dbu - $origin_x) / $step)))}]
        set east_start [expr {min($count, int(ceil(($x1 * $dbu - $origin_x) / $step)))}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$west_count > 0} {
            odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_count $step
        }
        if {$east_start < $count} {
            odb::dbRow_create $::block ${name}_e $site [expr {$origin_x + $east_start * $step}] $origin_y \
                $orient HORIZONTAL [expr {$count - $east_start}] $step
        }
    }
}

# Pin channels are for routing only. Their mouths get a soft keep-out so
# that global placement leaves room for the wires coming out.
foreach channel $channels {
    lassign $channel left right
    keep_out $left 0 $right $channel_top
    create_blockage -soft -region [list $left $channel_top $right [expr {$channel_top + $mouth_depth}]]
}

# Rows in a gap under 14 um get no tap, so every such gap between a macro
# and a neighbour or the die edge is blocked too.
proc boxes_of {insts} {
    lmap inst $insts {
        set box [$inst getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
    }
}
set macro_boxes [boxes_of $macros]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set east $die_width
    set north $die_height
    foreach other $macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1} { set north [expr {min($north, $oy0)}] }
    }
    foreach channel $channels {
        if {[lindex $channel 0] >= $x1 - 1e-6} { set east [expr {min($east, [lindex $channel 0])}] }
    }
    if {$east - $x1 > 1e-6 && $east - $x1 < $narrow_gap} {
        keep_out $x1 $y0 $east $y1
    }
    if {$north - $y1 > 1e-6 && $north - $y1 < $narrow_gap} {
        keep_out $x0 $y1 $x1 $north
    }
    set west 0.0
    set south 0.0
    foreach other $macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0 && $ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
        if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0} { set south [expr {max($south, $oy1)}] }
    }
    if {$x0 - $west > 1e-6 && $x0 - $west < $narrow_gap} {
        keep_out $west $y0 $x0 $y1
    }
    if {$y0 - $south > 1e-6 && $y0 - $south < $narrow_gap} {
        keep_out $x0 $south $x1 $y0
    }
}

# Pins, in bus order at a fixed pitch: ingress north over the middle of
# zone B, reports south between the zone D macros, the rest west. Each
# pin sits on a track of its layer.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

proc on_track {value offset pitch} {
    expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}
}

# The slots of $count pins from $start on, a pitch apart, stepping over
# the blocked spans
proc pin_slots {count start pitch offset track blocked} {
    set slots {}
    set position [on_track $start $offset $track]
    while {[llength $slots] < $count} {
        set clear 1
        foreach span $blocked {
            lassign $span low high
            if {$position > $low && $position < $high} {
                set position [on_track $high $offset $track]
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots $position
            set position [on_track [expr {$position + $pitch}] $offset $track]
        }
    }
    return $slots
}

# The same slots, centred on $middle
proc centred_slots {count middle pitch offset track blocked} {
    set trial [pin_slots $count 0.0 $pitch $offset $track {}]
    set start [expr {$middle - ([lindex $trial end] - [lindex $trial 0]) / 2.0}]
    pin_slots $count $start $pitch $offset $track $blocked
}

# The north and south pins are on M5, like the VDD and VSS straps, so no
# pin may sit under a strap pair.
set strap_spans {}
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend strap_spans [list [expr {$x - $strap_width / 2 - 0.15}] [expr {$x + 1.5 * $strap_width + $strap_spacing + 0.15}]]
}
set m5_track_offset 0.012
set m5_track_pitch 0.048
set m4_track_offset 0.012
set m4_track_pitch 0.048

proc place_row {names slots edge} {
    lassign $::pin_size_north_south width height
    set y [expr {$edge eq "north" ? $::die_height - $height / 2 : $height / 2}]
    foreach name $names x $slots {
        place_pin -pin_name $name -layer $::pin_layer_north_south -location [list $x $y] \
            -pin_size $::pin_size_north_south
    }
    return [format "%s %s %.3f-%.3f" $edge $::pin_layer_north_south [lindex $slots 0] [lindex $slots end]]
}

set pin_spans {}
set north_names [port_names $north_pins]
set north_slots [centred_slots [llength $north_names] [expr {$zone_a + $zone_b / 2.0}] \
    $north_south_pin_pitch $m5_track_offset $m5_track_pitch $strap_spans]
if {[lindex $north_slots 0] < $zone_a + 2.0 || [lindex $north_slots end] > $zone_a + $zone_b - 2.0} {
    error "the north pins overrun zone B: [lindex $north_slots 0]-[lindex $north_slots end] um"
}
lappend pin_spans [place_row $north_names $north_slots north]

set south_low [expr {$root_end + $macro_halo + 2.0}]
set south_high [expr {$peak_x - $macro_halo - 2.0}]
set south_names [port_names $south_pins]
set south_slots [centred_slots [llength $south_names] [expr {($south_low + $south_high) / 2.0}] \
    $north_south_pin_pitch $m5_track_offset $m5_track_pitch $strap_spans]
if {[lindex $south_slots 0] < $south_low || [lindex $south_slots end] > $south_high} {
    error "the south pins overrun the gap between the zone D macros"
}
lappend pin_spans [place_row $south_names $south_slots south]

# West, north to south, a gap between interfaces, centred on the edge
set west_count 0
set west_length 0.0
dict for {group patterns} $west_groups {
    set west_names($group) [port_names $patterns]
    incr west_count [llength $west_names($group)]
    set west_length [expr {$west_length + [llength $west_names($group)] * $west_pin_pitch + $west_group_gap}]
}
if {$west_count + [llength $north_names] + [llength $south_names] != [llength [get_ports *]]} {
    error "the pin groups do not name every port exactly once"
}
set y [expr {($die_height + $west_length - $west_group_gap) / 2.0}]
set x [expr {[lindex $pin_size_west 0] / 2}]
dict for {group patterns} $west_groups {
    set top [set y [expr {$m4_track_offset + floor(($y - $m4_track_offset) / $m4_track_pitch) * $m4_track_pitch}]]
    foreach name $west_names($group) {
        place_pin -pin_name $name -layer $pin_layer_west -location [list $x $y] -pin_size $pin_size_west
        set bottom $y
        set y [expr {$y - $west_pin_pitch}]
    }
    lappend pin_spans [format "west %s %s %.3f-%.3f" $pin_layer_west $group $top $bottom]
    set y [expr {$y + $west_pin_pitch - $west_group_gap}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# sizes for the integration notes
set unit_cells [dict create]
set unit_area [dict create]
foreach inst $cells {
    set name [$inst getName]
    set unit [expr {[dict exists $owner $name] ? [lindex [split [dict get $owner $name] .] 0] : "other"}]
    if {![dict exists $unit_cells $unit]} {
        dict set unit_cells $unit 0
        dict set unit_area $unit 0.0
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [area_of [list $inst]]}]
}
set report [open $::env(REPORT_DIR)/floorplan.txt w]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "unit %s cells %d area_um2 %.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "start_utilization %.3f" $start_utilization]
foreach span $pin_spans {
    puts $report "pins $span"
}
puts $report [format "zones_um %.1f %.1f %.1f %.1f" $zone_a $zone_b [expr {$die_width - $zone_a - $zone_b - $zone_d}] $zone_d]
dict for {zone box} $zone_boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach inst $macros {
        set macro_box [$inst getBBox]
        set overlap_x [expr {min($x1, [$macro_box xMax] / $dbu) - max($x0, [$macro_box xMin] / $dbu)}]
        set overlap_y [expr {min($y1, [$macro_box yMax] / $dbu) - max($y0, [$macro_box yMin] / $dbu)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set free [expr {$free - $overlap_x * $overlap_y}]
        }
    }
    puts $report [format "zone %s cells_um2 %.1f free_um2 %.1f density %.3f" $zone $zone_area($zone) $free \
        [expr {$zone_area($zone) / $free}]]
}
foreach channel $channels {
    puts $report [format "channel_um %.3f %.3f" {*}$channel]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set orientation [$inst getOrient]
    puts $report [format "macro %s %s %.3f %.3f %s straps VDD %d VSS %d" [$inst getName] \
        [[$inst getMaster] getName] $x [expr {[$box yMin] / double($dbu)}] $orientation \
        [straps_over $inst VDD $orientation $x] [straps_over $inst VSS $orientation $x]]
}
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
