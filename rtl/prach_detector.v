module prach_detector (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   cfg_windows,
    input  wire [8:0]   cfg_window_length,
    input  wire [127:0] cfg_window_start,
    input  wire         ifft_valid,
    input  wire [31:0]  ifft_data,
    input  wire [7:0]   ifft_position,
    input  wire [1:0]   ifft_root,
    input  wire [5:0]   ifft_beam,
    input  wire         ifft_last_frame,
    output wire         det_valid,
    output wire [511:0] det_energy,
    output wire [127:0] det_lag,
    output wire [1:0]   det_root,
    output wire [5:0]   det_beam,
    output wire         det_last
);

endmodule
