# Trial E2: acc_done a cycle later, on a spare flip-flop and a spare NOR2 of cluster 012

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

# spares and tie net taken into use
foreach name {spare_012_dff_0 spare_012_nor2_0} {
    [$block findInst $name] setDoNotTouch 0
}
[$block findNet spare_012_low] setDoNotTouch 0

odb::dbNet_create $block e2_done_pre_inverted
odb::dbNet_create $block e2_done_next

# done_pre_q: spare_012_dff_0 on done_q's clock leaf, with done_q's old D
# (net9931, write_q & write_final_q with the reset already in it)
move_pin spare_012_dff_0 CLK clknet_leaf_35__016137_
move_pin u_accumulator.done_q\$_SDFF_PP0_ D ""
move_pin spare_012_dff_0 D net9931
move_pin spare_012_dff_0 QN e2_done_pre_inverted

# done_q: NOR2 of the reset term (rst | flush on net13081) and done_pre_q
# inverted
move_pin spare_012_nor2_0 A net13081
move_pin spare_012_nor2_0 B e2_done_pre_inverted
move_pin spare_012_nor2_0 Y e2_done_next
move_pin u_accumulator.done_q\$_SDFF_PP0_ D e2_done_next

# The spare takes the new register's name, so that equivalence pairs it
# with done_pre_q of the patched synthesis.
[$block findInst spare_012_dff_0] rename u_accumulator.done_pre_q\$_SDFF_PP0_
