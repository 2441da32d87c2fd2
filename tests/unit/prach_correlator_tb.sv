// Correlator and detector against the model, with behavioural stores and a gated clock
module prach_correlator_tb;

    localparam MAX_FRAMES = 256;
    localparam STORE_LATENCY = 4;

    reg clk = 1'b0;
    reg clock_on = 1'b1;
    reg clock_enable = 1'b1;
    wire gated_clk = clk & clock_enable;

    always #5 clk = ~clk;

    // the gate opens and closes while the clock is low, as a latch gate does
    always @(negedge clk)
        clock_enable <= clock_on;

    reg          rst = 1'b1;
    reg          drain_start = 1'b0;
    reg  [2:0]   cfg_roots = 3'd1;
    reg  [4:0]   cfg_windows = 5'd1;
    reg  [8:0]   cfg_window_length = 9'd256;
    reg  [127:0] cfg_window_start = 128'd0;

    wire        store_read;
    wire [10:0] store_address;
    wire [2:0]  store_entry;
    reg  [31:0] store_read_data;
    wire        root_read;
    wire [7:0]  root_address;
    wire [1:0]  root_select;
    reg  [31:0] root_read_data;
    wire        root_port_free;
    wire [1:0]  drain_root;
    wire        ifft_valid;
    wire [31:0] ifft_data;
    wire [7:0]  ifft_position;
    wire [1:0]  ifft_root;
    wire [5:0]  ifft_beam;
    wire        ifft_last_frame;

    wire         det_valid;
    wire [511:0] det_energy;
    wire [127:0] det_lag;
    wire [1:0]   det_root;
    wire [5:0]   det_beam;
    wire         det_last;

    prach_correlator u_correlator (
        .clk             (gated_clk),
        .rst             (rst),
        .drain_start     (drain_start),
        .cfg_roots       (cfg_roots),
        .store_read      (store_read),
        .store_address   (store_address),
        .store_entry     (store_entry),
        .store_read_data (store_read_data),
        .root_read       (root_read),
        .root_address    (root_address),
        .root_select     (root_select),
        .root_read_data  (root_read_data),
        .root_port_free  (root_port_free),
        .drain_root      (drain_root),
        .ifft_valid      (ifft_valid),
        .ifft_data       (ifft_data),
        .ifft_position   (ifft_position),
        .ifft_root       (ifft_root),
        .ifft_beam       (ifft_beam),
        .ifft_last_frame (ifft_last_frame)
    );

    prach_detector u_detector (
        .clk               (gated_clk),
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

    // vectors of the current drain
    reg [31:0] beams [0:139*64-1];
    reg [31:0] roots [0:139*4-1];
    reg [31:0] expected_ifft [0:256*MAX_FRAMES-1];
    reg [31:0] expected_detector [0:32*MAX_FRAMES-1];
    reg [31:0] config_words [0:19];

    integer failures = 0;
    integer checks = 0;
    integer frames = 0;
    integer cycle = 0;
    integer start_cycle = 0;
    integer first_root_read = -1;
    integer port_free_cycles = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 30)
            $display("[%0d] FAIL: %s", cycle, message);
    endtask

    // for checks that report once a drain, past the limit above
    task automatic fail_drain(input string message);
        failures = failures + 1;
        $display("[%0d] FAIL: %s", cycle, message);
    endtask

    // behavioural stores: the request in cycle n returns in cycle n + 4
    reg [31:0] store_pipe_data [0:STORE_LATENCY-1];
    reg [31:0] root_pipe_data [0:STORE_LATENCY-1];
    integer    stage;
    integer    tone;
    integer    beam;

    always @(posedge gated_clk) begin
        cycle <= cycle + 1;

        tone = int'(store_address) / 8;
        beam = 8 * (int'(store_address) % 8) + int'(store_entry);
        if (store_read && !rst) begin
            if (store_address > 11'd1111 || store_address === 11'bx)
                fail("beam store address out of range");
            else
                store_pipe_data[0] <= beams[64 * tone + beam];
        end else begin
            store_pipe_data[0] <= $urandom;
        end
        if (root_read)
            root_pipe_data[0] <= (root_address > 8'd138) ? 32'hxxxxxxxx
                                                         : roots[4 * int'(root_address) + int'(root_select)];
        else
            root_pipe_data[0] <= $urandom;
        for (stage = 1; stage < STORE_LATENCY; stage = stage + 1) begin
            store_pipe_data[stage] <= store_pipe_data[stage-1];
            root_pipe_data[stage] <= root_pipe_data[stage-1];
        end
        if (!rst && store_read !== root_read)
            fail("beam and root reads differ");
        if (!rst && root_read && root_select !== drain_root)
            fail("root select differs from drain_root");
    end

    // Data leaves the last pipeline register in the cycle it is due; cycles
    // without a request carry random words.
    always @(*) begin
        store_read_data = store_pipe_data[STORE_LATENCY-1];
        root_read_data = root_pipe_data[STORE_LATENCY-1];
    end

    // A cycle with root_port_free high must be followed by 8 cycles with no
    // root read; guard counts down those cycles.
    integer guard = 0;

    always @(posedge gated_clk) begin
        if (!rst && root_read && (root_port_free || guard != 0))
            fail("root read inside the free window");
        if (!rst && root_port_free === 1'bx)
            fail("root_port_free unknown");
        guard <= root_port_free ? 8 : (guard != 0 ? guard - 1 : 0);
        if (root_port_free && !rst)
            port_free_cycles <= port_free_cycles + 1;
        if (root_read && first_root_read < 0)
            first_root_read <= cycle;
    end

    // output stream
    integer out_index = 0;
    integer total_frames = 0;
    integer det_index = 0;
    integer window;

    always @(posedge gated_clk) begin
        if (ifft_valid && !rst) begin
            if (out_index >= 256 * total_frames) begin
                fail("output beyond the last frame");
            end else begin
                checks = checks + 1;
                if (ifft_position !== out_index[7:0])
                    fail($sformatf("position %0d, expected %0d", ifft_position, out_index % 256));
                if (ifft_data !== expected_ifft[out_index])
                    fail($sformatf("frame %0d position %0d: %08x, expected %08x",
                                   out_index / 256, out_index % 256, ifft_data,
                                   expected_ifft[out_index]));
                if ({ifft_root, ifft_beam} !== out_index[15:8])
                    fail($sformatf("frame %0d tagged root %0d beam %0d",
                                   out_index / 256, ifft_root, ifft_beam));
                if (ifft_last_frame !== (out_index / 256 == total_frames - 1))
                    fail("ifft_last_frame wrong");
            end
            out_index <= out_index + 1;
        end else if (!rst && out_index > 0 && out_index < 256 * total_frames) begin
            fail("gap in the output stream");
        end

        if (det_valid && !rst) begin
            if (det_index >= total_frames) begin
                fail("det_valid beyond the last frame");
            end else begin
                for (window = 0; window < 16; window = window + 1) begin
                    checks = checks + 1;
                    if (det_energy[32*window +: 32] !== expected_detector[32*det_index + window])
                        fail($sformatf("frame %0d window %0d energy %0d, expected %0d",
                                       det_index, window, det_energy[32*window +: 32],
                                       expected_detector[32*det_index + window]));
                    if ({24'd0, det_lag[8*window +: 8]} !== expected_detector[32*det_index + 16 + window])
                        fail($sformatf("frame %0d window %0d offset %0d, expected %0d",
                                       det_index, window, det_lag[8*window +: 8],
                                       expected_detector[32*det_index + 16 + window]));
                end
                if ({det_root, det_beam} !== det_index[7:0])
                    fail($sformatf("detector frame %0d tagged root %0d beam %0d",
                                   det_index, det_root, det_beam));
                if (det_last !== (det_index == total_frames - 1))
                    fail("det_last wrong");
            end
            det_index <= det_index + 1;
        end
    end

    // the held detector outputs must not move between det_valid pulses
    reg [511:0] held_energy;
    reg [127:0] held_lag;

    always @(posedge gated_clk) begin
        if (det_valid && !rst) begin
            held_energy <= det_energy;
            held_lag <= det_lag;
        end else if (det_index > 0 && !rst && (det_energy !== held_energy || det_lag !== held_lag)) begin
            fail("detector outputs changed between pulses");
        end
    end

    // The count that the first IFFT stage carries into each sync cycle, one
    // on from its count in the cycle before. A drain that follows a stopped
    // drain clock carries the count at which the clock stopped.
    wire [7:0] first_stage_position = u_correlator.u_ifft.u_s0.position;
    reg  [7:0] position_before_sync = 8'd0;
    wire [7:0] carried_count = position_before_sync + 8'd1;
    integer    sync_count = -1;
    integer    first_frame_mismatches = 0;

    always @(posedge gated_clk) begin
        position_before_sync <= first_stage_position;
        if (u_correlator.u_ifft.sync && !rst)
            sync_count <= int'(carried_count);
        if (ifft_valid && !rst && out_index < 256 && ifft_data !== expected_ifft[out_index])
            first_frame_mismatches <= first_frame_mismatches + 1;
    end

    // drain_root reads 0 from the cycle of drain_start, steps by one up to
    // the drain's last root, and holds that root until the next drain_start.
    // Each drain reports its first fault only.
    integer drain_roots = 0;
    integer root_checks = 0;
    integer previous_root = 0;
    integer root_now;
    integer last_root;
    reg     root_reported = 1'b0;

    task automatic fail_root(input string message);
        root_reported = 1'b1;
        fail_drain(message);
    endtask

    always @(posedge gated_clk) begin
        root_now = int'(drain_root);
        if (rst) begin
            drain_roots = 0;
            root_reported = 1'b0;
        end else begin
            if (drain_start) begin
                drain_roots = int'(cfg_roots);
                root_reported = 1'b0;
            end
            last_root = (drain_roots == 0) ? 0 : drain_roots - 1;
            root_checks = root_checks + 1;
            if (!root_reported) begin
                if (drain_start && root_now != 0)
                    fail_root($sformatf("drain_root %0d in the cycle of drain_start", root_now));
                else if (!drain_start && (root_now < previous_root || root_now > previous_root + 1))
                    fail_root($sformatf("drain_root went from %0d to %0d in a drain of %0d roots",
                                        previous_root, root_now, drain_roots));
                else if (root_now > last_root)
                    fail_root($sformatf("drain_root %0d in a drain of %0d roots", root_now, drain_roots));
            end
        end
        previous_root = root_now;
    end

    task automatic load(input string folder, input integer index);
        string name;
        name = $sformatf("%s/drain%0d_", folder, index);
        $readmemh({name, "beams.hex"}, beams);
        $readmemh({name, "roots.hex"}, roots);
        $readmemh({name, "ifft.hex"}, expected_ifft);
        $readmemh({name, "detector.hex"}, expected_detector);
        $readmemh({name, "config.hex"}, config_words);
        cfg_roots = config_words[0][2:0];
        cfg_windows = config_words[1][4:0];
        cfg_window_length = config_words[2][8:0];
        for (window = 0; window < 16; window = window + 1)
            cfg_window_start[8*window +: 8] = config_words[3 + window][7:0];
    endtask

    task automatic check_idle(input string when);
        if (store_read !== 1'b0 || root_read !== 1'b0)
            fail({"reads not idle ", when});
        if (ifft_valid !== 1'b0 || det_valid !== 1'b0)
            fail({"outputs not idle ", when});
        if (root_port_free !== 1'b1)
            fail({"root port not free ", when});
    endtask

    // One drain; returns when the last det_valid has been seen, or at the
    // reset cycle when reset_at is set. Stimulus changes and procedural
    // checks happen on the falling edge, clear of the sampling edge.
    task automatic drain(input integer reset_at, input bit after_stop);
        integer limit;
        sync_count = -1;
        first_frame_mismatches = 0;
        out_index = 0;
        det_index = 0;
        total_frames = 64 * cfg_roots;
        first_root_read = -1;
        port_free_cycles = 0;
        @(negedge gated_clk);
        check_idle("before the drain");
        drain_start = 1'b1;
        start_cycle = cycle;
        @(negedge gated_clk);
        drain_start = 1'b0;
        limit = 256 * total_frames + 700;
        while (det_index < total_frames && limit > 0 && !(reset_at != 0 && cycle - start_cycle >= reset_at)) begin
            @(negedge gated_clk);
            limit = limit - 1;
        end

        // the stale count must reach the first stage's delay bit
        if (after_stop && (sync_count < 128 || sync_count > 255))
            fail_drain($sformatf("first IFFT stage carries count %0d into the sync cycle, not 128 to 255",
                                 sync_count));
        if (first_frame_mismatches != 0)
            fail_drain($sformatf("first frame of the drain: %0d of 256 samples off the model (count %0d at sync)",
                                 first_frame_mismatches, sync_count));

        if (reset_at == 0) begin
            if (int'(drain_root) != int'(cfg_roots) - 1)
                fail_drain($sformatf("drain_root %0d at the end of a drain of %0d roots", drain_root, cfg_roots));
            if (first_root_read - start_cycle < 9)
                fail($sformatf("first root read %0d cycles after drain_start", first_root_read - start_cycle));
            if (out_index != 256 * total_frames || det_index != total_frames)
                fail($sformatf("drain ended with %0d samples and %0d detections", out_index, det_index));
            $display("drain of %0d frames: last det_valid %0d cycles after drain_start, root port free %0d cycles",
                     total_frames, cycle - start_cycle, port_free_cycles);
            $display("first IFFT stage count carried into the sync cycle %0d, drain_root at the end %0d",
                     sync_count, drain_root);
            repeat (3) @(negedge gated_clk);
            check_idle("after the drain");
        end
    endtask

    string folder;
    integer drains;
    integer index;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = ".";
        if (!$value$plusargs("drains=%d", drains))
            drains = 1;

        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        check_idle("after reset");

        for (index = 0; index < drains; index = index + 1) begin
            load(folder, index);
            if (config_words[19] != 0) begin
                // reset in mid-drain: everything must go idle, then the
                // same drain starts in the first cycle after the reset
                drain(config_words[19], index > 0);
                rst = 1'b1;
                repeat (2) @(negedge gated_clk);
                rst = 1'b0;
                drain_start = 1'b1;
                out_index = 0;
                det_index = 0;
                check_idle("after the reset in mid-drain");
                @(negedge gated_clk);
                drain_start = 1'b0;
                while (det_index < total_frames)
                    @(negedge gated_clk);
                repeat (3) @(negedge gated_clk);
                check_idle("after the drain that followed the reset");
                if (out_index != 256 * total_frames)
                    fail("restarted drain incomplete");
            end else begin
                drain(0, index > 0);
            end
            frames = frames + total_frames;

            // The drain clock stops between drains. We stop it with the first
            // IFFT stage's count at 173, so the count that the stage carries
            // into the next drain's sync cycle, 19 edges on, is 192 and has
            // the stage's delay bit (7) set.
            while (first_stage_position != 8'd173)
                @(negedge gated_clk);
            clock_on = 1'b0;
            repeat (50) @(negedge clk);
            clock_on = 1'b1;
            repeat (2) @(negedge clk);
        end

        $display("correlator: %0d drains, %0d frames, %0d values and %0d drain_root cycles checked, %0d failures",
                 drains, frames, checks, root_checks, failures);
        if (failures != 0 || checks == 0 || root_checks == 0)
            $error("correlator bench failed");
        $finish;
    end

endmodule
