# Static drop of the routed grid at the flow's own activity, at the
# workload's power and in each phase, on the flow's and on sign-off's basis
source flow/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

foreach corner $loaded_corners {
    read_spef -corner $corner $::env(SPEF_IN)
}
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]

# one report a case and net, and a line each in the summary
set summary [open $reports/ir_summary.txt w]
puts $summary [format "%-20s %-4s %9s %8s %8s" case net power_mw drop_mv drop_pct]

proc report_drop {case} {
    foreach net {VDD VSS} {
        with_output_to_variable drop {
            analyze_power_grid -net $net -corner $::setup_corner -source_type STRAPS
        }
        set file [open $::reports/ir_${case}_$net.txt w]
        puts $file $drop
        close $file
        regexp {Total power\s*:\s*(\S+)} $drop -> watts
        regexp {Worstcase IR drop:\s*(\S+)} $drop -> volts
        regexp {Percentage drop\s*:\s*(\S+)} $drop -> percent
        puts $::summary [format "%-20s %-4s %9.1f %8.1f %8.2f" $case $net [expr {$watts * 1e3}] \
            [expr {$volts * 1e3}] $percent]
        flush $::summary
    }
}

# flow's own case, as finish.tcl runs it
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -corner $setup_corner \
            -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}
report_drop default

# The source type applies only to a net without block pins. Ours has its
# 18 M9 pins, which feed it over their whole length as in sign-off, so
# every source type must give the same figure.
foreach source_type {BUMPS FULL} {
    with_output_to_variable drop {
        analyze_power_grid -net VDD -corner $setup_corner -source_type $source_type
    }
    regexp {Percentage drop\s*:\s*(\S+)} $drop -> percent
    puts $summary [format "%-20s %-4s %9s %8s %8.2f" "default $source_type" VDD - - $percent]
}

# workload's instance powers, from sign-off
set signoff_dir $::env(SIGNOFF_DIR)
set table [open $signoff_dir/power/instances.tsv]
gets $table
set workload_watts [dict create]
set leakage_watts [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set workload_watts $name $total
    dict set leakage_watts $name $leakage
}
close $table

set workload_total 0.0
set stated_macros 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $workload_watts $name]} {
        error "ir_compare: $name is not in $signoff_dir/power/instances.tsv, which belongs to another layout"
    }
    set workload_total [expr {$workload_total + [dict get $workload_watts $name]}]
    if {[dict exists $macro_power_mw $master]} {
        set stated_macros [expr {$stated_macros + [dict get $macro_power_mw $master] * 1e-3}]
    }
}
set workload_total [expr {$workload_total + $stated_macros}]

# Uniform activity that brings the flow's total to the workload's, with the
# macros at the specification's powers. Cell power is close to linear in
# the activity, so two points fix it.
proc cell_power {activity} {
    set_power_activity -global -activity $activity
    with_output_to_variable text {
        report_power -corner $::setup_corner
    }
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macros
    expr {$total - $macros}
}
set low_power [cell_power 0.05]
set high_power [cell_power 0.5]
set cell_watts [expr {$workload_total - $stated_macros}]
set scaled_activity [expr {0.05 + 0.45 * ($cell_watts - $low_power) / ($high_power - $low_power)}]
cell_power $scaled_activity
puts $summary [format "scaled: uniform activity %.3f a clk cycle" $scaled_activity]
report_drop scaled

# Each instance at its workload power times factor, or at its leakage if
# it matches an idle pattern. Sign-off adds the specification's macro
# powers to the macros' own (added); the flow's default case takes them
# in their place (stated).
proc set_workload_powers {factor idle_patterns macros} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set watts [expr {[dict get $::workload_watts $name] * $factor}]
        foreach pattern $idle_patterns {
            if {[string match $pattern $name]} {
                set watts [dict get $::leakage_watts $name]
            }
        }
        if {[dict exists $::macro_power_mw $master]} {
            set stated [expr {[dict get $::macro_power_mw $master] * 1e-3}]
            if {$macros eq "stated"} {
                set watts $stated
            } else {
                set watts [expr {$watts + $stated}]
            }
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $::setup_corner
    }
}

# Phases. The workload's power is its average over the whole run, but the
# accumulate and drain phases run one after the other on their own gated
# clocks. No instance can spend more in a phase than in the whole run, so
# run cycles over phase cycles bounds its power there, and the other
# phase's gated units keep only their leakage.
set figures [open $signoff_dir/report.json]
set text [read $figures]
close $figures
regexp {"workload_ns": ([0-9.]+)} $text -> workload_ns
regexp {"period_clk_ns": ([0-9.]+)} $text -> period_ns
regexp {"bench_spatial_cycles": ([0-9.]+)} $text -> repetition_cycles
regexp {"bench_drain_cycles": ([0-9.]+)} $text -> drain_cycles
set meta [open tests/cases/workload/meta.hex]
set repetitions [scan [lindex [split [read $meta] \n] 2] %x]
close $meta

set run_cycles [expr {$workload_ns / $period_ns}]
set accumulate_cycles [expr {$repetition_cycles * $repetitions}]
set drain_factor [expr {$run_cycles / $drain_cycles}]
set accumulate_factor [expr {$run_cycles / $accumulate_cycles}]
set front_units {u_spatial.* u_accumulator.*}
set back_units {u_correlator.* u_detector.* u_merge.*}
puts $summary [format "phases: run %.0f cycles, accumulate %.0f, drain %.0f" \
    $run_cycles $accumulate_cycles $drain_cycles]

# flow's basis: slow corner supply, the flow's M8 and M9
foreach macros {added stated} {
    set suffix [expr {$macros eq "added" ? "" : "_stated"}]
    set_workload_powers 1.0 {} $macros
    report_drop workload$suffix
    set_workload_powers $drain_factor $front_units $macros
    report_drop drain$suffix
    set_workload_powers $accumulate_factor $back_units $macros
    report_drop accumulate$suffix
}

# Sign-off's basis: the typical supply, then M8 and M9 at M7's 0.401 ohm
# a square, which is 10.025 ohm/um at their 40 nm width.
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner $setup_corner
set_workload_powers 1.0 {} added
report_drop workload_typical
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
report_drop workload_signoff
set_workload_powers $drain_factor $front_units added
report_drop drain_signoff
set_workload_powers $accumulate_factor $back_units added
report_drop accumulate_signoff

close $summary
