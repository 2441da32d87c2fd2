# gatesyn script: prach at the slow corner, RVT and LVT
set out $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# cell libraries, then the macros, since the first file sets the units
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin and the falling-edge flops and latches are not
# wanted, so every register becomes a DFFHQN that the scan step can swap.
# The scan flops themselves come in at that step, and the delay cells are
# left to hold repair.
set_dont_use {SDF* DFFHQx4* DFFL* DHL* DLL* HB*}

# registers as written, for the register-by-register checks
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top prach -parameter SPATIAL_MACS=$::env(SPATIAL_MACS) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# the clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_delay max -group_path_count 10 > $out/paths.txt
report_estimate -path_count 10 > $out/estimate.txt
write_netlist $out/prach.v

# cell counts by kind and Vt, from the usage report
array set count {cells 0 flops 0 macros 0 RVT 0 LVT 0 SLVT 0}
array set area {cells 0.0 macros 0.0}
set usage [open $out/cell_usage.txt]
while {[gets $usage line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_\S+|fake\S+)$} $line -> number cell_area name]} {
        continue
    }
    if {[string match fake* $name]} {
        incr count(macros) $number
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    incr count(cells) $number
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[regexp {^(DFF|SDF)} $name]} {
        incr count(flops) $number
    }
    switch -glob $name {
        *_ASAP7_75t_R  { incr count(RVT) $number }
        *_ASAP7_75t_L  { incr count(LVT) $number }
        *_ASAP7_75t_SL { incr count(SLVT) $number }
    }
}
close $usage

set summary [open $out/counts.txt w]
puts $summary "spatial_macs $::env(SPATIAL_MACS)"
puts $summary "cells $count(cells)"
puts $summary "flops $count(flops)"
foreach vt {RVT LVT SLVT} {
    puts $summary [format "%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $count(cells))}]]
}
puts $summary "macros $count(macros)"
puts $summary [format "cell_area_um2 %.1f" $area(cells)]
puts $summary [format "macro_area_um2 %.1f" $area(macros)]
close $summary
