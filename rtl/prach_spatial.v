// Spatial transform of one tone into 64 beams. Each elevation row is first
// folded over the four antenna rows into eight column values (adds only),
// then SPATIAL_MACS complex multiply-accumulates form one beam of that row
// every 8 / SPATIAL_MACS cycles. The tone buffer is released as soon as the
// last row has been folded, so the ingress can refill it while row 3 runs.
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

    localparam LANES  = SPATIAL_MACS;
    localparam PHASES = 8 / SPATIAL_MACS;

    // carry-save helpers, 36 bits wide so that the exact sum never wraps
    function [35:0] csa_sum;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [35:0] csa_carry;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // azimuth coefficients C(k), 15 fraction bits
    function [15:0] coef_real;
        input [3:0] k;
        begin
            case (k)
                4'd0:    coef_real = 16'd32767;
                4'd1:    coef_real = 16'd30274;
                4'd2:    coef_real = 16'd23170;
                4'd3:    coef_real = 16'd12540;
                4'd4:    coef_real = 16'd0;
                4'd5:    coef_real = -16'sd12540;
                4'd6:    coef_real = -16'sd23170;
                4'd7:    coef_real = -16'sd30274;
                4'd8:    coef_real = -16'sd32767;
                4'd9:    coef_real = -16'sd30274;
                4'd10:   coef_real = -16'sd23170;
                4'd11:   coef_real = -16'sd12540;
                4'd12:   coef_real = 16'd0;
                4'd13:   coef_real = 16'd12540;
                4'd14:   coef_real = 16'd23170;
                default: coef_real = 16'd30274;
            endcase
        end
    endfunction

    function [15:0] coef_imag;
        input [3:0] k;
        begin
            coef_imag = coef_real(k + 4'd4);
        end
    endfunction

    // limit a 17-bit value to 16 bits
    function [15:0] saturate17;
        input [16:0] value;
        begin
            if (value[16] != value[15])
                saturate17 = value[16] ? 16'h8000 : 16'h7FFF;
            else
                saturate17 = value[15:0];
        end
    endfunction

    // issue: which beam and column group enters the pipeline
    reg       issue_valid;
    reg [5:0] issue_beam;
    reg       issue_phase;
    reg [7:0] issue_tone;
    reg [3:0] issue_repetition;
    reg       release_q;

    wire phase_end   = (PHASES == 1) | issue_phase;
    wire issue_last  = issue_valid & (issue_beam == 6'd63) & phase_end;
    wire row_start   = issue_valid & (issue_beam[3:0] == 4'd0) & (issue_phase == 1'b0);
    wire last_fold   = row_start & (issue_beam[5:4] == 2'd3);

    // the tone is released at row 3, so by its last beam tone_valid
    // already shows the next tone
    wire start_tone  = tone_valid & (~issue_valid | issue_last);

    always @(posedge clk) begin
        if (rst | flush) begin
            issue_valid <= 1'b0;
            issue_beam  <= 6'd0;
            issue_phase <= 1'b0;
            release_q   <= 1'b0;
        end else begin
            release_q <= last_fold;
            if (start_tone) begin
                issue_valid <= 1'b1;
                issue_beam  <= 6'd0;
                issue_phase <= 1'b0;
            end else if (issue_last) begin
                issue_valid <= 1'b0;
            end else if (issue_valid) begin
                if (phase_end) begin
                    issue_phase <= 1'b0;
                    issue_beam  <= issue_beam + 6'd1;
                end else begin
                    issue_phase <= issue_phase + 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start_tone) begin
            issue_tone       <= tone_index;
            issue_repetition <= tone_repetition;
        end
    end

    assign tone_release = release_q;

    // elevation fold of the issued row: S = sum over e of x[e][c] W4^(e k),
    // k = (p - 2) mod 4, then E = sat(rnd(S, 2))
    wire [15:0] row_real [0:7];
    wire [15:0] row_imag [0:7];

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : fold
            // Each column keeps its own copy of the row that it folds next,
            // so that the selects start at a register with a small load. The
            // rows of a tone always run 0 to 3.
            reg [1:0] fold_row;

            always @(posedge clk) begin
                if (rst | flush)
                    fold_row <= 2'd0;
                else if (row_start)
                    fold_row <= issue_beam[5:4] + 2'd1;
            end

            wire [1:0] fold_k  = {~fold_row[1], fold_row[0]};
            wire [1:0] fold_m1 = fold_k;
            wire [1:0] fold_m2 = {fold_k[0], 1'b0};
            wire [1:0] fold_m3 = 2'd0 - fold_k;

            wire [15:0] re0 = tone_data[32 * c + 15 -: 16];
            wire [15:0] im0 = tone_data[32 * c + 31 -: 16];
            wire [15:0] re1 = tone_data[32 * (8 + c) + 15 -: 16];
            wire [15:0] im1 = tone_data[32 * (8 + c) + 31 -: 16];
            wire [15:0] re2 = tone_data[32 * (16 + c) + 15 -: 16];
            wire [15:0] im2 = tone_data[32 * (16 + c) + 31 -: 16];
            wire [15:0] re3 = tone_data[32 * (24 + c) + 15 -: 16];
            wire [15:0] im3 = tone_data[32 * (24 + c) + 31 -: 16];

            // a rotation by W4^m takes the real part from I (m even) or Q
            // (m odd) and negates it for m = 2, 3; the imaginary part takes
            // the other half-word and negates it for m = 1, 2
            wire [15:0] real1 = fold_m1[0] ? im1 : re1;
            wire [15:0] real2 = fold_m2[0] ? im2 : re2;
            wire [15:0] real3 = fold_m3[0] ? im3 : re3;
            wire [15:0] imag1 = fold_m1[0] ? re1 : im1;
            wire [15:0] imag2 = fold_m2[0] ? re2 : im2;
            wire [15:0] imag3 = fold_m3[0] ? re3 : im3;

            wire real_neg1 = fold_m1[1];
            wire real_neg2 = fold_m2[1];
            wire real_neg3 = fold_m3[1];
            wire imag_neg1 = fold_m1[1] ^ fold_m1[0];
            wire imag_neg2 = fold_m2[1] ^ fold_m2[0];
            wire imag_neg3 = fold_m3[1] ^ fold_m3[0];

            // negation as inversion plus a carry, the carries and the
            // rounding constant 2 gathered into one small operand
            wire [18:0] real_term1 = {{3{real1[15]}}, real1} ^ {19{real_neg1}};
            wire [18:0] real_term2 = {{3{real2[15]}}, real2} ^ {19{real_neg2}};
            wire [18:0] real_term3 = {{3{real3[15]}}, real3} ^ {19{real_neg3}};
            wire [18:0] imag_term1 = {{3{imag1[15]}}, imag1} ^ {19{imag_neg1}};
            wire [18:0] imag_term2 = {{3{imag2[15]}}, imag2} ^ {19{imag_neg2}};
            wire [18:0] imag_term3 = {{3{imag3[15]}}, imag3} ^ {19{imag_neg3}};

            wire [18:0] real_extra = {16'd0, 3'd2} + real_neg1 + real_neg2 + real_neg3;
            wire [18:0] imag_extra = {16'd0, 3'd2} + imag_neg1 + imag_neg2 + imag_neg3;

            wire [18:0] real_sum = {{3{re0[15]}}, re0} + real_term1 + real_term2 + real_term3 + real_extra;
            wire [18:0] imag_sum = {{3{im0[15]}}, im0} + imag_term1 + imag_term2 + imag_term3 + imag_extra;
            wire [3:0]  unused_fraction = {real_sum[1:0], imag_sum[1:0]};

            // column value of the current row
            reg [15:0] row_real_q;
            reg [15:0] row_imag_q;

            always @(posedge clk) begin
                if (row_start) begin
                    row_real_q <= saturate17(real_sum[18:2]);
                    row_imag_q <= saturate17(imag_sum[18:2]);
                end
            end

            assign row_real[c] = row_real_q;
            assign row_imag[c] = row_imag_q;
        end
    endgenerate

    // coefficient index of each lane: lane l works on column l + LANES *
    // phase with C((c (q - 8)) mod 16). We register the 4-bit index rather
    // than the coefficient, so the multiplier sees one of nine constants.
    wire [3:0] lane_k [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : coefficient
            if (l == 0 && PHASES == 1) begin : column_zero
                assign lane_k[l] = 4'd0;
            end else begin : column_table
                localparam [3:0] LANE = l;

                wire [3:0] lane_column = LANE | {1'b0, (PHASES == 2) & issue_phase, 2'b00};

                reg [3:0] k_q;

                always @(posedge clk) begin
                    k_q <= lane_column * issue_beam[3:0] + {lane_column[0], 3'd0};
                end

                assign lane_k[l] = k_q;
            end
        end
    endgenerate

    // stage tags: M1 goes with the row and coefficient registers, M2 with
    // the products, M3 with the carry-save sums (a stage later at two phases)
    reg       m1_valid;
    reg       m1_last_phase;
    reg [5:0] m1_beam;
    reg [7:0] m1_tone;
    reg [3:0] m1_repetition;

    reg       m2_valid;
    reg       m2_last_phase;
    reg [5:0] m2_beam;
    reg [7:0] m2_tone;
    reg [3:0] m2_repetition;

    reg       m3_valid;
    reg [5:0] m3_beam;
    reg [7:0] m3_tone;
    reg [3:0] m3_repetition;

    reg        out_valid;
    reg [31:0] out_data;
    reg [5:0]  out_beam;
    reg [7:0]  out_tone;
    reg [3:0]  out_repetition;

    // tags of the pair that enters the accumulate register
    wire       sum_valid;
    wire [5:0] sum_beam;
    wire [7:0] sum_tone;
    wire [3:0] sum_repetition;

    always @(posedge clk) begin
        if (rst | flush) begin
            m1_valid  <= 1'b0;
            m2_valid  <= 1'b0;
            m3_valid  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            m1_valid  <= issue_valid;
            m2_valid  <= m1_valid;
            m3_valid  <= sum_valid;
            out_valid <= m3_valid;
        end
    end

    always @(posedge clk) begin
        m1_last_phase  <= phase_end;
        m1_beam        <= issue_beam;
        m1_tone        <= issue_tone;
        m1_repetition  <= issue_repetition;
        m2_last_phase  <= m1_last_phase;
        m2_beam        <= m1_beam;
        m2_tone        <= m1_tone;
        m2_repetition  <= m1_repetition;
        m3_beam        <= sum_beam;
        m3_tone        <= sum_tone;
        m3_repetition  <= sum_repetition;
        out_beam       <= m3_beam;
        out_tone       <= m3_tone;
        out_repetition <= m3_repetition;
    end

    // products: each 16x16 product is split at the coefficient's byte
    // boundary, C = 256 hi + lo with lo unsigned, and the two halves of
    // the real and imaginary parts are registered apart
    wire [24:0] real_high [0:LANES-1];
    wire [24:0] real_low  [0:LANES-1];
    wire [24:0] imag_high [0:LANES-1];
    wire [24:0] imag_low  [0:LANES-1];

    generate
        for (l = 0; l < LANES; l = l + 1) begin : multiply
            localparam [2:0] LANE = l;

            // Each lane has its own copy of the phase, which keeps the load on
            // the column select small.
            reg lane_phase;

            always @(posedge clk) begin
                lane_phase <= issue_phase;
            end

            wire [2:0] row_column = LANE | {(PHASES == 2) & lane_phase, 2'b00};

            wire signed [15:0] x_real = row_real[row_column];
            wire signed [15:0] x_imag = row_imag[row_column];

            wire [15:0] cr = coef_real(lane_k[l]);
            wire [15:0] ci = coef_imag(lane_k[l]);

            wire signed [7:0] cr_high = cr[15:8];
            wire signed [8:0] cr_low  = {1'b0, cr[7:0]};
            wire signed [7:0] ci_high = ci[15:8];
            wire signed [8:0] ci_low  = {1'b0, ci[7:0]};

            wire signed [24:0] rh = x_real * cr_high - x_imag * ci_high;
            wire signed [24:0] rl = x_real * cr_low - x_imag * ci_low;
            wire signed [24:0] ih = x_real * ci_high + x_imag * cr_high;
            wire signed [24:0] il = x_real * ci_low + x_imag * cr_low;

            reg [24:0] real_high_q;
            reg [24:0] real_low_q;
            reg [24:0] imag_high_q;
            reg [24:0] imag_low_q;

            always @(posedge clk) begin
                real_high_q <= rh;
                real_low_q  <= rl;
                imag_high_q <= ih;
                imag_low_q  <= il;
            end

            assign real_high[l] = real_high_q;
            assign real_low[l]  = real_low_q;
            assign imag_high[l] = imag_high_q;
            assign imag_low[l]  = imag_low_q;
        end
    endgenerate

    // sum over the lanes: the product halves as carry-save pairs, added two
    // pairs at a time by 4:2 compressors, one tree level after another
    localparam LEVELS = (LANES == 8) ? 3 : 2;

    genvar level;
    genvar pair;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            wire [35:0] real_sum   [0:(LANES >> level) - 1];
            wire [35:0] real_carry [0:(LANES >> level) - 1];
            wire [35:0] imag_sum   [0:(LANES >> level) - 1];
            wire [35:0] imag_carry [0:(LANES >> level) - 1];

            for (pair = 0; pair < (LANES >> level); pair = pair + 1) begin : group
                if (level == 0) begin : leaf
                    assign real_sum[pair]   = {{3{real_high[pair][24]}}, real_high[pair], 8'd0};
                    assign real_carry[pair] = {{11{real_low[pair][24]}}, real_low[pair]};
                    assign imag_sum[pair]   = {{3{imag_high[pair][24]}}, imag_high[pair], 8'd0};
                    assign imag_carry[pair] = {{11{imag_low[pair][24]}}, imag_low[pair]};
                end else begin : compress
                    wire [35:0] real_a_sum   = tree[level - 1].real_sum[2 * pair];
                    wire [35:0] real_a_carry = tree[level - 1].real_carry[2 * pair];
                    wire [35:0] real_b_sum   = tree[level - 1].real_sum[2 * pair + 1];
                    wire [35:0] real_b_carry = tree[level - 1].real_carry[2 * pair + 1];
                    wire [35:0] imag_a_sum   = tree[level - 1].imag_sum[2 * pair];
                    wire [35:0] imag_a_carry = tree[level - 1].imag_carry[2 * pair];
                    wire [35:0] imag_b_sum   = tree[level - 1].imag_sum[2 * pair + 1];
                    wire [35:0] imag_b_carry = tree[level - 1].imag_carry[2 * pair + 1];

                    wire [35:0] real_s = csa_sum(real_a_sum, real_a_carry, real_b_sum);
                    wire [35:0] real_c = csa_carry(real_a_sum, real_a_carry, real_b_sum);
                    wire [35:0] imag_s = csa_sum(imag_a_sum, imag_a_carry, imag_b_sum);
                    wire [35:0] imag_c = csa_carry(imag_a_sum, imag_a_carry, imag_b_sum);

                    assign real_sum[pair]   = csa_sum(real_s, real_c, real_b_carry);
                    assign real_carry[pair] = csa_carry(real_s, real_c, real_b_carry);
                    assign imag_sum[pair]   = csa_sum(imag_s, imag_c, imag_b_carry);
                    assign imag_carry[pair] = csa_carry(imag_s, imag_c, imag_b_carry);
                end
            end
        end
    endgenerate

    wire [35:0] real_root_sum   = tree[LEVELS].real_sum[0];
    wire [35:0] real_root_carry = tree[LEVELS].real_carry[0];
    wire [35:0] imag_root_sum   = tree[LEVELS].imag_sum[0];
    wire [35:0] imag_root_carry = tree[LEVELS].imag_carry[0];

    reg [35:0] real_acc_sum;
    reg [35:0] real_acc_carry;
    reg [35:0] imag_acc_sum;
    reg [35:0] imag_acc_carry;

    generate
        if (PHASES == 1) begin : single_phase
            assign sum_valid      = m2_valid & m2_last_phase;
            assign sum_beam       = m2_beam;
            assign sum_tone       = m2_tone;
            assign sum_repetition = m2_repetition;

            always @(posedge clk) begin
                real_acc_sum   <= real_root_sum;
                real_acc_carry <= real_root_carry;
                imag_acc_sum   <= imag_root_sum;
                imag_acc_carry <= imag_root_carry;
            end
        end else begin : two_phases
            // The tree's root pair is registered before the second phase
            // adds the first phase's pair from the accumulate register, so
            // that no stage holds more than four adder levels.
            reg        m1_phase;
            reg        m2_phase;
            reg        pair_phase;
            reg        pair_valid;
            reg [5:0]  pair_beam;
            reg [7:0]  pair_tone;
            reg [3:0]  pair_repetition;
            reg [35:0] real_pair_sum;
            reg [35:0] real_pair_carry;
            reg [35:0] imag_pair_sum;
            reg [35:0] imag_pair_carry;

            always @(posedge clk) begin
                if (rst | flush)
                    pair_valid <= 1'b0;
                else
                    pair_valid <= m2_valid & m2_last_phase;
            end

            always @(posedge clk) begin
                m1_phase        <= issue_phase;
                m2_phase        <= m1_phase;
                pair_phase      <= m2_phase;
                pair_beam       <= m2_beam;
                pair_tone       <= m2_tone;
                pair_repetition <= m2_repetition;
                real_pair_sum   <= real_root_sum;
                real_pair_carry <= real_root_carry;
                imag_pair_sum   <= imag_root_sum;
                imag_pair_carry <= imag_root_carry;
            end

            assign sum_valid      = pair_valid;
            assign sum_beam       = pair_beam;
            assign sum_tone       = pair_tone;
            assign sum_repetition = pair_repetition;

            wire [35:0] real_fb_sum   = real_acc_sum & {36{pair_phase}};
            wire [35:0] real_fb_carry = real_acc_carry & {36{pair_phase}};
            wire [35:0] imag_fb_sum   = imag_acc_sum & {36{pair_phase}};
            wire [35:0] imag_fb_carry = imag_acc_carry & {36{pair_phase}};

            wire [35:0] real_s = csa_sum(real_pair_sum, real_pair_carry, real_fb_sum);
            wire [35:0] real_c = csa_carry(real_pair_sum, real_pair_carry, real_fb_sum);
            wire [35:0] imag_s = csa_sum(imag_pair_sum, imag_pair_carry, imag_fb_sum);
            wire [35:0] imag_c = csa_carry(imag_pair_sum, imag_pair_carry, imag_fb_sum);

            always @(posedge clk) begin
                real_acc_sum   <= csa_sum(real_s, real_c, real_fb_carry);
                real_acc_carry <= csa_carry(real_s, real_c, real_fb_carry);
                imag_acc_sum   <= csa_sum(imag_s, imag_c, imag_fb_carry);
                imag_acc_carry <= csa_carry(imag_s, imag_c, imag_fb_carry);
            end
        end
    endgenerate

    // B = sat(rnd(A, 19))
    wire [35:0] real_total = real_acc_sum + real_acc_carry + 36'h0_0004_0000;
    wire [35:0] imag_total = imag_acc_sum + imag_acc_carry + 36'h0_0004_0000;
    wire [37:0] unused_fraction = {real_total[18:0], imag_total[18:0]};

    always @(posedge clk) begin
        out_data <= {saturate17(imag_total[35:19]), saturate17(real_total[35:19])};
    end

    assign beam_valid      = out_valid;
    assign beam_data       = out_data;
    assign beam_index      = out_beam;
    assign beam_tone       = out_tone;
    assign beam_repetition = out_repetition;

endmodule
