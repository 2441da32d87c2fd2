# Port registers' clock arrival against the mean, and the lag buffers by
# gate, at one corner, for a run record
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(SPEF_IN)
set corner $loaded_corners
source flow/port_registers.tcl

proc arrival_at {pin clock} {
    with_output_to_variable text {
        report_arrival -scene $::corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

set port_cells {}
foreach cell [port_register_cells] {
    dict set port_cells [get_full_name $cell] 1
}

set report [open $::env(PORT_OUT) w]
puts $report "# $corner corner, ps; arrival is the midpoint of the early and late rising edge"
foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $macro_names $cell]} {
            continue
        }
        set time [arrival_at $pin $clock]
        if {$time ne ""} {
            dict set times $cell $time
        }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%s mean %.1f registers %d" $clock $mean [llength $values]]
    set offsets {}
    dict for {cell time} $times {
        if {[dict exists $port_cells $cell]} {
            lappend offsets [list $cell $time [expr {$time - $mean}]]
        }
    }
    foreach entry [lsort -real -decreasing -index 2 $offsets] {
        puts $report [format "%s port %s arrival %.1f offset %+.1f" $clock {*}$entry]
    }
}

# lag buffers by gate, with the port registers behind each gate
proc gate_of {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set block [ord::get_db_block]
set behind {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"
        || ![dict exists $port_cells [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    dict incr behind [gate_of [$clock getNet]]
}
set lags {}
foreach inst [$block getInsts] {
    if {[regexp {_lag[0-9]+$} [$inst getName]]} {
        dict lappend lags [gate_of [[$inst findITerm A] getNet]] [$inst getName]
    }
}
dict for {gate buffers} $lags {
    set count [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}]
    puts $report [format "lag %s buffers %d port_registers %d" $gate [llength $buffers] $count]
}
puts $report [format "lag buffers %d after %d gates" \
    [llength [concat {*}[dict values $lags]]] [dict size $lags]]
close $report
