`timescale 1ps/1ps

// Root store: correlator reads in frames, register-port reads and writes in
// the free cycles, and resets in the middle, against a reference memory
module prach_root_store_tb;

    int clk_period;
    int accesses;

    logic clk = 1'b0;
    logic rst = 1'b1;

    logic        corr_read = 1'b0;
    logic [7:0]  corr_address = 8'd0;
    logic [1:0]  corr_select = 2'd0;
    wire  [31:0] corr_read_data;
    logic        port_free = 1'b1;
    logic        request = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  tone = 8'd0;
    logic [1:0]  select = 2'd0;
    logic [31:0] write_data = 32'd0;
    wire         done;
    wire  [31:0] read_data;

    prach_root_store u_root_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .corr_read      (corr_read),
        .corr_address   (corr_address),
        .corr_select    (corr_select),
        .corr_read_data (corr_read_data),
        .port_free      (port_free),
        .request        (request),
        .write          (write),
        .tone           (tone),
        .select         (select),
        .write_data     (write_data),
        .done           (done),
        .read_data      (read_data)
    );

    initial begin
        if (!$value$plusargs("clk_ps=%d", clk_period))
            clk_period = 904;
        if (!$value$plusargs("accesses=%d", accesses))
            accesses = 20000;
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

    // reference contents: a value, or two candidates after a write cut by reset
    bit [31:0] value     [0:138][0:3];
    bit [31:0] candidate [0:138][0:3];
    bit        known     [0:138][0:3];
    bit        uncertain [0:138][0:3];

    int errors = 0;
    longint cycle = 0;

    initial begin
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++) begin
                known[k][r]     = 1'b0;
                uncertain[k][r] = 1'b0;
            end
        end
    end

    function automatic bit root_matches(int k, int r, bit [31:0] seen);
        return !known[k][r] || seen == value[k][r] || (uncertain[k][r] && seen == candidate[k][r]);
    endfunction

    // correlator: frames of 256 cycles that read tones 0 to 138, and idle
    // stretches; port_free promises no read in the next 8 cycles
    bit want_drain = 1'b0;
    bit draining = 1'b0;
    int frame_position = 0;
    bit [31:0] expected_corr [0:3];
    bit        check_corr    [0:3];
    int        corr_k        [0:3];
    int        corr_r        [0:3];
    longint    last_free_cycle = -100;
    longint    corr_checked = 0;

    always @(negedge clk)
        cycle++;

    always @(posedge clk) begin
        // the word read four cycles ago
        if (check_corr[3]) begin
            if (!root_matches(corr_k[3], corr_r[3], corr_read_data)) begin
                $error("t=%0t correlator read of tone %0d root %0d gave %h, expected %h", $time,
                       corr_k[3], corr_r[3], corr_read_data, value[corr_k[3]][corr_r[3]]);
                errors++;
            end
            corr_checked++;
        end
        for (int i = 3; i > 0; i--) begin
            check_corr[i]    = check_corr[i - 1];
            expected_corr[i] = expected_corr[i - 1];
            corr_k[i]        = corr_k[i - 1];
            corr_r[i]        = corr_r[i - 1];
        end
        check_corr[0] = corr_read;
        if (rst) begin
            for (int i = 0; i < 4; i++)
                check_corr[i] = 1'b0;
        end
        corr_k[0]     = corr_address;
        corr_r[0]     = corr_select;

        if (corr_read && cycle - last_free_cycle < 8) begin
            $error("t=%0t correlator model read within 8 cycles of port_free", $time);
            errors++;
        end
        if (port_free)
            last_free_cycle = cycle;

        #(clk_period / 4);
        if (!draining) begin
            if (want_drain) begin
                draining = 1'b1;
                frame_position = 249;
            end
        end else if (frame_position == 255) begin
            if (want_drain)
                frame_position = 0;
            else
                draining = 1'b0;
        end else begin
            frame_position++;
        end
        corr_read    = draining && frame_position <= 138;
        corr_address = frame_position[7:0];
        corr_select  = $urandom_range(3, 0);
        port_free    = !draining || (frame_position >= 139 && frame_position <= 248);
    end

    // a register-port access starts only in a cycle with port_free, and uses
    // the macro only in the eight cycles from there
    longint start_cycle = -100;
    longint port_macro_cycles = 0;

    always @(posedge clk) begin
        if (!rst && u_root_store.port_start) begin
            start_cycle = cycle;
            if (!port_free) begin
                $error("t=%0t access started without port_free", $time);
                errors++;
            end
        end
        if (!rst && u_root_store.macro_enable && !u_root_store.corr_valid_1) begin
            port_macro_cycles++;
            if (cycle - start_cycle < 1 || cycle - start_cycle > 7) begin
                $error("t=%0t register port uses the macro %0d cycles after its start", $time, cycle - start_cycle);
                errors++;
            end
        end
        if (u_root_store.macro_enable && u_root_store.corr_valid_1 && u_root_store.macro_write) begin
            $error("t=%0t correlator read and register-port write in one macro cycle", $time);
            errors++;
        end
    end

    // done is one cycle wide and only answers a request
    bit done_before = 1'b0;

    always @(posedge clk) begin
        if (!rst && $isunknown(done)) begin
            $error("t=%0t done is unknown", $time);
            errors++;
        end
        if (!rst && done && done_before) begin
            $error("t=%0t done longer than one cycle", $time);
            errors++;
        end
        if (!rst && done && !request) begin
            $error("t=%0t done without a request", $time);
            errors++;
        end
        done_before = done && !rst;
    end

    // read_data moves only on the port's last step, so a reset never changes it
    logic [31:0] read_data_before = 'x;
    bit          last_step_before = 1'b0;

    always @(posedge clk) begin
        if (read_data !== read_data_before && !last_step_before) begin
            $error("t=%0t read_data changed from %h to %h outside a register-port access", $time,
                   read_data_before, read_data);
            errors++;
        end
        read_data_before = read_data;
        last_step_before = u_root_store.port_last_step;
    end

    task automatic step();
        @(posedge clk);
        #(clk_period / 4 + 1);
    endtask

    // one access: request held until done, then released
    int reads = 0;
    int writes = 0;
    int cut = 0;
    int latency_min [0:1];
    int latency_max [0:1];

    task automatic access(bit is_write, int k, int r, bit [31:0] data, bit reset_inside);
        int waited = 0;
        int reset_at = $urandom_range(9, 1);
        bit was_cut = 1'b0;
        request    = 1'b1;
        write      = is_write;
        tone       = k[7:0];
        select     = r[1:0];
        write_data = data;
        forever begin
            step();
            waited++;
            if (reset_inside && waited == reset_at) begin
                // the register block drops its request with the reset
                rst = 1'b1;
                request = 1'b0;
                write_data = $urandom;
                tone = $urandom_range(138, 0);
                was_cut = 1'b1;
                repeat ($urandom_range(3, 1))
                    step();
                rst = 1'b0;
                break;
            end
            if (done) begin
                // the register block lowers its request at the end of the done cycle
                step();
                break;
            end
            if (waited > 2000) begin
                $error("t=%0t access never finished", $time);
                errors++;
                break;
            end
        end
        if (was_cut) begin
            cut++;
            if (is_write && known[k][r] && !uncertain[k][r]) begin
                candidate[k][r] = data;
                uncertain[k][r] = 1'b1;
            end else if (is_write) begin
                known[k][r] = 1'b0;
            end
        end else if (is_write) begin
            value[k][r]     = data;
            known[k][r]     = 1'b1;
            uncertain[k][r] = 1'b0;
            writes++;
        end else begin
            if (!root_matches(k, r, read_data)) begin
                $error("t=%0t read of tone %0d root %0d gave %h, expected %h", $time, k, r, read_data, value[k][r]);
                errors++;
            end
            if (known[k][r]) begin
                value[k][r]     = read_data;
                uncertain[k][r] = 1'b0;
            end
            reads++;
        end
        if (!was_cut) begin
            if (waited < latency_min[draining])
                latency_min[draining] = waited;
            if (waited > latency_max[draining])
                latency_max[draining] = waited;
        end

        // sometimes hold the request past done, which must not start again
        if (!was_cut && $urandom_range(3, 0) == 0) begin
            repeat ($urandom_range(4, 1)) begin
                step();
                if (done) begin
                    $error("t=%0t served request started again", $time);
                    errors++;
                end
            end
        end
        request    = 1'b0;
        write_data = $urandom;
        repeat ($urandom_range(3, 1))
            step();
    endtask

    initial begin
        #1;
        latency_min[0] = 1000000;
        latency_min[1] = 1000000;
        latency_max[0] = 0;
        latency_max[1] = 0;
        repeat (4)
            step();
        rst = 1'b0;
        step();

        // load every root, idle and then during frames
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                access(1'b1, k, r, $urandom, 1'b0);
            if (k == 70)
                want_drain = 1'b1;
        end
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                access(1'b0, k, r, 32'd0, 1'b0);
        end

        // random traffic, drains, and resets in the middle of accesses
        for (int i = 0; i < accesses; i++) begin
            if ($urandom_range(200, 0) == 0)
                want_drain = !want_drain;
            access($urandom_range(1, 0), $urandom_range(138, 0), $urandom_range(3, 0), $urandom,
                   $urandom_range(30, 0) == 0);
        end

        // full read-back
        want_drain = 1'b0;
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                access(1'b0, k, r, 32'd0, 1'b0);
        end
        repeat (300)
            step();

        $display("root store: %0d reads, %0d writes, %0d cut by reset, %0d correlator reads checked, %0d macro cycles of the port",
                 reads, writes, cut, corr_checked, port_macro_cycles);
        $display("root store: cycles from request to done, idle %0d to %0d, draining %0d to %0d",
                 latency_min[0], latency_max[0], latency_min[1], latency_max[1]);
        if (errors == 0 && corr_checked > 10000 && cut > 10)
            $display("PASS prach_root_store_tb");
        else
            $error("FAIL prach_root_store_tb: %0d errors", errors);
        $finish;
    end

endmodule
