module prach_beam_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         acc_read,
    input  wire         acc_write,
    input  wire [10:0]  acc_address,
    input  wire [255:0] acc_write_data,
    output wire [255:0] acc_read_data,
    input  wire         corr_read,
    input  wire [10:0]  corr_address,
    input  wire [2:0]   corr_entry,
    output wire [31:0]  corr_read_data
);

endmodule
