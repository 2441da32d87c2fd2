// Adds the beams of each repetition into the beam store. The beams of a row
// arrive in group order and fall into both of its store words, so both words
// are held at once. The row's first beam starts the reads of both, and every
// beam waits in a six-stage delay line until its word is back, then is scaled
// into its lane with a saturating add. Each word is written back after its
// last beam, and repetition 0 writes without reading.
module prach_accumulator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         flush,
    input  wire [2:0]   cfg_shift,
    input  wire [3:0]   cfg_repetitions,
    input  wire         beam_valid,
    input  wire [31:0]  beam_data,
    input  wire [5:0]   beam_index,
    input  wire [7:0]   beam_tone,
    input  wire [3:0]   beam_repetition,
    output wire         store_read,
    output wire         store_write,
    output wire [10:0]  store_address,
    output wire [255:0] store_write_data,
    input  wire [255:0] store_read_data,
    output wire         acc_done
);

    localparam DELAY = 6;

    // rnd(x, s): shift right by s and round half up
    function [15:0] round_shift;
        input [15:0] value;
        input [2:0]  shift;
        reg signed [16:0] biased;
        begin
            biased      = {value[15], value} + ({16'd0, 1'b1} << shift >> 1);
            biased      = biased >>> shift;
            round_shift = biased[15:0];
        end
    endfunction

    // sat(a + b) on 16 bits
    function [15:0] add_saturate;
        input [15:0] a;
        input [15:0] b;
        reg [16:0] sum;
        begin
            sum = {a[15], a} + {b[15], b};
            if (sum[16] != sum[15])
                add_saturate = sum[16] ? 16'h8000 : 16'h7FFF;
            else
                add_saturate = sum[15:0];
        end
    endfunction

    // row entry: the first beam of a row reads both of its words, unless
    // in repetition 0
    wire [3:0] beam_azimuth = beam_index[3:0];
    wire [1:0] beam_row     = beam_index[5:4];
    wire       row_start    = beam_valid & (beam_azimuth == 4'd0);
    wire       first_pass   = (beam_repetition == 4'd0);
    wire       read_now     = row_start & ~first_pass;
    wire       final_row    = (beam_tone == 8'd138) & (beam_row == 2'd3) &
                              (beam_repetition == cfg_repetitions - 4'd1);

    reg [9:0] entry_row;
    reg       entry_final;

    wire clk_entry;

    clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (row_start),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
    );

    always @(posedge clk_entry) begin
        entry_row   <= {beam_tone, beam_row};
        entry_final <= final_row;
    end

    // delay line, as long as a store read
    reg [DELAY:1]   stage_valid;
    reg [DELAY:1]   stage_high;
    reg [DELAY:1]   stage_last;
    reg [DELAY:1]   stage_row_start;
    reg [DELAY-1:1] stage_first;
    reg [31:0]      stage_data [1:DELAY];

    integer k;

    always @(posedge clk) begin
        if (rst | flush)
            stage_valid <= {DELAY{1'b0}};
        else
            stage_valid <= {stage_valid[DELAY-1:1], beam_valid};
    end

    always @(posedge clk) begin
        stage_high      <= {stage_high[DELAY-1:1], beam_azimuth[3]};
        stage_last      <= {stage_last[DELAY-1:1], beam_azimuth[2:0] == 3'd7};
        stage_row_start <= {stage_row_start[DELAY-1:1], beam_azimuth == 4'd0};
        stage_first     <= {stage_first[DELAY-2:1], first_pass};
        stage_data[1]   <= {round_shift(beam_data[31:16], cfg_shift), round_shift(beam_data[15:0], cfg_shift)};
        for (k = 2; k <= DELAY; k = k + 1)
            stage_data[k] <= stage_data[k-1];
    end

    wire        exit_valid     = stage_valid[DELAY];
    wire        exit_high      = stage_high[DELAY];
    wire        exit_last      = stage_last[DELAY];
    wire        exit_row_start = stage_row_start[DELAY];
    wire [31:0] exit_data      = stage_data[DELAY];

    // The ring head that the adder takes is chosen a stage early, so that
    // only an AND-OR stands in front of the adders. Repetition 0 takes
    // neither and adds to zero, which never saturates.
    reg use_high;
    reg use_low;

    always @(posedge clk) begin
        use_high <= stage_high[DELAY-1] & ~stage_first[DELAY-1];
        use_low  <= ~stage_high[DELAY-1] & ~stage_first[DELAY-1];
    end

    // read tracking: the low word is read a cycle after read_now and the
    // high word a cycle later, each arriving 4 cycles after its read
    reg       read_q;
    reg [5:1] read_track;

    always @(posedge clk) begin
        if (rst | flush) begin
            read_q     <= 1'b0;
            read_track <= 5'd0;
        end else begin
            read_q     <= read_now;
            read_track <= {read_track[4:1], read_q};
        end
    end

    wire capture_low  = read_track[4];
    wire capture_high = read_track[5];

    // Each word is a ring of eight lanes in the order its beams arrive
    // (0, 4, 1, 5, 2, 6, 3, 7). The head is the lane of the next beam, whose
    // sum goes in at the tail, so no lane select is needed and the word is
    // back in store order after its eighth beam.
    reg [31:0] low_ring  [0:7];
    reg [31:0] high_ring [0:7];

    wire [31:0] lane_value  = (high_ring[0] & {32{use_high}}) | (low_ring[0] & {32{use_low}});
    wire [31:0] lane_result = {add_saturate(lane_value[31:16], exit_data[31:16]),
                               add_saturate(lane_value[15:0], exit_data[15:0])};

    wire turn_low  = exit_valid & ~exit_high;
    wire turn_high = exit_valid & exit_high;

    wire [255:0] low_word;
    wire [255:0] high_word;

    // ring clocks
    wire clk_low_ring;
    wire clk_high_ring;

    clock_gate u_gate_low_ring (
        .clk         (clk),
        .enable      (capture_low | turn_low),
        .test_enable (scan_en),
        .gated_clk   (clk_low_ring)
    );

    clock_gate u_gate_high_ring (
        .clk         (clk),
        .enable      (capture_high | turn_high),
        .test_enable (scan_en),
        .gated_clk   (clk_high_ring)
    );

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : ring
            localparam LANE = position / 2 + 4 * (position % 2);
            localparam NEXT = (position + 1) % 8;

            wire [31:0] low_next  = (position == 7) ? lane_result : low_ring[NEXT];
            wire [31:0] high_next = (position == 7) ? lane_result : high_ring[NEXT];

            always @(posedge clk_low_ring) begin
                if (capture_low)
                    low_ring[position] <= store_read_data[32 * LANE + 31 -: 32];
                else
                    low_ring[position] <= low_next;
            end

            always @(posedge clk_high_ring) begin
                if (capture_high)
                    high_ring[position] <= store_read_data[32 * LANE + 31 -: 32];
                else
                    high_ring[position] <= high_next;
            end

            assign low_word[32 * LANE + 31 -: 32]  = low_ring[position];
            assign high_word[32 * LANE + 31 -: 32] = high_ring[position];
        end
    endgenerate

    // write address and final flag of the row at the end of the delay line
    reg [9:0] exit_row;
    reg       exit_final;

    wire clk_exit;

    clock_gate u_gate_exit (
        .clk         (clk),
        .enable      (exit_valid & exit_row_start),
        .test_enable (scan_en),
        .gated_clk   (clk_exit)
    );

    always @(posedge clk_exit) begin
        exit_row   <= entry_row;
        exit_final <= entry_final;
    end

    // Store port. Reads go first, and a write that meets one waits, the low
    // word ahead of the high word. The next row's two reads can land in the
    // cycles in which this row's words become ready, but a write waits at
    // most three cycles, so each word is out before the next row's word of
    // the same half comes back into its ring 4 cycles after the read. That
    // is why the rings can drive the write data directly.
    reg        store_read_q;
    reg        write_q;
    reg        write_high_q;
    reg [1:0]  write_wait;
    reg        write_final_q;
    reg [10:0] address_q;
    reg        done_q;

    wire read_request       = read_now | read_q;
    wire write_low_request  = (turn_low & exit_last) | write_wait[0];
    wire write_high_request = (turn_high & exit_last) | write_wait[1];
    wire write_low          = write_low_request & ~read_request;
    wire write_high         = write_high_request & ~read_request & ~write_low_request;

    always @(posedge clk) begin
        if (rst | flush) begin
            store_read_q  <= 1'b0;
            write_q       <= 1'b0;
            write_high_q  <= 1'b0;
            write_wait    <= 2'd0;
            write_final_q <= 1'b0;
            address_q     <= 11'd0;
            done_q        <= 1'b0;
        end else begin
            store_read_q  <= read_request;
            write_q       <= write_low | write_high;
            write_high_q  <= write_high;
            write_wait    <= {write_high_request & ~write_high, write_low_request & ~write_low};
            write_final_q <= write_high & exit_final;
            done_q        <= write_q & write_final_q;
            if (read_now)
                address_q <= {beam_tone, beam_row, 1'b0};
            else if (read_q)
                address_q <= {address_q[10:1], 1'b1};
            else if (write_low | write_high)
                address_q <= {exit_row, write_high};
            else
                address_q <= 11'd0;
        end
    end

    // the write data is zero outside a write
    wire write_low_data  = write_q & ~write_high_q;
    wire write_high_data = write_q & write_high_q;

    assign store_read       = store_read_q;
    assign store_write      = write_q;
    assign store_address    = address_q;
    assign store_write_data = (low_word & {256{write_low_data}}) | (high_word & {256{write_high_data}});
    assign acc_done         = done_q;

endmodule
