// Sequencer and ingress together, as the top level connects them
`timescale 1ns / 1ps

module prach_occasion_tb;

    localparam TONES = 139;
    localparam BEATS = 16 * TONES;

    localparam IDLE       = 2'd0;
    localparam ARMED      = 2'd1;
    localparam ACCUMULATE = 2'd2;
    localparam DRAIN      = 2'd3;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic        rst = 1'b1;
    logic        occasion_start = 1'b0;
    logic        acc_done = 1'b0;
    logic        occasion_end = 1'b0;
    logic [63:0] s_axis_tdata = 64'd0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        tone_release = 1'b0;

    wire [3:0]    cfg_repetitions;
    wire [1:0]    state;
    wire          accept_beats;
    wire          flush;
    wire          first_beat;
    wire          s_axis_tready;
    wire          tone_valid;
    wire [1023:0] tone_data;
    wire [7:0]    tone_index;
    wire [3:0]    tone_repetition;
    wire [3:0]    repetition;
    wire          ev_beat_dropped;
    wire          ev_tlast_error;

    prach_sequencer u_sequencer (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (1'b0),
        .occasion_start          (occasion_start),
        .committed_repetitions   (4'd2),
        .committed_shift         (3'd1),
        .committed_roots         (3'd1),
        .committed_windows       (5'd1),
        .committed_window_length (9'd256),
        .committed_threshold     (32'hFFFFFFFF),
        .committed_window_start  (128'd0),
        .cfg_repetitions         (cfg_repetitions),
        .cfg_shift               (),
        .cfg_roots               (),
        .cfg_windows             (),
        .cfg_window_length       (),
        .cfg_threshold           (),
        .cfg_window_start        (),
        .first_beat              (first_beat),
        .acc_done                (acc_done),
        .occasion_end            (occasion_end),
        .state                   (state),
        .accept_beats            (accept_beats),
        .flush                   (flush),
        .drain_start             (),
        .front_active            (),
        .back_active             (),
        .ev_start_ignored        (),
        .ev_abandoned            ()
    );

    prach_ingress u_ingress (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tlast    (s_axis_tlast),
        .accept_beats    (accept_beats),
        .flush           (flush),
        .cfg_repetitions (cfg_repetitions),
        .tone_valid      (tone_valid),
        .tone_data       (tone_data),
        .tone_index      (tone_index),
        .tone_repetition (tone_repetition),
        .tone_release    (tone_release),
        .first_beat      (first_beat),
        .repetition      (repetition),
        .ev_beat_dropped (ev_beat_dropped),
        .ev_tlast_error  (ev_tlast_error)
    );

    // consumer: releases each tone in the cycle after it is offered
    always @(posedge clk)
        tone_release <= tone_valid & ~tone_release & ~rst;

    int cycle = 0;
    int failures = 0;
    int armed_cycles = 0;
    int starts_at_one = 0;
    int run_failures;
    string run_name;

    always @(posedge clk)
        cycle <= cycle + 1;

    // STATE shows ARMED only with repetition 0. A start that acts while the
    // ingress is at repetition 1 is seen as a flush after a cycle at 1.
    logic [3:0] previous_repetition = 4'd0;

    always @(posedge clk) begin
        if (!rst) begin
            if (state == ARMED) begin
                armed_cycles++;
                if (repetition != 4'd0) begin
                    failures++;
                    run_failures++;
                    if (run_failures == 1)
                        $display("FAIL at cycle %0d: %s: state ARMED with repetition %0d", cycle, run_name,
                                 repetition);
                end
            end
            if (flush && previous_repetition == 4'd1)
                starts_at_one++;
        end
        previous_repetition <= repetition;
    end

    // watchdog
    initial begin
        repeat (400000) @(posedge clk);
        $display("FAIL: no end after %0d cycles", cycle);
        $fatal(1, "prach_occasion_tb timed out");
    end

    task automatic reset_all(input string name);
        run_name     = name;
        run_failures = 0;
        @(negedge clk);
        rst            = 1'b1;
        occasion_start = 1'b0;
        acc_done       = 1'b0;
        occasion_end   = 1'b0;
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic pulse_start();
        occasion_start = 1'b1;
        @(negedge clk);
        occasion_start = 1'b0;
    endtask

    // Sends beats back to back with s_axis_tlast on beat 2,223 of each
    // repetition. occasion_start is raised in the cycle that takes beat
    // start_beat, if any.
    task automatic send(input int count, input int start_beat);
        int beat;
        beat = 0;
        while (beat < count) begin
            @(negedge clk);
            s_axis_tvalid  = 1'b1;
            s_axis_tdata   = {$urandom, $urandom};
            s_axis_tlast   = (beat % BEATS) == BEATS - 1;
            occasion_start = s_axis_tready && beat == start_beat;
            if (s_axis_tready)
                beat++;
        end
        @(negedge clk);
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        occasion_start = 1'b0;
    endtask

    int offset;
    int abandons_at_one;

    initial begin
        // An abandon: the new occasion_start is taken with beat 2,224 + offset,
        // so it acts from just before the ingress steps to repetition 1 to
        // several cycles after.
        for (offset = -4; offset <= 4; offset++) begin
            reset_all($sformatf("abandon, start with beat %0d", BEATS + offset));
            pulse_start();
            repeat (3) @(negedge clk);
            send(BEATS + 40, BEATS + offset);
            repeat (5) @(negedge clk);
            if (state != ACCUMULATE) begin
                failures++;
                $display("FAIL at cycle %0d: %s: state %0d after the new occasion's beats", cycle, run_name,
                         state);
            end
        end
        abandons_at_one = starts_at_one;

        // An occasion of two repetitions runs to its end, and a new
        // occasion_start comes around the cycle of occasion_end.
        for (offset = -3; offset <= 4; offset++) begin
            reset_all($sformatf("start %0d cycles after occasion_end", offset));
            pulse_start();
            repeat (3) @(negedge clk);
            send(2 * BEATS, -1);
            repeat (20) @(negedge clk);
            acc_done = 1'b1;
            @(negedge clk);
            acc_done = 1'b0;
            repeat (40) @(negedge clk);
            fork
                begin
                    repeat (3) @(negedge clk);
                    occasion_end = 1'b1;
                    @(negedge clk);
                    occasion_end = 1'b0;
                end
                begin
                    repeat (offset + 3) @(negedge clk);
                    pulse_start();
                end
            join
            send(20, -1);
            repeat (5) @(negedge clk);
        end

        $display("prach_occasion_tb: %0d ARMED cycles checked, %0d starts acted at repetition 1 (%0d abandons), %0d failures",
                 armed_cycles, starts_at_one, abandons_at_one, failures);
        if (abandons_at_one == 0 || starts_at_one == abandons_at_one) begin
            failures++;
            $display("FAIL: no start acted with the ingress at repetition 1 in one of the sweeps");
        end
        if (failures != 0)
            $fatal(1, "prach_occasion_tb failed");
        $finish;
    end

endmodule
