module prach_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire [31:0]  cfg_threshold,
    input  wire [4:0]   cfg_windows,
    input  wire         det_valid,
    input  wire [511:0] det_energy,
    input  wire [127:0] det_lag,
    input  wire [1:0]   det_root,
    input  wire [5:0]   det_beam,
    input  wire         det_last,
    output wire         report_valid,
    output wire [63:0]  report_data,
    output wire         occasion_end
);

endmodule
