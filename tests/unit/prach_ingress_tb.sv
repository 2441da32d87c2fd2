// Ingress framing, drops, tlast errors, flushes and resets against a
// beat-level reference, with a consumer that releases tones after random waits
`timescale 1ns / 1ps

module prach_ingress_tb;

    localparam TONES = 139;
    localparam BEATS = 16 * TONES;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic          rst;
    logic [63:0]   s_axis_tdata;
    logic          s_axis_tvalid;
    logic          s_axis_tlast;
    wire           s_axis_tready;
    logic          accept_beats;
    logic          flush;
    logic [3:0]    cfg_repetitions;
    wire           tone_valid;
    wire [1023:0]  tone_data;
    wire [7:0]     tone_index;
    wire [3:0]     tone_repetition;
    logic          tone_release;
    wire           first_beat;
    wire [3:0]     repetition;
    wire           ev_beat_dropped;
    wire           ev_tlast_error;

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

    int cycle  = 0;
    int passed = 0;
    int failed = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // watchdog
    initial begin
        repeat (400000) @(posedge clk);
        $display("FAIL: no end after %0d cycles", cycle);
        $fatal(1, "prach_ingress_tb timed out");
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endtask

    // reference: a beat belongs to the occasion in force in the cycle of its
    // transfer, and a flush in the next cycle abandons it, although its
    // s_axis_tlast is still checked
    typedef struct {
        logic [1023:0] data;
        int            tone;
        int            repetition;
    } tone_t;

    tone_t         expected_tones [$];
    logic [1023:0] building;
    int            ref_beat;
    int            ref_tone;
    int            ref_repetition;
    bit            ref_done;
    bit            ref_started;
    int            expected_drops;
    int            expected_tlast_errors;
    int            expected_first_beats;
    int            drops;
    int            tlast_errors;
    int            first_beats;
    bit            pending;
    logic [63:0]   pending_data;
    bit            pending_last;
    bit            pending_accept;

    task automatic reference_clear();
        expected_tones.delete();
        ref_beat       = 0;
        ref_tone       = 0;
        ref_repetition = 0;
        ref_done       = 1'b0;
        ref_started    = 1'b0;
    endtask

    task automatic reference_tlast(input bit last);
        if (last != ((ref_tone == TONES - 1) && (ref_beat == 15)))
            expected_tlast_errors++;
    endtask

    task automatic reference_beat(input logic [63:0] data, input bit last);
        tone_t tone;
        reference_tlast(last);
        if (!ref_started)
            expected_first_beats++;
        ref_started = 1'b1;
        building[64 * ref_beat +: 64] = data;
        ref_beat++;
        if (ref_beat == 16) begin
            tone.data       = building;
            tone.tone       = ref_tone;
            tone.repetition = ref_repetition;
            expected_tones.push_back(tone);
            ref_beat = 0;
            if (ref_tone == TONES - 1) begin
                ref_tone = 0;
                if (ref_repetition == int'(cfg_repetitions) - 1)
                    ref_done = 1'b1;
                else
                    ref_repetition++;
            end else begin
                ref_tone++;
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            reference_clear();
            pending = 1'b0;
        end else begin
            if (pending) begin
                if (!pending_accept || ref_done)
                    expected_drops++;
                else if (flush)
                    reference_tlast(pending_last);
                else
                    reference_beat(pending_data, pending_last);
            end
            if (flush)
                reference_clear();
            pending        = s_axis_tvalid && s_axis_tready;
            pending_data   = s_axis_tdata;
            pending_last   = s_axis_tlast;
            pending_accept = accept_beats;
        end
    end

    // no control output is unknown once reset has been applied
    always @(posedge clk) begin
        if (cycle >= 2 && !rst)
            check(!$isunknown({s_axis_tready, tone_valid, first_beat, repetition, ev_beat_dropped,
                               ev_tlast_error}),
                  "control output unknown");
    end

    // events and port rules
    int accept_low;

    // a pulse seen while reset is high still counts: it is the event of a
    // beat taken before the reset
    always @(posedge clk) begin
        if (cycle >= 2) begin
            drops        <= drops + ev_beat_dropped;
            tlast_errors <= tlast_errors + ev_tlast_error;
            first_beats  <= first_beats + first_beat;
        end
        if (rst) begin
            check(!s_axis_tready, "s_axis_tready high in reset");
            accept_low <= 0;
        end else begin
            accept_low <= accept_beats ? 0 : accept_low + 1;
            if (accept_low >= 2)
                check(s_axis_tready, "s_axis_tready low while beats are dropped");
        end
    end

    // consumer: takes the offered tone, holds it a random time, checks it
    // against the reference and releases it
    bit            holding;
    int            hold_wait;
    int            max_wait = 40;
    logic [1023:0] held_data;
    int            tones_checked;

    always @(posedge clk) begin
        if (rst || flush) begin
            holding      <= 1'b0;
            tone_release <= 1'b0;
        end else if (tone_release) begin
            tone_release <= 1'b0;
        end else if (holding) begin
            check(tone_valid && tone_data == held_data, "tone changed before its release");
            if (hold_wait == 0) begin
                if (expected_tones.size() == 0) begin
                    check(1'b0, "tone offered that the reference does not have");
                end else begin
                    check(tone_data == expected_tones[0].data,
                          $sformatf("tone %0d data", expected_tones[0].tone));
                    check(int'(tone_index) == expected_tones[0].tone,
                          $sformatf("tone index %0d, expected %0d", tone_index, expected_tones[0].tone));
                    check(int'(tone_repetition) == expected_tones[0].repetition,
                          $sformatf("tone repetition %0d, expected %0d", tone_repetition,
                                    expected_tones[0].repetition));
                    void'(expected_tones.pop_front());
                end
                tones_checked++;
                tone_release <= 1'b1;
                holding      <= 1'b0;
            end else begin
                hold_wait <= hold_wait - 1;
            end
        end else if (tone_valid) begin
            holding   <= 1'b1;
            held_data <= tone_data;
            hold_wait <= $urandom % (max_wait + 1);
        end
    end

    // driver; tlast follows the beat count of the occasion, with chosen
    // beats flipped
    int flip [$];
    int stream_beat;

    task automatic send(input int count, input int gap_percent);
        int sent;
        sent = 0;
        while (sent < count) begin
            @(negedge clk);
            if (($urandom % 100) < gap_percent) begin
                s_axis_tvalid = 1'b0;
            end else begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata  = {$urandom, $urandom};
                s_axis_tlast  = (stream_beat % BEATS) == BEATS - 1;
                foreach (flip[i])
                    if (flip[i] == stream_beat)
                        s_axis_tlast = !s_axis_tlast;
            end
            if (s_axis_tvalid && s_axis_tready) begin
                sent++;
                stream_beat++;
            end
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
    endtask

    task automatic start_occasion(input int repetitions);
        @(negedge clk);
        cfg_repetitions = 4'(repetitions);
        flush           = 1'b1;
        accept_beats    = 1'b1;
        stream_beat     = 0;
        @(negedge clk);
        flush = 1'b0;
    endtask

    // Beats back to back from stream_beat on, with an occasion_start at the
    // sequencer's timing: the pulse in the cycle c that takes beat
    // start_beat, then flush and accept_beats in cycle c + 2. The beats of c
    // and c + 1 are the last ones sent. Beats from tlast_from on carry
    // s_axis_tlast, earlier ones only on beat 2,223 unless it is missing_beat.
    task automatic start_in_stream(input int start_beat, input int tlast_from, input int missing_beat,
                                   input int repetitions);
        bit start_cycle;
        start_cycle = 1'b0;
        while (!start_cycle) begin
            @(negedge clk);
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = {$urandom, $urandom};
            s_axis_tlast  = stream_beat >= tlast_from
                            || ((stream_beat % BEATS) == BEATS - 1 && stream_beat != missing_beat);
            if (s_axis_tready) begin
                start_cycle = (stream_beat == start_beat);
                stream_beat++;
            end
        end

        @(negedge clk);
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tlast = stream_beat >= tlast_from
                       || ((stream_beat % BEATS) == BEATS - 1 && stream_beat != missing_beat);
        check(s_axis_tready, "no beat taken in the cycle after occasion_start");
        stream_beat++;

        @(negedge clk);
        s_axis_tvalid   = 1'b0;
        s_axis_tlast    = 1'b0;
        flush           = 1'b1;
        accept_beats    = 1'b1;
        cfg_repetitions = 4'(repetitions);
        stream_beat     = 0;
        @(negedge clk);
        flush = 1'b0;
    endtask

    // event counts of one case, against the numbers worked out for it
    int drops_before;
    int tlast_errors_before;

    task automatic mark_counts();
        drops_before        = drops;
        tlast_errors_before = tlast_errors;
    endtask

    task automatic check_case(input string name, input int new_drops, input int new_tlast_errors);
        check(drops - drops_before == new_drops,
              $sformatf("%s: %0d beats dropped, expected %0d", name, drops - drops_before, new_drops));
        check(tlast_errors - tlast_errors_before == new_tlast_errors,
              $sformatf("%s: %0d tlast errors, expected %0d", name, tlast_errors - tlast_errors_before,
                        new_tlast_errors));
        check_counts(name);
    endtask

    task automatic settle();
        repeat (60 * (max_wait + 20)) @(negedge clk);
    endtask

    task automatic check_counts(input string phase);
        check(drops == expected_drops, $sformatf("%s: %0d drops, expected %0d", phase, drops, expected_drops));
        check(tlast_errors == expected_tlast_errors,
              $sformatf("%s: %0d tlast errors, expected %0d", phase, tlast_errors, expected_tlast_errors));
        check(first_beats == expected_first_beats,
              $sformatf("%s: %0d first beats, expected %0d", phase, first_beats, expected_first_beats));
        check(expected_tones.size() == 0, $sformatf("%s: %0d tones never offered", phase, expected_tones.size()));
    endtask

    initial begin
        rst                   = 1'b1;
        s_axis_tvalid         = 1'b0;
        s_axis_tdata          = 64'd0;
        s_axis_tlast          = 1'b0;
        accept_beats          = 1'b0;
        flush                 = 1'b0;
        cfg_repetitions       = 4'd1;
        expected_drops        = 0;
        expected_tlast_errors = 0;
        expected_first_beats  = 0;
        drops                 = 0;
        tlast_errors          = 0;
        first_beats           = 0;
        tones_checked         = 0;
        stream_beat           = 0;
        repeat (5) @(negedge clk);

        // beats offered from the first cycle after reset, no occasion: dropped
        rst = 1'b0;
        send(50, 30);
        settle();
        check_counts("idle");
        check(expected_drops == 50, "idle beats all counted");

        // two repetitions with tlast early on beats 100 and 3000 and missing
        // on the last beat of repetition 0
        start_occasion(2);
        flip.push_back(100);
        flip.push_back(BEATS - 1);
        flip.push_back(3000);
        send(2 * BEATS, 20);
        flip.delete();
        check(repetition == 1, $sformatf("repetition %0d after two", repetition));

        // beats after the last repetition are dropped
        send(30, 0);
        settle();
        check_counts("two repetitions");
        check(expected_tlast_errors == 3, "three tlast errors expected");
        check(tones_checked == 2 * TONES, $sformatf("%0d tones checked", tones_checked));

        // an occasion abandoned in mid-tone while beats keep coming
        start_occasion(1);
        fork
            send(1000 + 7, 0);
        join_none
        repeat (300) @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush       = 1'b0;
        stream_beat = 0;
        wait fork;
        send(BEATS, 10);
        settle();
        check_counts("abandoned occasion");

        // drain: no beats accepted into tones
        @(negedge clk);
        accept_beats = 1'b0;
        send(100, 50);
        settle();
        check_counts("drain");

        // an occasion that starts while beats stream in: the beat of the
        // cycle before the flush is still dropped and counted
        fork
            send(300, 0);
        join_none
        repeat (100) @(negedge clk);
        start_occasion(1);
        wait fork;
        send(BEATS, 0);
        settle();
        check_counts("start in traffic");

        // reset in the middle of a repetition, then a fresh occasion with a
        // slow consumer
        start_occasion(1);
        fork
            send(500, 0);
        join_none
        repeat (200) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        disable fork;
        s_axis_tvalid = 1'b1;
        repeat (3) @(negedge clk);
        rst           = 1'b0;
        s_axis_tvalid = 1'b0;
        max_wait      = 120;
        start_occasion(3);
        send(3 * BEATS, 0);
        settle();
        check_counts("after reset");
        check(repetition == 2, $sformatf("repetition %0d after three", repetition));

        // Abandons whose beats of c and c + 1 both go with the old occasion,
        // with a consumer fast enough to keep the beats back to back. With
        // s_axis_tlast on every beat, beats 0 to 2,225 are taken and all but
        // beat 2,223 count.
        max_wait = 0;
        settle();
        start_occasion(2);
        mark_counts();
        start_in_stream(2224, 0, -1, 2);
        settle();
        check_case("abandon with s_axis_tlast on every beat", 0, 2225);

        // the missing s_axis_tlast of beat 2,223, taken in c + 1
        mark_counts();
        start_in_stream(2222, BEATS, 2223, 2);
        settle();
        check_case("abandon on a beat 2,223 without s_axis_tlast", 0, 1);

        // in IDLE the beats of c and c + 1 are dropped, and their
        // s_axis_tlast is not checked
        @(negedge clk);
        accept_beats = 1'b0;
        settle();
        mark_counts();
        start_in_stream(10, 0, -1, 1);
        settle();
        check_case("start in IDLE", 12, 0);

        // likewise after the last repetition
        mark_counts();
        start_in_stream(BEATS + 5, BEATS, -1, 1);
        settle();
        check_case("start after the last repetition", 7, 0);

        $display("prach_ingress_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "prach_ingress_tb failed");
        $finish;
    end

endmodule
