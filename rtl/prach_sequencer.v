// Occasion state machine on the free compute clock. A registered
// occasion_start snapshots the committed configuration and arms an occasion,
// the first beat starts accumulation, acc_done starts the drain and
// occasion_end returns to idle. The gated units' enables are flip-flops of
// their own, loaded with the state, so that a clock gate sees a clean level
// for the whole cycle in which its unit must get an edge.
module prach_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         occasion_start,
    input  wire [3:0]   committed_repetitions,
    input  wire [2:0]   committed_shift,
    input  wire [2:0]   committed_roots,
    input  wire [4:0]   committed_windows,
    input  wire [8:0]   committed_window_length,
    input  wire [31:0]  committed_threshold,
    input  wire [127:0] committed_window_start,
    output wire [3:0]   cfg_repetitions,
    output wire [2:0]   cfg_shift,
    output wire [2:0]   cfg_roots,
    output wire [4:0]   cfg_windows,
    output wire [8:0]   cfg_window_length,
    output wire [31:0]  cfg_threshold,
    output wire [127:0] cfg_window_start,
    input  wire         first_beat,
    input  wire         acc_done,
    input  wire         occasion_end,
    output wire [1:0]   state,
    output wire         accept_beats,
    output wire         flush,
    output wire         drain_start,
    output wire         front_active,
    output wire         back_active,
    output wire         ev_start_ignored,
    output wire         ev_abandoned
);

    localparam IDLE       = 2'd0;
    localparam ARMED      = 2'd1;
    localparam ACCUMULATE = 2'd2;
    localparam DRAIN      = 2'd3;

    // occasion_start comes late in the cycle, so it goes straight into a flop
    reg start_seen;

    always @(posedge clk) begin
        if (rst)
            start_seen <= 1'b0;
        else
            start_seen <= occasion_start;
    end

    // next state
    reg  [1:0] state_q;
    reg  [1:0] state_next;
    wire       new_occasion;
    wire       abandon;
    wire       ignore_start;
    wire       begin_drain;

    assign new_occasion = start_seen & (state_q != DRAIN);
    assign abandon      = start_seen & ((state_q == ARMED) | (state_q == ACCUMULATE));
    assign ignore_start = start_seen & (state_q == DRAIN);
    assign begin_drain  = ~start_seen & (state_q == ACCUMULATE) & acc_done;

    always @(*) begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (start_seen)
                    state_next = ARMED;
            end
            ARMED: begin
                if (start_seen)
                    state_next = ARMED;
                else if (first_beat)
                    state_next = ACCUMULATE;
            end
            ACCUMULATE: begin
                if (start_seen)
                    state_next = ARMED;
                else if (acc_done)
                    state_next = DRAIN;
            end
            default: begin
                if (occasion_end)
                    state_next = IDLE;
            end
        endcase
    end

    // state, enables and pulses
    reg front_active_q;
    reg back_active_q;
    reg flush_q;
    reg drain_start_q;
    reg start_ignored_q;
    reg abandoned_q;

    always @(posedge clk) begin
        if (rst) begin
            state_q         <= IDLE;
            front_active_q  <= 1'b0;
            back_active_q   <= 1'b0;
            flush_q         <= 1'b0;
            drain_start_q   <= 1'b0;
            start_ignored_q <= 1'b0;
            abandoned_q     <= 1'b0;
        end else begin
            state_q         <= state_next;
            front_active_q  <= (state_next == ARMED) | (state_next == ACCUMULATE);
            back_active_q   <= (state_next == DRAIN);
            flush_q         <= new_occasion;
            drain_start_q   <= begin_drain;
            start_ignored_q <= ignore_start;
            abandoned_q     <= abandon;
        end
    end

    // configuration snapshot
    reg [3:0]   repetitions_q;
    reg [2:0]   shift_q;
    reg [2:0]   roots_q;
    reg [4:0]   windows_q;
    reg [8:0]   window_length_q;
    reg [31:0]  threshold_q;
    reg [127:0] window_start_q;

    wire clk_snapshot;

    clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (new_occasion | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_snapshot)
    );

    always @(posedge clk_snapshot) begin
        if (rst) begin
            repetitions_q   <= 4'd1;
            shift_q         <= 3'd1;
            roots_q         <= 3'd1;
            windows_q       <= 5'd1;
            window_length_q <= 9'd256;
            threshold_q     <= 32'hFFFFFFFF;
            window_start_q  <= 128'd0;
        end else begin
            repetitions_q   <= committed_repetitions;
            shift_q         <= committed_shift;
            roots_q         <= committed_roots;
            windows_q       <= committed_windows;
            window_length_q <= committed_window_length;
            threshold_q     <= committed_threshold;
            window_start_q  <= committed_window_start;
        end
    end

    assign state             = state_q;
    assign accept_beats      = front_active_q;
    assign flush             = flush_q;
    assign drain_start       = drain_start_q;
    assign front_active      = front_active_q;
    assign back_active       = back_active_q;
    assign ev_start_ignored  = start_ignored_q;
    assign ev_abandoned      = abandoned_q;
    assign cfg_repetitions   = repetitions_q;
    assign cfg_shift         = shift_q;
    assign cfg_roots         = roots_q;
    assign cfg_windows       = windows_q;
    assign cfg_window_length = window_length_q;
    assign cfg_threshold     = threshold_q;
    assign cfg_window_start  = window_start_q;

endmodule
