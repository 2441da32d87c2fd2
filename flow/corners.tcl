# Libraries of both corners, for every stage from the clock tree on
source flow/settings.tcl
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# A view of one corner is written with that corner alone loaded.
set loaded_corners [dict keys $corner_tags]
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set loaded_corners $::env(CORNER)
}

# The macros have one typical view, which serves both corners. The SDC
# derates it twice as hard as the cells.
define_corners {*}$loaded_corners
foreach corner $loaded_corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

read_db $::env(DB_IN)

# as in the stages before the tree: the delay cells only for hold
set_dont_use {DFFHQx4* DFFL* SDFL* DHL* DLL* ICG* HB*}
if {!$::env(USE_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
}
set delay_cells [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform/rcx_patterns.rules
