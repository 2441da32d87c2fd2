# Libraries and views of every layout stage
source flow/settings.tcl
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# slow corner
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# the previous stage, or the views for a new design
if {$::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Repairs take no flop without a scan twin and no falling-edge cell, and
# the delay cells only for hold. SLVT stays barred until a later repair is
# seen to need it.
set_dont_use {DFFHQx4* DFFL* SDFL* DHL* DLL* ICG* HB*}
if {!$::env(USE_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
