// Spatial transform of one tone into 64 beams. Each row is folded over the
// four antenna rows column by column while its first group runs, into a ring
// of eight column values that turns by one column a cycle. Every product
// E[p][c] C(k) then serves the four beams g, g + 4, g + 8 and g + 12 of a
// group, turned by a power of -j, and the group's four finished beams leave
// one at a time from a holding register while the next group runs.
module prach_spatial #(
    parameter SPATIAL_MACS = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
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

    // one multiplier for every four accumulations a cycle
    localparam LANES        = SPATIAL_MACS / 4;
    localparam STEPS        = 8 / LANES;
    localparam STEP_BITS    = (LANES == 2) ? 2 : 3;
    localparam COUNT_BITS   = STEP_BITS + 4;
    localparam PRODUCT_BITS = 31 + LANES;
    localparam SPACING      = 2 / LANES;
    localparam SLOT_BITS    = (LANES == 2) ? 2 : 3;

    localparam [STEP_BITS-1:0] LAST_STEP = {STEP_BITS{1'b1}};
    localparam [SLOT_BITS-1:0] LAST_SLOT = {{(SLOT_BITS - 1){1'b1}}, SPACING == 1};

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

    // issue: row, group and column step of the tone
    reg                  issue_valid;
    reg [COUNT_BITS-1:0] issue_count;
    reg [7:0]            issue_tone;
    reg [3:0]            issue_repetition;
    reg                  release_q;

    wire [STEP_BITS-1:0] issue_step  = issue_count[STEP_BITS-1:0];
    wire [1:0]           issue_group = issue_count[STEP_BITS+1:STEP_BITS];
    wire [1:0]           issue_row   = issue_count[STEP_BITS+3:STEP_BITS+2];

    wire issue_last = issue_valid & (&issue_count);
    wire group_last = issue_valid & (issue_step == LAST_STEP);
    wire fold_step  = (issue_group == 2'd0);
    wire last_fold  = issue_valid & fold_step & (issue_row == 2'd3) & (issue_step == LAST_STEP);

    // the tone is released once row 3 is folded, so by its last step
    // tone_valid already shows the next tone
    wire start_tone = tone_valid & (~issue_valid | issue_last);

    // the count wraps to 0 after the last step and rests there while idle
    always @(posedge clk) begin
        if (rst | flush) begin
            issue_valid <= 1'b0;
            issue_count <= {COUNT_BITS{1'b0}};
            release_q   <= 1'b0;
        end else begin
            issue_valid <= start_tone | (issue_valid & ~issue_last);
            release_q   <= last_fold;
            if (issue_valid)
                issue_count <= issue_count + {{(COUNT_BITS - 1){1'b0}}, 1'b1};
        end
    end

    wire clk_issue;

    clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (start_tone),
        .test_enable (scan_en),
        .gated_clk   (clk_issue)
    );

    always @(posedge clk_issue) begin
        issue_tone       <= tone_index;
        issue_repetition <= tone_repetition;
    end

    assign tone_release = release_q;

    // The fold's selects drive over a thousand mux inputs, so they come
    // from registers loaded with the count's next value rather than from
    // the count itself.
    wire [COUNT_BITS-1:0] count_next = (rst | flush) ? {COUNT_BITS{1'b0}} :
                                       issue_valid ? issue_count + {{(COUNT_BITS - 1){1'b0}}, 1'b1} :
                                       issue_count;

    reg [1:0] fold_row_q;

    always @(posedge clk) begin
        fold_row_q <= count_next[STEP_BITS+3:STEP_BITS+2];
    end

    // elevation fold of one column a lane: S = sum over e of x[e][c] W4^(e k),
    // k = (p - 2) mod 4, then E = sat(rnd(S, 2))
    wire [1:0] fold_k  = {~fold_row_q[1], fold_row_q[0]};
    wire [1:0] fold_m1 = fold_k;
    wire [1:0] fold_m2 = {fold_k[0], 1'b0};
    wire [1:0] fold_m3 = 2'd0 - fold_k;

    // a rotation by W4^m takes the real part from I (m even) or Q (m odd)
    // and negates it for m = 2, 3; the imaginary part takes the other
    // half-word and negates it for m = 1, 2
    wire real_neg1 = fold_m1[1];
    wire real_neg2 = fold_m2[1];
    wire real_neg3 = fold_m3[1];
    wire imag_neg1 = fold_m1[1] ^ fold_m1[0];
    wire imag_neg2 = fold_m2[1] ^ fold_m2[0];
    wire imag_neg3 = fold_m3[1] ^ fold_m3[0];

    // the negations' carries and the rounding constant 2 in one small operand
    wire [18:0] real_extra = {16'd0, 3'd2} + real_neg1 + real_neg2 + real_neg3;
    wire [18:0] imag_extra = {16'd0, 3'd2} + imag_neg1 + imag_neg2 + imag_neg3;

    wire [31:0] antenna [0:31];
    wire [31:0] folded  [0:LANES-1];

    genvar a;
    generate
        for (a = 0; a < 32; a = a + 1) begin : antennas
            assign antenna[a] = tone_data[32 * a + 31 -: 32];
        end
    endgenerate

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : fold
            wire [2:0] column_next;

            if (LANES == 1) begin : all_columns
                assign column_next = count_next[STEP_BITS-1:0];
            end else begin : half_columns
                localparam [0:0] HALF = l;

                assign column_next = {HALF, count_next[STEP_BITS-1:0]};
            end

            // The column's four antennas are selected a cycle ahead, with
            // the count's next value. The tone buffer already shows the
            // next tone in the cycle of a tone's last step, and shows the
            // current one until its row 3 is folded.
            reg [31:0] x0;
            reg [31:0] x1;
            reg [31:0] x2;
            reg [31:0] x3;

            always @(posedge clk) begin
                x0 <= antenna[{2'd0, column_next}];
                x1 <= antenna[{2'd1, column_next}];
                x2 <= antenna[{2'd2, column_next}];
                x3 <= antenna[{2'd3, column_next}];
            end

            wire [15:0] re0 = x0[15:0];
            wire [15:0] im0 = x0[31:16];
            wire [15:0] re1 = x1[15:0];
            wire [15:0] im1 = x1[31:16];
            wire [15:0] re2 = x2[15:0];
            wire [15:0] im2 = x2[31:16];
            wire [15:0] re3 = x3[15:0];
            wire [15:0] im3 = x3[31:16];

            wire [15:0] real1 = fold_m1[0] ? im1 : re1;
            wire [15:0] real2 = fold_m2[0] ? im2 : re2;
            wire [15:0] real3 = fold_m3[0] ? im3 : re3;
            wire [15:0] imag1 = fold_m1[0] ? re1 : im1;
            wire [15:0] imag2 = fold_m2[0] ? re2 : im2;
            wire [15:0] imag3 = fold_m3[0] ? re3 : im3;

            wire [18:0] real_term1 = {{3{real1[15]}}, real1} ^ {19{real_neg1}};
            wire [18:0] real_term2 = {{3{real2[15]}}, real2} ^ {19{real_neg2}};
            wire [18:0] real_term3 = {{3{real3[15]}}, real3} ^ {19{real_neg3}};
            wire [18:0] imag_term1 = {{3{imag1[15]}}, imag1} ^ {19{imag_neg1}};
            wire [18:0] imag_term2 = {{3{imag2[15]}}, imag2} ^ {19{imag_neg2}};
            wire [18:0] imag_term3 = {{3{imag3[15]}}, imag3} ^ {19{imag_neg3}};

            wire [18:0] real_sum = {{3{re0[15]}}, re0} + real_term1 + real_term2 + real_term3 + real_extra;
            wire [18:0] imag_sum = {{3{im0[15]}}, im0} + imag_term1 + imag_term2 + imag_term3 + imag_extra;
            wire [3:0]  unused_fraction = {real_sum[1:0], imag_sum[1:0]};

            assign folded[l] = {saturate17(imag_sum[18:2]), saturate17(real_sum[18:2])};
        end
    endgenerate

    // Column ring, turned by one column every cycle. In group 0 the lane
    // positions take the newly folded columns instead, so the ring holds
    // the whole row in order from group 1 on and the tone buffer need not
    // outlast the first group of row 3. While idle the count rests in
    // group 0, so the ring fills with one folded column and the products
    // and sums behind it stop toggling.
    reg [31:0] ring [0:7];

    integer j;

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (fold_step && (j % STEPS) == 0)
                ring[j] <= folded[j / STEPS];
            else
                ring[j] <= ring[(j + 1) % 8];
        end
    end

    // Coefficient of each lane. Lane l multiplies ring position l * STEPS,
    // which holds column (l + g) * STEPS + step mod 8, with
    // C((c (g - 8)) mod 16). The coefficient's byte halves are registered,
    // so that the products start from flops rather than from the table.
    wire [15:0] lane_cr [0:LANES-1];
    wire [15:0] lane_ci [0:LANES-1];

    generate
        for (l = 0; l < LANES; l = l + 1) begin : coefficient
            wire [3:0] lane_column;

            if (LANES == 1) begin : all_columns
                assign lane_column = {1'b0, issue_step};
            end else begin : half_columns
                localparam [0:0] HALF = l;

                assign lane_column = {1'b0, HALF ^ issue_group[0], issue_step};
            end

            wire [3:0] k = lane_column * {2'd0, issue_group} + {lane_column[0], 3'd0};

            reg [15:0] cr_q;
            reg [15:0] ci_q;

            always @(posedge clk) begin
                cr_q <= coef_real(k);
                ci_q <= coef_real(k + 4'd4);
            end

            assign lane_cr[l] = cr_q;
            assign lane_ci[l] = ci_q;
        end
    endgenerate

    // stage tags: M1 goes with the ring and coefficient registers, M2 with
    // the product halves, M3 with the product and H with the finished sums
    reg                 m1_end;
    reg                 m2_end;
    reg                 m3_end;
    reg                 hold_load;
    reg [STEP_BITS-1:0] m1_step;
    reg [STEP_BITS-1:0] m2_step;
    reg [1:0]           m3_step;
    reg                 m3_first;

    always @(posedge clk) begin
        if (rst | flush) begin
            m1_end    <= 1'b0;
            m2_end    <= 1'b0;
            m3_end    <= 1'b0;
            hold_load <= 1'b0;
        end else begin
            m1_end    <= group_last;
            m2_end    <= m1_end;
            m3_end    <= m2_end;
            hold_load <= m3_end;
        end
    end

    always @(posedge clk) begin
        m1_step  <= issue_step;
        m2_step  <= m1_step;
        m3_step  <= m2_step[1:0];
        m3_first <= (m2_step == {STEP_BITS{1'b0}});
    end

    // products: each 16x16 product is split at the coefficient's byte
    // boundary, C = 256 hi + lo with lo unsigned, and the eight partial
    // products are registered apart. Their sums and differences are taken
    // after the registers, with the product of the step.
    wire [24:0] real_high [0:LANES-1];
    wire [24:0] real_low  [0:LANES-1];
    wire [24:0] imag_high [0:LANES-1];
    wire [24:0] imag_low  [0:LANES-1];

    generate
        for (l = 0; l < LANES; l = l + 1) begin : multiply
            wire signed [15:0] x_real = ring[l * STEPS][15:0];
            wire signed [15:0] x_imag = ring[l * STEPS][31:16];

            wire [15:0] cr = lane_cr[l];
            wire [15:0] ci = lane_ci[l];

            wire signed [7:0] cr_high = cr[15:8];
            wire signed [8:0] cr_low  = {1'b0, cr[7:0]};
            wire signed [7:0] ci_high = ci[15:8];
            wire signed [8:0] ci_low  = {1'b0, ci[7:0]};

            reg signed [23:0] real_cr_high_q;
            reg signed [23:0] imag_ci_high_q;
            reg signed [24:0] real_cr_low_q;
            reg signed [24:0] imag_ci_low_q;
            reg signed [23:0] real_ci_high_q;
            reg signed [23:0] imag_cr_high_q;
            reg signed [24:0] real_ci_low_q;
            reg signed [24:0] imag_cr_low_q;

            always @(posedge clk) begin
                real_cr_high_q <= x_real * cr_high;
                imag_ci_high_q <= x_imag * ci_high;
                real_cr_low_q  <= x_real * cr_low;
                imag_ci_low_q  <= x_imag * ci_low;
                real_ci_high_q <= x_real * ci_high;
                imag_cr_high_q <= x_imag * cr_high;
                real_ci_low_q  <= x_real * ci_low;
                imag_cr_low_q  <= x_imag * cr_low;
            end

            wire signed [24:0] rh = real_cr_high_q - imag_ci_high_q;
            wire signed [24:0] rl = real_cr_low_q - imag_ci_low_q;
            wire signed [24:0] ih = real_ci_high_q + imag_cr_high_q;
            wire signed [24:0] il = real_ci_low_q + imag_cr_low_q;

            assign real_high[l] = rh;
            assign real_low[l]  = rl;
            assign imag_high[l] = ih;
            assign imag_low[l]  = il;
        end
    endgenerate

    // product of the step, summed over the lanes: their columns are 4
    // apart, so all four beams turn both products alike
    wire [PRODUCT_BITS-1:0] real_product;
    wire [PRODUCT_BITS-1:0] imag_product;

    generate
        if (LANES == 1) begin : single_lane
            assign real_product = {real_high[0][23:0], 8'd0} + {{7{real_low[0][24]}}, real_low[0]};
            assign imag_product = {imag_high[0][23:0], 8'd0} + {{7{imag_low[0][24]}}, imag_low[0]};
        end else begin : two_lanes
            assign real_product = {real_high[0], 8'd0} + {real_high[1], 8'd0} +
                                  {{8{real_low[0][24]}}, real_low[0]} + {{8{real_low[1][24]}}, real_low[1]};
            assign imag_product = {imag_high[0], 8'd0} + {imag_high[1], 8'd0} +
                                  {{8{imag_low[0][24]}}, imag_low[0]} + {{8{imag_low[1][24]}}, imag_low[1]};
        end
    endgenerate

    reg [PRODUCT_BITS-1:0] real_product_q;
    reg [PRODUCT_BITS-1:0] imag_product_q;

    always @(posedge clk) begin
        real_product_q <= real_product;
        imag_product_q <= imag_product;
    end

    // Accumulators of beams g + 4m. Beam g + 4m takes the product times
    // (-j)^(mc mod 4), a swap of the halves and negations, the latter as
    // an inversion and a carry in. The first column seeds the sum with the
    // rounding constant 2^18 in place of the previous group's sum.
    wire [33:0] finished [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : accumulate
            localparam [1:0] BEAM = m;

            wire [1:0] turn     = BEAM * m3_step;
            wire       swap     = turn[0];
            wire       real_neg = turn[1];
            wire       imag_neg = turn[1] ^ turn[0];

            wire [PRODUCT_BITS-1:0] real_part = swap ? imag_product_q : real_product_q;
            wire [PRODUCT_BITS-1:0] imag_part = swap ? real_product_q : imag_product_q;

            wire [35:0] real_term = {{(36 - PRODUCT_BITS){real_part[PRODUCT_BITS-1]}}, real_part} ^ {36{real_neg}};
            wire [35:0] imag_term = {{(36 - PRODUCT_BITS){imag_part[PRODUCT_BITS-1]}}, imag_part} ^ {36{imag_neg}};

            reg [35:0] real_acc;
            reg [35:0] imag_acc;

            wire [35:0] real_base = m3_first ? 36'h0_0004_0000 : real_acc;
            wire [35:0] imag_base = m3_first ? 36'h0_0004_0000 : imag_acc;

            always @(posedge clk) begin
                real_acc <= real_base + real_term + {35'd0, real_neg};
                imag_acc <= imag_base + imag_term + {35'd0, imag_neg};
            end

            wire [37:0] unused_fraction = {imag_acc[18:0], real_acc[18:0]};

            assign finished[m] = {imag_acc[35:19], real_acc[35:19]};
        end
    endgenerate

    // group tags, taken at the group's last step and held until its sums
    // are finished
    reg [7:0] group_tone;
    reg [3:0] group_repetition;
    reg [1:0] group_row;
    reg [1:0] group_index;

    wire clk_group;

    clock_gate u_gate_group (
        .clk         (clk),
        .enable      (group_last),
        .test_enable (scan_en),
        .gated_clk   (clk_group)
    );

    always @(posedge clk_group) begin
        group_tone       <= issue_tone;
        group_repetition <= issue_repetition;
        group_row        <= issue_row;
        group_index      <= issue_group;
    end

    // holding register: the four sums of a group, shifted out one beam
    // every SPACING cycles, beam g first
    reg [33:0]          hold [0:2];
    reg [33:0]          hold_last;
    reg                 out_active;
    reg [SLOT_BITS-1:0] out_slot;
    reg [7:0]           out_tone;
    reg [3:0]           out_repetition;
    reg [1:0]           out_row;
    reg [1:0]           out_group;

    wire out_shift = (SPACING == 1) | ~out_slot[0];
    wire out_last  = (out_slot == LAST_SLOT);

    always @(posedge clk) begin
        if (rst | flush)
            out_active <= 1'b0;
        else if (hold_load)
            out_active <= 1'b1;
        else if (out_last)
            out_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (hold_load)
            out_slot <= {SLOT_BITS{1'b0}};
        else
            out_slot <= out_slot + {{(SLOT_BITS - 1){1'b0}}, 1'b1};
    end

    // With eight multipliers a beam leaves every cycle, so the shift gate
    // never closes. The last sum and the beam tags only load, and the last
    // sum stands apart from the array because its clock differs.
    wire clk_hold_shift;
    wire clk_hold_load;

    clock_gate u_gate_hold_shift (
        .clk         (clk),
        .enable      (hold_load | out_shift),
        .test_enable (scan_en),
        .gated_clk   (clk_hold_shift)
    );

    clock_gate u_gate_hold_load (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (clk_hold_load)
    );

    always @(posedge clk_hold_shift) begin
        if (hold_load) begin
            hold[0] <= finished[0];
            hold[1] <= finished[1];
            hold[2] <= finished[2];
        end else begin
            hold[0] <= hold[1];
            hold[1] <= hold[2];
            hold[2] <= hold_last;
        end
    end

    always @(posedge clk_hold_load) begin
        hold_last <= finished[3];
    end

    always @(posedge clk_hold_load) begin
        out_tone       <= group_tone;
        out_repetition <= group_repetition;
        out_row        <= group_row;
        out_group      <= group_index;
    end

    // B = sat(rnd(A, 19)), the rounding already in the sum
    assign beam_valid      = out_active & out_shift;
    assign beam_data       = {saturate17(hold[0][33:17]), saturate17(hold[0][16:0])};
    assign beam_index      = {out_row, out_slot[SLOT_BITS-1:SLOT_BITS-2], out_group};
    assign beam_tone       = out_tone;
    assign beam_repetition = out_repetition;

endmodule
