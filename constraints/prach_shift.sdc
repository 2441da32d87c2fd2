# Scan shift mode, both clocks at 100 MHz. Times in ps, loads in fF.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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

# Every scan flop takes its scan input, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: the tester drives and samples the ports within 3 ns of the edge
set clk_outside [at_mean_arrival clk]
set clk_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready occasion_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 3000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# hclk: the same budget
set hclk_outside [at_mean_arrival hclk]
set hclk_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[7]}]
set hclk_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set_input_delay {*}$hclk_outside -max 3000 $hclk_in
set_input_delay {*}$hclk_outside -min 0 $hclk_in
set_input_delay {*}$hclk_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_outside -max 3000 $hclk_out
set_output_delay {*}$hclk_outside -min 0 $hclk_out

# rst_n is asynchronous: it only clears the compute side's synchronizers.
# We keep the functional mode's bound on its wire and leave out the hold
# check, which has no meaning for an asynchronous pin.
set_max_delay 904 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk stay asynchronous, and the two chains never meet. We keep
# the functional mode's bound on the crossings and drop their hold check.
set_max_delay 1808 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1808 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
