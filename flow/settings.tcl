# Layout settings of prach, by stage

# Floorplan. The outline is fixed for release 1.3: 54% starting
# utilization of its netlist in a 3:1 strip, on pairs of rows and on the
# 0.432 um grid where the sites meet the M5 tracks.
set core_utilization 0.54
set aspect_ratio 3.0
set die_width 372.816
set die_height 124.200
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set channel_width 16.0
set narrow_gap 14.0
set mouth_depth 8.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# Zones from west to east, each with the units placed in it. Zones A and
# B are sized at this density of their own cells. Zone A is never narrower
# than the buffers of its 100 west pins need, and zone B never narrower
# than the 67 ingress pins above it (27.5 um at their pitch and about 2 um
# more where they step over the straps, and 2 um at each end).
set zone_units {
    A {u_registers}
    B {u_ingress u_spatial u_accumulator u_sequencer}
    C {u_beam_store}
    D {u_root_store u_correlator u_detector u_merge u_report}
}
set zone_density 0.55
set zone_a_least 10.0
set zone_b_least 34.0
set fenced_zones {A}

# Pins in the order that the neighbours' buses take. North and south run
# west to east with bit 0 first, west runs north to south by interface.
set pin_layer_west M4
set pin_layer_north_south M5
set north_pins {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set south_pins {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
set west_groups {
    ahb {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwrite
         ahb_hready ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}
    strobe {occasion_start}
    clocks {hclk hresetn clk rst_n}
    scan {scan_en scan_in[*] scan_out[*]}
}
set north_south_pin_pitch 0.384
set west_pin_pitch 0.576
set west_group_gap 2.304
set pin_size_north_south {0.024 0.084}
set pin_size_west {0.084 0.024}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# power grid
set grid_pin_layer M9
set rail_width 0.018
set m5_strap {0.120 0.072 5.40 0.300}
set m6_strap {0.288 0.096 5.40 0.513}
set m7_strap {0.544 0.320 10.80 1.000}
set m8_strap {1.600 2.000 21.60 2.000}
set m9_strap {1.600 2.000 21.60 2.000}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# M5 straps of each rail that every macro's supply pins need at the least
set macro_least_straps 2

# scan
set scan_chains 8
set scan_clk_chains 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement. Nets driven by the weakest cells are held to 150 ps of slew
# at the slow corner, a sixth of the period and half the library's 320 ps,
# and every other net to the library's limit.
set place_density 0.62
set weak_drivers {*xp*_ASAP7_75t_* INVx1_ASAP7_75t_*}
set weak_driver_slew 150
set weak_slew_buffer BUFx2_ASAP7_75t_R

# Spare cells. Clusters stand on a square grid over the rows, and where a
# pocket of rows lies farther than the reach from every cluster, one more
# goes into it. The pitch and reach leave 3 um of the 25 um bound for the
# spread of a cluster's cells and for legalizing them.
set spare_pitch 22.0
set spare_reach 22.0
set spare_sample 1.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
    dff DFFHQNx1_ASAP7_75t_R 2
    inv INVx2_ASAP7_75t_R 4
    buf BUFx4_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    xnor2 XNOR2x1_ASAP7_75t_R 1
}

# corners of the stages from the clock tree on, with their Liberty tags
set corner_tags {slow SS fast FF}
set setup_corner slow

# Clock tree. The platform prices clock wire at 51 ohm/um, but the trunks
# run on M5 at 19. LVT buffers up to x16 carry clk from the west edge
# along the 390 um strip in nine levels. Sign-off wants port registers
# within 5% of the period of the mean arrival (40.7 ps at 813.8 ps) and
# 60 ps of clock slew at typical.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set hold_margin 5

# Each macro's clock leads the registers that write into it by about the
# 50 ps of hold that its view asks, at the fast corner, within a tolerance.
set macro_clock_lead 50
set macro_clock_tolerance 5

# A gated subtree with ten or more transfers within this hold window of
# slack at the fast corner takes up to two such buffers after its gate,
# unless a port register lies behind the gate.
set clock_lag_buffer BUFx4_ASAP7_75t_L
set clock_lag_window 20

# global and detailed route
set route_adjustment 0.25
set route_time_limit 1800
set via_blocker_margin 0.05
set routed_setup_margin 5

# Finish. Decaps first, widest first, then the fillers for the gaps left.
set filler_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set macro_power_mw {fakeram7_256x256 2.5 fakeram_256x128 1.0 fakeregfile_128x64 1.0 fakeregfile_64x64 1.0}
