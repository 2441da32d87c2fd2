# Trial E3: spare buffers beside both clocks' rule trunks, and a shorter chain to corr_select[19]

# Take a pin off its net and put it on another, or leave it open for "".
proc move_pin {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "move_pin: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "move_pin: $inst_name has no pin $pin_name"
    }
    $iterm disconnect
    if {$net_name eq ""} {
        return
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "move_pin: no net $net_name"
    }
    $iterm connect $net
}

# spares and tie nets taken into use
foreach name {spare_002_buf_0 spare_002_buf_1} {
    [$block findInst $name] setDoNotTouch 0
}
foreach name {spare_002_low spare_022_low} {
    [$block findNet $name] setDoNotTouch 0
}

# _023046_: _064528_ (INVx2 at 11.3, 38.6) to _076712_ A2 and A3
odb::dbNet_create $block e3_branch_023046
move_pin spare_002_buf_1 A _023046_
move_pin _076712_ A2 e3_branch_023046
move_pin _076712_ A3 e3_branch_023046
move_pin spare_002_buf_1 Y e3_branch_023046

# _023041_: _064523_ (INVx2 at 11.4, 37.5) to _076712_ B1
odb::dbNet_create $block e3_branch_023041
move_pin spare_002_buf_0 A _023041_
move_pin _076712_ B1 e3_branch_023041
move_pin spare_002_buf_0 Y e3_branch_023041

# corr_select[19]: load_slew16833 takes its input from load_slew16830,
# past load_slew16831 and load_slew16832, two buffers 12 um apart
# within the last 25 um before it
move_pin load_slew16833 A net15616
move_pin load_slew16832 Y ""
move_pin load_slew16831 A spare_022_low
odb::dbNet_destroy [$block findNet net15618]
