# Clock arrival at the port registers and the macros, against the mean of
# all registers, at each corner. Sign-off's own skew counts registers only.
proc arrival_at {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_name $clocks
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ {}} [$inst getName]]
    }
}

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || $name in $::macro_names} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

source flow/port_registers.tcl
set port_cells [port_register_cells]
set port_pins [lsort -unique [lmap pin [register_clock_pins $port_cells] { get_full_name $pin }]]

set macro_pins {}
foreach name $macro_names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins [get_full_name $pin]
        }
    }
}

set report [open $clock_report_file w]
puts $report "# ps; each arrival is the midpoint of the early and late arrival of the rising edge"
foreach clock {clk hclk} {
    set registers [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        expr {[get_full_name [get_cells -of_objects $pin]] in $macro_names ? [continue] : [get_full_name $pin]}
    }]
    foreach corner $loaded_corners {
        set times {}
        foreach name $registers {
            set time [arrival_at [get_pins $name] $clock $corner]
            if {$time ne ""} {
                dict set times $name $time
            }
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%s %s registers %d mean %.1f earliest %.1f latest %.1f skew %.1f" \
            $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

        set early_offset 0.0
        set late_offset 0.0
        set early_pin ""
        set late_pin ""
        set count 0
        foreach name $port_pins {
            if {![dict exists $times $name]} {
                continue
            }
            incr count
            set offset [expr {[dict get $times $name] - $mean}]
            if {$offset < $early_offset} {
                set early_offset $offset
                set early_pin $name
            }
            if {$offset > $late_offset} {
                set late_offset $offset
                set late_pin $name
            }
        }
        puts $report [format "%s %s port_registers %d earliest_offset %.1f %s latest_offset %.1f %s" \
            $clock $corner $count $early_offset $early_pin $late_offset $late_pin]

        foreach name $macro_pins {
            set pin [get_pins $name]
            if {[clock_of $pin] ne $clock} {
                continue
            }
            set time [arrival_at $pin $clock $corner]
            puts $report [format "%s %s macro %s arrival %.1f offset %.1f" $clock $corner $name $time \
                [expr {$time - $mean}]]
        }
    }
}
close $report
