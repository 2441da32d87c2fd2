# Functional mode. Times in ps, loads in fF.

# clocks. The clk period is the speed grade's: 904 ps, or 813.8 ps for the
# faster grade. Every other figure here is the same for both.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so their own delays
# get twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan shifts only in the shift mode. The layout flow takes this hold off
# again, so that the shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: ingress from the front end
set clk_outside [at_mean_arrival clk]
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max 360 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# clk: reports to the packetizer
set_input_delay {*}$clk_outside -max 410 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set reports_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max 410 $reports_out
set_output_delay {*}$clk_outside -min 0 $reports_out

# clk: frame timer
set_input_delay {*}$clk_outside -max 450 [get_ports occasion_start]
set_input_delay {*}$clk_outside -min 0 [get_ports occasion_start]

# clk: scan chains 0 to 6, and the enable, which reaches both domains
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 450 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 450 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# hclk: AHB-Lite and its reset, which the bus releases on an hclk edge
set hclk_outside [at_mean_arrival hclk]
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1100 $bus_in
set_input_delay {*}$hclk_outside -min 0 $bus_in
set_output_delay {*}$hclk_outside -max 1100 $bus_out
set_output_delay {*}$hclk_outside -min 0 $bus_out

# hclk: scan chain 7
set_input_delay {*}$hclk_outside -max 450 [get_ports scan_in[7]]
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_in[7]]
set_input_delay {*}$hclk_outside -max 450 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_outside -max 450 [get_ports scan_out[7]]
set_output_delay {*}$hclk_outside -min 0 [get_ports scan_out[7]]

# rst_n is asynchronous: it only clears the compute side's synchronizers,
# whose release is retimed on clk. We bound its wire to one clk period and
# leave out the hold check, which has no meaning for an asynchronous pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every path between them ends in a
# synchronizer or in a register loaded from held data once a synchronized
# request or acknowledge arrives, at least three clk edges (or two hclk
# edges) after the launch. We bound every crossing to two clk periods, which
# keeps held data settled before its qualifier acts, and drop the hold check.
set crossing_bound [expr {2 * $clk_period}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
