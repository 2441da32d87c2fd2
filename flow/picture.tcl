# Picture of a layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros with their names, keep-outs and pins, without the power
# grid. The window exists only once the viewer runs, so the picture is
# taken inside it.
set picture [list gui::fit \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Misc/Instances/Names" visible true}]

# The floorplan picture hides the routing and marks the span of each
# edge's pins, and the delay lines, whose names don't fit inside them.
if {[info exists ::env(PICTURE_FLOORPLAN)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set height [expr {[$die dy] / double($dbu)}]
    lappend picture {gui::set_display_controls "Nets/*" visible false}
    foreach {edge pattern label} {
        north s_axis_* "ingress s_axis, M5"
        south m_axis_* "reports m_axis, M5"
        west * "AHB-Lite, strobe, clocks and resets, scan, M4"
    } {
        set low 1e9
        set high -1e9
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$bterm getFirstPinLocation] found x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            if {$edge eq "west" && $x > 1.0} {
                continue
            }
            set along [expr {$edge eq "west" ? $y : $x}]
            set low [expr {min($low, $along)}]
            set high [expr {max($high, $along)}]
        }
        switch $edge {
            north { set ruler [list $low [expr {$height - 1}] $high [expr {$height - 1}]] }
            south { set ruler [list $low 1 $high 1] }
            west { set ruler [list 1 $low 1 $high] }
        }
        lappend picture [list gui::add_ruler {*}$ruler $label]
    }
    set lines {}
    foreach inst [$block getInsts] {
        if {[string match fakeregfile* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend lines [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box yMax] / double($dbu)}]
        }
    }
    set x [expr {min([lindex $lines 0], [lindex $lines 3]) - 1}]
    set y0 [expr {min([lindex $lines 1], [lindex $lines 4])}]
    set y1 [expr {max([lindex $lines 2], [lindex $lines 5])}]
    lappend picture [list gui::add_ruler $x $y0 $x $y1 "IFFT delay lines"]
}
# The spares picture hides the routing and highlights every spare cell.
if {[info exists ::env(PICTURE_SPARES)]} {
    lappend picture {gui::set_display_controls "Nets/*" visible false} \
        {gui::set_display_controls "Misc/Instances/Names" visible false} \
        {select -type Inst -name spare_* -highlight 1}
}
lappend picture [list save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)]
gui::show [join $picture "; "] false
