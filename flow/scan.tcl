# Scan: swap the flops for scan flops, place once, stitch the chains by location
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The scan flops have two more pins, so each flop is rebuilt under its own
# name. Flops with an asynchronous reset have no scan twin and stay out.
set swap_map {}
foreach {plain scan} $scan_swap {
    foreach vt {R L SL} {
        dict set swap_map ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap_map $master_name]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $swap_map $master_name] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    [$flop findITerm SE] connect $scan_en
    lappend scan_flops $flop
}
puts "scan flops: [llength $scan_flops]"

global_connect
global_placement -density $place_density

# clock domain of a flop: follow its clock back through buffers and gates
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL"} {
                return [clock_source [$pin getNet]]
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain runs east along the lower half of its band and back west along
# the upper half, so that both of its ends lie near the west edge.
proc snake {flops} {
    set by_y [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
    }}} $flops]
    set half [expr {[llength $by_y] / 2}]
    set east [lrange $by_y 0 [expr {$half - 1}]]
    set west [lrange $by_y $half end]
    set by_x {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}}
    concat [lsort -command $by_x $east] [lsort -decreasing -command $by_x $west]
}

# Synchronizer stages never close a chain. They carry an asynchronous
# reset, so none is swapped, and the pattern list keeps it so.
set domains {clk {} hclk {}}
foreach flop $scan_flops {
    set name [$flop getName]
    foreach pattern $::env(SYNC_PATTERNS) {
        if {[string match *$pattern.* $name]} {
            error "synchronizer flop $name was swapped for a scan flop"
        }
    }
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "flop $name is clocked from '$source', neither clk nor hclk"
    }
    dict lappend domains $source $flop
}

# clk flops in bands of equal count, one chain each, the bands given to
# the chains in the order of their scan inputs up the west edge
set clk_flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}}} [dict get $domains clk]]
set per_chain [expr {double([llength $clk_flops]) / $scan_clk_chains}]
proc port_y {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    expr {[$box yMin]}
}
set chain_order {}
for {set k 0} {$k < $scan_clk_chains} {incr k} {
    lappend chain_order $k
}
set chain_order [lsort -command {apply {{a b} {
    expr {[port_y "scan_in\[$a\]"] - [port_y "scan_in\[$b\]"]}
}}} $chain_order]

set chains {}
for {set band 0} {$band < $scan_clk_chains} {incr band} {
    set first [expr {round($band * $per_chain)}]
    set last [expr {round(($band + 1) * $per_chain) - 1}]
    dict set chains [lindex $chain_order $band] [snake [lrange $clk_flops $first $last]]
}
dict set chains $scan_clk_chains [snake [dict get $domains hclk]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out in place of the constant that the netlist ties it to
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

set listing [open $::env(CHAIN_LIST) w]
puts $listing "# chain position instance domain; every scan flop shifts its input inverted"
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set domain [expr {$chain < $scan_clk_chains ? "clk" : "hclk"}]
        puts $listing "$chain $position [$flop getName] $domain"
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    set buffer [$driver getInst]
    set buffer_master [[$buffer getMaster] getName]
    if {![string match BUF* $buffer_master] && ![string match HB* $buffer_master]} {
        error "scan_out\[$chain\] is driven by [$buffer getName] ($buffer_master), not a buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "chain $chain: [llength $flops] flops"
}
close $listing

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
