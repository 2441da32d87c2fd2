// Report path. A new detection takes the holding register and pushes the word
// held before it into a 16-word FIFO, or drops that word when the FIFO is
// full. The end of an occasion marks the held word as last, and it then waits
// for room, so a word marked last is never dropped. The FIFO's head is an output
// register that drives the stream, and the other 15 words sit in a ring.
module prach_report (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        report_valid,
    input  wire [63:0] report_data,
    input  wire        occasion_end,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire        ev_report_dropped
);

    // holding register
    reg        hold_valid;
    reg        hold_last;
    reg [63:0] hold_data;

    // output register and ring
    reg          out_valid;
    reg          out_last;
    reg  [63:0]  out_data;
    wire [974:0] ring;
    reg  [3:0]   ring_read;
    reg  [3:0]   ring_write;
    reg  [3:0]   ring_count;

    // Full means 16 words at the start of the cycle. A word that leaves in
    // the same cycle does not make room, which keeps the ready input off the
    // push logic.
    wire full = out_valid & (ring_count == 4'd15);
    wire push = hold_valid & (report_valid | hold_last) & ~full;
    wire pop = out_valid & m_axis_tready;
    wire out_free = ~out_valid | pop;
    wire ring_empty = ring_count == 4'd0;
    wire refill = out_free & ~ring_empty;
    wire bypass = out_free & ring_empty & push;
    wire ring_push = push & ~bypass;

    // The word for the output register is chosen without the ready input,
    // which then only enables the load.
    wire out_load = out_free & (~ring_empty | push);

    // A new detection that meets a last word still waiting for room is the
    // one dropped, because a word marked last is always kept.
    wire drop_new = report_valid & hold_valid & full & hold_last;

    reg [64:0] ring_head;
    integer    index;

    always @(*) begin
        ring_head = 65'd0;
        for (index = 0; index < 15; index = index + 1)
            if (ring_read == index[3:0])
                ring_head = ring[65 * index +: 65];
    end

    wire [64:0] out_next = ring_empty ? {hold_last, hold_data} : ring_head;

    wire [3:0] ring_read_next = ring_read == 4'd14 ? 4'd0 : ring_read + 4'd1;
    wire [3:0] ring_write_next = ring_write == 4'd14 ? 4'd0 : ring_write + 4'd1;

    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            hold_last <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            ring_read <= 4'd0;
            ring_write <= 4'd0;
            ring_count <= 4'd0;
        end else begin
            // holding register
            if (report_valid & ~drop_new) begin
                hold_valid <= 1'b1;
                hold_last <= occasion_end;
            end else if (push) begin
                hold_valid <= 1'b0;
                hold_last <= 1'b0;
            end else if (occasion_end) begin
                hold_last <= hold_valid;
            end

            // output register
            if (out_load) begin
                out_valid <= 1'b1;
                out_last <= out_next[64];
            end else if (pop) begin
                out_valid <= 1'b0;
                out_last <= 1'b0;
            end

            // ring pointers
            if (refill)
                ring_read <= ring_read_next;
            if (ring_push)
                ring_write <= ring_write_next;
            if (ring_push & ~refill)
                ring_count <= ring_count + 4'd1;
            else if (refill & ~ring_push)
                ring_count <= ring_count - 4'd1;
        end
    end

    // The output word's gate takes m_axis_tready through pop, late in the
    // cycle. It reaches the enable through three cells, so the gate still
    // meets setup with room for its insertion delay.
    wire clk_out;

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (out_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    always @(posedge clk_out) begin
        if (rst)
            out_data <= 64'd0;
        else
            out_data <= out_next[63:0];
    end

    // holding word
    wire clk_hold;

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (report_valid & ~drop_new),
        .test_enable (scan_en),
        .gated_clk   (clk_hold)
    );

    always @(posedge clk_hold) begin
        hold_data <= report_data;
    end

    // A pushed word is written into the ring even when it goes straight to
    // the output register. The ring is empty then, so the slot is free and
    // the ready input stays off the ring's write enables.
    genvar k;
    generate
        for (k = 0; k < 15; k = k + 1) begin : slot
            reg [64:0] word;
            wire       clk_slot;

            clock_gate u_gate_slot (
                .clk         (clk),
                .enable      (push & (ring_write == k)),
                .test_enable (scan_en),
                .gated_clk   (clk_slot)
            );

            always @(posedge clk_slot) begin
                word <= {hold_last, hold_data};
            end

            assign ring[65 * k + 64 -: 65] = word;
        end
    endgenerate

    // Drop pulse, from a detection, a held word and a full FIFO one cycle
    // earlier. The detection goes into a register without reset, so that it
    // shares no reset gate with the event registers that also take
    // report_valid and are placed at the far end of the block.
    reg report_seen;
    reg drop_armed;

    always @(posedge clk) begin
        report_seen <= report_valid;
    end

    always @(posedge clk) begin
        if (rst)
            drop_armed <= 1'b0;
        else
            drop_armed <= hold_valid & full;
    end

    assign m_axis_tdata = out_data;
    assign m_axis_tvalid = out_valid;
    assign m_axis_tlast = out_last;
    assign ev_report_dropped = report_seen & drop_armed;

endmodule
