# Trial E1: three channel word bits of the beam store on shorter chains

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
foreach name {spare_051_inv_0 spare_053_inv_0} {
    [$block findInst $name] setDoNotTouch 0
}
foreach name {spare_022_low spare_051_low spare_053_low} {
    [$block findNet $name] setDoNotTouch 0
}

# A cell taken out of a chain stays where it is, with its input on the
# nearest cluster's tie net and its output open, as a spare's are.

# channel_word_0[153]: load_slew16966 drives load_slew16969, past the two
# buffers 25 um apart between them
move_pin load_slew16969 A net15740
move_pin load_slew16968 Y ""
move_pin load_slew16967 A spare_022_low
odb::dbNet_destroy [$block findNet net15742]

# channel_word_0[82]: spare_051_inv_0, 6 um above the register, for
# rebuffer11382 and rebuffer16370, which took the wire 34 um below it and back
move_pin spare_051_inv_0 A net15758
move_pin rebuffer11382 A spare_053_low
move_pin rebuffer16370 Y ""
move_pin spare_051_inv_0 Y net15263

# channel_word_0[18]: spare_053_inv_0 for rebuffer11127, rebuffer11129 and
# rebuffer11128 beside the register
move_pin spare_053_inv_0 A net14412
move_pin rebuffer11127 A spare_053_low
move_pin rebuffer11128 Y ""
move_pin spare_053_inv_0 Y net11128
