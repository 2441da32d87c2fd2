// Parabolic offset along one axis, from an iterative restoring division.
module prach_merge_divider (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        prepare,
    input  wire        load,
    input  wire        step,
    input  wire [31:0] center,
    input  wire [31:0] lower,
    input  wire [31:0] upper,
    output wire [5:0]  offset
);

    reg [32:0] remainder;
    reg [32:0] divisor;
    reg [2:0]  quotient;
    reg        sixteen;
    reg        zero;
    reg        negative;

    // Operands. The neighbors are in hand a cycle before the center, so the
    // numerator |upper - lower| and its sign are registered then.
    reg [31:0] numerator;
    reg        falling;

    wire clk_numerator;

    clock_gate u_gate_numerator (
        .clk         (clk),
        .enable      (prepare),
        .test_enable (scan_en),
        .gated_clk   (clk_numerator)
    );

    always @(posedge clk_numerator) begin
        numerator <= upper < lower ? lower - upper : upper - lower;
        falling   <= upper < lower;
    end

    wire [32:0] denominator = {center, 1'b0} - {1'b0, lower} - {1'b0, upper};
    wire        lower_equal = center == lower;
    wire        upper_equal = center == upper;

    // restoring step
    wire [33:0] shifted = {remainder, 1'b0};
    wire [33:0] trial = shifted - {1'b0, divisor};
    wire        fits = shifted[33] | ~trial[33];

    // For a detection the numerator never exceeds the denominator, so the
    // first quotient bit is set exactly when they are equal, which is when
    // one neighbor equals the center. We take that bit from the two equality
    // tests and run only the four subtract steps, one window per four cycles.
    wire clk_remainder;
    wire clk_divisor;

    clock_gate u_gate_remainder (
        .clk         (clk),
        .enable      (load | step),
        .test_enable (scan_en),
        .gated_clk   (clk_remainder)
    );

    clock_gate u_gate_divisor (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clk_divisor)
    );

    always @(posedge clk_remainder) begin
        if (load) begin
            remainder <= {1'b0, numerator};
            quotient <= 3'd0;
        end else begin
            remainder <= fits ? trial[32:0] : shifted[32:0];
            quotient <= {quotient[1:0], fits};
        end
    end

    always @(posedge clk_divisor) begin
        divisor <= denominator;
        sixteen <= lower_equal ^ upper_equal;
        zero <= lower_equal & upper_equal;
        negative <= falling;
    end

    // last quotient bit straight into the offset
    wire [5:0] magnitude_clear = sixteen ? 6'd16 : {2'b00, quotient, 1'b0};
    wire [5:0] magnitude_set = sixteen ? 6'd16 : {2'b00, quotient, 1'b1};
    wire [5:0] offset_clear = negative ? 6'd0 - magnitude_clear : magnitude_clear;
    wire [5:0] offset_set = negative ? 6'd0 - magnitude_set : magnitude_set;

    assign offset = zero ? 6'd0 : (fits ? offset_set : offset_clear);

endmodule
