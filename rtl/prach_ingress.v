// AXI4-Stream slave that frames the beats into tones and repetitions. A tone
// is written beat by beat into the fill buffer and, once complete, copied
// into the hold buffer that the spatial unit reads until it releases it.
// The port is registered on both sides, so s_axis_tready is decided a cycle
// ahead and counts the beats that may still be on their way.
module prach_ingress (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [63:0]   s_axis_tdata,
    input  wire          s_axis_tvalid,
    output wire          s_axis_tready,
    input  wire          s_axis_tlast,
    input  wire          accept_beats,
    input  wire          flush,
    input  wire [3:0]    cfg_repetitions,
    output wire          tone_valid,
    output wire [1023:0] tone_data,
    output wire [7:0]    tone_index,
    output wire [3:0]    tone_repetition,
    input  wire          tone_release,
    output wire          first_beat,
    output wire [3:0]    repetition,
    output wire          ev_beat_dropped,
    output wire          ev_tlast_error
);

    // port registers
    reg [63:0] port_data;
    reg        port_last;
    reg        port_valid;
    reg        port_ready;
    reg        port_accept;
    reg        ready;

    always @(posedge clk) begin
        port_data <= s_axis_tdata;
        port_last <= s_axis_tlast;
    end

    always @(posedge clk) begin
        if (rst) begin
            port_valid  <= 1'b0;
            port_ready  <= 1'b0;
            port_accept <= 1'b0;
        end else begin
            port_valid  <= s_axis_tvalid;
            port_ready  <= ready;
            port_accept <= accept_beats;
        end
    end

    // the ready flop is cleared one edge after rst rises, so rst masks it
    assign s_axis_tready = ready & ~rst;

    // framing state
    reg [4:0] fill_count;
    reg [7:0] tone_count;
    reg [3:0] repetition_count;
    reg       done;
    reg       started;
    reg       hold_full;

    wire fill_full       = fill_count[4];
    wire beat            = port_valid & port_ready;
    wire wanted          = port_accept & ~done & ~fill_full;
    wire write_beat      = beat & wanted & ~flush;
    wire tone_complete   = write_beat & (fill_count[3:0] == 4'd15);
    wire last_tone       = (tone_count == 8'd138);
    wire last_repetition = (repetition_count == cfg_repetitions - 4'd1);
    wire last_beat       = last_tone & (fill_count[3:0] == 4'd15);
    wire copy            = fill_full & (~hold_full | tone_release);

    always @(posedge clk) begin
        if (rst | flush) begin
            fill_count <= 5'd0;
            started    <= 1'b0;
            hold_full  <= 1'b0;
        end else begin
            if (copy)
                fill_count <= 5'd0;
            else if (write_beat)
                fill_count <= fill_count + 5'd1;

            if (write_beat)
                started <= 1'b1;

            if (copy)
                hold_full <= 1'b1;
            else if (tone_release)
                hold_full <= 1'b0;
        end
    end

    // tone and repetition counters
    wire clk_tone;

    clock_gate u_gate_tone (
        .clk         (clk),
        .enable      (tone_complete | rst | flush),
        .test_enable (scan_en),
        .gated_clk   (clk_tone)
    );

    always @(posedge clk_tone) begin
        if (rst | flush) begin
            tone_count       <= 8'd0;
            repetition_count <= 4'd0;
            done             <= 1'b0;
        end else if (last_tone) begin
            tone_count <= 8'd0;
            if (last_repetition)
                done <= 1'b1;
            else
                repetition_count <= repetition_count + 4'd1;
        end else begin
            tone_count <= tone_count + 8'd1;
        end
    end

    // s_axis_tready for the next cycle: 1 when beats are dropped, else when
    // the fill buffer has room for the beat at the port register, a beat
    // in this cycle and one more
    wire [4:0] room    = 5'd16 - fill_count;
    wire [4:0] pending = {4'd0, beat} + {4'd0, ready} + 5'd1;
    wire       accept  = accept_beats & ~done & ~flush;

    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else
            ready <= ~accept | (room >= pending);
    end

    // fill buffer, written one beat at a time, and hold buffer
    wire [1023:0] fill_data;
    reg  [7:0]    fill_tone;
    reg  [3:0]    fill_repetition;
    reg  [1023:0] hold_data;
    reg  [7:0]    hold_tone;
    reg  [3:0]    hold_repetition;

    // fill slots, one gate per beat position
    wire [15:0] clk_slot;

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : slot
            reg [63:0] data;

            clock_gate u_gate_slot (
                .clk         (clk),
                .enable      (write_beat & (fill_count[3:0] == j)),
                .test_enable (scan_en),
                .gated_clk   (clk_slot[j])
            );

            always @(posedge clk_slot[j]) begin
                data <= port_data;
            end

            assign fill_data[64 * j + 63 -: 64] = data;
        end
    endgenerate

    // The last slot's enable is tone_complete, so the tone number shares
    // its gate.
    always @(posedge clk_slot[15]) begin
        fill_tone       <= tone_count;
        fill_repetition <= repetition_count;
    end

    // hold buffer
    wire clk_copy;

    clock_gate u_gate_copy (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (clk_copy)
    );

    always @(posedge clk_copy) begin
        hold_data       <= fill_data;
        hold_tone       <= fill_tone;
        hold_repetition <= fill_repetition;
    end

    assign tone_valid      = hold_full;
    assign tone_data       = hold_data;
    assign tone_index      = hold_tone;
    assign tone_repetition = hold_repetition;

    // events
    reg first_beat_q;
    reg dropped_q;
    reg tlast_error_q;

    always @(posedge clk) begin
        if (rst) begin
            first_beat_q  <= 1'b0;
            dropped_q     <= 1'b0;
            tlast_error_q <= 1'b0;
        end else begin
            first_beat_q  <= write_beat & ~started;
            dropped_q     <= beat & ~wanted;
            tlast_error_q <= beat & wanted & (port_last != last_beat);
        end
    end

    // A first beat that meets the flush of a new occasion belonged to the
    // abandoned one, so it must not move the new occasion out of ARMED.
    assign first_beat      = first_beat_q & ~flush;

    // The counters clear on the edge that ends the flush, while the state is
    // already ARMED, so the new occasion's repetition 0 is shown during it.
    assign repetition      = flush ? 4'd0 : repetition_count;
    assign ev_beat_dropped = dropped_q;
    assign ev_tlast_error  = tlast_error_q;

endmodule
