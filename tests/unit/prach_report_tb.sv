// Report unit testbench: holding register, FIFO, drops and the stream under backpressure.
`timescale 1ns / 1ps

module prach_report_tb;

    localparam DEPTH = 16;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        report_valid = 1'b0;
    logic [63:0] report_data = '0;
    logic        occasion_end = 1'b0;
    logic        m_axis_tready = 1'b0;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         ev_report_dropped;

    always #1 clk = ~clk;

    prach_report u_dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .report_valid      (report_valid),
        .report_data       (report_data),
        .occasion_end      (occasion_end),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tlast      (m_axis_tlast),
        .ev_report_dropped (ev_report_dropped)
    );

    int checks = 0;
    int errors = 0;
    int cycle = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20)
                $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Reference of the report path. Full means 16 words waiting at the
    // start of the cycle, whether or not one of them leaves in it.
    logic [64:0] queue [$];
    bit          hold_valid = 1'b0;
    bit          hold_last = 1'b0;
    logic [63:0] hold_data;
    bit          drop_expected = 1'b0;
    int          drops = 0;
    int          sent = 0;
    logic [64:0] received [$];

    // stream protocol
    bit          stalled = 1'b0;
    logic [64:0] stalled_word;

    always @(posedge clk) begin
        bit full;
        bit push;

        cycle <= cycle + 1;

        if (rst) begin
            queue.delete();
            hold_valid = 1'b0;
            hold_last = 1'b0;
            drop_expected = 1'b0;
            stalled = 1'b0;
        end else begin
            check(m_axis_tvalid == (queue.size() != 0),
                  $sformatf("tvalid %0d with %0d words waiting", m_axis_tvalid, queue.size()));
            if (m_axis_tvalid && queue.size() != 0)
                check({m_axis_tlast, m_axis_tdata} == queue[0],
                      $sformatf("word %h/%0d, expected %h/%0d", m_axis_tdata, m_axis_tlast,
                                queue[0][63:0], queue[0][64]));
            if (stalled)
                check(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == stalled_word,
                      "word changed or withdrawn while stalled");
            check(ev_report_dropped == drop_expected, "drop pulse");
            if (ev_report_dropped)
                drops++;

            stalled = m_axis_tvalid && !m_axis_tready;
            stalled_word = {m_axis_tlast, m_axis_tdata};

            full = queue.size() == DEPTH;
            drop_expected = 1'b0;
            push = 1'b0;
            if (report_valid) begin
                if (hold_valid && !full)
                    push = 1'b1;
                else if (hold_valid && hold_last)
                    drop_expected = 1'b1;
                else if (hold_valid)
                    drop_expected = 1'b1;
            end else if (hold_valid && hold_last && !full) begin
                push = 1'b1;
            end

            if (m_axis_tvalid && m_axis_tready) begin
                received.push_back(queue[0]);
                queue.pop_front();
                sent++;
            end

            if (push)
                queue.push_back({hold_last, hold_data});

            if (report_valid && !(hold_valid && hold_last && full)) begin
                hold_valid = 1'b1;
                hold_last = 1'b0;
                hold_data = report_data;
            end else if (push) begin
                hold_valid = 1'b0;
                hold_last = 1'b0;
            end

            if (occasion_end && hold_valid)
                hold_last = 1'b1;
        end
    end

    // outputs low from the first reset edge on
    bit reset_edge = 1'b0;

    always @(posedge clk) begin
        if (rst && reset_edge)
            check(!ev_report_dropped && !m_axis_tvalid, "output active in reset");
        reset_edge <= rst;
    end

    // stimulus changes on the falling edge
    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic report(input logic [63:0] word);
        @(negedge clk);
        report_valid = 1'b1;
        report_data = word;
        @(negedge clk);
        report_valid = 1'b0;
    endtask

    task automatic finish_occasion;
        @(negedge clk);
        occasion_end = 1'b1;
        @(negedge clk);
        occasion_end = 1'b0;
    endtask

    task automatic drain_all;
        m_axis_tready = 1'b1;
        idle(60);
        check(!m_axis_tvalid, "stream not empty after draining");
    endtask

    function automatic logic [63:0] word_of(input int index);
        return {32'hA5A5_0000 | index, $urandom()};
    endfunction

    initial begin
        logic [63:0] words [0:63];
        int drops_before;
        int sent_before;

        idle(4);
        check(m_axis_tvalid === 1'b0 && m_axis_tlast === 1'b0 && ev_report_dropped === 1'b0
              && !$isunknown(m_axis_tdata), "outputs unknown or active in reset");
        rst = 1'b0;

        // plain occasion, last word marked
        m_axis_tready = 1'b1;
        for (int i = 0; i < 5; i++) begin
            words[i] = word_of(i);
            report(words[i]);
            idle(3);
        end
        finish_occasion();
        idle(20);
        check(received.size() == 5, "five words of a plain occasion");
        for (int i = 0; i < received.size(); i++)
            check(received[i] == {i == 4, words[i]}, $sformatf("plain occasion word %0d", i));
        received.delete();

        // an occasion without detections sends nothing
        finish_occasion();
        idle(20);
        check(received.size() == 0 && !m_axis_tvalid, "words from an empty occasion");

        // full FIFO: the 16 oldest wait, the newest is held, the rest are dropped
        m_axis_tready = 1'b0;
        drops_before = drops;
        for (int i = 0; i < 30; i++) begin
            words[i] = word_of(100 + i);
            @(negedge clk);
            report_valid = 1'b1;
            report_data = words[i];
        end
        @(negedge clk);
        report_valid = 1'b0;
        idle(2);
        check(drops - drops_before == 13, $sformatf("%0d drops, expected 13", drops - drops_before));
        finish_occasion();
        idle(50);
        check(received.size() == 0, "words sent while tready was low");
        drain_all();
        check(received.size() == 17, $sformatf("%0d words after a full FIFO, expected 17", received.size()));
        for (int i = 0; i < 16; i++)
            check(received[i] == {1'b0, words[i]}, $sformatf("full FIFO word %0d", i));
        check(received[16] == {1'b1, words[29]}, "newest word last, with tlast");
        received.delete();

        // next occasion's detection meets the last word still waiting for room
        m_axis_tready = 1'b0;
        drops_before = drops;
        for (int i = 0; i < 17; i++) begin
            words[i] = word_of(200 + i);
            report(words[i]);
        end
        finish_occasion();
        idle(10);
        words[17] = word_of(217);
        report(words[17]);
        idle(5);
        check(drops - drops_before == 1, "a detection behind a waiting last word is dropped");
        drain_all();
        check(received.size() == 17, "sixteen words and the kept last word");
        if (received.size() == 17)
            check(received[16] == {1'b1, words[16]}, "last word kept with tlast");
        received.delete();

        // the held detection of that new occasion ends it
        finish_occasion();
        idle(10);
        check(received.size() == 0, "a dropped detection was sent");
        received.delete();

        // tlast word leaves as soon as there is room
        m_axis_tready = 1'b0;
        for (int i = 0; i < 17; i++)
            report(word_of(300 + i));
        finish_occasion();
        idle(10);
        @(negedge clk);
        m_axis_tready = 1'b1;
        @(negedge clk);
        m_axis_tready = 1'b0;
        idle(10);
        check(received.size() == 1, "one word out");
        @(negedge clk);
        m_axis_tready = 1'b1;
        idle(40);
        received.delete();

        // random traffic and backpressure
        sent_before = sent;
        drops_before = drops;
        for (int burst = 0; burst < 400; burst++) begin
            int length;
            int ready_mode;
            length = $urandom_range(20, 600);
            ready_mode = $urandom_range(0, 3);
            for (int i = 0; i < length; i++) begin
                @(negedge clk);
                case (ready_mode)
                    0: m_axis_tready = 1'b1;
                    1: m_axis_tready = $urandom_range(0, 3) != 0;
                    2: m_axis_tready = $urandom_range(0, 7) == 0;
                    default: m_axis_tready = 1'b0;
                endcase
                report_valid = $urandom_range(0, 5) == 0;
                report_data = {$urandom(), $urandom()};
                occasion_end = !report_valid && $urandom_range(0, 150) == 0;
            end
        end
        @(negedge clk);
        report_valid = 1'b0;
        occasion_end = 1'b0;
        finish_occasion();
        drain_all();
        $display("random traffic: %0d words sent, %0d dropped", sent - sent_before, drops - drops_before);
        check(drops - drops_before > 100, "random traffic never filled the FIFO");
        received.delete();

        // reset with a full FIFO, and a detection in the first cycle after it
        m_axis_tready = 1'b0;
        for (int i = 0; i < 20; i++)
            report(word_of(400 + i));
        @(negedge clk);
        rst = 1'b1;
        idle(1);
        check(!m_axis_tvalid, "tvalid after a reset edge");
        m_axis_tready = 1'b1;
        idle(3);
        check(!m_axis_tvalid, "tvalid in reset");
        words[0] = word_of(500);
        rst = 1'b0;
        report_valid = 1'b1;
        report_data = words[0];
        @(negedge clk);
        report_valid = 1'b0;
        finish_occasion();
        idle(10);
        check(received.size() == 1 && received[0] == {1'b1, words[0]}, "first word after reset");

        if (errors == 0)
            $display("prach_report_tb: %0d checks, 0 errors: PASS", checks);
        else
            $fatal(1, "prach_report_tb: %0d checks, %0d errors: FAIL", checks, errors);
        $finish;
    end

endmodule
