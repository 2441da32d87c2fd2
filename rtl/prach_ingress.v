module prach_ingress (
    input  wire          clk,
    input  wire          rst,
    input  wire [63:0]   s_axis_tdata,
    input  wire          s_axis_tvalid,
    output wire          s_axis_tready,
    input  wire          s_axis_tlast,
    input  wire          accept_beats,
    input  wire          flush,
    input  wire [3:0]    cfg_repetitions,
    output wire          tone_valid,
    output wire [1023:0] tone_data,
    output wire [7:0]    tone_index,
    output wire [3:0]    tone_repetition,
    input  wire          tone_release,
    output wire          first_beat,
    output wire [3:0]    repetition,
    output wire          ev_beat_dropped,
    output wire          ev_tlast_error
);

endmodule
