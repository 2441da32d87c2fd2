// Accumulator and beam store against the model, beams in spatial order
`timescale 1ns / 1ps

module prach_accumulator_tb;

    localparam TONES           = 139;
    localparam WORDS           = 8 * TONES;
    localparam MAX_REPETITIONS = 12;
    localparam MAX_BEAMS       = MAX_REPETITIONS * TONES * 64;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic          rst;
    logic          flush;
    logic [2:0]    cfg_shift;
    logic [3:0]    cfg_repetitions;
    logic          beam_valid;
    logic [31:0]   beam_data;
    logic [5:0]    beam_index;
    logic [7:0]    beam_tone;
    logic [3:0]    beam_repetition;
    wire           store_read;
    wire           store_write;
    wire [10:0]    store_address;
    wire [255:0]   store_write_data;
    wire [255:0]   store_read_data;
    wire           acc_done;
    logic          corr_read;
    logic [10:0]   corr_address;
    logic [2:0]    corr_entry;
    wire [31:0]    corr_read_data;

    prach_accumulator u_accumulator (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .flush            (flush),
        .cfg_shift        (cfg_shift),
        .cfg_repetitions  (cfg_repetitions),
        .beam_valid       (beam_valid),
        .beam_data        (beam_data),
        .beam_index       (beam_index),
        .beam_tone        (beam_tone),
        .beam_repetition  (beam_repetition),
        .store_read       (store_read),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_write_data (store_write_data),
        .store_read_data  (store_read_data),
        .acc_done         (acc_done)
    );

    prach_beam_store u_beam_store (
        .clk             (clk),
        .rst             (rst),
        .acc_read        (store_read),
        .acc_write       (store_write),
        .acc_address     (store_address),
        .acc_write_data  (store_write_data),
        .acc_read_data   (store_read_data),
        .corr_read       (corr_read),
        .corr_address    (corr_address),
        .corr_entry      (corr_entry),
        .corr_read_data  (corr_read_data)
    );

    logic [31:0]  beams [0:MAX_BEAMS-1];
    logic [255:0] sums  [0:MAX_REPETITIONS*WORDS-1];

    int cycle  = 0;
    int passed = 0;
    int failed = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // watchdog
    initial begin
        repeat (3000000) @(posedge clk);
        $display("FAIL: no end after %0d cycles", cycle);
        $fatal(1, "prach_accumulator_tb timed out");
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
            check(!$isunknown({store_read, store_write, store_address, store_write_data, acc_done}),
                  "control output unknown");
    end

    // position n of a tone carries beam 16p + g + 4m: row, then group, then m
    function automatic int beam_of(input int position);
        return 16 * (position / 16) + (position % 16) / 4 + 4 * (position % 4);
    endfunction

    // store port monitor
    bit tracking;
    int repetitions_due;
    int writes [0:WORDS-1];
    int reads  [0:WORDS-1];
    int write_total;
    int last_write_cycle;
    int last_read_cycle;
    int done_cycle;
    int done_count;
    int adjacent_pairs;

    task automatic clear_tracking(input int repetitions);
        repetitions_due  = repetitions;
        write_total      = 0;
        last_write_cycle = -10;
        last_read_cycle  = -10;
        done_cycle       = 0;
        done_count       = 0;
        adjacent_pairs   = 0;
        for (int word = 0; word < WORDS; word++) begin
            writes[word] = 0;
            reads[word]  = 0;
        end
    endtask

    // write k of a word, from 0, against the sums after repetition k
    task automatic check_write(input int word, input logic [255:0] data);
        logic [255:0] model;
        int           repetition;
        int           entry;
        repetition = writes[word];
        model      = sums[repetition * WORDS + word];
        entry      = 0;
        while (entry < 7 && data[32 * entry +: 32] == model[32 * entry +: 32])
            entry++;
        check(data == model,
              $sformatf("word %0d (tone %0d) written in repetition %0d: beam %0d %h, model %h", word, word / 8,
                        repetition, 8 * (word % 8) + entry, data[32 * entry +: 32], model[32 * entry +: 32]));
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            check(!(store_read && store_write), "read and write in one cycle");
            if (acc_done) begin
                done_count++;
                done_cycle = cycle;
                if (tracking)
                    check(write_total == repetitions_due * WORDS,
                          $sformatf("acc_done after %0d of %0d writes", write_total, repetitions_due * WORDS));
            end
        end

        if (!rst && tracking) begin
            if ((store_read || store_write) && done_count != 0)
                check(1'b0, $sformatf("store access to word %0d at or after acc_done", store_address));

            // reads: one a word in every repetition but the first
            if (store_read) begin
                if (store_address >= WORDS) begin
                    check(1'b0, $sformatf("read of word %0d", store_address));
                end else begin
                    check(reads[store_address] + 1 == writes[store_address],
                          $sformatf("read of word %0d after %0d reads and %0d writes", store_address,
                                    reads[store_address], writes[store_address]));
                    reads[store_address]++;
                end
                if (last_write_cycle >= cycle - 1)
                    adjacent_pairs++;
                last_read_cycle = cycle;
            end

            // writes: one a word in every repetition, each against the model
            if (store_write) begin
                if (store_address >= WORDS || writes[store_address] >= repetitions_due) begin
                    check(1'b0, $sformatf("write of word %0d beyond its %0d repetitions", store_address,
                                          repetitions_due));
                end else begin
                    check_write(int'(store_address), store_write_data);
                    writes[store_address]++;
                    write_total++;
                end
                if (last_read_cycle >= cycle - 1)
                    adjacent_pairs++;
                last_write_cycle = cycle;
            end
        end
    end

    // correlator port reads: data 4 cycles after the request
    int          read_cycle [$];
    logic [31:0] read_expected [$];
    int          read_word [$];

    always @(posedge clk) begin
        if (read_cycle.size() != 0 && read_cycle[0] + 4 == cycle) begin
            check(corr_read_data == read_expected[0],
                  $sformatf("word %0d entry %0d: read %h, model %h", read_word[0] / 8, read_word[0] % 8,
                            corr_read_data, read_expected[0]));
            void'(read_cycle.pop_front());
            void'(read_expected.pop_front());
            void'(read_word.pop_front());
        end
    end

    task automatic read_back();
        for (int word = 0; word < WORDS; word++) begin
            for (int entry = 0; entry < 8; entry++) begin
                @(negedge clk);
                corr_read    = 1'b1;
                corr_address = 11'(word);
                corr_entry   = 3'(entry);
                read_cycle.push_back(cycle);
                read_expected.push_back(sums[(repetitions_due - 1) * WORDS + word][32 * entry +: 32]);
                read_word.push_back(8 * word + entry);
            end
        end
        @(negedge clk);
        corr_read = 1'b0;
        repeat (8) @(negedge clk);
        check(read_cycle.size() == 0, "reads left over");
    endtask

    // beams in spatial order, one every pace cycles; the gap before a tone
    // runs through 0 to gap_limit cycles, so the first reads of a tone meet
    // the last writes of the tone before at every offset
    task automatic send(input int count, input int pace, input int gap_limit);
        int tone;
        int beam;
        for (int k = 0; k < count; k++) begin
            tone = k / 64;
            beam = beam_of(k % 64);
            if (k % 64 == 0) begin
                repeat (tone % (gap_limit + 1)) begin
                    @(negedge clk);
                    beam_valid = 1'b0;
                end
            end
            @(negedge clk);
            beam_valid      = 1'b1;
            beam_data       = beams[64 * tone + beam];
            beam_index      = 6'(beam);
            beam_tone       = 8'(tone % TONES);
            beam_repetition = 4'(tone / TONES);
            for (int idle = 1; idle < pace; idle++) begin
                @(negedge clk);
                beam_valid = 1'b0;
            end
        end
        @(negedge clk);
        beam_valid = 1'b0;
    endtask

    task automatic start_occasion(input int repetitions, input int shift);
        @(negedge clk);
        flush           = 1'b1;
        cfg_repetitions = 4'(repetitions);
        cfg_shift       = 3'(shift);
        @(negedge clk);
        flush = 1'b0;
    endtask

    task automatic run_case(input string folder, input int pace, input int gap_limit);
        int file;
        int repetitions;
        int shift;
        int failed_before;
        int missing;
        int first_missing;
        failed_before = failed;
        file = $fopen({folder, "/config.txt"}, "r");
        if (file == 0)
            $fatal(1, "no case in %s", folder);
        void'($fscanf(file, "%d %d", repetitions, shift));
        $fclose(file);
        $readmemh({folder, "/beams.hex"}, beams);
        $readmemh({folder, "/sums.hex"}, sums);

        clear_tracking(repetitions);
        tracking = 1'b1;
        start_occasion(repetitions, shift);
        send(repetitions * TONES * 64, pace, gap_limit);
        repeat (40) @(negedge clk);

        // every word read and written once a repetition, then acc_done
        missing       = 0;
        first_missing = 0;
        for (int word = 0; word < WORDS; word++) begin
            if (writes[word] != repetitions || reads[word] != repetitions - 1) begin
                if (missing == 0)
                    first_missing = word;
                missing++;
            end
        end
        check(missing == 0,
              $sformatf("%s: %0d words with wrong access counts, first word %0d: %0d reads, %0d writes",
                        folder, missing, first_missing, reads[first_missing], writes[first_missing]));
        check(done_count == 1, $sformatf("%s: %0d acc_done pulses", folder, done_count));
        check(done_cycle > last_write_cycle,
              $sformatf("%s: acc_done at %0d, last write at %0d", folder, done_cycle, last_write_cycle));
        check(!store_read && !store_write && !acc_done,
              $sformatf("%s: store port busy after acc_done", folder));
        if (gap_limit > 0)
            check(adjacent_pairs > 0, $sformatf("%s: no read and write in adjacent cycles", folder));
        tracking = 1'b0;

        read_back();
        $display("%s: repetitions %0d, shift %0d, pace %0d, gaps to %0d, %0d failed", folder, repetitions,
                 shift, pace, gap_limit, failed - failed_before);
        $display("%s: acc_done %0d cycles after the last write, %0d read and write pairs in adjacent cycles",
                 folder, done_cycle - last_write_cycle, adjacent_pairs);
    endtask

    string root;

    initial begin
        if (!$value$plusargs("vectors=%s", root))
            root = "vectors";

        rst             = 1'b1;
        flush           = 1'b0;
        beam_valid      = 1'b0;
        beam_data       = 32'd0;
        beam_index      = 6'd0;
        beam_tone       = 8'd0;
        beam_repetition = 4'd0;
        cfg_shift       = 3'd0;
        cfg_repetitions = 4'd1;
        corr_read       = 1'b0;
        corr_address    = 11'd0;
        corr_entry      = 3'd0;
        tracking        = 1'b0;
        clear_tracking(1);
        repeat (5) @(negedge clk);
        rst = 1'b0;

        run_case({root, "/acc_r1_s0"}, 1, 0);
        run_case({root, "/acc_r3_s1"}, 2, 0);

        // an occasion abandoned after a repetition and a half leaves no trace
        $readmemh({root, "/acc_r12_s0/beams.hex"}, beams);
        start_occasion(12, 0);
        done_count = 0;
        send(3 * TONES * 64 / 2 + 5, 2, 0);
        start_occasion(12, 0);
        check(done_count == 0, "acc_done of an abandoned occasion");

        // a reset in the middle of a repetition, then a full occasion that
        // starts in the first cycle after it
        start_occasion(12, 0);
        fork
            send(TONES * 64 / 2, 1, 0);
        join_none
        repeat (3000) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        disable fork;
        beam_valid = 1'b0;
        check(done_count == 0, "acc_done of an occasion cut by reset");
        fork
            begin
                @(negedge clk);
                rst = 1'b0;
            end
        join_none
        run_case({root, "/acc_r12_s0"}, 1, 0);

        // gaps between tones, at both rates
        run_case({root, "/acc_r5_s7"}, 1, 12);
        run_case({root, "/acc_r4_s3"}, 2, 12);
        run_case({root, "/acc_r2_s2"}, 1, 6);
        run_case({root, "/acc_r12_s1"}, 2, 9);

        $display("prach_accumulator_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "prach_accumulator_tb failed");
        $finish;
    end

endmodule
