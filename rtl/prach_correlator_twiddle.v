// Twiddle multiplier after butterfly pair GROUP of the IFFT. The twiddle of
// each position is looked up three cycles ahead of its sample from the
// quarter-wave cosine table, and the sample then takes two cycles through
// the complex multiplier, which registers the twiddle as Booth digits.
module prach_correlator_twiddle #(
    parameter GROUP = 0,
    parameter START = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        sync,
    input  wire [31:0] in_data,
    output wire [31:0] out_data
);

    // block of 256 / 4^GROUP samples: bit HIGH is o1, bit HIGH-1 is o2
    localparam HIGH  = 7 - 2 * GROUP;
    localparam SHIFT = 2 * GROUP;

    // position three cycles ahead of the multiplier input, taken from sync
    // in its own cycle as in the butterflies
    reg  [7:0] count;
    wire [7:0] ahead = sync ? START + 8'd2 : count;

    always @(posedge clk) begin
        if (rst)
            count <= 8'd0;
        else
            count <= ahead + 8'd1;
    end

    // twiddle index 4^GROUP i (o1 + 2 o2); i (o1 + 2 o2) fits in 8 - SHIFT bits
    wire [7:0] index = {2'b00, ahead[5:0]} & ((8'd1 << (HIGH - 1)) - 8'd1);
    wire [7:0] once  = ahead[HIGH] ? index : 8'd0;
    wire [7:0] twice = ahead[HIGH-1] ? {index[6:0], 1'b0} : 8'd0;
    wire [7:0] step  = once + twice;

    reg [7-SHIFT:0] step_q;
    wire [7:0]      angle;

    always @(posedge clk) begin
        step_q <= step[7-SHIFT:0];
    end

    generate
        if (SHIFT == 0) begin : g_unscaled
            assign angle = step_q;
        end else begin : g_scaled
            assign angle = {step_q, {SHIFT{1'b0}}};
        end
    endgenerate

    // quarter-wave lookup
    wire [14:0] cos_value;
    wire [14:0] sin_value;

    prach_correlator_cosine u_cos (
        .index ({1'b0, angle[5:0]}),
        .value (cos_value)
    );

    prach_correlator_cosine u_sin (
        .index (7'd64 - {1'b0, angle[5:0]}),
        .value (sin_value)
    );

    reg [14:0] cos_q;
    reg [14:0] sin_q;
    reg [1:0]  quadrant;

    always @(posedge clk) begin
        cos_q    <= cos_value;
        sin_q    <= sin_value;
        quadrant <= angle[7:6];
    end

    // rotate into the quadrant
    wire [15:0] cos_pos = {1'b0, cos_q};
    wire [15:0] sin_pos = {1'b0, sin_q};
    wire [15:0] cos_neg = 16'd0 - cos_pos;
    wire [15:0] sin_neg = 16'd0 - sin_pos;

    reg [31:0] twiddle;

    always @(*) begin
        case (quadrant)
            2'd0: twiddle = {sin_pos, cos_pos};
            2'd1: twiddle = {cos_pos, sin_neg};
            2'd2: twiddle = {sin_neg, cos_neg};
            default: twiddle = {cos_neg, sin_pos};
        endcase
    end

    prach_correlator_multiply #(
        .CONJUGATE (0),
        .CLEAR     (0)
    ) u_multiply (
        .clk              (clk),
        .clear            (1'b0),
        .data             (in_data),
        .next_coefficient (twiddle),
        .product          (out_data)
    );

endmodule
