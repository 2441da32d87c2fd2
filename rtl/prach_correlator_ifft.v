// 256-point inverse FFT as a radix-2^2 single-path delay feedback pipeline:
// four butterfly pairs with a twiddle multiplier after each of the first
// three. Frames enter back to back at one sample a cycle, and sync marks
// position 0 of a frame at the input. Each frame leaves LATENCY cycles later
// in bit-reversed order, with out_position counting its samples and
// out_start high in the cycle before the first frame after sync comes out.
module prach_correlator_ifft (
    input  wire        clk,
    input  wire        rst,
    input  wire        sync,
    input  wire [31:0] in_data,
    output wire [31:0] out_data,
    output reg  [7:0]  out_position,
    output wire        out_start
);

    // cycles from the input of each step to the input of the next
    localparam AT_S1  = 129;
    localparam AT_T0  = AT_S1 + 65;
    localparam AT_S2  = AT_T0 + 2;
    localparam AT_S3  = AT_S2 + 33;
    localparam AT_T1  = AT_S3 + 17;
    localparam AT_S4  = AT_T1 + 2;
    localparam AT_S5  = AT_S4 + 9;
    localparam AT_T2  = AT_S5 + 5;
    localparam AT_S6  = AT_T2 + 2;
    localparam AT_S7  = AT_S6 + 3;
    localparam LATENCY = AT_S7 + 2;

    // Each step counts its own position. START is the position that its
    // input holds in the cycle after sync.
    localparam [7:0] START_S0  = 1;
    localparam [7:0] START_S1  = 1 - AT_S1;
    localparam [7:0] START_T0  = 1 - AT_T0;
    localparam [7:0] START_S2  = 1 - AT_S2;
    localparam [7:0] START_S3  = 1 - AT_S3;
    localparam [7:0] START_T1  = 1 - AT_T1;
    localparam [7:0] START_S4  = 1 - AT_S4;
    localparam [7:0] START_S5  = 1 - AT_S5;
    localparam [7:0] START_T2  = 1 - AT_T2;
    localparam [7:0] START_S6  = 1 - AT_S6;
    localparam [7:0] START_S7  = 1 - AT_S7;
    localparam [7:0] START_OUT = 1 - LATENCY;

    wire [31:0] s0_out;
    wire [31:0] s1_out;
    wire [31:0] t0_out;
    wire [31:0] s2_out;
    wire [31:0] s3_out;
    wire [31:0] t1_out;
    wire [31:0] s4_out;
    wire [31:0] s5_out;
    wire [31:0] t2_out;
    wire [31:0] s6_out;

    // pair 0: blocks of 256
    prach_correlator_stage #(
        .DELAY_LOG2 (7),
        .ROTATE     (0),
        .START      (START_S0)
    ) u_s0 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (in_data),
        .out_data (s0_out)
    );

    prach_correlator_stage #(
        .DELAY_LOG2 (6),
        .ROTATE     (1),
        .START      (START_S1)
    ) u_s1 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s0_out),
        .out_data (s1_out)
    );

    prach_correlator_twiddle #(
        .GROUP (0),
        .START (START_T0)
    ) u_t0 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s1_out),
        .out_data (t0_out)
    );

    // pair 1: blocks of 64
    prach_correlator_stage #(
        .DELAY_LOG2 (5),
        .ROTATE     (0),
        .START      (START_S2)
    ) u_s2 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (t0_out),
        .out_data (s2_out)
    );

    prach_correlator_stage #(
        .DELAY_LOG2 (4),
        .ROTATE     (1),
        .START      (START_S3)
    ) u_s3 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s2_out),
        .out_data (s3_out)
    );

    prach_correlator_twiddle #(
        .GROUP (1),
        .START (START_T1)
    ) u_t1 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s3_out),
        .out_data (t1_out)
    );

    // pair 2: blocks of 16
    prach_correlator_stage #(
        .DELAY_LOG2 (3),
        .ROTATE     (0),
        .START      (START_S4)
    ) u_s4 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (t1_out),
        .out_data (s4_out)
    );

    prach_correlator_stage #(
        .DELAY_LOG2 (2),
        .ROTATE     (1),
        .START      (START_S5)
    ) u_s5 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s4_out),
        .out_data (s5_out)
    );

    prach_correlator_twiddle #(
        .GROUP (2),
        .START (START_T2)
    ) u_t2 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s5_out),
        .out_data (t2_out)
    );

    // pair 3: blocks of 4, no twiddle
    prach_correlator_stage #(
        .DELAY_LOG2 (1),
        .ROTATE     (0),
        .START      (START_S6)
    ) u_s6 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (t2_out),
        .out_data (s6_out)
    );

    prach_correlator_stage #(
        .DELAY_LOG2 (0),
        .ROTATE     (1),
        .START      (START_S7)
    ) u_s7 (
        .clk      (clk),
        .rst      (rst),
        .sync     (sync),
        .in_data  (s6_out),
        .out_data (out_data)
    );

    // output position
    reg [7:0] out_count;

    always @(*) begin
        out_position = sync ? START_OUT - 8'd1 : out_count;
    end

    always @(posedge clk) begin
        if (rst)
            out_count <= 8'd0;
        else
            out_count <= out_position + 8'd1;
    end

    // cycles from sync to the first output
    reg [8:0] filling;

    always @(posedge clk) begin
        if (rst)
            filling <= 9'd0;
        else if (sync)
            filling <= 9'd1;
        else if (filling == LATENCY - 1)
            filling <= 9'd0;
        else if (filling != 9'd0)
            filling <= filling + 9'd1;
    end

    assign out_start = (filling == LATENCY - 1);

endmodule
