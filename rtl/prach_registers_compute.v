// Compute side of the register block, on clk. We take a register-port request
// once both reset flags are clear, carry it out (a root access through the
// root store, a status read, a counter clear or a commit) and answer with held
// read data and the acknowledge. The committed set and the event counters
// live here and reset with the compute domain, while the held read data keeps
// its value through that reset.
module prach_registers_compute (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         port_request,
    input  wire         port_write,
    input  wire [1:0]   port_kind,
    input  wire [3:0]   port_slot,
    input  wire [3:0]   held_repetitions,
    input  wire [2:0]   held_shift,
    input  wire [2:0]   held_roots,
    input  wire [4:0]   held_windows,
    input  wire [8:0]   held_window_length,
    input  wire [31:0]  held_threshold,
    input  wire [127:0] held_window_start,
    output wire         port_acknowledge,
    output wire [31:0]  port_read_data,

    input  wire         bus_flag,
    output wire         bus_flag_ack,
    output wire         compute_flag,
    input  wire         compute_flag_ack,

    output wire [3:0]   committed_repetitions,
    output wire [2:0]   committed_shift,
    output wire [2:0]   committed_roots,
    output wire [4:0]   committed_windows,
    output wire [8:0]   committed_window_length,
    output wire [31:0]  committed_threshold,
    output wire [127:0] committed_window_start,

    output wire         root_request,
    input  wire         root_done,
    input  wire [31:0]  root_read_data,

    input  wire [1:0]   state,
    input  wire [3:0]   repetition,
    input  wire [1:0]   drain_root,
    input  wire         ev_occasion_done,
    input  wire         ev_detection,
    input  wire         ev_report_dropped,
    input  wire         ev_beat_dropped,
    input  wire         ev_tlast_error,
    input  wire         ev_start_ignored,
    input  wire         ev_abandoned
);

    localparam KIND_ROOT   = 2'd0;
    localparam KIND_STATUS = 2'd1;
    localparam KIND_COMMIT = 2'd2;

    localparam STEP_IDLE = 2'd0;
    localparam STEP_ROOT = 2'd1;
    localparam STEP_DONE = 2'd2;

    localparam DRAIN = 2'd3;

    // synchronizers from the bus side
    wire request_sync;
    wire bus_flag_sync;
    wire compute_flag_ack_sync;

    sync_bit #(.STAGES(3)) u_sync_request (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (port_request),
        .q       (request_sync)
    );

    sync_bit #(.STAGES(3)) u_sync_bus_flag (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (bus_flag),
        .q       (bus_flag_sync)
    );

    sync_bit #(.STAGES(3)) u_sync_compute_flag_ack (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (compute_flag_ack),
        .q       (compute_flag_ack_sync)
    );

    // reset flags
    reg       compute_flag_q;
    reg       bus_flag_ack_q;
    reg [1:0] step;
    reg       acknowledge_q;
    reg       root_request_q;

    always @(posedge clk) begin
        if (rst)
            compute_flag_q <= 1'b1;
        else if (compute_flag_ack_sync)
            compute_flag_q <= 1'b0;
    end

    // A bus reset is acknowledged only after an access taken before it has
    // finished and our acknowledge is down, so its first new access cannot
    // meet the old one.
    always @(posedge clk) begin
        if (rst)
            bus_flag_ack_q <= 1'b0;
        else if (bus_flag_sync & (step == STEP_IDLE) & ~acknowledge_q & ~root_request_q)
            bus_flag_ack_q <= 1'b1;
        else if (~bus_flag_sync)
            bus_flag_ack_q <= 1'b0;
    end

    // Requests are taken only once both flag handshakes are complete, so a
    // request raised before either reset is never seen as a new one.
    wire port_open;
    wire accept;
    wire take_root;
    wire take_status;
    wire take_commit;

    assign port_open   = ~compute_flag_q & ~compute_flag_ack_sync & ~bus_flag_sync & ~bus_flag_ack_q;
    assign accept      = port_open & request_sync & (step == STEP_IDLE) & ~acknowledge_q;
    assign take_root   = accept & (port_kind == KIND_ROOT);
    assign take_status = accept & (port_kind == KIND_STATUS);
    assign take_commit = accept & (port_kind == KIND_COMMIT);

    always @(posedge clk) begin
        if (rst) begin
            step           <= STEP_IDLE;
            acknowledge_q  <= 1'b0;
            root_request_q <= 1'b0;
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (take_root) begin
                        step           <= STEP_ROOT;
                        root_request_q <= 1'b1;
                    end else if (accept) begin
                        step          <= STEP_DONE;
                        acknowledge_q <= 1'b1;
                    end
                end
                STEP_ROOT: begin
                    if (root_done) begin
                        step           <= STEP_DONE;
                        root_request_q <= 1'b0;
                        acknowledge_q  <= 1'b1;
                    end
                end
                default: begin
                    if (~request_sync) begin
                        step          <= STEP_IDLE;
                        acknowledge_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // events, registered where they arrive
    reg [7:0] events;

    always @(posedge clk) begin
        if (rst)
            events <= 8'd0;
        else
            events <= {take_root & port_write & (state == DRAIN),
                       ev_abandoned,
                       ev_start_ignored,
                       ev_tlast_error,
                       ev_beat_dropped,
                       ev_report_dropped,
                       ev_detection,
                       ev_occasion_done};
    end

    // counters, in register order from OCCASIONS
    wire [7:0]  clear;
    wire [15:0] count [0:7];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_counter
            assign clear[i] = take_status & port_write & (port_slot == i + 1);

            prach_registers_counter u_counter (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .increment (events[i]),
                .clear     (clear[i]),
                .count     (count[i])
            );
        end
    endgenerate

    // held read data
    reg [31:0] status_value;
    reg [31:0] read_data_q;
    wire       root_answered;
    wire       clk_read_data;

    always @(*) begin
        case (port_slot)
            4'd0:    status_value = {22'd0, drain_root, repetition, 2'd0, state};
            4'd1:    status_value = {16'd0, count[0]};
            4'd2:    status_value = {16'd0, count[1]};
            4'd3:    status_value = {16'd0, count[2]};
            4'd4:    status_value = {16'd0, count[3]};
            4'd5:    status_value = {16'd0, count[4]};
            4'd6:    status_value = {16'd0, count[5]};
            4'd7:    status_value = {16'd0, count[6]};
            default: status_value = {16'd0, count[7]};
        endcase
    end

    assign root_answered = (step == STEP_ROOT) & root_done;

    // No reset term here: the bus side may take the read data after a
    // compute reset has begun.
    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (take_status | root_answered),
        .test_enable (scan_en),
        .gated_clk   (clk_read_data)
    );

    always @(posedge clk_read_data) begin
        if (take_status)
            read_data_q <= status_value;
        else
            read_data_q <= root_read_data;
    end

    // We copy the held set when we take the request, not when the request
    // falls: the set has been stable since before the request rose, and a
    // request that falls because of a bus reset must not look like a commit.
    reg [3:0]   repetitions_q;
    reg [2:0]   shift_q;
    reg [2:0]   roots_q;
    reg [4:0]   windows_q;
    reg [8:0]   window_length_q;
    reg [31:0]  threshold_q;
    reg [127:0] window_start_q;
    wire        clk_committed;

    clock_gate u_gate_committed (
        .clk         (clk),
        .enable      (take_commit | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_committed)
    );

    always @(posedge clk_committed) begin
        if (rst) begin
            repetitions_q   <= 4'd1;
            shift_q         <= 3'd1;
            roots_q         <= 3'd1;
            windows_q       <= 5'd1;
            window_length_q <= 9'd256;
            threshold_q     <= 32'hFFFFFFFF;
            window_start_q  <= 128'd0;
        end else begin
            repetitions_q   <= held_repetitions;
            shift_q         <= held_shift;
            roots_q         <= held_roots;
            windows_q       <= held_windows;
            window_length_q <= held_window_length;
            threshold_q     <= held_threshold;
            window_start_q  <= held_window_start;
        end
    end

    assign port_acknowledge        = acknowledge_q;
    assign port_read_data          = read_data_q;
    assign bus_flag_ack            = bus_flag_ack_q;
    assign compute_flag            = compute_flag_q;
    assign root_request            = root_request_q;
    assign committed_repetitions   = repetitions_q;
    assign committed_shift         = shift_q;
    assign committed_roots         = roots_q;
    assign committed_windows       = windows_q;
    assign committed_window_length = window_length_q;
    assign committed_threshold     = threshold_q;
    assign committed_window_start  = window_start_q;

endmodule
