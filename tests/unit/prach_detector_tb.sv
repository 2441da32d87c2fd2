// Detector alone against the model's window peaks
module prach_detector_tb;

    localparam MAX_FRAMES = 256;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    reg          rst = 1'b1;
    reg  [4:0]   cfg_windows = 5'd1;
    reg  [8:0]   cfg_window_length = 9'd256;
    reg  [127:0] cfg_window_start = 128'd0;
    reg          ifft_valid = 1'b0;
    reg  [31:0]  ifft_data = 32'd0;
    reg  [7:0]   ifft_position = 8'd0;
    reg  [1:0]   ifft_root = 2'd0;
    reg  [5:0]   ifft_beam = 6'd0;
    reg          ifft_last_frame = 1'b0;

    wire         det_valid;
    wire [511:0] det_energy;
    wire [127:0] det_lag;
    wire [1:0]   det_root;
    wire [5:0]   det_beam;
    wire         det_last;

    prach_detector dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .cfg_windows       (cfg_windows),
        .cfg_window_length (cfg_window_length),
        .cfg_window_start  (cfg_window_start),
        .ifft_valid        (ifft_valid),
        .ifft_data         (ifft_data),
        .ifft_position     (ifft_position),
        .ifft_root         (ifft_root),
        .ifft_beam         (ifft_beam),
        .ifft_last_frame   (ifft_last_frame),
        .det_valid         (det_valid),
        .det_energy        (det_energy),
        .det_lag           (det_lag),
        .det_root          (det_root),
        .det_beam          (det_beam),
        .det_last          (det_last)
    );

    reg [31:0] stream [0:256*MAX_FRAMES-1];
    reg [31:0] expected [0:32*MAX_FRAMES-1];
    reg [31:0] config_words [0:19];

    integer failures = 0;
    integer checks = 0;
    integer results = 0;
    integer frames = 0;
    integer first_checked = 0;
    integer window;
    reg     expect_last = 1'b0;
    reg     checking = 1'b0;

    string folder;
    integer groups;
    integer group;
    integer frame;
    integer gap;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 30)
            $display("%s", message);
    endtask

    // results, numbered from the first frame that is checked
    always @(posedge clk) begin
        if (det_valid) begin
            if (!checking || results >= frames) begin
                fail("unexpected det_valid");
            end else if (results >= first_checked) begin
                for (window = 0; window < 16; window = window + 1) begin
                    checks = checks + 2;
                    if (det_energy[32*window +: 32] !== expected[32*results + window])
                        fail($sformatf("group %0d frame %0d window %0d energy %0d, expected %0d", group, results, window,
                                       det_energy[32*window +: 32], expected[32*results + window]));
                    if ({24'd0, det_lag[8*window +: 8]} !== expected[32*results + 16 + window])
                        fail($sformatf("group %0d frame %0d window %0d offset %0d, expected %0d", group, results, window,
                                       det_lag[8*window +: 8], expected[32*results + 16 + window]));
                end
                if ({det_root, det_beam} !== results[7:0] + 8'd5)
                    fail("tags wrong");
                if (det_last !== (results == frames - 1))
                    fail("det_last wrong");
            end
            results <= results + 1;
        end
    end

    // held outputs stay put until the next pulse
    reg [511:0] held_energy;
    reg [127:0] held_lag;
    reg         held = 1'b0;

    always @(posedge clk) begin
        if (det_valid) begin
            held_energy <= det_energy;
            held_lag <= det_lag;
            held <= 1'b1;
        end else if (held && !rst && (det_energy !== held_energy || det_lag !== held_lag)) begin
            fail("outputs moved between pulses");
        end
    end

    task automatic send(input integer frame, input integer samples);
        integer n;
        for (n = 0; n < samples; n = n + 1) begin
            ifft_valid = 1'b1;
            ifft_data = stream[256*frame + n];
            ifft_position = n[7:0];
            {ifft_root, ifft_beam} = frame[7:0] + 8'd5;
            ifft_last_frame = (frame == frames - 1);
            @(negedge clk);
        end
        ifft_valid = 1'b0;
        ifft_data = $urandom;
        ifft_position = 8'($urandom);
    endtask

    // samples of the largest energy, which must not survive a reset
    task automatic send_loud(input integer samples);
        integer n;
        for (n = 0; n < samples; n = n + 1) begin
            ifft_valid = 1'b1;
            ifft_data = 32'h80008000;
            ifft_position = n[7:0];
            @(negedge clk);
        end
        ifft_valid = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = ".";
        if (!$value$plusargs("groups=%d", groups))
            groups = 1;

        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (det_valid !== 1'b0)
            fail("det_valid after reset");

        for (group = 0; group < groups; group = group + 1) begin
            $readmemh($sformatf("%s/group%0d_stream.hex", folder, group), stream);
            $readmemh($sformatf("%s/group%0d_expected.hex", folder, group), expected);
            $readmemh($sformatf("%s/group%0d_config.hex", folder, group), config_words);
            cfg_windows = config_words[0][4:0];
            cfg_window_length = config_words[1][8:0];
            for (window = 0; window < 16; window = window + 1)
                cfg_window_start[8*window +: 8] = config_words[2 + window][7:0];
            frames = config_words[18];
            results = 0;
            first_checked = 0;
            checking = 1'b1;
            @(negedge clk);

            if (config_words[19] != 0) begin
                // part of a loud frame, then a reset
                send_loud(config_words[19]);
                rst = 1'b1;
                repeat (2) @(negedge clk);
                rst = 1'b0;
                if (det_valid !== 1'b0)
                    fail("det_valid after the reset in mid-frame");
            end

            // back to back, except one idle gap in the middle of the group
            for (frame = 0; frame < frames; frame = frame + 1) begin
                send(frame, 256);
                if (frame == frames / 2) begin
                    for (gap = 0; gap < 5; gap = gap + 1)
                        @(negedge clk);
                end
            end
            repeat (6) @(negedge clk);
            if (results != frames)
                fail($sformatf("group %0d: %0d results for %0d frames", group, results, frames));
            checking = 1'b0;
            repeat (260) @(negedge clk);
        end

        $display("detector: %0d groups, %0d values checked, %0d failures", groups, checks, failures);
        if (failures != 0 || checks == 0)
            $error("detector bench failed");
        $finish;
    end

endmodule
