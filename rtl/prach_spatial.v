module prach_spatial #(
    parameter SPATIAL_MACS = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          flush,
    input  wire          tone_valid,
    input  wire [1023:0] tone_data,
    input  wire [7:0]    tone_index,
    input  wire [3:0]    tone_repetition,
    output wire          tone_release,
    output wire          beam_valid,
    output wire [31:0]   beam_data,
    output wire [5:0]    beam_index,
    output wire [7:0]    beam_tone,
    output wire [3:0]    beam_repetition
);

endmodule
