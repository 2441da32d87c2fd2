// Merge unit testbench: detector frames from the reference model, reports compared in order.
`timescale 1ns / 1ps

module prach_merge_tb;

    localparam MAX_OCCASIONS = 16;
    localparam MAX_FRAMES = MAX_OCCASIONS * 256;
    localparam MAX_REPORTS = 65536;
    localparam TAIL_LIMIT = 800;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [31:0]  cfg_threshold = '0;
    logic [4:0]   cfg_windows = 5'd16;
    logic         det_valid = 1'b0;
    logic [511:0] det_energy = '0;
    logic [127:0] det_lag = '0;
    logic [1:0]   det_root = '0;
    logic [5:0]   det_beam = '0;
    logic         det_last = 1'b0;
    wire          report_valid;
    wire  [63:0]  report_data;
    wire          occasion_end;

    always #1 clk = ~clk;

    prach_merge u_dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .cfg_threshold (cfg_threshold),
        .cfg_windows   (cfg_windows),
        .det_valid     (det_valid),
        .det_energy    (det_energy),
        .det_lag       (det_lag),
        .det_root      (det_root),
        .det_beam      (det_beam),
        .det_last      (det_last),
        .report_valid  (report_valid),
        .report_data   (report_data),
        .occasion_end  (occasion_end)
    );

    // vectors
    logic [63:0]  config_words [0:MAX_OCCASIONS-1];
    logic [511:0] energy_frames [0:MAX_FRAMES-1];
    logic [127:0] lag_frames [0:MAX_FRAMES-1];
    logic [63:0]  expected [0:MAX_REPORTS-1];

    // scoreboard
    int  checks = 0;
    int  errors = 0;
    int  cycle = 0;
    int  report_base = 0;
    int  report_count = 0;
    int  report_total = 0;
    int  last_report_cycle = -1;
    int  end_cycle = -1;
    int  end_pulses = 0;
    bit  checking = 1'b0;

    // evaluation timing
    int  job_cycles = 0;
    int  job_longest = 0;
    int  job_count = 0;
    int  job_sum = 0;
    int  waited_cycles = 0;
    int  waited_longest = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition)
            fail(message);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst && report_valid) begin
            if (!checking) begin
                fail("report outside a checked occasion");
            end else begin
                check(report_count < report_total, "more reports than expected");
                if (report_count < report_total)
                    check(report_data == expected[report_base + report_count],
                          $sformatf("report %0d is %h, expected %h", report_count, report_data,
                                    expected[report_base + report_count]));
            end
            report_count <= report_count + 1;
            last_report_cycle <= cycle;
        end

        if (!rst && occasion_end) begin
            end_pulses <= end_pulses + 1;
            end_cycle <= cycle;
            check(!report_valid, "occasion_end together with a report");
        end

        // the engine must never have a frame waiting when the next arrives
        if (!rst && det_valid)
            check(!u_dut.pending, "frame arrived while the previous one still waits");

        if (!rst && u_dut.pending && u_dut.busy) begin
            waited_cycles <= waited_cycles + 1;
            if (waited_cycles + 1 > waited_longest)
                waited_longest <= waited_cycles + 1;
        end else begin
            waited_cycles <= 0;
        end

        // issue cycles of each beam evaluation
        if (!rst && u_dut.job_active && !u_dut.job_write) begin
            job_cycles <= job_cycles + 1;
        end else if (job_cycles != 0) begin
            job_count <= job_count + 1;
            job_sum <= job_sum + job_cycles;
            if (job_cycles > job_longest)
                job_longest <= job_cycles;
            job_cycles <= 0;
        end
    end

    // stimulus changes on the falling edge
    task automatic send_frame(input int frame, input int root, input int beam_index, input bit last);
        @(negedge clk);
        det_valid = 1'b1;
        det_energy = energy_frames[frame];
        det_lag = lag_frames[frame];
        det_root = root[1:0];
        det_beam = beam_index[5:0];
        det_last = last;
        @(negedge clk);
        det_valid = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    string vectors;
    int    frame_base = 0;

    initial begin
        int occasion;
        int roots;
        int spacing;
        int last_frame_cycle;
        int tail;
        int tail_longest;
        int reset_frame;
        int reports_before_reset;

        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";
        for (int i = 0; i < MAX_OCCASIONS; i++)
            config_words[i] = '0;
        $readmemh({vectors, "/merge_config.hex"}, config_words);
        $readmemh({vectors, "/merge_energy.hex"}, energy_frames);
        $readmemh({vectors, "/merge_lag.hex"}, lag_frames);
        $readmemh({vectors, "/merge_reports.hex"}, expected);

        tail_longest = 0;
        idle(5);
        check(report_valid === 1'b0 && occasion_end === 1'b0, "control outputs unknown or active in reset");
        rst = 1'b0;

        for (occasion = 0; occasion < MAX_OCCASIONS; occasion++) begin
            if (config_words[occasion][36:32] == 5'd0)
                break;
            roots = int'(config_words[occasion][39:37]);
            spacing = int'(config_words[occasion][63:56]);
            cfg_threshold = config_words[occasion][31:0];
            cfg_windows = config_words[occasion][36:32];
            report_total = int'(config_words[occasion][55:40]);
            report_count = 0;
            end_pulses = 0;
            end_cycle = -1;
            last_report_cycle = -1;
            checking = 1'b1;
            reset_frame = 64 + $urandom_range(0, 100);
            idle(3);

            for (int frame = 0; frame < roots * 64; frame++) begin
                send_frame(frame_base + frame, frame / 64, frame % 64, frame == roots * 64 - 1);
                last_frame_cycle = cycle;
                if (spacing == 2 && frame == reset_frame) begin
                    // reset in mid-drain, then a frame in the first cycle after it
                    idle($urandom_range(10, 200));
                    rst = 1'b1;
                    idle(3);
                    check(!report_valid && !occasion_end, "outputs active in reset");
                    check(report_count > 0, "no report before the reset");
                    reports_before_reset = report_count;
                    $display("occasion %0d: reset after frame %0d and %0d of %0d reports",
                             occasion, frame, report_count, report_total);
                    break;
                end
                if (spacing == 1)
                    idle(254 + $urandom_range(0, 90));
                else
                    idle(254);
            end

            if (spacing == 2) begin
                // the first cycle after reset takes a frame of a fresh occasion
                cfg_windows = 5'd1;
                cfg_threshold = 32'hFFFF_FFFF;
                checking = 1'b0;
                rst = 1'b0;
                det_valid = 1'b1;
                det_energy = energy_frames[frame_base];
                det_lag = lag_frames[frame_base];
                det_root = 2'd0;
                det_beam = 6'd63;
                det_last = 1'b1;
                @(negedge clk);
                det_valid = 1'b0;
                idle(300);
                check(end_pulses == 1, "no occasion_end after a frame in the first cycle out of reset");
                check(report_count == reports_before_reset, "reports above an all-ones threshold");
            end else begin
                fork
                    begin
                        wait (end_pulses != 0);
                    end
                    begin
                        idle(4 * TAIL_LIMIT);
                    end
                join_any
                disable fork;
                check(end_pulses == 1, $sformatf("occasion %0d: no occasion_end", occasion));
                tail = end_cycle - last_frame_cycle;
                if (tail > tail_longest)
                    tail_longest = tail;
                check(tail < TAIL_LIMIT, $sformatf("occasion %0d: tail of %0d cycles", occasion, tail));
                check(report_count == report_total,
                      $sformatf("occasion %0d: %0d reports, expected %0d", occasion, report_count,
                                report_total));
                check(last_report_cycle < end_cycle,
                      $sformatf("occasion %0d: occasion_end before the last report", occasion));
                $display("occasion %0d: %0d roots, %0d windows, %0d reports, tail %0d cycles",
                         occasion, roots, config_words[occasion][36:32], report_count, tail);

                // idle once the occasion has ended
                repeat (300) begin
                    @(negedge clk);
                    check(!report_valid && !occasion_end, "output active after occasion_end");
                end
                check(end_pulses == 1, "occasion_end longer than one cycle or repeated");
            end

            report_base += report_total;
            frame_base += roots * 64;
        end

        $display("beam evaluation: %0d jobs, longest %0d cycles, mean %0d cycles", job_count,
                 job_longest, job_count != 0 ? job_sum / job_count : 0);
        $display("longest wait of a frame behind the previous one: %0d cycles", waited_longest);
        $display("longest tail from the last frame to occasion_end: %0d cycles", tail_longest);
        check(job_longest <= 128, "beam evaluation over 128 cycles");

        if (errors == 0)
            $display("prach_merge_tb: %0d checks, 0 errors: PASS", checks);
        else
            $fatal(1, "prach_merge_tb: %0d checks, %0d errors: FAIL", checks, errors);
        $finish;
    end

endmodule
