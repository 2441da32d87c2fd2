# Power grid: M1 and M2 rails, straps up to an M8 and M9 mesh, M9 pins
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The default via arrays above M6 break the cut spacing of the rule deck,
# so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# every macro's M4 supply pins to the M5 straps above it
set macro_patterns [lmap master $macro_masters { string cat ^ $master \$ }]
define_pdn_grid -name macros -macro -cells $macro_patterns -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The grid also makes pins where rails and straps meet the die edge. Only
# the M9 shapes stay, since the block is fed from above.
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set top_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $grid_pin_layer} {
                lappend top_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach top_box $top_boxes {
        odb::dbBox_create $bpin {*}$top_box
    }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
