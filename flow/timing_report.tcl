# Worst and total slack by clock, check and corner
proc failing_slacks {args} {
    with_output_to_variable text {
        report_checks {*}$args -format end -group_path_count 1000000 -slack_max 0
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
            lappend found $slack
        }
    }
    return $found
}

proc worst_slack_of {args} {
    with_output_to_variable text {
        report_checks {*}$args -format end -group_path_count 1
    }
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    return "none"
}

set summary [open $timing_report_file w]
puts $summary "# ps"
foreach corner $loaded_corners {
    foreach clock {clk hclk} {
        foreach side {max min} {
            set worst [worst_slack_of -path_delay $side -path_group $clock -scenes $corner]
            set failing [failing_slacks -path_delay $side -path_group $clock -scenes $corner]
            set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
            puts $summary [format "%s %s %s wns %s tns %.1f failing %d" $clock $corner $side $worst $total [llength $failing]]
        }
    }
}
close $summary
