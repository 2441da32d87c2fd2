// Accumulator with the beam store against the model's accumulation; every
// store word is read back through the correlator port after each occasion
`timescale 1ns / 1ps

module prach_accumulator_tb;

    localparam TONES = 139;
    localparam WORDS = 8 * TONES;
    localparam MAX_BEAMS = 12 * TONES * 64;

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
    logic [255:0] words [0:WORDS-1];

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

    // store port monitor
    int last_write_cycle;
    int done_cycle;
    int done_count;
    int waits;

    always @(posedge clk) begin
        if (!rst) begin
            check(!(store_read && store_write), "read and write in one cycle");
            if (store_write)
                last_write_cycle <= cycle;
            if (acc_done) begin
                done_count <= done_count + 1;
                done_cycle <= cycle;
            end
            if (u_accumulator.write_wait)
                waits <= waits + 1;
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
                read_expected.push_back(words[word][32 * entry +: 32]);
                read_word.push_back(8 * word + entry);
            end
        end
        @(negedge clk);
        corr_read = 1'b0;
        repeat (8) @(negedge clk);
        check(read_cycle.size() == 0, "reads left over");
    endtask

    // beams in spatial order, one every pace cycles, with gaps between tones
    task automatic send(input int repetitions, input int count, input int pace, input int gap_limit);
        for (int k = 0; k < count; k++) begin
            if (k % 64 == 0 && gap_limit > 0) begin
                repeat ($urandom % (gap_limit + 1)) begin
                    @(negedge clk);
                    beam_valid = 1'b0;
                end
            end
            @(negedge clk);
            beam_valid      = 1'b1;
            beam_data       = beams[k];
            beam_index      = 6'(k % 64);
            beam_tone       = 8'((k / 64) % TONES);
            beam_repetition = 4'(k / (64 * TONES));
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
        int count;
        int failed_before;
        failed_before = failed;
        file = $fopen({folder, "/config.txt"}, "r");
        if (file == 0)
            $fatal(1, "no case in %s", folder);
        void'($fscanf(file, "%d %d", repetitions, shift));
        $fclose(file);
        $readmemh({folder, "/beams.hex"}, beams);
        $readmemh({folder, "/words.hex"}, words);
        count = repetitions * TONES * 64;

        start_occasion(repetitions, shift);
        done_count = 0;
        waits      = 0;
        send(repetitions, count, pace, gap_limit);
        repeat (40) @(negedge clk);
        check(done_count == 1, $sformatf("%s: %0d acc_done pulses", folder, done_count));
        check(done_cycle == last_write_cycle + 1,
              $sformatf("%s: acc_done at %0d, last write at %0d", folder, done_cycle, last_write_cycle));
        check(!store_read && !store_write && store_address == 0 && store_write_data == 0 && !acc_done,
              $sformatf("%s: store port not quiet after acc_done", folder));
        if (gap_limit > 0) begin
            $display("%s: %0d writes waited for a read", folder, waits);
            check(waits > 0, $sformatf("%s: no write met a read", folder));
        end
        read_back();
        $display("%s: repetitions %0d, shift %0d, pace %0d, %0d failed", folder, repetitions, shift, pace,
                 failed - failed_before);
    endtask

    string root;

    initial begin
        if (!$value$plusargs("vectors=%s", root))
            root = "vectors";

        rst          = 1'b1;
        flush        = 1'b0;
        beam_valid   = 1'b0;
        beam_data    = 32'd0;
        beam_index   = 6'd0;
        beam_tone    = 8'd0;
        beam_repetition = 4'd0;
        cfg_shift    = 3'd0;
        cfg_repetitions = 4'd1;
        corr_read    = 1'b0;
        corr_address = 11'd0;
        corr_entry   = 3'd0;
        last_write_cycle = 0;
        done_cycle   = 0;
        done_count   = 0;
        waits        = 0;
        repeat (5) @(negedge clk);
        rst = 1'b0;

        run_case({root, "/acc_r1_s0"}, 1, 0);
        run_case({root, "/acc_r3_s1"}, 2, 0);

        // an occasion abandoned after a repetition and a half leaves no trace
        $readmemh({root, "/acc_r12_s0/beams.hex"}, beams);
        start_occasion(12, 0);
        done_count = 0;
        send(12, 3 * TONES * 64 / 2 + 5, 1, 0);
        start_occasion(12, 0);
        check(done_count == 0, "acc_done of an abandoned occasion");

        // a reset in the middle of a repetition, then a full occasion that
        // starts in the first cycle after it
        start_occasion(12, 0);
        fork
            send(12, TONES * 64 / 2, 1, 0);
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
        run_case({root, "/acc_r5_s7"}, 1, 12);
        run_case({root, "/acc_r4_s3"}, 2, 12);
        run_case({root, "/acc_r2_s2"}, 1, 6);

        $display("prach_accumulator_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "prach_accumulator_tb failed");
        $finish;
    end

endmodule
