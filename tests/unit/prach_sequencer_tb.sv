`timescale 1ps/1ps

// Occasion sequencer against a cycle model, with directed and random inputs
module prach_sequencer_tb;

    localparam IDLE       = 2'd0;
    localparam ARMED      = 2'd1;
    localparam ACCUMULATE = 2'd2;
    localparam DRAIN      = 2'd3;

    int clk_period;
    int cycles;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic occasion_start = 1'b0;
    logic first_beat = 1'b0;
    logic acc_done = 1'b0;
    logic occasion_end = 1'b0;
    logic [183:0] committed = '0;

    wire [3:0]   cfg_repetitions;
    wire [2:0]   cfg_shift;
    wire [2:0]   cfg_roots;
    wire [4:0]   cfg_windows;
    wire [8:0]   cfg_window_length;
    wire [31:0]  cfg_threshold;
    wire [127:0] cfg_window_start;
    wire [1:0]   state;
    wire         accept_beats;
    wire         flush;
    wire         drain_start;
    wire         front_active;
    wire         back_active;
    wire         ev_start_ignored;
    wire         ev_abandoned;

    prach_sequencer u_sequencer (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (1'b0),
        .occasion_start          (occasion_start),
        .committed_repetitions   (committed[183:180]),
        .committed_shift         (committed[179:177]),
        .committed_roots         (committed[176:174]),
        .committed_windows       (committed[173:169]),
        .committed_window_length (committed[168:160]),
        .committed_threshold     (committed[159:128]),
        .committed_window_start  (committed[127:0]),
        .cfg_repetitions         (cfg_repetitions),
        .cfg_shift               (cfg_shift),
        .cfg_roots               (cfg_roots),
        .cfg_windows             (cfg_windows),
        .cfg_window_length       (cfg_window_length),
        .cfg_threshold           (cfg_threshold),
        .cfg_window_start        (cfg_window_start),
        .first_beat              (first_beat),
        .acc_done                (acc_done),
        .occasion_end            (occasion_end),
        .state                   (state),
        .accept_beats            (accept_beats),
        .flush                   (flush),
        .drain_start             (drain_start),
        .front_active            (front_active),
        .back_active             (back_active),
        .ev_start_ignored        (ev_start_ignored),
        .ev_abandoned            (ev_abandoned)
    );

    wire [183:0] cfg = {cfg_repetitions, cfg_shift, cfg_roots, cfg_windows,
                        cfg_window_length, cfg_threshold, cfg_window_start};

    localparam [183:0] DEFAULTS = {4'd1, 3'd1, 3'd1, 5'd1, 9'd256, 32'hFFFFFFFF, 128'd0};

    initial begin
        if (!$value$plusargs("clk_ps=%d", clk_period))
            clk_period = 904;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
    end

    initial begin
        #1;
        #($urandom_range(clk_period - 1, 0));
        forever begin
            clk = 1'b1;
            #(clk_period / 2);
            clk = 1'b0;
            #(clk_period - clk_period / 2);
        end
    end

    // cycle model, advanced at every edge from the values the design sampled
    int errors = 0;
    bit [1:0]   m_state = IDLE;
    bit         m_start = 1'b0;
    bit         m_flush = 1'b0;
    bit         m_drain_start = 1'b0;
    bit         m_ignored = 1'b0;
    bit         m_abandoned = 1'b0;
    bit [183:0] m_cfg = DEFAULTS;
    bit [1:0]   previous_state = IDLE;
    bit [183:0] previous_cfg = DEFAULTS;
    int         count_flush = 0;
    int         count_drain = 0;
    int         count_ignored = 0;
    int         count_abandoned = 0;
    int         count_occasions = 0;

    always @(posedge clk) begin
        if (rst) begin
            m_state       = IDLE;
            m_start       = 1'b0;
            m_flush       = 1'b0;
            m_drain_start = 1'b0;
            m_ignored     = 1'b0;
            m_abandoned   = 1'b0;
            m_cfg         = DEFAULTS;
        end else begin
            m_flush       = 1'b0;
            m_drain_start = 1'b0;
            m_ignored     = 1'b0;
            m_abandoned   = 1'b0;
            if (m_start && m_state == DRAIN) begin
                m_ignored = 1'b1;
                if (occasion_end)
                    m_state = IDLE;
            end else if (m_start) begin
                m_abandoned = (m_state != IDLE);
                m_flush     = 1'b1;
                m_cfg       = committed;
                m_state     = ARMED;
            end else begin
                case (m_state)
                    ARMED: begin
                        if (first_beat)
                            m_state = ACCUMULATE;
                    end
                    ACCUMULATE: begin
                        if (acc_done) begin
                            m_state       = DRAIN;
                            m_drain_start = 1'b1;
                        end
                    end
                    DRAIN: begin
                        if (occasion_end)
                            m_state = IDLE;
                    end
                    default: begin
                    end
                endcase
            end
            m_start = occasion_start;
        end
    end

    // compare in the middle of the cycle, against the reset the design saw
    bit rst_seen = 1'b1;

    always @(posedge clk)
        rst_seen <= rst;

    always @(negedge clk) begin
        if (!rst_seen) begin
            if (state !== m_state || flush !== m_flush || drain_start !== m_drain_start
                    || ev_start_ignored !== m_ignored || ev_abandoned !== m_abandoned || cfg !== m_cfg) begin
                $error("t=%0t state %0d/%0d flush %b/%b drain_start %b/%b ignored %b/%b abandoned %b/%b cfg %s",
                       $time, state, m_state, flush, m_flush, drain_start, m_drain_start,
                       ev_start_ignored, m_ignored, ev_abandoned, m_abandoned, (cfg === m_cfg) ? "ok" : "differs");
                errors++;
            end

            // clock-gate rules, independent of the model
            if (front_active !== (state == ARMED || state == ACCUMULATE) || accept_beats !== front_active) begin
                $error("t=%0t front_active %b in state %0d", $time, front_active, state);
                errors++;
            end
            if (back_active !== (state == DRAIN)) begin
                $error("t=%0t back_active %b in state %0d", $time, back_active, state);
                errors++;
            end
            if (drain_start && !(state == DRAIN && previous_state == ACCUMULATE)) begin
                $error("t=%0t drain_start outside the first drain cycle", $time);
                errors++;
            end
            if (state == DRAIN && previous_state != DRAIN && !drain_start) begin
                $error("t=%0t first drain cycle without drain_start", $time);
                errors++;
            end
            if (flush && state != ARMED) begin
                $error("t=%0t flush outside ARMED", $time);
                errors++;
            end
            if (state == ARMED && previous_state != ARMED && !flush) begin
                $error("t=%0t new ARMED state without flush", $time);
                errors++;
            end
            if (cfg !== previous_cfg && !flush) begin
                $error("t=%0t configuration changed without a snapshot", $time);
                errors++;
            end
        end else if (front_active !== 1'b0 || back_active !== 1'b0 || flush !== 1'b0 || state !== IDLE) begin
            $error("t=%0t outputs active in reset: front %b back %b flush %b state %0d", $time, front_active, back_active, flush, state);
            errors++;
        end
        count_flush     += flush;
        count_drain     += drain_start;
        count_ignored   += ev_start_ignored;
        count_abandoned += ev_abandoned;
        previous_state = state;
        previous_cfg   = cfg;
    end

    // stimulus
    function automatic bit [183:0] random_set();
        bit [191:0] bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        return bits[183:0];
    endfunction

    task automatic step();
        @(posedge clk);
        #(clk_period / 2 - clk_period / 8);
    endtask

    task automatic clear_inputs();
        occasion_start = 1'b0;
        first_beat     = 1'b0;
        acc_done       = 1'b0;
        occasion_end   = 1'b0;
    endtask

    task automatic pulse_start();
        committed = random_set();
        occasion_start = 1'b1;
        step();
        occasion_start = 1'b0;
    endtask

    task automatic expect_state(bit [1:0] want, string what);
        if (state !== want) begin
            $error("t=%0t %s: state %0d, expected %0d", $time, what, state, want);
            errors++;
        end
    endtask

    task automatic run_occasion();
        bit [183:0] taken;
        pulse_start();
        taken = ~committed;
        committed = taken;
        step();
        expect_state(ARMED, "after occasion_start");
        if (cfg !== taken) begin
            $error("t=%0t snapshot is not the set of the cycle after occasion_start", $time);
            errors++;
        end
        repeat ($urandom_range(5, 0))
            step();
        first_beat = 1'b1;
        step();
        first_beat = 1'b0;
        repeat ($urandom_range(20, 1))
            step();
        expect_state(ACCUMULATE, "after first beat");
        acc_done = 1'b1;
        step();
        acc_done = 1'b0;
        repeat ($urandom_range(20, 1))
            step();
        expect_state(DRAIN, "after acc_done");
        occasion_end = 1'b1;
        step();
        occasion_end = 1'b0;
        step();
        expect_state(IDLE, "after occasion_end");
        count_occasions++;
    endtask

    initial begin
        int ignored_before;
        int abandoned_before;
        #1;
        clear_inputs();
        repeat (5)
            step();
        rst = 1'b0;
        step();
        if (cfg !== DEFAULTS) begin
            $error("configuration after reset is not the register map's reset set");
            errors++;
        end

        // plain occasions
        repeat (3)
            run_occasion();

        // abandon in ARMED, then in ACCUMULATE
        abandoned_before = count_abandoned;
        pulse_start();
        repeat (3)
            step();
        pulse_start();
        repeat (3)
            step();
        expect_state(ARMED, "restart in ARMED");
        first_beat = 1'b1;
        step();
        first_beat = 1'b0;
        repeat (4)
            step();
        pulse_start();
        repeat (3)
            step();
        expect_state(ARMED, "restart in ACCUMULATE");
        if (count_abandoned != abandoned_before + 2) begin
            $error("ABANDONED pulses %0d, expected 2", count_abandoned - abandoned_before);
            errors++;
        end

        // start during DRAIN is ignored, also when it meets occasion_end
        first_beat = 1'b1;
        step();
        first_beat = 1'b0;
        acc_done = 1'b1;
        step();
        acc_done = 1'b0;
        repeat (3)
            step();
        ignored_before = count_ignored;
        pulse_start();
        repeat (3)
            step();
        expect_state(DRAIN, "start during drain");
        occasion_start = 1'b1;
        step();
        occasion_start = 1'b0;
        occasion_end = 1'b1;
        step();
        occasion_end = 1'b0;
        repeat (3)
            step();
        expect_state(IDLE, "start meeting occasion_end");
        if (count_ignored != ignored_before + 2) begin
            $error("STARTS_IGNORED pulses %0d, expected 2", count_ignored - ignored_before);
            errors++;
        end

        // start meeting acc_done abandons the occasion
        pulse_start();
        step();
        first_beat = 1'b1;
        step();
        first_beat = 1'b0;
        step();
        occasion_start = 1'b1;
        step();
        occasion_start = 1'b0;
        acc_done = 1'b1;
        step();
        acc_done = 1'b0;
        step();
        expect_state(ARMED, "start meeting acc_done");

        // reset in the middle of an occasion
        rst = 1'b1;
        repeat (2)
            step();
        rst = 1'b0;
        step();
        expect_state(IDLE, "after reset");

        // random inputs, with the configuration changing every cycle
        for (int i = 0; i < cycles; i++) begin
            committed      = random_set();
            occasion_start = ($urandom_range(40, 0) == 0);
            first_beat     = ($urandom_range(6, 0) == 0);
            acc_done       = ($urandom_range(10, 0) == 0);
            occasion_end   = ($urandom_range(10, 0) == 0);
            if ($urandom_range(5000, 0) == 0)
                rst = 1'b1;
            else if (rst && $urandom_range(2, 0) == 0)
                rst = 1'b0;
            step();
        end
        clear_inputs();
        rst = 1'b0;
        repeat (4)
            step();

        $display("sequencer: %0d flushes, %0d drain starts, %0d ignored, %0d abandoned, %0d directed occasions",
                 count_flush, count_drain, count_ignored, count_abandoned, count_occasions);
        if (errors == 0 && count_drain > 100 && count_ignored > 10 && count_abandoned > 100)
            $display("PASS prach_sequencer_tb");
        else begin
            $error("FAIL prach_sequencer_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
