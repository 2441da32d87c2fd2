// Adds the beams of each repetition into the beam store, one 256-bit word
// of 8 beams at a time. The first beam of a word starts the read of that
// word, and every beam waits in a six-stage delay line until the word is
// back, then is scaled into its lane with a saturating add. The eighth lane
// completes the write word. Repetition 0 writes without reading.
module prach_accumulator (
    input  wire         clk,
    input  wire         rst,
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

    // word entry: the first beam of a word reads it, unless in repetition 0
    wire       word_start   = beam_valid & (beam_index[2:0] == 3'd0);
    wire [2:0] beam_word    = beam_index[5:3];
    wire       first_pass   = (beam_repetition == 4'd0);
    wire       read_now     = word_start & ~first_pass;
    wire       final_word   = (beam_tone == 8'd138) & (beam_word == 3'd7) &
                              (beam_repetition == cfg_repetitions - 4'd1);

    reg [10:0] entry_address;
    reg        entry_final;

    always @(posedge clk) begin
        if (word_start) begin
            entry_address <= {beam_tone, beam_word};
            entry_final   <= final_word;
        end
    end

    // delay line, as long as a store read
    reg [DELAY:1] stage_valid;
    reg [2:0]     stage_lane  [1:DELAY];
    reg [DELAY:1] stage_first;
    reg [31:0]    stage_data  [1:DELAY];

    integer k;

    always @(posedge clk) begin
        if (rst | flush)
            stage_valid <= {DELAY{1'b0}};
        else
            stage_valid <= {stage_valid[DELAY-1:1], beam_valid};
    end

    always @(posedge clk) begin
        stage_lane[1]  <= beam_index[2:0];
        stage_first[1] <= first_pass;
        stage_data[1]  <= {round_shift(beam_data[31:16], cfg_shift), round_shift(beam_data[15:0], cfg_shift)};
        for (k = 2; k <= DELAY; k = k + 1) begin
            stage_lane[k]  <= stage_lane[k-1];
            stage_first[k] <= stage_first[k-1];
            stage_data[k]  <= stage_data[k-1];
        end
    end

    // read tracking: the word arrives 4 cycles after store_read
    reg       read_q;
    reg [4:1] read_track;

    always @(posedge clk) begin
        if (rst | flush) begin
            read_q     <= 1'b0;
            read_track <= 4'd0;
        end else begin
            read_q     <= read_now;
            read_track <= {read_track[3:1], read_q};
        end
    end

    wire capture = read_track[4];

    // lanes at the end of the delay line
    wire        exit_valid = stage_valid[DELAY];
    wire [2:0]  exit_lane  = stage_lane[DELAY];
    wire        exit_first = stage_first[DELAY];
    wire [31:0] exit_data  = stage_data[DELAY];

    reg [255:0] word;

    // The lane that leaves the delay line next is picked from the word a
    // cycle early, so that no lane select stands in front of the adders.
    // A capture or a write of that lane in this cycle goes straight in.
    wire [2:0]  next_lane = stage_lane[DELAY-1];
    wire [31:0] lane_result;
    reg  [31:0] word_lane;

    always @(posedge clk) begin
        if (capture)
            word_lane <= store_read_data[32 * next_lane +: 32];
        else if (exit_valid & (exit_lane == next_lane))
            word_lane <= lane_result;
        else
            word_lane <= word[32 * next_lane +: 32];
    end

    assign lane_result[15:0]  = exit_first ? exit_data[15:0] : add_saturate(word_lane[15:0], exit_data[15:0]);
    assign lane_result[31:16] = exit_first ? exit_data[31:16] : add_saturate(word_lane[31:16], exit_data[31:16]);

    // the next word's read may land in the cycle that lane 7 leaves, so
    // the capture wins and lane 7 goes straight into the write word
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            always @(posedge clk) begin
                if (capture)
                    word[32 * lane + 31 -: 32] <= store_read_data[32 * lane + 31 -: 32];
                else if (exit_valid & (exit_lane == lane))
                    word[32 * lane + 31 -: 32] <= lane_result;
            end
        end
    endgenerate

    // word complete: the word address and its final flag follow lane 0 out
    wire word_done = exit_valid & (exit_lane == 3'd7);

    reg [10:0] exit_address;
    reg        exit_final;

    always @(posedge clk) begin
        if (exit_valid & (exit_lane == 3'd0)) begin
            exit_address <= entry_address;
            exit_final   <= entry_final;
        end
    end

    // write word and port; a write that meets a read waits one cycle,
    // reads come at most once in 8 cycles. The waiting write and the read
    // that passes it are always for different words.
    reg [255:0] write_data_q;
    reg         write_q;
    reg         write_wait;
    reg         write_final_q;
    reg [10:0]  address_q;
    reg         done_q;

    wire write_request = word_done | write_wait;
    wire write_now     = write_request & ~read_now;

    always @(posedge clk) begin
        if (rst | flush)
            write_data_q <= 256'd0;
        else if (word_done)
            write_data_q <= {lane_result, word[223:0]};
        else if (write_q)
            write_data_q <= 256'd0;
    end

    always @(posedge clk) begin
        if (rst | flush) begin
            write_q       <= 1'b0;
            write_wait    <= 1'b0;
            write_final_q <= 1'b0;
            address_q     <= 11'd0;
            done_q        <= 1'b0;
        end else begin
            write_q       <= write_now;
            write_wait    <= write_request & read_now;
            write_final_q <= write_now & exit_final;
            done_q        <= write_q & write_final_q;
            if (read_now)
                address_q <= {beam_tone, beam_word};
            else if (write_now)
                address_q <= exit_address;
            else
                address_q <= 11'd0;
        end
    end

    assign store_read       = read_q;
    assign store_write      = write_q;
    assign store_address    = address_q;
    assign store_write_data = write_data_q;
    assign acc_done         = done_q;

endmodule
