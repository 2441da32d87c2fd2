module prach_root_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        corr_read,
    input  wire [7:0]  corr_address,
    input  wire [1:0]  corr_select,
    output wire [31:0] corr_read_data,
    input  wire        port_free,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  tone,
    input  wire [1:0]  select,
    input  wire [31:0] write_data,
    output wire        done,
    output wire [31:0] read_data
);

endmodule
