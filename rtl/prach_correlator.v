module prach_correlator (
    input  wire        clk,
    input  wire        rst,
    input  wire        drain_start,
    input  wire [2:0]  cfg_roots,
    output wire        store_read,
    output wire [10:0] store_address,
    output wire [2:0]  store_entry,
    input  wire [31:0] store_read_data,
    output wire        root_read,
    output wire [7:0]  root_address,
    output wire [1:0]  root_select,
    input  wire [31:0] root_read_data,
    output wire        root_port_free,
    output wire [1:0]  drain_root,
    output wire        ifft_valid,
    output wire [31:0] ifft_data,
    output wire [7:0]  ifft_position,
    output wire [1:0]  ifft_root,
    output wire [5:0]  ifft_beam,
    output wire        ifft_last_frame
);

endmodule
