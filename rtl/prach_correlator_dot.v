// Two signed 16 x 16 products and a constant, summed in carry-save form:
// sum + carry = x0 y0 + x1 y1 + OFFSET modulo 2^33, or x0 y0 - x1 y1 + OFFSET
// with NEGATE set. The y operands come as radix-4 Booth digits, so that a
// caller can encode them a cycle early. Each product gives eight rows, and a
// tree of carry-save adders takes the rows down to two vectors, so the carry
// chain is left for the next pipeline stage.
module prach_correlator_dot #(
    parameter        NEGATE = 0,
    parameter [32:0] OFFSET = 33'd0
) (
    input  wire [15:0] x0,
    input  wire [23:0] y0_code,
    input  wire [15:0] x1,
    input  wire [23:0] y1_code,
    output wire [32:0] sum,
    output wire [32:0] carry
);

    // Each row keeps its sign bit inverted, which stands for the row's sign
    // extension once 2^17 per row is taken off in the constant row.
    localparam [32:0] ROW_BIAS = OFFSET - (33'h5555 << 18);

    wire [17:0] x0_wide = {x0[15], x0[15], x0};
    wire [17:0] x1_wide = {x1[15], x1[15], x1};

    wire [32:0] rows [0:18];
    wire [7:0]  negative_0;
    wire [7:0]  negative_1;

    // Booth rows. A digit code is {sign, two, one}. A zero digit with its
    // sign set gives an all-ones row and a carry-in, which add up to the same
    // as a plain zero row.
    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_digit
            wire one_0 = y0_code[j];
            wire two_0 = y0_code[8 + j];
            wire one_1 = y1_code[j];
            wire two_1 = y1_code[8 + j];

            assign negative_0[j] = y0_code[16 + j];
            assign negative_1[j] = y1_code[16 + j] ^ (NEGATE != 0);

            wire [17:0] magnitude_0 = one_0 ? x0_wide : (two_0 ? {x0_wide[16:0], 1'b0} : 18'd0);
            wire [17:0] magnitude_1 = one_1 ? x1_wide : (two_1 ? {x1_wide[16:0], 1'b0} : 18'd0);
            wire [17:0] part_0 = magnitude_0 ^ {18{negative_0[j]}};
            wire [17:0] part_1 = magnitude_1 ^ {18{negative_1[j]}};

            assign rows[j]     = {15'd0, ~part_0[17], part_0[16:0]} << (2 * j);
            assign rows[j + 8] = {15'd0, ~part_1[17], part_1[16:0]} << (2 * j);
        end
    endgenerate

    // the +1 of each negated row, then the constant row
    assign rows[16] = {18'd0, negative_0[7], 1'b0, negative_0[6], 1'b0, negative_0[5], 1'b0,
                       negative_0[4], 1'b0, negative_0[3], 1'b0, negative_0[2], 1'b0,
                       negative_0[1], 1'b0, negative_0[0]};
    assign rows[17] = {18'd0, negative_1[7], 1'b0, negative_1[6], 1'b0, negative_1[5], 1'b0,
                       negative_1[4], 1'b0, negative_1[3], 1'b0, negative_1[2], 1'b0,
                       negative_1[1], 1'b0, negative_1[0]};
    assign rows[18] = ROW_BIAS;

    // carry-save tree: 19, 13, 9, 6, 4, 3, 2 rows
    wire [32:0] level_1 [0:12];
    wire [32:0] level_2 [0:8];
    wire [32:0] level_3 [0:5];
    wire [32:0] level_4 [0:3];
    wire [32:0] level_5 [0:2];

    genvar i;

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_level_1
            assign {level_1[2*i], level_1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
        end
        for (i = 0; i < 4; i = i + 1) begin : g_level_2
            assign {level_2[2*i], level_2[2*i+1]} = compress(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end
        for (i = 0; i < 3; i = i + 1) begin : g_level_3
            assign {level_3[2*i], level_3[2*i+1]} = compress(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
        end
        for (i = 0; i < 2; i = i + 1) begin : g_level_4
            assign {level_4[2*i], level_4[2*i+1]} = compress(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
        end
    endgenerate

    assign level_1[12] = rows[18];
    assign level_2[8]  = level_1[12];

    assign {level_5[0], level_5[1]} = compress(level_4[0], level_4[1], level_4[2]);
    assign level_5[2] = level_4[3];

    assign {sum, carry} = compress(level_5[0], level_5[1], level_5[2]);

    function [65:0] compress;
        input [32:0] a;
        input [32:0] b;
        input [32:0] c;
        begin
            compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
        end
    endfunction

endmodule
