`timescale 1ps/1ps

// Register block with the root store behind it. A pipelined AHB-Lite master
// runs directed and random transfers against a model of the register map,
// while each domain is reset alone at random times.
module prach_registers_tb;

    // transfer classes of the model
    localparam K_IDLE    = 0;
    localparam K_ERROR   = 1;
    localparam K_READ    = 2;
    localparam K_QUICK   = 3;
    localparam K_CHECKED = 4;
    localparam K_ROOT    = 5;
    localparam K_STATUS  = 6;
    localparam K_CLEAR   = 7;
    localparam K_COMMIT  = 8;
    localparam K_OTHER   = 9;

    localparam [183:0] DEFAULTS = {4'd1, 3'd1, 3'd1, 5'd1, 9'd256, 32'hFFFFFFFF, 128'd0};

    // clocks and resets
    int clk_period;
    int hclk_period;
    int iterations;
    longint settle_time;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;

    initial begin
        if (!$value$plusargs("clk_ps=%d", clk_period))
            clk_period = 904;
        if (!$value$plusargs("hclk_ps=%d", hclk_period))
            hclk_period = 2000;
        if (!$value$plusargs("iterations=%d", iterations))
            iterations = 300;
        settle_time = 10 * clk_period + 8 * hclk_period;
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

    initial begin
        #1;
        #($urandom_range(hclk_period - 1, 0));
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2);
            hclk = 1'b0;
            #(hclk_period - hclk_period / 2);
        end
    end

    // compute reset as the top level builds it
    wire        rst_n_sync;
    logic [1:0] reset_stage;
    wire        rst = reset_stage[1];

    reset_sync u_reset_sync (
        .clk          (clk),
        .reset_n      (rst_n),
        .reset_n_sync (rst_n_sync)
    );

    always @(posedge clk)
        reset_stage <= {reset_stage[0], ~rst_n_sync};

    // design
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    wire         ahb_hready;
    wire         ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hresp;
    logic        other_ready = 1'b1;
    logic        data_at_other = 1'b0;

    assign ahb_hready = data_at_other ? other_ready : ahb_hreadyout;

    wire [3:0]   committed_repetitions;
    wire [2:0]   committed_shift;
    wire [2:0]   committed_roots;
    wire [4:0]   committed_windows;
    wire [8:0]   committed_window_length;
    wire [31:0]  committed_threshold;
    wire [127:0] committed_window_start;
    wire [183:0] committed = {committed_repetitions, committed_shift, committed_roots, committed_windows,
                              committed_window_length, committed_threshold, committed_window_start};

    wire        root_request;
    wire        root_write;
    wire [7:0]  root_tone;
    wire [1:0]  root_select;
    wire [31:0] root_write_data;
    wire        root_done;
    wire [31:0] root_read_data;

    logic [1:0] state_in = 2'd0;
    logic [3:0] repetition_in = 4'd0;
    logic [1:0] drain_root_in = 2'd0;
    logic [6:0] events_in = 7'd0;

    prach_registers u_registers (
        .hclk                    (hclk),
        .hresetn                 (hresetn),
        .ahb_hsel                (ahb_hsel),
        .ahb_haddr               (ahb_haddr),
        .ahb_htrans              (ahb_htrans),
        .ahb_hwrite              (ahb_hwrite),
        .ahb_hsize               (ahb_hsize),
        .ahb_hwdata              (ahb_hwdata),
        .ahb_hready              (ahb_hready),
        .ahb_hreadyout           (ahb_hreadyout),
        .ahb_hrdata              (ahb_hrdata),
        .ahb_hresp               (ahb_hresp),
        .clk                     (clk),
        .rst_n                   (rst_n),
        .rst                     (rst),
        .scan_en                 (1'b0),
        .committed_repetitions   (committed_repetitions),
        .committed_shift         (committed_shift),
        .committed_roots         (committed_roots),
        .committed_windows       (committed_windows),
        .committed_window_length (committed_window_length),
        .committed_threshold     (committed_threshold),
        .committed_window_start  (committed_window_start),
        .root_request            (root_request),
        .root_write              (root_write),
        .root_tone               (root_tone),
        .root_select             (root_select),
        .root_write_data         (root_write_data),
        .root_done               (root_done),
        .root_read_data          (root_read_data),
        .state                   (state_in),
        .repetition              (repetition_in),
        .drain_root              (drain_root_in),
        .ev_occasion_done        (events_in[0]),
        .ev_detection            (events_in[1]),
        .ev_report_dropped       (events_in[2]),
        .ev_beat_dropped         (events_in[3]),
        .ev_tlast_error          (events_in[4]),
        .ev_start_ignored        (events_in[5]),
        .ev_abandoned            (events_in[6])
    );

    logic       corr_read = 1'b0;
    logic [7:0] corr_address = 8'd0;
    logic       port_free = 1'b1;
    wire [31:0] corr_read_data;

    prach_root_store u_root_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .corr_read      (corr_read),
        .corr_address   (corr_address),
        .corr_select    (2'd0),
        .corr_read_data (corr_read_data),
        .port_free      (port_free),
        .request        (root_request),
        .write          (root_write),
        .tone           (root_tone),
        .select         (root_select),
        .write_data     (root_write_data),
        .done           (root_done),
        .read_data      (root_read_data)
    );

    int errors = 0;

    function automatic void fail(string text);
        $error("t=%0t %s", $time, text);
        errors++;
    endfunction

    // correlator: frames while the state input says DRAIN, with port_free
    // only where 8 cycles without reads follow
    int frame_position = 0;
    bit draining = 1'b0;

    always @(posedge clk) begin
        #(clk_period / 4);
        if (!draining) begin
            if (state_in == 2'd3) begin
                draining = 1'b1;
                frame_position = 249;
            end
        end else if (frame_position == 255) begin
            if (state_in == 2'd3)
                frame_position = 0;
            else
                draining = 1'b0;
        end else begin
            frame_position++;
        end
        corr_read    = draining && frame_position <= 138;
        corr_address = frame_position[7:0];
        port_free    = !draining || (frame_position >= 139 && frame_position <= 248);
    end

    // reset history of the compute domain, as windows from rst_n falling to
    // the end of the flag handshake after rst falls
    longint window_start [$];
    longint window_end [$];
    longint last_rst_high = -1;
    longint last_hresetn_rise = 0;
    longint rst_rise [$];
    longint rst_fall [$];
    bit     rst_seen = 1'b0;

    initial begin
        window_start.push_back(0);
        window_end.push_back(64'h7FFFFFFFFFFFFFFF);
    end

    always @(negedge rst_n) begin
        window_start.push_back($time);
        window_end.push_back(64'h7FFFFFFFFFFFFFFF);
    end

    always @(posedge clk) begin
        if (rst) begin
            last_rst_high = $time;
            if (!rst_seen) begin
                rst_rise.push_back($time);
                rst_fall.push_back(64'h7FFFFFFFFFFFFFFF);
            end
        end
        if (rst_seen && !rst) begin
            rst_fall[rst_fall.size() - 1] = $time;
            for (int i = 0; i < window_end.size(); i++) begin
                if (window_end[i] == 64'h7FFFFFFFFFFFFFFF)
                    window_end[i] = $time + settle_time;
            end
        end
        rst_seen = rst;
    end

    longint hresetn_rise [$];

    always @(posedge hresetn) begin
        last_hresetn_rise = $time;
        hresetn_rise.push_back($time);
    end

    // a bus reset during the flag handshake restarts it
    function automatic bit compute_disturbed(longint from, longint to);
        for (int i = 0; i < window_start.size(); i++) begin
            longint window_stop = window_end[i];
            for (int j = 0; j < hresetn_rise.size(); j++) begin
                if (hresetn_rise[j] >= window_start[i] && hresetn_rise[j] <= window_end[i]
                        && hresetn_rise[j] + settle_time > window_stop)
                    window_stop = hresetn_rise[j] + settle_time;
            end
            if (window_start[i] <= to && window_stop >= from)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // the compute side has been in reset long enough for the bus side to know,
    // and, for a refusal in the address phase, the bus side has been out of
    // its own reset long enough to see the flag
    function automatic bit compute_held_in_reset(longint at, bit after_bus_reset);
        if (after_bus_reset && at - last_hresetn_rise <= 4 * hclk_period)
            return 1'b0;
        for (int i = 0; i < rst_rise.size(); i++) begin
            if (rst_rise[i] <= at - 4 * hclk_period - 2 * clk_period && rst_fall[i] >= at)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // events and status inputs, with a model of the counters as bounds
    longint event_total [0:7];
    int     count_low [0:7];
    int     count_high [0:7];
    int     event_weight [0:6];
    bit     saturate_test = 1'b0;
    bit     saturate_every = 1'b0;
    longint state_time [$];
    bit [9:0] state_value [$];
    int     state_hold = 0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            event_total[i] = 0;
            count_low[i]   = 0;
            count_high[i]  = 0;
        end
        for (int i = 0; i < 7; i++)
            event_weight[i] = 2 + i;
        state_time.push_back(0);
        state_value.push_back(10'd0);
    end

    function automatic int saturate(longint value);
        return (value > 65535) ? 65535 : int'(value);
    endfunction

    always @(posedge clk) begin
        #(clk_period / 4 + 1);
        if (rst) begin
            events_in = 7'd0;
            for (int i = 0; i < 8; i++) begin
                count_low[i]  = 0;
                count_high[i] = 0;
            end
        end else begin
            for (int i = 0; i < 7; i++) begin
                events_in[i] = ($urandom_range(event_weight[i] * 4, 0) == 0 || saturate_test && i == 0 || saturate_every);
                if (events_in[i]) begin
                    event_total[i]++;
                    count_low[i]  = saturate(count_low[i] + 1);
                    count_high[i] = saturate(count_high[i] + 1);
                end
            end
        end

        if (state_hold > 0) begin
            state_hold--;
        end else if ($urandom_range(3000, 0) == 0) begin
            state_in      = $urandom_range(3, 0);
            repetition_in = $urandom_range(15, 0);
            drain_root_in = $urandom_range(3, 0);
            state_time.push_back($time);
            state_value.push_back({drain_root_in, repetition_in, 2'd0, state_in});
        end
    end

    function automatic bit state_seen(longint from, longint to, bit [9:0] value);
        for (int i = 0; i < state_time.size(); i++) begin
            longint held_until = (i + 1 < state_time.size()) ? state_time[i + 1] : 64'h7FFFFFFFFFFFFFFF;
            if (state_time[i] <= to && held_until >= from && state_value[i] == value)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit drain_all_along(longint from, longint to);
        for (int i = 0; i < state_time.size(); i++) begin
            longint held_until = (i + 1 < state_time.size()) ? state_time[i + 1] : 64'h7FFFFFFFFFFFFFFF;
            if (state_time[i] <= to && held_until >= from && state_value[i][1:0] != 2'd3)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit drain_somewhere(longint from, longint to);
        for (int i = 0; i < state_time.size(); i++) begin
            longint held_until = (i + 1 < state_time.size()) ? state_time[i + 1] : 64'h7FFFFFFFFFFFFFFF;
            if (state_time[i] <= to && held_until >= from && state_value[i][1:0] == 2'd3)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // register map model
    bit [3:0]   m_repetitions;
    bit [2:0]   m_shift;
    bit [2:0]   m_roots;
    bit [4:0]   m_windows;
    bit [8:0]   m_window_length;
    bit [31:0]  m_threshold;
    bit [127:0] m_window_start;
    bit [183:0] commit_sets [$];

    bit [31:0] root_value [0:138][0:3];
    bit [31:0] root_candidate [0:138][0:3];
    bit        root_known [0:138][0:3];
    bit        root_uncertain [0:138][0:3];

    function automatic void reset_staging();
        m_repetitions   = 4'd1;
        m_shift         = 3'd1;
        m_roots         = 3'd1;
        m_windows       = 5'd1;
        m_window_length = 9'd256;
        m_threshold     = 32'hFFFFFFFF;
        m_window_start  = 128'd0;
    endfunction

    function automatic bit [183:0] staging();
        return {m_repetitions, m_shift, m_roots, m_windows, m_window_length, m_threshold, m_window_start};
    endfunction

    initial begin
        reset_staging();
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++) begin
                root_known[k][r]     = 1'b0;
                root_uncertain[k][r] = 1'b0;
            end
        end
    end

    function automatic int classify(bit [11:0] address, bit write, bit [2:0] size, bit [1:0] trans, bit to_other);
        if (to_other)
            return K_OTHER;
        if (trans < 2)
            return K_IDLE;
        if (size != 3'd2 || address[1:0] != 2'd0)
            return K_ERROR;
        if (address <= 12'h8AC)
            return K_ROOT;
        case (address)
            12'hC00: return write ? K_ERROR : K_READ;
            12'hC04: return write ? K_CHECKED : K_READ;
            12'hC08: return write ? K_CHECKED : K_READ;
            12'hC0C: return write ? K_QUICK : K_READ;
            12'hC10: return write ? K_QUICK : K_READ;
            12'hC14: return write ? K_QUICK : K_READ;
            12'hC18: return write ? K_QUICK : K_READ;
            12'hC1C: return write ? K_QUICK : K_READ;
            12'hC20: return write ? K_COMMIT : K_READ;
            12'hC24: return write ? K_ERROR : K_READ;
            12'hD00: return write ? K_ERROR : K_STATUS;
            default: begin
                if (address >= 12'hD04 && address <= 12'hD20)
                    return write ? K_CLEAR : K_STATUS;
                return K_ERROR;
            end
        endcase
    endfunction

    function automatic bit config_valid(bit [31:0] data);
        int repetitions = data[3:0];
        int roots = data[10:8];
        int windows = data[20:16];
        bit reserved = data[7] || data[15:11] != 0 || data[31:21] != 0;
        return !reserved && repetitions >= 1 && repetitions <= 12 && roots >= 1 && roots <= 4
            && windows >= 1 && windows <= 16;
    endfunction

    function automatic bit length_valid(bit [31:0] data);
        return data[31:9] == 0 && data[8:0] >= 1 && data[8:0] <= 256;
    endfunction

    // one transfer
    class Xfer;
        bit [11:0] address;
        bit        write;
        bit [2:0]  size = 3'd2;
        bit [1:0]  trans = 2'd2;
        bit [31:0] data;
        bit        to_other;
        int        idle_before;
        int        kind;
        bit        finished;
        bit        aborted;
        bit        error;
        bit [31:0] read_data;
        int        waits;
        longint    t_address;
        longint    t_done;
        longint    totals [0:7];
        int        lows [0:7];
        bit        drain_at_address;
    endclass

    Xfer queue [$];
    Xfer address_xfer;
    Xfer data_xfer;
    int  idle_left = 0;
    bit  cancel_on_error = 1'b0;

    // An idle master that drives a known other address and data, so that a
    // register loading from the bus while it should hold shows in the roots.
    bit        idle_fixed = 1'b0;
    bit [11:0] idle_address = 12'd0;
    bit [31:0] idle_data = 32'd0;

    function automatic void drive_idle();
        ahb_hsel   = 1'b1;
        ahb_haddr  = idle_address;
        ahb_htrans = 2'd0;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
    endfunction

    // wait-state statistics
    string wait_names [0:5] = '{"root read", "root write", "commit", "root read in drain", "root write in drain", "unused"};
    int wait_min [0:5];
    int wait_max [0:5];
    longint wait_sum [0:5];
    int wait_count [0:5];
    int kind_count [0:9];
    int error_count = 0;
    int aborted_count = 0;
    int uncertain_count = 0;

    initial begin
        for (int i = 0; i < 6; i++) begin
            wait_min[i]   = 1000000;
            wait_max[i]   = 0;
            wait_sum[i]   = 0;
            wait_count[i] = 0;
        end
        for (int i = 0; i < 10; i++)
            kind_count[i] = 0;
    end

    function automatic void note_waits(int index, int waits);
        if (waits < wait_min[index])
            wait_min[index] = waits;
        if (waits > wait_max[index])
            wait_max[index] = waits;
        wait_sum[index] += waits;
        wait_count[index]++;
    endfunction

    function automatic void root_uncertain_write(int k, int r, bit [31:0] data);
        uncertain_count++;
        if (root_known[k][r] && !root_uncertain[k][r]) begin
            root_candidate[k][r] = data;
            root_uncertain[k][r] = 1'b1;
        end else begin
            root_known[k][r] = 1'b0;
        end
    endfunction

    // the effect of a port access whose outcome is not known
    function automatic void port_unknown(Xfer x);
        int slot = x.address[5:2];
        if (x.kind == K_ROOT && x.write) begin
            root_uncertain_write(x.address[11:4], x.address[3:2], x.data);
            if (drain_somewhere(x.t_address, $time))
                count_high[7] = saturate(count_high[7] + 1);
        end
        if (x.kind == K_CLEAR)
            count_low[slot - 1] = 0;
    endfunction

    function automatic void check_done(Xfer x);
        int k = x.address[11:4];
        int r = x.address[3:2];
        int slot = x.address[5:2];
        bit disturbed = compute_disturbed(x.t_address, x.t_done);
        kind_count[x.kind]++;
        error_count += x.error;

        case (x.kind)
            K_IDLE, K_OTHER: begin
                if (x.error || (x.kind == K_IDLE && x.waits != 0))
                    fail($sformatf("IDLE or BUSY transfer got resp %b after %0d waits", x.error, x.waits));
            end
            K_ERROR: begin
                if (!x.error || x.waits != 1)
                    fail($sformatf("transfer to %h size %0d write %b: resp %b waits %0d, expected ERROR",
                                   x.address, x.size, x.write, x.error, x.waits));
            end
            K_READ: begin
                bit [31:0] expected;
                bit        either = 1'b0;
                case (x.address)
                    12'hC00: expected = 32'h50524143;
                    12'hC04: expected = {11'd0, m_windows, 5'd0, m_roots, 1'b0, m_shift, m_repetitions};
                    12'hC08: expected = {23'd0, m_window_length};
                    12'hC0C: expected = m_threshold;
                    12'hC10: expected = m_window_start[31:0];
                    12'hC14: expected = m_window_start[63:32];
                    12'hC18: expected = m_window_start[95:64];
                    12'hC1C: expected = m_window_start[127:96];
                    12'hC24: begin
                        // READY: 1 once the compute side is settled, 0 while it is held in reset
                        if (!compute_disturbed(x.t_address - 4 * hclk_period, x.t_address)
                                && x.t_address - last_hresetn_rise > 4 * hclk_period)
                            expected = 32'd1;
                        else if (compute_held_in_reset(x.t_address, 1'b0))
                            expected = 32'd0;
                        else
                            either = 1'b1;
                    end
                    default: expected = 32'd0;
                endcase
                if (x.error || x.waits != 0)
                    fail($sformatf("read of %h: resp %b waits %0d", x.address, x.error, x.waits));
                else if (either ? (x.read_data[31:1] != 0) : (x.read_data != expected))
                    fail($sformatf("read of %h gave %h, expected %h", x.address, x.read_data, expected));
            end
            K_QUICK: begin
                if (x.error || x.waits != 0)
                    fail($sformatf("write of %h: resp %b waits %0d", x.address, x.error, x.waits));
                case (x.address)
                    12'hC0C: m_threshold = x.data;
                    12'hC10: m_window_start[31:0] = x.data;
                    12'hC14: m_window_start[63:32] = x.data;
                    12'hC18: m_window_start[95:64] = x.data;
                    default: m_window_start[127:96] = x.data;
                endcase
            end
            K_CHECKED: begin
                bit good = (x.address == 12'hC04) ? config_valid(x.data) : length_valid(x.data);
                if (good && (x.error || x.waits != 1))
                    fail($sformatf("write %h to %h: resp %b waits %0d, expected OKAY after 1", x.data, x.address, x.error, x.waits));
                if (!good && (!x.error || x.waits != 2))
                    fail($sformatf("write %h to %h: resp %b waits %0d, expected ERROR after the check", x.data, x.address, x.error, x.waits));
                if (good && !x.error && x.address == 12'hC04) begin
                    m_repetitions = x.data[3:0];
                    m_shift       = x.data[6:4];
                    m_roots       = x.data[10:8];
                    m_windows     = x.data[20:16];
                end
                if (good && !x.error && x.address == 12'hC08)
                    m_window_length = x.data[8:0];
            end
            default: begin
                // register port: roots, status, counters and COMMIT
                bit refused_value = (x.kind == K_COMMIT) && x.data[31:1] != 0;
                bit empty_commit = (x.kind == K_COMMIT) && x.data == 32'd0;
                if (compute_held_in_reset(x.t_address, 1'b1)) begin
                    if (!x.error || x.waits != 1)
                        fail($sformatf("port access to %h while the compute side is in reset: resp %b waits %0d",
                                       x.address, x.error, x.waits));
                end else if (refused_value && !disturbed) begin
                    if (!x.error)
                        fail($sformatf("COMMIT of %h was not refused", x.data));
                end else if (!disturbed && x.error) begin
                    fail($sformatf("port access to %h write %b got ERROR with the compute side settled", x.address, x.write));
                end

                if (x.error) begin
                    port_unknown(x);
                end else if (refused_value) begin
                    fail($sformatf("COMMIT of %h answered OKAY", x.data));
                end else begin
                    case (x.kind)
                        K_ROOT: begin
                            if (x.write) begin
                                root_value[k][r]     = x.data;
                                root_known[k][r]     = 1'b1;
                                root_uncertain[k][r] = 1'b0;
                                if (!disturbed && drain_all_along(x.t_address, x.t_done)) begin
                                    count_low[7]  = saturate(count_low[7] + 1);
                                    count_high[7] = saturate(count_high[7] + 1);
                                end else if (drain_somewhere(x.t_address, x.t_done)) begin
                                    count_high[7] = saturate(count_high[7] + 1);
                                end
                                event_total[7]++;
                                note_waits(x.drain_at_address ? 4 : 1, x.waits);
                            end else begin
                                if (root_known[k][r] && x.read_data != root_value[k][r]
                                        && !(root_uncertain[k][r] && x.read_data == root_candidate[k][r]))
                                    fail($sformatf("root %0d of tone %0d read %h, expected %h", r, k, x.read_data, root_value[k][r]));
                                if (root_known[k][r]) begin
                                    root_value[k][r]     = x.read_data;
                                    root_uncertain[k][r] = 1'b0;
                                end
                                note_waits(x.drain_at_address ? 3 : 0, x.waits);
                            end
                        end
                        K_STATUS: begin
                            if (slot == 0) begin
                                if (!state_seen(x.t_address, x.t_done, x.read_data[9:0]) || x.read_data[31:10] != 0)
                                    fail($sformatf("STATE read %h, not a value of the window", x.read_data));
                            end else if (x.read_data[31:16] != 0) begin
                                fail($sformatf("counter %0d read %h", slot, x.read_data));
                            end else if (!disturbed) begin
                                if (x.read_data < x.lows[slot - 1] || x.read_data > count_high[slot - 1])
                                    fail($sformatf("counter %0d read %0d, expected %0d to %0d",
                                                   slot, x.read_data, x.lows[slot - 1], count_high[slot - 1]));
                                if (x.read_data > count_low[slot - 1] && count_low[slot - 1] == x.lows[slot - 1])
                                    count_low[slot - 1] = x.read_data;
                            end
                        end
                        K_CLEAR: begin
                            count_low[slot - 1] = 0;
                            if (!disturbed)
                                count_high[slot - 1] = saturate(event_total[slot - 1] - x.totals[slot - 1]);
                        end
                        default: begin
                            if (!empty_commit) begin
                                if (committed !== staging() && !disturbed)
                                    fail("COMMIT finished before the compute side held the new set");
                                note_waits(2, x.waits);
                            end
                        end
                    endcase
                end
            end
        endcase
    endfunction

    // master: address phase, then data phase, as the bus's HREADY allows
    function automatic Xfer next_xfer();
        Xfer x;
        if (queue.size() == 0)
            return null;
        if (idle_left > 0) begin
            idle_left--;
            return null;
        end
        x = queue.pop_front();
        if (x.idle_before > 0 && !x.finished) begin
            idle_left = x.idle_before - 1;
            x.idle_before = 0;
            queue.push_front(x);
            return null;
        end
        return x;
    endfunction

    function automatic void abort(Xfer x);
        if (x == null)
            return;
        if (x.t_address != 0 && x.kind >= K_ROOT && x.kind <= K_COMMIT)
            port_unknown(x);
        x.aborted  = 1'b1;
        x.finished = 1'b1;
        aborted_count++;
    endfunction

    always @(posedge hclk) begin
        bit ready;
        bit response;
        ready    = ahb_hready;
        response = data_at_other ? 1'b0 : ahb_hresp;

        if (!hresetn) begin
            abort(data_xfer);
            abort(address_xfer);
            while (queue.size() > 0 && queue[0].finished)
                void'(queue.pop_front());
            data_xfer = null;
            address_xfer = null;
            idle_left = 0;
            reset_staging();
        end else begin
            if (data_xfer != null) begin
                if (ready) begin
                    data_xfer.error     = response;
                    data_xfer.read_data = ahb_hrdata;
                    data_xfer.t_done    = $time;
                    check_done(data_xfer);
                    data_xfer.finished  = 1'b1;
                    data_xfer = null;
                end else begin
                    data_xfer.waits++;
                    if (response && cancel_on_error && address_xfer != null && $urandom_range(1, 0) == 1) begin
                        queue.push_front(address_xfer);
                        address_xfer = null;
                    end
                end
            end
            if (ready) begin
                data_xfer = address_xfer;
                if (data_xfer != null) begin
                    data_xfer.t_address = $time;
                    data_xfer.drain_at_address = draining;
                    for (int i = 0; i < 8; i++) begin
                        data_xfer.totals[i] = event_total[i];
                        data_xfer.lows[i]   = count_low[i];
                    end
                    if (data_xfer.kind == K_COMMIT && data_xfer.data == 32'd1)
                        commit_sets.push_back(staging());
                end
                address_xfer = next_xfer();
            end
        end

        #(hclk_period * 11 / 20);
        if (address_xfer == null) begin
            // just out of reset: the first transfer goes out in the first cycle
            if (data_xfer == null && hresetn && ahb_hreadyout)
                address_xfer = next_xfer();
        end
        if (address_xfer != null && hresetn) begin
            ahb_hsel   = !address_xfer.to_other;
            ahb_haddr  = address_xfer.address;
            ahb_htrans = address_xfer.trans;
            ahb_hwrite = address_xfer.write;
            ahb_hsize  = address_xfer.size;
        end else if (idle_fixed) begin
            drive_idle();
        end else begin
            ahb_hsel   = $urandom_range(1, 0);
            ahb_haddr  = $urandom;
            ahb_htrans = 2'd0;
            ahb_hwrite = $urandom_range(1, 0);
            ahb_hsize  = $urandom_range(7, 0);
        end
        if (data_xfer != null && data_xfer.write)
            ahb_hwdata = data_xfer.data;
        else
            ahb_hwdata = idle_fixed ? idle_data : $urandom;
        data_at_other = data_xfer != null && data_xfer.to_other;
        other_ready   = !data_at_other || $urandom_range(2, 0) != 0;
    end

    // bus protocol checks
    bit previous_first_error = 1'b0;

    always @(posedge hclk) begin
        if (hresetn) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
                fail("unknown AHB output");
            if (previous_first_error && !(ahb_hresp && ahb_hreadyout))
                fail("ERROR response without its second cycle");
            if (ahb_hresp && ahb_hreadyout && !previous_first_error)
                fail("second ERROR cycle without the first");
            previous_first_error = ahb_hresp && !ahb_hreadyout;
        end else begin
            previous_first_error = 1'b0;
        end
    end

    // crossing rules, checked inside the design
    longint bus_flag_rise = 0;
    longint compute_flag_rise = 0;
    longint request_rise_time = 0;
    longint request_fall_time = 0;
    int     request_id = 0;
    int     accepted_id = 0;
    bit     request_before = 1'b0;
    bit [228:0] held_before;
    bit     held_valid = 1'b0;
    int     accepted_count = 0;

    wire [228:0] held_now = {u_registers.u_bus.held_write, u_registers.u_bus.held_kind,
                             u_registers.u_bus.held_address, u_registers.u_bus.held_write_data,
                             u_registers.held_repetitions, u_registers.held_shift, u_registers.held_roots,
                             u_registers.held_windows, u_registers.held_window_length,
                             u_registers.held_threshold, u_registers.held_window_start};

    always @(posedge hclk) begin
        #1;
        if (u_registers.u_bus.request_q && !request_before) begin
            request_rise_time = $time;
            request_id++;
        end
        if (!u_registers.u_bus.request_q && request_before)
            request_fall_time = $time;
        request_before = u_registers.u_bus.request_q;

        // held fields change only when the compute side is idle
        if (held_valid && held_now !== held_before) begin
            if (u_registers.u_compute.step != 2'd0 || u_registers.u_compute.acknowledge_q || u_registers.u_compute.root_request_q)
                fail($sformatf("held request fields changed while the compute side was using them (step %0d ack %b root %b, last reset %0d, last bus reset %0d)",
                               u_registers.u_compute.step, u_registers.u_compute.acknowledge_q, u_registers.u_compute.root_request_q,
                               window_start[window_start.size() - 1], last_hresetn_rise));
            if (request_before && held_now[228:184] !== held_before[228:184] && $time != request_rise_time)
                fail("held request fields changed while requested");
        end
        held_before = held_now;
        held_valid = 1'b1;
    end

    always @(posedge clk) begin
        if (u_registers.u_compute.accept && !rst) begin
            accepted_count++;
            if (!u_registers.u_bus.request_q && $time - request_fall_time > 3 * clk_period)
                fail("compute side took a request that fell long ago");
            if (request_rise_time <= last_rst_high)
                fail("compute side took a request raised before its own reset");
            if (accepted_id == request_id)
                fail("compute side took one request twice");
            accepted_id = request_id;
            if (u_registers.u_bus.bus_flag_q && $time - bus_flag_rise > 3 * clk_period)
                fail("request taken while the bus reset flag is set");
        end
    end

    always @(posedge hclk) begin
        if (hresetn && u_registers.u_bus.answered) begin
            if (accepted_id != request_id)
                fail("bus side finished a request that the compute side never took");
            if (u_registers.u_compute.compute_flag_q && $time - compute_flag_rise > 3 * hclk_period)
                fail("bus side finished a request while the compute reset flag is set");
        end
        if (hresetn && u_registers.u_bus.raise && u_registers.u_compute.compute_flag_q
                && $time - compute_flag_rise > 3 * hclk_period)
            fail("request raised while the compute reset flag is set");
    end

    always @(posedge u_registers.u_bus.bus_flag_q)
        bus_flag_rise = $time;

    always @(posedge u_registers.u_compute.compute_flag_q)
        compute_flag_rise = $time;

    // the root store sees stable fields for as long as it is asked
    bit [42:0] root_fields;
    bit        root_asked = 1'b0;

    always @(posedge clk) begin
        if (root_request && root_asked && {root_write, root_tone, root_select, root_write_data} !== root_fields)
            fail("root access fields changed during the access");
        root_fields = {root_write, root_tone, root_select, root_write_data};
        root_asked  = root_request;
    end

    // a clear wins over an increment in the same cycle
    bit [7:0] clear_before = 8'd0;
    int       clears_with_event = 0;

    always @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (clear_before[i] && u_registers.u_compute.count[i] != 16'd0)
                fail($sformatf("counter %0d is %0d after its clear", i + 1, u_registers.u_compute.count[i]));
        end
        clear_before = rst ? 8'd0 : u_registers.u_compute.clear;
        clears_with_event += (u_registers.u_compute.clear & u_registers.u_compute.events) != 0;
    end

    // the committed set is never mixed
    bit [183:0] committed_before = DEFAULTS;
    bit         rst_at_edge = 1'b0;
    bit         compute_started = 1'b0;

    always @(posedge clk) begin
        rst_at_edge <= rst;
        if (rst)
            compute_started <= 1'b1;
    end

    always @(negedge clk) begin
        if (compute_started && $isunknown({committed, root_request}))
            fail("unknown compute-side control output");
        if (!compute_started) begin
        end else if (rst_at_edge) begin
            if (committed !== DEFAULTS)
                fail("committed set is not the reset set during reset");
        end else if (committed !== committed_before) begin
            bit found;
            found = 1'b0;
            for (int i = 0; i < commit_sets.size(); i++)
                found |= (commit_sets[i] == committed);
            if (!found)
                fail("committed set changed to a set that was never committed");
        end
        committed_before = committed;
    end

    // driver tasks
    int transfers = 0;

    function automatic Xfer make(bit [11:0] address, bit write, bit [31:0] data,
                                 bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2, bit to_other = 1'b0);
        Xfer x = new;
        x.address  = address;
        x.write    = write;
        x.data     = data;
        x.size     = size;
        x.trans    = trans;
        x.to_other = to_other;
        x.kind     = classify(address, write, size, trans, to_other);
        return x;
    endfunction

    function automatic void post(Xfer x);
        queue.push_back(x);
        transfers++;
    endfunction

    task automatic finish_all();
        while (queue.size() > 0 || address_xfer != null || data_xfer != null)
            @(posedge hclk);
    endtask

    task automatic wait_for(Xfer x);
        while (!x.finished)
            @(posedge hclk);
    endtask

    task automatic run(Xfer x);
        post(x);
        wait_for(x);
    endtask

    task automatic write_word(bit [11:0] address, bit [31:0] data);
        run(make(address, 1'b1, data));
    endtask

    task automatic read_word(bit [11:0] address, output bit [31:0] data, output bit error);
        Xfer x = make(address, 1'b0, 32'd0);
        run(x);
        data  = x.read_data;
        error = x.error || x.aborted;
    endtask

    task automatic wait_ready();
        bit [31:0] value;
        bit        error;
        int        polls = 0;
        do begin
            read_word(12'hC24, value, error);
            polls++;
            if (polls > 1000) begin
                fail("READY never came");
                break;
            end
        end while (value[0] !== 1'b1);
    endtask

    task automatic hclk_cycles(int count);
        repeat (count)
            @(posedge hclk);
    endtask

    task automatic bus_reset(int cycles);
        @(posedge hclk);
        #(hclk_period / 4);
        hresetn = 1'b0;
        repeat (cycles)
            @(posedge hclk);
        #(hclk_period / 4);
        hresetn = 1'b1;
    endtask

    task automatic compute_reset(int length);
        #($urandom_range(clk_period, 1));
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    function automatic bit [11:0] random_root();
        bit [7:0] k = $urandom_range(138, 0);
        bit [1:0] r = $urandom_range(3, 0);
        return {k, r, 2'b00};
    endfunction

    function automatic bit [31:0] random_config();
        bit [31:0] data = 32'd0;
        data[3:0]   = $urandom_range(12, 1);
        data[6:4]   = $urandom_range(7, 0);
        data[10:8]  = $urandom_range(4, 1);
        data[20:16] = $urandom_range(16, 1);
        if ($urandom_range(4, 0) == 0)
            data = $urandom;
        return data;
    endfunction

    function automatic Xfer random_xfer();
        int choice = $urandom_range(99, 0);
        Xfer x;
        if (choice < 22)
            x = make(random_root(), $urandom_range(1, 0), $urandom);
        else if (choice < 32)
            x = make(12'hC00 + 4 * $urandom_range(9, 0), 1'b0, 32'd0);
        else if (choice < 42)
            x = make(12'hC0C + 4 * $urandom_range(4, 0), 1'b1, $urandom);
        else if (choice < 48)
            x = make(12'hC04, 1'b1, random_config());
        else if (choice < 52)
            x = make(12'hC08, 1'b1, ($urandom_range(3, 0) == 0) ? $urandom : $urandom_range(257, 0));
        else if (choice < 60)
            x = make(12'hD00 + 4 * $urandom_range(8, 0), 1'b0, 32'd0);
        else if (choice < 64)
            x = make(12'hD04 + 4 * $urandom_range(7, 0), 1'b1, $urandom);
        else if (choice < 70)
            x = make(12'hC20, 1'b1, ($urandom_range(5, 0) == 0) ? $urandom_range(3, 0) : 32'd1);
        else if (choice < 76)
            x = make($urandom, $urandom_range(1, 0), $urandom);
        else if (choice < 80)
            x = make(random_root(), $urandom_range(1, 0), $urandom, $urandom_range(7, 0));
        else if (choice < 86)
            x = make($urandom, $urandom_range(1, 0), $urandom, 3'd2, $urandom_range(1, 0));
        else if (choice < 92)
            x = make($urandom, $urandom_range(1, 0), $urandom, 3'd2, 2'd2, 1'b1);
        else
            x = make(12'hC0C + 4 * $urandom_range(4, 0), 1'b0, 32'd0);
        x.idle_before = ($urandom_range(2, 0) == 0) ? $urandom_range(4, 1) : 0;
        return x;
    endfunction

    task automatic burst(int count);
        for (int i = 0; i < count; i++)
            post(random_xfer());
    endtask

    // directed checks of the first part
    task automatic directed();
        Xfer       x;
        Xfer       y;

        // reset values, and every local register
        for (int a = 12'hC00; a <= 12'hC24; a += 4)
            post(make(a, 1'b0, 32'd0));
        finish_all();

        // back-to-back writes with reads of the same word right behind them
        for (int i = 0; i < 5; i++) begin
            post(make(12'hC0C + 4 * i, 1'b1, $urandom));
            post(make(12'hC0C + 4 * i, 1'b0, 32'd0));
        end
        post(make(12'hC04, 1'b1, 32'h000C0234));
        post(make(12'hC04, 1'b0, 32'd0));
        post(make(12'hC08, 1'b1, 32'd139));
        post(make(12'hC08, 1'b0, 32'd0));
        finish_all();

        // every ERROR case, each followed by a read that shows nothing changed
        post(make(12'hC0C, 1'b1, 32'h1234, 3'd0));
        post(make(12'hC0C, 1'b1, 32'h1234, 3'd1));
        post(make(12'hC0C, 1'b1, 32'h1234, 3'd3));
        post(make(12'hC0E, 1'b1, 32'h1234, 3'd2));
        post(make(12'hC0C, 1'b0, 32'd0));
        post(make(12'h8B0, 1'b0, 32'd0));
        post(make(12'h8B0, 1'b1, 32'd0));
        post(make(12'hC28, 1'b0, 32'd0));
        post(make(12'hD24, 1'b0, 32'd0));
        post(make(12'hE00, 1'b0, 32'd0));
        post(make(12'hFFC, 1'b1, 32'd0));
        post(make(12'hC00, 1'b1, 32'd0));
        post(make(12'hC24, 1'b1, 32'd1));
        post(make(12'hD00, 1'b1, 32'd0));
        post(make(12'hC04, 1'b1, 32'h00000000));
        post(make(12'hC04, 1'b1, 32'h0001010D));
        post(make(12'hC04, 1'b1, 32'h00010001));
        post(make(12'hC04, 1'b1, 32'h00010501));
        post(make(12'hC04, 1'b1, 32'h00000101));
        post(make(12'hC04, 1'b1, 32'h00110101));
        post(make(12'hC04, 1'b1, 32'h00010181));
        post(make(12'hC04, 1'b1, 32'h00018101));
        post(make(12'hC04, 1'b1, 32'h80010101));
        post(make(12'hC04, 1'b0, 32'd0));
        post(make(12'hC08, 1'b1, 32'd0));
        post(make(12'hC08, 1'b1, 32'd257));
        post(make(12'hC08, 1'b1, 32'h00010010));
        post(make(12'hC08, 1'b0, 32'd0));
        post(make(12'hC20, 1'b1, 32'd2));
        post(make(12'hC20, 1'b1, 32'h80000001));
        post(make(12'hC20, 1'b1, 32'd0));
        post(make(12'hC20, 1'b0, 32'd0));
        finish_all();

        // IDLE and BUSY transfers, and transfers to another slave in between
        post(make(12'hC0C, 1'b1, 32'hFFFF0000, 3'd2, 2'd0));
        post(make(12'hC0C, 1'b1, 32'hFFFF0000, 3'd2, 2'd1));
        post(make(12'hC0C, 1'b1, 32'hFFFF0000, 3'd2, 2'd2, 1'b1));
        post(make(12'hC0C, 1'b0, 32'd0));
        finish_all();

        // commit, with its wait states
        post(make(12'hC04, 1'b1, 32'h00100475));
        post(make(12'hC08, 1'b1, 32'd100));
        post(make(12'hC0C, 1'b1, 32'h00012345));
        for (int i = 0; i < 4; i++)
            post(make(12'hC10 + 4 * i, 1'b1, $urandom));
        x = make(12'hC20, 1'b1, 32'd1);
        post(x);
        finish_all();
        if (committed !== staging())
            fail("committed set after COMMIT");

        // load every root, then read them all back
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                post(make({k[7:0], r[1:0], 2'b00}, 1'b1, $urandom));
        end
        finish_all();
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                post(make({k[7:0], r[1:0], 2'b00}, 1'b0, 32'd0));
        end
        finish_all();

        // roots during drain frames, where an access waits for the zero pad
        state_hold = 1000000;
        state_in = 2'd3;
        state_time.push_back($time);
        state_value.push_back({drain_root_in, repetition_in, 2'd0, 2'd3});
        hclk_cycles(400);
        for (int i = 0; i < 40; i++)
            post(make(random_root(), $urandom_range(1, 0), $urandom));
        finish_all();
        state_in = 2'd1;
        state_time.push_back($time);
        state_value.push_back({drain_root_in, repetition_in, 2'd0, 2'd1});
        hclk_cycles(300);
        state_hold = 0;

        // counters: read all, clear all, and read again
        for (int i = 0; i <= 8; i++)
            post(make(12'hD00 + 4 * i, 1'b0, 32'd0));
        for (int i = 1; i <= 8; i++)
            post(make(12'hD00 + 4 * i, 1'b1, 32'd0));
        for (int i = 0; i <= 8; i++)
            post(make(12'hD00 + 4 * i, 1'b0, 32'd0));
        finish_all();

        // every counter with an event input saturates at 65,535
        saturate_every = 1'b1;
        #(70000 * clk_period);
        saturate_every = 1'b0;
        for (int i = 1; i <= 7; i++) begin
            y = make(12'hD00 + 4 * i, 1'b0, 32'd0);
            run(y);
            if (y.read_data != 32'd65535)
                fail($sformatf("counter %0d after 70,000 events reads %0d", i, y.read_data));
            write_word(12'hD00 + 4 * i, 32'd0);
        end

        // clears while the counter counts every cycle
        saturate_test = 1'b1;
        hclk_cycles(20);
        for (int i = 0; i < 5; i++) begin
            write_word(12'hD04, 32'd0);
            post(make(12'hD04, 1'b0, 32'd0));
        end
        finish_all();
        saturate_test = 1'b0;
        if (clears_with_event == 0)
            fail("no clear met an increment");

        // cancelling the transfer behind an ERROR
        cancel_on_error = 1'b1;
        for (int i = 0; i < 20; i++) begin
            post(make(12'hC00, 1'b1, 32'd0));
            post(make(12'hC0C, 1'b0, 32'd0));
        end
        finish_all();
        cancel_on_error = 1'b0;
    endtask

    // each reset alone with accesses in the first cycle after it
    task automatic directed_resets();
        Xfer port_read;
        Xfer control;
        Xfer local_read;

        // compute reset alone: port accesses are refused, local ones answer
        rst_n = 1'b0;
        #(40 * clk_period + 4 * hclk_period);
        port_read = make(random_root(), 1'b0, 32'd0);
        control = make(12'hC24, 1'b0, 32'd0);
        local_read = make(12'hC0C, 1'b0, 32'd0);
        post(port_read);
        post(control);
        post(local_read);
        finish_all();
        if (!port_read.error || port_read.waits != 1 || control.read_data != 32'd0 || local_read.error)
            fail("accesses during a compute reset");

        // the first cycle after the compute reset: READY is still low
        rst_n = 1'b1;
        @(negedge rst);
        port_read = make(random_root(), 1'b0, 32'd0);
        post(port_read);
        post(make(12'hC0C, 1'b0, 32'd0));
        finish_all();
        if (!port_read.error)
            fail("port access right after the compute reset was not refused");
        wait_ready();
        post(make(random_root(), 1'b0, 32'd0));
        finish_all();

        // bus reset alone: the first access after the release waits and completes
        fork
            bus_reset(3);
        join_none
        @(negedge hresetn);
        port_read = make(random_root(), 1'b0, 32'd0);
        post(port_read);
        post(make(12'hC24, 1'b0, 32'd0));
        finish_all();
        if (port_read.error || port_read.aborted || port_read.t_address - last_hresetn_rise > hclk_period)
            fail("port access in the first cycle after a bus reset");

        // bus reset while the compute side is held in reset: READY reads 0 from the first cycle
        rst_n = 1'b0;
        #(20 * clk_period);
        fork
            bus_reset(2);
        join_none
        @(negedge hresetn);
        control = make(12'hC24, 1'b0, 32'd0);
        port_read = make(random_root(), 1'b0, 32'd0);
        post(control);
        post(port_read);
        finish_all();
        if (control.read_data != 32'd0 || !port_read.error || control.t_address - last_hresetn_rise > hclk_period)
            fail("READY or port access right after a bus reset, with the compute side in reset");
        rst_n = 1'b1;
        wait_ready();
    endtask

    // resets in the middle of traffic
    int bus_resets = 0;
    int compute_resets = 0;
    int waiting_cut = 0;
    int commit_cut = 0;

    task automatic reset_during_access(bit bus, bit commit);
        Xfer x;
        int  delay;
        state_in = $urandom_range(1, 0) ? 2'd3 : 2'd0;
        state_time.push_back($time);
        state_value.push_back({drain_root_in, repetition_in, 2'd0, state_in});
        hclk_cycles(20);
        x = commit ? make(12'hC20, 1'b1, 32'd1) : make(random_root(), $urandom_range(1, 0), $urandom);
        post(x);
        while (!x.finished && x.t_address == 0)
            @(posedge hclk);
        delay = $urandom_range((state_in == 2'd3) ? 40 : 4, 0);
        repeat (delay) begin
            if (!x.finished)
                @(posedge hclk);
        end
        if (!x.finished) begin
            waiting_cut++;
            commit_cut += commit;
        end
        if (bus) begin
            bus_resets++;
            fork
                bus_reset($urandom_range(6, 1));
            join_none
            // the first access after the release is a root access
            @(posedge hresetn);
            post(make(random_root(), $urandom_range(1, 0), $urandom));
            post(make(12'hC24, 1'b0, 32'd0));
        end else begin
            compute_resets++;
            compute_reset($urandom_range(20 * clk_period, 100));
            @(negedge rst);
            post(make(random_root(), 1'b0, 32'd0));
            post(make(12'hC0C, 1'b0, 32'd0));
        end
        finish_all();
        wait_ready();
    endtask

    // Held fields against a reset of the other side. The bus side holds the
    // request's address, data and type until the acknowledge, and the compute
    // side holds the read data until the request falls. We reset one domain
    // alone one edge after the request is taken or the acknowledge rises,
    // with the master idle on another root and other data, and then read
    // every root back. A register that loads while it should hold shows as a
    // wrong word or a word at the wrong address.
    localparam CUT_WRITE = 0;
    localparam CUT_READ  = 1;
    localparam CUT_STATE = 2;

    localparam [9:0] CUT_STATE_VALUE = {2'd2, 4'd6, 2'd0, 2'd1};

    bit [31:0] root_expected [0:138][0:3];
    bit        request_taken = 1'b0;
    int        taken_total = 0;
    int        cut_count = 0;

    // sampled on the edge, so the flag rises on the edge that takes a request
    always @(posedge clk)
        request_taken <= u_registers.u_compute.accept & ~rst;

    always @(posedge request_taken)
        taken_total++;

    function automatic bit [11:0] root_address(int k, int r);
        return {k[7:0], r[1:0], 2'b00};
    endfunction

    task automatic seed_roots();
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++) begin
                root_expected[k][r] = {8'h5A, k[7:0], 14'd0, r[1:0]};
                post(make(root_address(k, r), 1'b1, root_expected[k][r]));
            end
        end
        finish_all();
    endtask

    task automatic check_roots(string name);
        Xfer reads [$];
        int  wrong = 0;
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++) begin
                Xfer x = make(root_address(k, r), 1'b0, 32'd0);
                post(x);
                reads.push_back(x);
            end
        end
        finish_all();
        for (int i = 0; i < reads.size(); i++) begin
            int k = i / 4;
            int r = i % 4;
            if (reads[i].error || reads[i].aborted || reads[i].read_data !== root_expected[k][r]) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("FAIL %s: ROOT[%0d][%0d] reads %h (resp %b), expected %h",
                                   name, k, r, reads[i].read_data, reads[i].error, root_expected[k][r]));
            end
        end
        if (wrong > 4)
            fail($sformatf("FAIL %s: %0d roots differ from the expected store", name, wrong));
    endtask

    // wait for the edge that takes the request or raises the acknowledge
    task automatic wait_edge(bit bus, bit at_acknowledge, string name, output bit found);
        int guard = 0;
        found = 1'b0;
        while (!found && guard < 2000) begin
            guard++;
            if (bus && !at_acknowledge) begin
                @(posedge hclk);
                #1;
                found = u_registers.u_bus.request_q;
            end else begin
                @(posedge clk);
                #1;
                found = at_acknowledge ? u_registers.u_compute.acknowledge_q : request_taken;
            end
        end
        if (!found)
            fail($sformatf("FAIL %s: the %s never came", name, at_acknowledge ? "acknowledge" : "request taken"));
    endtask

    task automatic cut_by_reset(bit bus, bit at_acknowledge, int kind);
        int        k = 10 + 11 * cut_count;
        int        r = cut_count % 4;
        bit [31:0] data = {8'hC3, cut_count[7:0], k[7:0], 6'd0, r[1:0]};
        bit [31:0] word;
        bit [31:0] expected;
        bit        error;
        bit        found;
        bit        taken;
        int        taken_before;
        string     name;
        string     outcome = "";
        string     reset_name = "rst_n";
        string     edge_name = "request";
        string     access_name = "STATE read";
        string     response_name = "OKAY";
        Xfer       x;

        if (bus)
            reset_name = "hresetn";
        if (at_acknowledge)
            edge_name = "acknowledge";
        if (kind == CUT_WRITE)
            access_name = "root write";
        else if (kind == CUT_READ)
            access_name = "root read";
        name = $sformatf("%s one edge after the %s, %s", reset_name, edge_name, access_name);
        idle_address = root_address((k + 64) % 139, (r + 1) % 4);
        idle_data    = {8'h3C, cut_count[7:0], 16'hFFFF};
        idle_fixed   = 1'b1;
        taken_before = taken_total;

        x = make((kind == CUT_STATE) ? 12'hD00 : root_address(k, r), kind == CUT_WRITE, data);
        post(x);
        wait_edge(bus, at_acknowledge, name, found);

        // The master goes idle as the bus reset asserts. We assert late in
        // the cycle, after the master's own drive, so the next hclk edge
        // already sees the idle address and data.
        if (found && bus) begin
            if (at_acknowledge)
                @(posedge hclk);
            #(hclk_period * 3 / 5 - 1);
            hresetn = 1'b0;
            drive_idle();
            ahb_hwdata = idle_data;
            bus_resets++;
            repeat (2)
                @(posedge hclk);
            #(hclk_period / 4);
            hresetn = 1'b1;
        end else if (found) begin
            #(clk_period / 4 - 1);
            rst_n = 1'b0;
            compute_resets++;
            #(12 * clk_period);
            rst_n = 1'b1;
            @(negedge rst);
        end
        wait_for(x);
        hclk_cycles(10);
        idle_fixed = 1'b0;
        wait_ready();
        taken = taken_total != taken_before;

        // A status read is acknowledged on the edge that takes it, so only
        // a root access is still waiting when the compute reset arrives.
        if (!bus && !at_acknowledge && kind != CUT_STATE && !x.error)
            fail($sformatf("FAIL %s: the waiting access ended OKAY, expected ERROR", name));
        if (at_acknowledge && !taken)
            fail($sformatf("FAIL %s: acknowledge without a request taken", name));
        if (!x.aborted && !x.error && kind != CUT_WRITE) begin
            expected = (kind == CUT_STATE) ? {22'd0, CUT_STATE_VALUE} : root_expected[k][r];
            if (x.read_data !== expected)
                fail($sformatf("FAIL %s: read answered OKAY with %h, expected %h", name, x.read_data, expected));
        end

        // The addressed word. An access that the compute side took before a
        // bus reset completes, one that it did not take does nothing, and a
        // write cut by a compute reset before its acknowledge may or may not
        // have reached the macro.
        if (kind == CUT_WRITE) begin
            read_word(root_address(k, r), word, error);
            outcome = (word === data) ? ", new word" : ", old word";
            if (error) begin
                fail($sformatf("FAIL %s: read-back of ROOT[%0d][%0d] got ERROR", name, k, r));
            end else if (!bus && !at_acknowledge) begin
                if (word !== data && word !== root_expected[k][r])
                    fail($sformatf("FAIL %s: ROOT[%0d][%0d] reads %h, neither old %h nor new %h",
                                   name, k, r, word, root_expected[k][r], data));
            end else begin
                expected = taken ? data : root_expected[k][r];
                if (word !== expected)
                    fail($sformatf("FAIL %s: ROOT[%0d][%0d] reads %h, expected %h (request %0s)",
                                   name, k, r, word, expected, taken ? "taken" : "not taken"));
            end
            if (word === data)
                root_expected[k][r] = data;
        end
        check_roots(name);

        if (x.aborted)
            response_name = "cut";
        else if (x.error)
            response_name = "ERROR";
        $display("registers: %s: response %s, request %0s%0s", name, response_name,
                 taken ? "taken" : "not taken", outcome);
        cut_count++;
    endtask

    task automatic held_fields_cases();
        state_hold    = 1000000;
        state_in      = CUT_STATE_VALUE[1:0];
        repetition_in = CUT_STATE_VALUE[7:4];
        drain_root_in = CUT_STATE_VALUE[9:8];
        state_time.push_back($time);
        state_value.push_back(CUT_STATE_VALUE);
        hclk_cycles(20);

        seed_roots();
        check_roots("root store seed");
        for (int bus = 1; bus >= 0; bus--) begin
            for (int at_acknowledge = 0; at_acknowledge <= 1; at_acknowledge++) begin
                for (int kind = CUT_WRITE; kind <= CUT_STATE; kind++)
                    cut_by_reset(bus, at_acknowledge, kind);
            end
        end
        state_hold = 0;
    endtask

    task automatic random_phase();
        for (int i = 0; i < iterations; i++) begin
            int action = $urandom_range(19, 0);
            burst($urandom_range(12, 1));
            if (action == 0) begin
                // bus reset at a random moment of the traffic
                hclk_cycles($urandom_range(30, 0));
                bus_resets++;
                bus_reset($urandom_range(5, 1));
                burst(3);
            end else if (action == 1) begin
                // compute reset, long or shorter than a clock cycle
                hclk_cycles($urandom_range(30, 0));
                compute_resets++;
                compute_reset(($urandom_range(3, 0) == 0) ? $urandom_range(clk_period / 2, 50) : $urandom_range(40 * clk_period, 100));
            end else if (action == 2) begin
                // both at once
                hclk_cycles($urandom_range(30, 0));
                bus_resets++;
                compute_resets++;
                fork
                    bus_reset($urandom_range(5, 1));
                    compute_reset($urandom_range(10 * clk_period, 100));
                join
            end else if (action == 3 || action == 4) begin
                reset_during_access($urandom_range(1, 0), $urandom_range(1, 0));
            end
            finish_all();
            if (action <= 4)
                wait_ready();
        end
    endtask

    initial begin
        #1;
        $display("registers: clk %0d ps, hclk %0d ps, %0d iterations", clk_period, hclk_period, iterations);
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(10 * clk_period + $urandom_range(3 * hclk_period, 100));
        rst_n = 1'b1;
        bus_reset(3);
        wait_ready();

        directed();
        directed_resets();
        held_fields_cases();
        $display("registers: directed part done at %0t", $time);
        random_phase();
        $display("registers: random part done at %0t", $time);

        // final read-back of every root that is known
        for (int k = 0; k < 139; k++) begin
            for (int r = 0; r < 4; r++)
                post(make({k[7:0], r[1:0], 2'b00}, 1'b0, 32'd0));
        end
        finish_all();

        $display("registers: %0d transfers, %0d ERROR responses, %0d cut by a bus reset, %0d root writes of unknown outcome",
                 transfers, error_count, aborted_count, uncertain_count);
        $display("registers: %0d bus resets, %0d compute resets, %0d of them during a waiting access (%0d during COMMIT), %0d requests taken",
                 bus_resets, compute_resets, waiting_cut, commit_cut, accepted_count);
        $display("registers: kinds idle %0d error %0d read %0d quick %0d checked %0d root %0d status %0d clear %0d commit %0d other %0d",
                 kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4],
                 kind_count[5], kind_count[6], kind_count[7], kind_count[8], kind_count[9]);
        for (int i = 0; i < 5; i++) begin
            if (wait_count[i] > 0)
                $display("registers: wait states, %s: %0d to %0d, mean %0.1f over %0d",
                         wait_names[i], wait_min[i], wait_max[i], real'(wait_sum[i]) / wait_count[i], wait_count[i]);
        end
        if (errors == 0 && waiting_cut > 10 && accepted_count > 500 && cut_count == 12)
            $display("PASS prach_registers_tb clk %0d ps hclk %0d ps", clk_period, hclk_period);
        else
            $error("FAIL prach_registers_tb: %0d errors", errors);
        $finish;
    end

endmodule
