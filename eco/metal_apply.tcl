# Metal-only ECO: the change list on the recovered routed database
source flow/corners.tcl

set block [ord::get_db_block]
set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports
file mkdir $reports

# Place, orientation, status and master of every instance, and the pins
# of every net in their own order. A pin taken off a net and put back
# moves to the end of that order, so such a net counts as changed too.
proc instance_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

proc net_record {} {
    set record {}
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "PIN/[$bterm getName]"
        }
        dict set record [$net getName] $pins
    }
    return $record
}

set ports_before [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set instances_before [instance_record]
set nets_before [net_record]

source $::env(CHANGE_LIST)

# Spares and metal only: no instance may be added, removed, moved,
# turned, unfixed or given another master, and no port may change. A
# spare flip-flop taken into use may take the name of the register it
# stands for, so that equivalence pairs the two, and nothing else may be
# renamed.
set faults {}
set renamed {}
set instances_after [instance_record]
dict for {name state} $instances_after {
    if {![dict exists $instances_before $name]} {
        dict set added $name $state
    }
}
dict for {name state} $instances_before {
    if {[dict exists $instances_after $name]} {
        if {[dict get $instances_after $name] ne $state} {
            lappend faults "$name changed from {$state} to {[dict get $instances_after $name]}"
        }
        continue
    }
    set new_name ""
    if {[string match spare_* $name] && [info exists added]} {
        dict for {candidate added_state} $added {
            if {$added_state eq $state} {
                set new_name $candidate
                break
            }
        }
    }
    if {$new_name eq ""} {
        lappend faults "$name removed"
    } else {
        dict set renamed $name $new_name
        dict unset added $new_name
    }
}
if {[info exists added]} {
    dict for {name state} $added {
        lappend faults "$name added as [lindex $state 0]"
    }
}
if {[lsort [lmap bterm [$block getBTerms] {$bterm getName}]] ne $ports_before} {
    lappend faults "the ports changed"
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "metal ECO: [llength $faults] changes beyond connections, which a metal-only change can't make"
}

# A renamed spare's pins are recorded under its new name on the nets it
# stays on. Otherwise its supply pins would read as moved, and the supply
# nets as rewired.
dict for {name new_name} $renamed {
    foreach iterm [[$block findInst $new_name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $nets_before [$net getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set pins [dict get $nets_before [$net getName]]
        set index [lsearch -exact $pins $name/$pin]
        if {$index >= 0} {
            dict set nets_before [$net getName] [lreplace $pins $index $index $new_name/$pin]
        }
    }
}

# nets whose pins changed, and what changed on each
set changed {}
set changes [open $reports/changes.txt w]
puts $changes "# net, pins taken off (-), put on (+) or put back on the same net (=)"
dict for {name pins} [net_record] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set old [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    set moves {}
    foreach pin $old {
        if {$pin ni $pins} {
            lappend moves "-$pin"
        }
    }
    foreach pin $pins {
        if {$pin ni $old} {
            lappend moves "+$pin"
        }
    }
    if {![llength $moves]} {
        set moves [list "=[lindex $pins end]"]
    }
    puts $changes "$name [join $moves]"
    lappend changed $name
}
dict for {name pins} $nets_before {
    if {[$block findNet $name] eq "NULL"} {
        puts $changes "$name removed"
    }
}
dict for {name new_name} $renamed {
    puts $changes "# $name renamed $new_name"
}
close $changes
if {![llength $changed]} {
    error "metal ECO: the change list changed no connection"
}

# The supply nets are never rerouted here. Every other changed net loses
# its wires and is routed again in full.
foreach name $changed {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "metal ECO: the change list rewired the supply net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

write_def $metal_dir/patched.def
set file [open $metal_dir/changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "metal ECO: [llength $changed] nets changed: [join $changed { }]"
