// Ingress and spatial unit against the model's beams, in order and rate
`timescale 1ns / 1ps

module prach_spatial_tb;

    parameter SPATIAL_MACS = 8;

    localparam TONES        = 139;
    localparam BEATS        = 16 * TONES;
    localparam REPETITIONS  = 2;
    localparam BEAM_CYCLES  = 8 / SPATIAL_MACS;
    localparam SPACING      = TONES * 64 * BEAM_CYCLES;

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
    wire           tone_release;
    wire           first_beat;
    wire [3:0]     repetition;
    wire           ev_beat_dropped;
    wire           ev_tlast_error;
    wire           beam_valid;
    wire [31:0]    beam_data;
    wire [5:0]     beam_index;
    wire [7:0]     beam_tone;
    wire [3:0]     beam_repetition;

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

    prach_spatial #(
        .SPATIAL_MACS (SPATIAL_MACS)
    ) u_spatial (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .flush           (flush),
        .tone_valid      (tone_valid),
        .tone_data       (tone_data),
        .tone_index      (tone_index),
        .tone_repetition (tone_repetition),
        .tone_release    (tone_release),
        .beam_valid      (beam_valid),
        .beam_data       (beam_data),
        .beam_index      (beam_index),
        .beam_tone       (beam_tone),
        .beam_repetition (beam_repetition)
    );

    logic [63:0] beats [0:REPETITIONS*BEATS-1];
    logic [31:0] beams [0:REPETITIONS*TONES*64-1];

    int cycle    = 0;
    int passed   = 0;
    int failed   = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // watchdog
    initial begin
        repeat (400000) @(posedge clk);
        $display("FAIL: no end after %0d cycles", cycle);
        $fatal(1, "prach_spatial_tb timed out");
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

    // no control output is unknown once reset has been applied
    always @(posedge clk) begin
        if (cycle >= 2 && !rst)
            check(!$isunknown({s_axis_tready, tone_valid, tone_release, first_beat, repetition,
                               ev_beat_dropped, ev_tlast_error, beam_valid}),
                  "control output unknown");
    end

    // position n of a tone carries beam 16p + g + 4m: row, then group, then m
    function automatic int beam_of(input int position);
        return 16 * (position / 16) + (position % 16) / 4 + 4 * (position % 4);
    endfunction

    // consumer: every beam in order, compared with the model
    bit expecting = 1'b0;
    int received  = 0;
    int beam_cycle [0:REPETITIONS*TONES*64-1];

    always @(posedge clk) begin
        int beam;
        int tone;
        if (!rst && beam_valid) begin
            if (!expecting || received >= REPETITIONS * TONES * 64) begin
                check(1'b0, $sformatf("beam %0d of tone %0d when none is due", beam_index, beam_tone));
            end else begin
                beam = beam_of(received % 64);
                tone = received / 64;
                check(int'(beam_index) == beam,
                      $sformatf("position %0d of tone %0d: beam %0d, expected %0d", received % 64, tone,
                                beam_index, beam));
                check(beam_data == beams[64 * tone + beam],
                      $sformatf("beam %0d of tone %0d: data %h, model %h", beam, tone, beam_data,
                                beams[64 * tone + beam]));
                check(int'(beam_tone) == tone % TONES,
                      $sformatf("beam %0d of tone %0d: tone %0d", beam, tone, beam_tone));
                check(int'(beam_repetition) == tone / TONES,
                      $sformatf("beam %0d of tone %0d: repetition %0d", beam, tone, beam_repetition));

                // within a tone the beams leave at the full rate of SPATIAL_MACS
                if (received % 64 != 0)
                    check(cycle - beam_cycle[received - 1] == BEAM_CYCLES,
                          $sformatf("beam %0d of tone %0d: %0d cycles after the previous beam", beam, tone,
                                    cycle - beam_cycle[received - 1]));
                beam_cycle[received] = cycle;
                received++;
            end
        end
    end

    // releases: one per tone, only of an offered tone
    int releases = 0;

    always @(posedge clk) begin
        if (!rst && tone_release) begin
            releases++;
            check(tone_valid, "release without an offered tone");
        end
    end

    // driver; the handshake is read at the falling edge, where s_axis_tready
    // already holds its value for the coming rising edge
    int tlast_cycle [$];

    task automatic send(input int first, input int count, input bit gaps);
        int index;
        index = first;
        while (index < first + count) begin
            @(negedge clk);
            if (gaps && ($urandom % 4 == 0)) begin
                s_axis_tvalid = 1'b0;
            end else begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata  = beats[index];
                s_axis_tlast  = (index % BEATS) == BEATS - 1;
            end
            if (s_axis_tvalid && s_axis_tready) begin
                if (s_axis_tlast)
                    tlast_cycle.push_back(cycle);
                index++;
            end
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
    endtask

    task automatic pulse_flush();
        @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
    endtask

    task automatic wait_beams(input int count, input int limit);
        int waited;
        waited = 0;
        while (received < count && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        check(received == count, $sformatf("%0d beams of %0d after %0d cycles", received, count, waited));
    endtask

    string folder;
    int    spacing;
    int    gap_beam;
    int    gap_cycles;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "vectors";
        folder = {folder, "/spatial"};
        $readmemh({folder, "/beats.hex"}, beats);
        $readmemh({folder, "/beams.hex"}, beams);

        rst             = 1'b1;
        s_axis_tvalid   = 1'b0;
        s_axis_tdata    = 64'd0;
        s_axis_tlast    = 1'b0;
        accept_beats    = 1'b0;
        flush           = 1'b0;
        cfg_repetitions = REPETITIONS;
        repeat (5) @(negedge clk);
        rst = 1'b0;

        // two repetitions, input always valid
        @(negedge clk);
        flush        = 1'b1;
        accept_beats = 1'b1;
        expecting    = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        send(0, REPETITIONS * BEATS, 1'b0);
        wait_beams(REPETITIONS * TONES * 64, 2000);
        check(releases == REPETITIONS * TONES, $sformatf("%0d releases", releases));

        check(tlast_cycle.size() == REPETITIONS, "accepted tlast beats");
        spacing = tlast_cycle[1] - tlast_cycle[0];
        $display("SPATIAL_MACS %0d: accepted tlast spacing %0d cycles, limit %0d", SPATIAL_MACS, spacing, SPACING);
        check(spacing <= SPACING, "tlast spacing over the limit");

        // with the input always valid no gap opens between tones
        gap_beam   = 0;
        gap_cycles = 0;
        for (int k = 1; k < REPETITIONS * TONES * 64; k++) begin
            if (gap_beam == 0 && beam_cycle[k] - beam_cycle[k - 1] != BEAM_CYCLES) begin
                gap_beam   = k;
                gap_cycles = beam_cycle[k] - beam_cycle[k - 1];
            end
        end
        check(gap_beam == 0,
              $sformatf("beam %0d of the sustained run leaves %0d cycles after the one before", gap_beam,
                        gap_cycles));
        $display("SPATIAL_MACS %0d: %0d beams in %0d cycles", SPATIAL_MACS, REPETITIONS * TONES * 64,
                 beam_cycle[REPETITIONS * TONES * 64 - 1] - beam_cycle[0] + 1);

        // a flush in the middle of tone 0's beams stops them at once
        received = 0;
        pulse_flush();
        fork
            send(0, 40, 1'b0);
        join_none
        wait_beams(20, 400);
        @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush     = 1'b0;
        expecting = 1'b0;
        disable fork;
        s_axis_tvalid = 1'b0;
        repeat (400) @(negedge clk);

        // the next occasion starts clean, here with gaps in the input
        received  = 0;
        expecting = 1'b1;
        pulse_flush();
        send(0, 5 * 16, 1'b1);
        wait_beams(5 * 64, 2000);

        // a reset while beams come out stops them; the first tone after it
        // is offered in the first cycle after the reset
        received = 0;
        pulse_flush();
        fork
            send(0, 40, 1'b0);
        join_none
        wait_beams(30, 400);
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        expecting = 1'b0;
        disable fork;
        s_axis_tvalid = 1'b0;
        repeat (3) @(negedge clk);
        check(received == 30 || received == 31, $sformatf("%0d beams before the reset", received));
        received  = 0;
        expecting = 1'b1;
        rst       = 1'b0;
        flush     = 1'b1;
        fork
            send(0, 3 * 16, 1'b0);
        join_none
        @(negedge clk);
        flush = 1'b0;
        wait fork;
        wait_beams(3 * 64, 2000);

        repeat (20) @(negedge clk);
        $display("prach_spatial_tb SPATIAL_MACS=%0d: %0d passed, %0d failed", SPATIAL_MACS, passed, failed);
        if (failed != 0)
            $fatal(1, "prach_spatial_tb failed");
        $finish;
    end

endmodule
