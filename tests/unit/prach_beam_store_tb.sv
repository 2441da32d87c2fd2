// Beam store port timing, bank map and port priority against a word array
`timescale 1ns / 1ps

module prach_beam_store_tb;

    localparam WORDS = 1280;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic          rst;
    logic          acc_read;
    logic          acc_write;
    logic [10:0]   acc_address;
    logic [255:0]  acc_write_data;
    wire  [255:0]  acc_read_data;
    logic          corr_read;
    logic [10:0]   corr_address;
    logic [2:0]    corr_entry;
    wire  [31:0]   corr_read_data;

    prach_beam_store u_store (
        .clk            (clk),
        .rst            (rst),
        .acc_read       (acc_read),
        .acc_write      (acc_write),
        .acc_address    (acc_address),
        .acc_write_data (acc_write_data),
        .acc_read_data  (acc_read_data),
        .corr_read      (corr_read),
        .corr_address   (corr_address),
        .corr_entry     (corr_entry),
        .corr_read_data (corr_read_data)
    );

    int cycle  = 0;
    int passed = 0;
    int failed = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // watchdog
    initial begin
        repeat (200000) @(posedge clk);
        $display("FAIL: no end after %0d cycles", cycle);
        $fatal(1, "prach_beam_store_tb timed out");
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

    // reference words, and the reads that are due
    logic [255:0] memory [0:WORDS-1];
    bit           known  [0:WORDS-1];

    typedef struct {
        int           due;
        bit           whole;
        logic [255:0] value;
        int           address;
    } read_t;

    read_t due_reads [$];

    always @(posedge clk) begin
        if (due_reads.size() != 0 && due_reads[0].due == cycle) begin
            if (due_reads[0].whole)
                check(acc_read_data == due_reads[0].value,
                      $sformatf("accumulator read of word %0d", due_reads[0].address));
            else
                check(corr_read_data == due_reads[0].value[31:0],
                      $sformatf("correlator read of word %0d: %h, expected %h", due_reads[0].address,
                                corr_read_data, due_reads[0].value[31:0]));
            void'(due_reads.pop_front());
        end
    end

    // only the addressed bank is enabled, one cycle after the request
    logic [4:0] enables;
    logic [4:0] expected_enables;

    assign enables = {u_store.banks[4].enable_q, u_store.banks[3].enable_q, u_store.banks[2].enable_q,
                      u_store.banks[1].enable_q, u_store.banks[0].enable_q};

    always @(posedge clk) begin
        if (!rst)
            check(enables == expected_enables, $sformatf("bank enables %b, expected %b", enables, expected_enables));
        expected_enables <= 5'd0;
        if (!rst && (acc_read || acc_write || corr_read)) begin
            if (corr_read && corr_address < WORDS)
                expected_enables <= 5'd1 << (corr_address / 256);
            else if (!corr_read && acc_address < WORDS)
                expected_enables <= 5'd1 << (acc_address / 256);
        end
    end

    task automatic idle();
        acc_read  = 1'b0;
        acc_write = 1'b0;
        corr_read = 1'b0;
    endtask

    // one cycle of requests, driven at the falling edge
    task automatic request(input bit do_acc_read, input bit do_acc_write, input int acc_word,
                           input bit do_corr_read, input int corr_word, input int entry);
        read_t        read;
        logic [255:0] data;
        @(negedge clk);
        data           = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        acc_read       = do_acc_read;
        acc_write      = do_acc_write;
        acc_address    = 11'(acc_word);
        acc_write_data = data;
        corr_read      = do_corr_read;
        corr_address   = 11'(corr_word);
        corr_entry     = 3'(entry);
        if (do_corr_read) begin
            if (known[corr_word]) begin
                read.due     = cycle + 4;
                read.whole   = 1'b0;
                read.value   = memory[corr_word] >> (32 * entry);
                read.address = corr_word;
                due_reads.push_back(read);
            end
        end else if (do_acc_write) begin
            memory[acc_word] = data;
            known[acc_word]  = 1'b1;
        end else if (do_acc_read && known[acc_word]) begin
            read.due     = cycle + 4;
            read.whole   = 1'b1;
            read.value   = memory[acc_word];
            read.address = acc_word;
            due_reads.push_back(read);
        end
    endtask

    initial begin
        rst            = 1'b1;
        acc_address    = 11'd0;
        acc_write_data = 256'd0;
        corr_address   = 11'd0;
        corr_entry     = 3'd0;
        idle();
        for (int word = 0; word < WORDS; word++)
            known[word] = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // fill every word, one write a cycle, from the first cycle after reset
        for (int word = 0; word < WORDS; word++)
            request(1'b0, 1'b1, word, 1'b0, 0, 0);

        // a read right behind a write of the same word sees the new word
        for (int trial = 0; trial < 200; trial++) begin
            int word;
            word = $urandom % WORDS;
            request(1'b0, 1'b1, word, 1'b0, 0, 0);
            if ((trial % 2) != 0)
                request(1'b1, 1'b0, word, 1'b0, 0, 0);
            else
                request(1'b0, 1'b0, 0, 1'b1, word, $urandom % 8);
        end

        // random traffic on both ports, with both ports now and then in one
        // cycle, where the correlator wins and the accumulator's request is lost
        for (int step = 0; step < 20000; step++) begin
            int kind;
            kind = $urandom % 10;
            case (kind)
                0:       request(1'b0, 1'b0, 0, 1'b0, 0, 0);
                1, 2:    request(1'b0, 1'b1, $urandom % WORDS, 1'b0, 0, 0);
                3, 4:    request(1'b1, 1'b0, $urandom % WORDS, 1'b0, 0, 0);
                5, 6, 7: request(1'b0, 1'b0, 0, 1'b1, $urandom % WORDS, $urandom % 8);
                8:       request(1'b0, 1'b1, $urandom % WORDS, 1'b1, $urandom % WORDS, $urandom % 8);
                default: request(1'b1, 1'b0, $urandom % WORDS, 1'b1, $urandom % WORDS, $urandom % 8);
            endcase
        end

        // every word once more through the correlator port
        for (int word = 0; word < WORDS; word++)
            request(1'b0, 1'b0, 0, 1'b1, word, word % 8);
        @(negedge clk);
        idle();
        repeat (8) @(negedge clk);
        check(due_reads.size() == 0, "reads never returned");

        $display("prach_beam_store_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "prach_beam_store_tb failed");
        $finish;
    end

endmodule
