// Window peaks of each correlator frame. Each output sample's energy
// I^2 + Q^2 takes two multiplier stages, and every window compares it with
// its running peak. Samples arrive in bit-reversed lag order, so the compare
// puts the inverted offset below the energy: the larger energy wins and, among
// equal energies, the smaller offset. At the frame's last sample the peaks
// move to the held outputs and the running peaks restart from zero.
module prach_detector (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [4:0]   cfg_windows,
    input  wire [8:0]   cfg_window_length,
    input  wire [127:0] cfg_window_start,
    input  wire         ifft_valid,
    input  wire [31:0]  ifft_data,
    input  wire [7:0]   ifft_position,
    input  wire [1:0]   ifft_root,
    input  wire [5:0]   ifft_beam,
    input  wire         ifft_last_frame,
    output reg          det_valid,
    output wire [511:0] det_energy,
    output wire [127:0] det_lag,
    output reg  [1:0]   det_root,
    output reg  [5:0]   det_beam,
    output reg          det_last
);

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

    // energy, first stage: Booth rows of both squares in carry-save form
    wire [32:0] square_sum;
    wire [32:0] square_carry;

    prach_correlator_dot #(
        .NEGATE (0),
        .OFFSET (33'd0)
    ) u_square (
        .x0      (ifft_data[15:0]),
        .y0_code (booth_code(ifft_data[15:0])),
        .x1      (ifft_data[31:16]),
        .y1_code (booth_code(ifft_data[31:16])),
        .sum     (square_sum),
        .carry   (square_carry)
    );

    // the carry-save tree leaves the two lowest carry bits at zero
    reg [32:0] square_sum_1;
    reg [32:2] square_carry_1;
    reg        valid_1;
    reg        end_1;
    reg [7:0]  lag_1;
    reg [8:0]  tags_1;

    always @(posedge clk) begin
        square_sum_1   <= square_sum;
        square_carry_1 <= square_carry[32:2];
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            end_1   <= 1'b0;
        end else begin
            valid_1 <= ifft_valid;
            end_1   <= ifft_valid && (ifft_position == 8'd255);
        end
    end

    integer bit_index;

    always @(posedge clk) begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            lag_1[bit_index] <= ifft_position[7 - bit_index];
        tags_1 <= {ifft_last_frame, ifft_root, ifft_beam};
    end

    // energy, second stage; I^2 + Q^2 is at most 2^31, so 32 bits hold it
    wire [32:0] square_total = square_sum_1 + {square_carry_1, 2'b00};

    reg [31:0] energy_2;
    reg        valid_2;
    reg        end_2;
    reg [8:0]  tags_2;

    always @(posedge clk) begin
        energy_2 <= square_total[31:0];
        tags_2   <= tags_1;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
            end_2   <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            end_2   <= end_1;
        end
    end

    // windows
    genvar w;

    generate
        for (w = 0; w < 16; w = w + 1) begin : g_window
            wire [7:0] start  = cfg_window_start[8*w+7:8*w];
            wire [7:0] offset = lag_1 - start;
            wire       used   = (cfg_windows > w);

            // offset < length, without waiting for the offset: lag - start
            // - length in carry-save form and one carry chain, plus 256 when
            // the offset wraps
            wire [9:0] lag_wide    = {2'b00, lag_1};
            wire [9:0] start_wide  = ~{2'b00, start};
            wire [9:0] length_wide = ~{1'b0, cfg_window_length};
            wire [9:0] term_sum    = lag_wide ^ start_wide ^ length_wide;
            wire [9:0] term_carry  = ((lag_wide & start_wide) | (lag_wide & length_wide) |
                                      (start_wide & length_wide)) << 1;
            wire [9:0] direct      = term_sum + term_carry + 10'd2;
            wire [1:0] wrapped     = direct[9:8] + 2'd1;
            wire       wraps       = lag_1 < start;
            wire       in_window   = used && (wraps ? wrapped[1] : direct[9]);

            reg [7:0] offset_2;
            reg       in_window_2;

            always @(posedge clk) begin
                offset_2    <= offset;
                in_window_2 <= in_window;
            end

            // The running peak keeps its enable mux instead of a clock gate,
            // because the new-maximum compare settles too late in the cycle
            // to reach a gate's enable with margin.
            reg [31:0] peak;
            reg [7:0]  peak_offset;

            wire better = in_window_2 && ({energy_2, ~offset_2} > {peak, ~peak_offset});

            wire [31:0] next_peak   = better ? energy_2 : peak;
            wire [7:0]  next_offset = better ? offset_2 : peak_offset;

            always @(posedge clk) begin
                if (rst || (valid_2 && end_2)) begin
                    peak        <= 32'd0;
                    peak_offset <= 8'd0;
                end else if (valid_2 && better) begin
                    peak        <= energy_2;
                    peak_offset <= offset_2;
                end
            end

            // held result
            reg [31:0] held_peak;
            reg [7:0]  held_offset;

            wire clk_held;

            clock_gate u_gate_held (
                .clk         (clk),
                .enable      (valid_2 && end_2),
                .test_enable (scan_en),
                .gated_clk   (clk_held)
            );

            always @(posedge clk_held) begin
                held_peak   <= next_peak;
                held_offset <= next_offset;
            end

            assign det_energy[32*w+31:32*w] = held_peak;
            assign det_lag[8*w+7:8*w]       = held_offset;
        end
    endgenerate

    // frame result
    always @(posedge clk) begin
        if (rst)
            det_valid <= 1'b0;
        else
            det_valid <= valid_2 && end_2;
    end

    wire clk_frame_tags;

    clock_gate u_gate_frame_tags (
        .clk         (clk),
        .enable      ((valid_2 && end_2) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_frame_tags)
    );

    always @(posedge clk_frame_tags) begin
        if (rst) begin
            det_root <= 2'd0;
            det_beam <= 6'd0;
            det_last <= 1'b0;
        end else begin
            det_last <= tags_2[8];
            det_root <= tags_2[7:6];
            det_beam <= tags_2[5:0];
        end
    end

endmodule
