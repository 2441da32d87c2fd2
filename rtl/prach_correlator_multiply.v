// Complex product, rounded by 15 bits and saturated, in two pipeline
// stages: the partial products in carry-save form, then the final sums.
// The coefficient arrives a cycle ahead of its data and is registered as
// Booth digits, which keeps the digit decode off the partial products. With
// CLEAR set, clear forces the product of that cycle to zero.
module prach_correlator_multiply #(
    parameter CONJUGATE = 0,
    parameter CLEAR     = 0
) (
    input  wire        clk,
    input  wire        clear,
    input  wire [31:0] data,
    input  wire [31:0] next_coefficient,
    output reg  [31:0] product
);

    localparam [32:0] HALF = 33'd16384;

    wire [15:0] a_re = data[15:0];
    wire [15:0] a_im = data[31:16];

    // radix-4 Booth digits {sign, two, one} of a 16-bit value
    function [23:0] booth_code;
        input [15:0] value;
        reg   [16:0] wide;
        reg   [2:0]  digit;
        integer      k;
        begin
            wide = {value, 1'b0};
            for (k = 0; k < 8; k = k + 1) begin
                digit              = wide[2*k +: 3];
                booth_code[k]      = digit[1] ^ digit[0];
                booth_code[8 + k]  = (digit == 3'b100) || (digit == 3'b011);
                booth_code[16 + k] = digit[2];
            end
        end
    endfunction

    reg [23:0] re_code;
    reg [23:0] im_code;

    always @(posedge clk) begin
        re_code <= booth_code(next_coefficient[15:0]);
        im_code <= booth_code(next_coefficient[31:16]);
    end

    wire [32:0] re_sum;
    wire [32:0] re_carry;
    wire [32:0] im_sum;
    wire [32:0] im_carry;

    // partial products
    generate
        if (CONJUGATE != 0) begin : g_conjugate
            prach_correlator_dot #(
                .NEGATE (0),
                .OFFSET (HALF)
            ) u_re (
                .x0      (a_re),
                .y0_code (re_code),
                .x1      (a_im),
                .y1_code (im_code),
                .sum     (re_sum),
                .carry   (re_carry)
            );

            prach_correlator_dot #(
                .NEGATE (1),
                .OFFSET (HALF)
            ) u_im (
                .x0      (a_im),
                .y0_code (re_code),
                .x1      (a_re),
                .y1_code (im_code),
                .sum     (im_sum),
                .carry   (im_carry)
            );
        end else begin : g_plain
            prach_correlator_dot #(
                .NEGATE (1),
                .OFFSET (HALF)
            ) u_re (
                .x0      (a_re),
                .y0_code (re_code),
                .x1      (a_im),
                .y1_code (im_code),
                .sum     (re_sum),
                .carry   (re_carry)
            );

            prach_correlator_dot #(
                .NEGATE (0),
                .OFFSET (HALF)
            ) u_im (
                .x0      (a_re),
                .y0_code (im_code),
                .x1      (a_im),
                .y1_code (re_code),
                .sum     (im_sum),
                .carry   (im_carry)
            );
        end
    endgenerate

    // The carry-save tree leaves the two lowest carry bits at zero.
    reg [32:0] re_sum_q;
    reg [32:2] re_carry_q;
    reg [32:0] im_sum_q;
    reg [32:2] im_carry_q;
    wire       clear_q;

    always @(posedge clk) begin
        re_sum_q   <= re_sum;
        re_carry_q <= re_carry[32:2];
        im_sum_q   <= im_sum;
        im_carry_q <= im_carry[32:2];
    end

    generate
        if (CLEAR != 0) begin : g_clear
            reg clear_delayed;

            always @(posedge clk) begin
                clear_delayed <= clear;
            end

            assign clear_q = clear_delayed;
        end else begin : g_no_clear
            assign clear_q = 1'b0;
        end
    endgenerate

    // final sums
    wire [32:0] re_total = re_sum_q + {re_carry_q, 2'b00};
    wire [32:0] im_total = im_sum_q + {im_carry_q, 2'b00};

    always @(posedge clk) begin
        if (clear_q) begin
            product <= 32'd0;
        end else begin
            product[15:0]  <= limit(re_total[32:15]);
            product[31:16] <= limit(im_total[32:15]);
        end
    end

    function [15:0] limit;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
                limit = value[15:0];
            else if (value[17])
                limit = 16'h8000;
            else
                limit = 16'h7fff;
        end
    endfunction

endmodule
