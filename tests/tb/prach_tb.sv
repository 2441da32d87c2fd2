`timescale 1ns/1ps

// Top-level testbench of the PRACH detector
module prach_tb;

    localparam int REPETITION_BEATS = 2224;
    localparam int TONES = 139;
    localparam int MAX_BEATS = 12 * REPETITION_BEATS;
    localparam int MAX_REPORTS = 4096;
    localparam int QUEUE_SIZE = 1024;
    localparam int MAX_FAILURES = 20;

    localparam real HCLK_PERIOD = 2.0;
    localparam real HCLK_PHASE = 0.373;
    localparam real WATCHDOG_NS = 400000.0;

    localparam int SPATIAL_CYCLES_LIMIT = 17792;
    localparam int DRAIN_CYCLES_LIMIT = 70000;

    // register map
    localparam logic [11:0] ADDR_ID = 12'hC00;
    localparam logic [11:0] ADDR_CONFIG = 12'hC04;
    localparam logic [11:0] ADDR_WINDOW_LENGTH = 12'hC08;
    localparam logic [11:0] ADDR_THRESHOLD = 12'hC0C;
    localparam logic [11:0] ADDR_WINDOW_START = 12'hC10;
    localparam logic [11:0] ADDR_COMMIT = 12'hC20;
    localparam logic [11:0] ADDR_CONTROL = 12'hC24;
    localparam logic [11:0] ADDR_STATE = 12'hD00;
    localparam logic [11:0] ADDR_COUNTERS = 12'hD04;

    localparam logic [31:0] ID_VALUE = 32'h50524143;
    localparam logic [31:0] CONFIG_RESET = 32'h00010111;
    localparam logic [31:0] CONFIG_RESERVED = 32'hFFE0F880;

    // counter index, address 0xD04 + 4 x index
    localparam int OCCASIONS = 0;
    localparam int DETECTIONS = 1;
    localparam int REPORTS_DROPPED = 2;
    localparam int BEATS_DROPPED = 3;
    localparam int TLAST_ERRORS = 4;
    localparam int STARTS_IGNORED = 5;
    localparam int ABANDONED = 6;
    localparam int ROOT_WRITES_IN_DRAIN = 7;

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_ARMED = 2'd1;
    localparam logic [1:0] STATE_ACCUMULATE = 2'd2;
    localparam logic [1:0] STATE_DRAIN = 2'd3;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    localparam logic [2:0] HBURST_SINGLE = 3'b000;
    localparam logic [2:0] HBURST_INCR = 3'b001;
    localparam logic [2:0] HBURST_INCR4 = 3'b011;

    // ports
    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;

    logic [63:0] s_axis_tdata = 64'd0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    logic        s_axis_tlast = 1'b0;

    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    wire         m_axis_tlast;

    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = HTRANS_IDLE;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [2:0]  ahb_hburst = 3'd0;
    logic [3:0]  ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = 32'd0;
    wire         ahb_hready;
    wire         ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hresp;

    logic        occasion_start = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;

    prach dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hburst     (ahb_hburst),
        .ahb_hprot      (ahb_hprot),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .occasion_start (occasion_start),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // verdict
    string test_name = "";
    int    failures = 0;

    task automatic finish_bench;
        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL in run %s: %0d failed checks", test_name, failures);
            $fatal(1, "bench failed");
        end
    endtask

    // An abort stops the calling process and ends the run.
    bit   aborting = 1'b0;
    event never;

    task automatic fail(input string message);
        failures = failures + 1;
        $display("BENCH FAIL at %t: %s", $realtime, message);
    endtask

    task automatic abort(input string message);
        fail(message);
        aborting = 1'b1;
        @(never);
    endtask

    initial begin
        wait (aborting || failures >= MAX_FAILURES);
        finish_bench();
    end

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL at %t: watchdog expired in run %s", $realtime, test_name);
        $fatal(1, "watchdog");
    end

    // clocks
    real clk_period = 0.904;
    real clk_quarter = 0.226;
    real hclk_quarter = HCLK_PERIOD / 4.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.904;
        clk_quarter = clk_period / 4.0;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // hclk starts off a fraction of a nanosecond late, so its edges drift against clk
    initial begin
        #(HCLK_PHASE);
        forever begin
            #(HCLK_PERIOD / 2.0);
            hclk = ~hclk;
        end
    end

    // Inputs change on the falling edge of their clock and outputs are sampled a
    // quarter period later. That keeps both clear of the rising edge, also in a
    // zero-delay netlist simulation.
    longint clk_cycle = 0;
    longint hclk_cycle = 0;

    always @(posedge clk)
        clk_cycle <= clk_cycle + 1;

    always @(posedge hclk)
        hclk_cycle <= hclk_cycle + 1;

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(posedge hclk);
    endtask

    // reset tracking
    int  rst_low_edges = 0;
    int  hresetn_low_edges = 0;
    bit  x_check_clk = 1'b0;
    bit  x_check_hclk = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            rst_low_edges <= rst_low_edges + 1;
        else
            rst_low_edges <= 0;
    end

    always @(posedge hclk) begin
        if (!hresetn)
            hresetn_low_edges <= hresetn_low_edges + 1;
        else
            hresetn_low_edges <= 0;
    end

    // case data
    logic [67:0] beats [0:MAX_BEATS-1];
    logic [31:0] roots [0:4*TONES-1];
    logic [31:0] config_main [0:6];
    logic [31:0] config_alternate [0:6];
    logic [67:0] expected_main [0:MAX_REPORTS-1];
    logic [67:0] expected_alternate [0:MAX_REPORTS-1];
    logic [31:0] meta [0:4];
    int          beat_lines = REPETITION_BEATS;
    int          expected_main_count = 0;
    int          expected_alternate_count = 0;
    int          case_repetitions = 1;
    int          case_roots = 1;

    // ingress driver
    int     stream_next = 0;
    int     stream_end = 0;
    int     beats_accepted = 0;
    int     tlast_accepted = 0;
    longint tlast_cycle [0:15];
    longint last_beat_cycle = 0;

    always @(negedge clk) begin
        if (stream_next < stream_end) begin
            s_axis_tvalid = 1'b1;
            s_axis_tlast = beats[stream_next % beat_lines][64];
            s_axis_tdata = beats[stream_next % beat_lines][63:0];
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tlast = 1'b0;
            s_axis_tdata = 64'd0;
        end
        #(clk_quarter);
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            beats_accepted = beats_accepted + 1;
            last_beat_cycle = clk_cycle + 1;
            if (s_axis_tlast) begin
                if (tlast_accepted < 16)
                    tlast_cycle[tlast_accepted] = clk_cycle + 1;
                tlast_accepted = tlast_accepted + 1;
            end
            stream_next = stream_next + 1;
        end
    end

    task automatic stream_start(input int first, input int count);
        @(posedge clk);
        stream_next = first;
        stream_end = first + count;
    endtask

    task automatic stream_wait;
        longint progress = clk_cycle;
        int     taken = beats_accepted;
        while (stream_next < stream_end) begin
            @(posedge clk);
            if (beats_accepted != taken) begin
                taken = beats_accepted;
                progress = clk_cycle;
            end else if (clk_cycle - progress > 5000) begin
                abort($sformatf("ingress took no beat for 5,000 cycles, %0d beats left", stream_end - stream_next));
            end
        end
    endtask

    task automatic stream(input int first, input int count);
        stream_start(first, count);
        stream_wait();
    endtask

    task automatic wait_beats(input int count);
        longint start = clk_cycle;
        while (beats_accepted < count) begin
            @(posedge clk);
            if (clk_cycle - start > 100000)
                abort("ingress took no beat for too long");
        end
    endtask

    task automatic pulse_occasion_start;
        @(negedge clk);
        occasion_start = 1'b1;
        @(negedge clk);
        occasion_start = 1'b0;
    endtask

    // occasion_start in the cycle in which the ingress takes a beat, the last
    // beat of the stream
    task automatic pulse_occasion_start_with_beat;
        forever begin
            @(posedge clk);
            #(clk_quarter);
            if (stream_next < stream_end && s_axis_tready === 1'b1)
                break;
        end
        stream_end = stream_next + 1;
        @(negedge clk);
        occasion_start = 1'b1;
        @(negedge clk);
        occasion_start = 1'b0;
    endtask

    // occasion_start against the armed occasion's first beat, the beat
    // accepted in the cycle of the pulse (delay 0) or in the cycle after it
    task automatic pulse_occasion_start_at_first_beat(input int delay);
        int taken;

        @(posedge clk);
        taken = beats_accepted;
        if (delay == 0) begin
            stream_next = 0;
            stream_end = 1;
        end
        @(negedge clk);
        occasion_start = 1'b1;
        if (delay == 1) begin
            @(posedge clk);
            stream_next = 0;
            stream_end = 1;
        end
        @(negedge clk);
        occasion_start = 1'b0;
        if (delay == 1)
            @(negedge clk);
        if (beats_accepted != taken + 1)
            abort($sformatf("the first beat was not accepted %0d cycles after occasion_start", delay));
    endtask

    // report monitor
    bit          report_ready = 1'b0;
    bit          reports_open = 1'b0;
    int          received_count = 0;
    logic [64:0] received [0:MAX_REPORTS-1];
    bit          last_report_seen = 1'b0;
    longint      last_report_cycle = 0;
    bit          held_valid = 1'b0;
    logic [64:0] held_word = 65'd0;

    always @(negedge clk) begin
        m_axis_tready = report_ready;
        #(clk_quarter);

        if (rst_low_edges >= 4)
            x_check_clk = 1'b1;
        if (x_check_clk && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
            fail($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                           s_axis_tready, m_axis_tvalid, m_axis_tlast));

        // The internal reset follows rst_n through the synchronizer and two
        // stages, so both ports get four clk edges to go quiet.
        if (!rst_n && rst_low_edges >= 4) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready is high while rst_n is low");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid is high while rst_n is low");
        end

        if (held_valid && rst_n) begin
            if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_word)
                fail($sformatf("report word %h withdrawn or changed before it was accepted", held_word));
        end
        held_valid = 1'b0;

        if (m_axis_tvalid === 1'b1) begin
            if (m_axis_tready) begin
                if ($isunknown(m_axis_tdata))
                    fail("unknown bits in an accepted report word");
                if (!reports_open)
                    fail($sformatf("report word %h delivered while none was expected", m_axis_tdata));
                if (received_count < MAX_REPORTS)
                    received[received_count] = {m_axis_tlast, m_axis_tdata};
                received_count = received_count + 1;
                if (m_axis_tlast === 1'b1) begin
                    last_report_seen = 1'b1;
                    last_report_cycle = clk_cycle + 1;
                end
            end else begin
                held_valid = rst_n;
                held_word = {m_axis_tlast, m_axis_tdata};
            end
        end
    end

    task automatic open_reports;
        @(posedge clk);
        received_count = 0;
        last_report_seen = 1'b0;
        reports_open = 1'b1;
    endtask

    // AHB bus: the HREADY multiplexer follows the slave that owns the data phase
    bit bus_data_ours = 1'b0;
    bit other_ready = 1'b1;

    assign ahb_hready = bus_data_ours ? ahb_hreadyout : other_ready;

    always @(posedge hclk) begin
        if (!hresetn)
            bus_data_ours <= 1'b0;
        else if (ahb_hready)
            bus_data_ours <= ahb_hsel;
    end

    always @(negedge hclk) begin
        #(hclk_quarter);
        if (hresetn_low_edges >= 2)
            x_check_hclk = 1'b1;
        if (x_check_hclk && $isunknown({ahb_hreadyout, ahb_hresp}))
            fail($sformatf("unknown control output: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // transfer list, run with the address and data phases overlapped
    localparam int EXPECT_OKAY = 0;
    localparam int EXPECT_ERROR = 1;
    localparam int EXPECT_LATE_ERROR = 2;
    localparam int EXPECT_ANY = 3;

    int          xfer_count = 0;
    logic        xfer_select [0:QUEUE_SIZE-1];
    logic [1:0]  xfer_trans [0:QUEUE_SIZE-1];
    logic [2:0]  xfer_burst [0:QUEUE_SIZE-1];
    logic [11:0] xfer_address [0:QUEUE_SIZE-1];
    logic        xfer_write [0:QUEUE_SIZE-1];
    logic [2:0]  xfer_size [0:QUEUE_SIZE-1];
    logic [31:0] xfer_wdata [0:QUEUE_SIZE-1];
    int          xfer_idle [0:QUEUE_SIZE-1];
    int          xfer_other_waits [0:QUEUE_SIZE-1];
    int          xfer_expect [0:QUEUE_SIZE-1];
    bit          xfer_compare [0:QUEUE_SIZE-1];
    logic [31:0] xfer_expected [0:QUEUE_SIZE-1];
    logic [31:0] xfer_mask [0:QUEUE_SIZE-1];
    logic [31:0] xfer_rdata [0:QUEUE_SIZE-1];
    logic        xfer_error [0:QUEUE_SIZE-1];
    int          xfer_waits [0:QUEUE_SIZE-1];
    bit          xfer_done [0:QUEUE_SIZE-1];

    task automatic queue_clear;
        xfer_count = 0;
    endtask

    task automatic queue_add(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                             input logic [2:0] size = 3'd2, input int idle = 0);
        xfer_select[xfer_count] = 1'b1;
        xfer_trans[xfer_count] = HTRANS_NONSEQ;
        xfer_burst[xfer_count] = HBURST_SINGLE;
        xfer_address[xfer_count] = address;
        xfer_write[xfer_count] = write;
        xfer_size[xfer_count] = size;
        xfer_wdata[xfer_count] = wdata;
        xfer_idle[xfer_count] = idle;
        xfer_other_waits[xfer_count] = 0;
        xfer_expect[xfer_count] = EXPECT_OKAY;
        xfer_compare[xfer_count] = 1'b0;
        xfer_expected[xfer_count] = 32'd0;
        xfer_mask[xfer_count] = 32'd0;
        xfer_count = xfer_count + 1;
    endtask

    // a read whose data is checked
    task automatic queue_check(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask = 32'hFFFFFFFF, input int idle = 0);
        queue_add(address, 1'b0, 32'd0, 3'd2, idle);
        xfer_compare[xfer_count - 1] = 1'b1;
        xfer_expected[xfer_count - 1] = expected;
        xfer_mask[xfer_count - 1] = mask;
    endtask

    task automatic queue_expect(input int expect_kind);
        xfer_expect[xfer_count - 1] = expect_kind;
    endtask

    // a beat of a burst, an IDLE or BUSY transfer, or a transfer for another slave
    task automatic queue_add_special(input logic select, input logic [1:0] trans, input logic [2:0] burst,
                                     input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                     input int other_waits = 0);
        queue_add(address, write, wdata);
        xfer_select[xfer_count - 1] = select;
        xfer_trans[xfer_count - 1] = trans;
        xfer_burst[xfer_count - 1] = burst;
        xfer_other_waits[xfer_count - 1] = other_waits;
    endtask

    function automatic bit is_local(input logic [11:0] address);
        return (address >= ADDR_ID && address <= ADDR_WINDOW_START + 12'hC) || address == ADDR_CONTROL;
    endfunction

    // Writes of CONFIG and WINDOW_LENGTH take one wait state, because the value
    // check needs ahb_hwdata. A refused transfer size needs no data, so it may
    // answer at once.
    function automatic bit waits_allowed(input int index);
        int local_waits = 0;
        if (xfer_write[index] && (xfer_address[index] == ADDR_CONFIG || xfer_address[index] == ADDR_WINDOW_LENGTH))
            local_waits = 1;
        if (xfer_expect[index] != EXPECT_ERROR && !is_local(xfer_address[index]))
            return 1'b1;
        if (xfer_size[index] != 3'd2)
            return xfer_waits[index] <= local_waits;
        return xfer_waits[index] == local_waits;
    endfunction

    function automatic string register_name(input logic [11:0] address);
        if (address <= 12'h8AC && address[1:0] == 2'b00)
            return $sformatf("ROOT[%0d][%0d]", address[11:4], address[3:2]);
        case (address)
            ADDR_ID: return "ID";
            ADDR_CONFIG: return "CONFIG";
            ADDR_WINDOW_LENGTH: return "WINDOW_LENGTH";
            ADDR_THRESHOLD: return "THRESHOLD";
            ADDR_WINDOW_START: return "WINDOW_START[0]";
            ADDR_WINDOW_START + 12'h4: return "WINDOW_START[1]";
            ADDR_WINDOW_START + 12'h8: return "WINDOW_START[2]";
            ADDR_WINDOW_START + 12'hC: return "WINDOW_START[3]";
            ADDR_COMMIT: return "COMMIT";
            ADDR_CONTROL: return "CONTROL";
            ADDR_STATE: return "STATE";
            ADDR_COUNTERS: return "OCCASIONS";
            ADDR_COUNTERS + 12'h04: return "DETECTIONS";
            ADDR_COUNTERS + 12'h08: return "REPORTS_DROPPED";
            ADDR_COUNTERS + 12'h0C: return "BEATS_DROPPED";
            ADDR_COUNTERS + 12'h10: return "TLAST_ERRORS";
            ADDR_COUNTERS + 12'h14: return "STARTS_IGNORED";
            ADDR_COUNTERS + 12'h18: return "ABANDONED";
            ADDR_COUNTERS + 12'h1C: return "ROOT_WRITES_IN_DRAIN";
            default: return $sformatf("address 0x%h", address);
        endcase
    endfunction

    // Runs the list from the current falling edge of hclk. A bus reset ends it,
    // and the transfers that had not completed are left with xfer_done low.
    task automatic ahb_execute;
        int     next_transfer = 0;
        int     active = -1;
        int     idle_left = 0;
        int     other_left = 0;
        bit     error_cycle = 1'b0;
        bit     address_valid;
        longint progress = hclk_cycle;

        for (int i = 0; i < xfer_count; i++) begin
            xfer_rdata[i] = 32'd0;
            xfer_error[i] = 1'b0;
            xfer_waits[i] = 0;
            xfer_done[i] = 1'b0;
        end
        if (xfer_count > 0)
            idle_left = xfer_idle[0];

        forever begin
            address_valid = (next_transfer < xfer_count) && (idle_left == 0);
            if (address_valid) begin
                ahb_hsel = xfer_select[next_transfer];
                ahb_htrans = xfer_trans[next_transfer];
                ahb_hburst = xfer_burst[next_transfer];
                ahb_haddr = xfer_address[next_transfer];
                ahb_hwrite = xfer_write[next_transfer];
                ahb_hsize = xfer_size[next_transfer];
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = HTRANS_IDLE;
                ahb_hburst = HBURST_SINGLE;
                ahb_hwrite = 1'b0;
                ahb_hsize = 3'd2;
            end
            if (active >= 0)
                ahb_hwdata = xfer_wdata[active];
            other_ready = !(active >= 0 && !xfer_select[active] && other_left > 0);

            #(hclk_quarter);

            if (!hresetn) begin
                ahb_hsel = 1'b0;
                ahb_htrans = HTRANS_IDLE;
                ahb_hwrite = 1'b0;
                other_ready = 1'b1;
                return;
            end

            if (active >= 0 && xfer_select[active]) begin
                if (ahb_hreadyout === 1'b1) begin
                    if (ahb_hresp !== error_cycle)
                        fail($sformatf("response to %s is neither a plain OKAY nor a two-cycle ERROR",
                                       register_name(xfer_address[active])));
                    xfer_done[active] = 1'b1;
                    progress = hclk_cycle;
                    xfer_error[active] = ahb_hresp;
                    xfer_rdata[active] = ahb_hrdata;
                    error_cycle = 1'b0;
                end else begin
                    if (ahb_hresp === 1'b1)
                        error_cycle = 1'b1;
                    else if (error_cycle)
                        fail($sformatf("ERROR response to %s lasted one cycle", register_name(xfer_address[active])));
                    else
                        xfer_waits[active] = xfer_waits[active] + 1;
                end
            end else if (active >= 0 && other_left == 0) begin
                xfer_done[active] = 1'b1;
            end

            if (ahb_hready === 1'b1) begin
                if (address_valid) begin
                    active = next_transfer;
                    next_transfer = next_transfer + 1;
                    other_left = xfer_select[active] ? 0 : xfer_other_waits[active];
                    idle_left = (next_transfer < xfer_count) ? xfer_idle[next_transfer] : 0;
                end else begin
                    active = -1;
                    if (idle_left > 0)
                        idle_left = idle_left - 1;
                end
            end else if (active >= 0 && !xfer_select[active] && other_left > 0) begin
                other_left = other_left - 1;
            end

            if (next_transfer >= xfer_count && active < 0)
                break;
            if (hclk_cycle - progress > 500)
                abort($sformatf("AHB transfer to %s never completed",
                                register_name(xfer_address[active < 0 ? 0 : active])));
            @(negedge hclk);
        end
    endtask

    task automatic ahb_check_results;
        for (int i = 0; i < xfer_count; i++) begin
            if (xfer_expect[i] == EXPECT_ANY)
                continue;
            if (!xfer_done[i]) begin
                fail($sformatf("AHB transfer to %s was lost", register_name(xfer_address[i])));
            end else if (!xfer_select[i]) begin
                continue;
            end else if (xfer_trans[i] == HTRANS_IDLE || xfer_trans[i] == HTRANS_BUSY) begin
                if (xfer_error[i] || xfer_waits[i] != 0)
                    fail($sformatf("IDLE or BUSY transfer to %s got ERROR or wait states",
                                   register_name(xfer_address[i])));
            end else if (xfer_error[i] !== (xfer_expect[i] != EXPECT_OKAY)) begin
                fail($sformatf("%s of %s got %s, expected %s", xfer_write[i] ? "write" : "read",
                               register_name(xfer_address[i]), xfer_error[i] ? "ERROR" : "OKAY",
                               xfer_expect[i] == EXPECT_OKAY ? "OKAY" : "ERROR"));
            end else if (!waits_allowed(i)) begin
                fail($sformatf("%s of %s took %0d wait states", xfer_write[i] ? "write" : "read",
                               register_name(xfer_address[i]), xfer_waits[i]));
            end else if (!xfer_write[i] && !xfer_error[i] && $isunknown(xfer_rdata[i])) begin
                fail($sformatf("unknown read data from %s: %h", register_name(xfer_address[i]), xfer_rdata[i]));
            end else if (xfer_compare[i] && ((xfer_rdata[i] ^ xfer_expected[i]) & xfer_mask[i]) != 32'd0) begin
                fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(xfer_address[i]), xfer_rdata[i],
                               xfer_expected[i], xfer_mask[i]));
            end
        end
    endtask

    // One process owns the bus, so the transfer code exists once. A list may
    // also release a reset on the edge where its first address phase starts.
    localparam int RELEASE_NONE = 0;
    localparam int RELEASE_HRESETN = 1;
    localparam int RELEASE_RST_N = 2;

    bit ahb_pending = 1'b0;
    int ahb_release = RELEASE_NONE;
    int release_beats = 0;

    initial begin
        forever begin
            wait (ahb_pending);
            if (xfer_count > QUEUE_SIZE)
                abort("AHB transfer list overflow");
            @(negedge hclk);
            if (ahb_release == RELEASE_HRESETN)
                hresetn = 1'b1;
            if (ahb_release == RELEASE_RST_N) begin
                rst_n = 1'b1;
                release_beats = beats_accepted;
            end
            ahb_release = RELEASE_NONE;
            ahb_execute();
            ahb_check_results();
            ahb_pending = 1'b0;
        end
    end

    task automatic ahb_run;
        ahb_pending = 1'b1;
        wait (!ahb_pending);
    endtask

    task automatic ahb_run_releasing(input int release_kind);
        ahb_release = release_kind;
        ahb_run();
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        queue_clear();
        queue_add(address, 1'b1, data);
        ahb_run();
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        queue_clear();
        queue_add(address, 1'b0, 32'd0);
        ahb_run();
        data = xfer_rdata[0];
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFFFFFF);
        queue_clear();
        queue_check(address, expected, mask);
        ahb_run();
    endtask

    task automatic reg_write_error(input logic [11:0] address, input logic [31:0] data,
                                   input logic [2:0] size = 3'd2);
        queue_clear();
        queue_add(address, 1'b1, data, size);
        queue_expect(EXPECT_ERROR);
        ahb_run();
    endtask

    task automatic reg_read_error(input logic [11:0] address, input logic [2:0] size = 3'd2);
        queue_clear();
        queue_add(address, 1'b0, 32'd0, size);
        queue_expect(EXPECT_ERROR);
        ahb_run();
    endtask

    function automatic logic [11:0] counter_address(input int index);
        return ADDR_COUNTERS + 12'(4 * index);
    endfunction

    task automatic read_counter(input int index, output int value);
        logic [31:0] data;
        reg_read(counter_address(index), data);
        if (data[31:16] !== 16'd0)
            fail($sformatf("%s has bits above 15 set: %h", register_name(counter_address(index)), data));
        value = data[15:0];
    endtask

    task automatic check_counter(input int index, input int expected);
        reg_check(counter_address(index), 32'(expected));
    endtask

    task automatic clear_counters;
        queue_clear();
        for (int i = 0; i < 8; i++)
            queue_add(counter_address(i), 1'b1, 32'd0);
        for (int i = 0; i < 8; i++)
            queue_check(counter_address(i), 32'd0);
        ahb_run();
    endtask

    task automatic read_state(output logic [31:0] value);
        reg_read(ADDR_STATE, value);
    endtask

    task automatic check_state(input logic [1:0] state, input string when);
        logic [31:0] value;
        read_state(value);
        if (value[1:0] !== state)
            fail($sformatf("STATE reads %h %s, expected state %0d", value, when, state));
    endtask

    task automatic wait_ready(input int limit = 200);
        logic [31:0] value = 32'd0;
        int reads = 0;
        while (value[0] !== 1'b1) begin
            reg_read(ADDR_CONTROL, value);
            reads = reads + 1;
            if (reads > limit)
                abort("CONTROL.READY never rose");
        end
    endtask

    // Case files are read with $readmemh, which leaves a missing or short file
    // unnoticed. Entries are preset to values that no case file holds, such as
    // a tlast digit above 1 or a root of -32768, and checked after the read.
    localparam logic [31:0] ROOT_SENTINEL = 32'h8000_8000;

    task automatic load_case(input string name);
        string directory = {"tests/cases/", name, "/"};

        for (int i = 0; i < 5; i++)
            meta[i] = 32'hFFFF_FFFF;
        config_main[0] = 32'hFFFF_FFFF;
        config_main[6] = 32'hFFFF_FFFF;
        roots[0] = ROOT_SENTINEL;
        roots[4 * TONES - 1] = ROOT_SENTINEL;
        $readmemh({directory, "meta.hex"}, meta);
        $readmemh({directory, "config.hex"}, config_main);
        $readmemh({directory, "roots.hex"}, roots);
        if (meta[4] == 32'hFFFF_FFFF || (config_main[0] & CONFIG_RESERVED) != 32'd0
            || config_main[6] == 32'hFFFF_FFFF || roots[0] == ROOT_SENTINEL || roots[4 * TONES - 1] == ROOT_SENTINEL)
            abort($sformatf("case %s: meta.hex, config.hex or roots.hex is missing or short", name));

        beat_lines = meta[0];
        expected_main_count = meta[1];
        case_repetitions = config_main[0][3:0];
        case_roots = config_main[0][10:8];
        if (beat_lines != case_repetitions * REPETITION_BEATS || beat_lines > MAX_BEATS)
            abort($sformatf("case %s: %0d beat lines for %0d repetitions", name, beat_lines, case_repetitions));
        if (meta[2] != 32'(case_repetitions) || meta[3] != 32'(case_roots) || expected_main_count > MAX_REPORTS)
            abort($sformatf("case %s: meta.hex does not match its configuration", name));

        beats[0] = '1;
        beats[beat_lines - 1] = '1;
        $readmemh({directory, "beats.hex"}, beats);
        if (beats[0][67:65] != 3'd0 || beats[beat_lines - 1][67:65] != 3'd0)
            abort($sformatf("case %s: beats.hex is missing or short", name));
        for (int i = 0; i < beat_lines; i++) begin
            if (beats[i][64] != ((i % REPETITION_BEATS) == REPETITION_BEATS - 1))
                fail($sformatf("case %s: beat line %0d has a misplaced tlast", name, i));
        end

        if (expected_main_count > 0) begin
            expected_main[0] = '1;
            expected_main[expected_main_count - 1] = '1;
            $readmemh({directory, "reports.hex"}, expected_main);
            if (expected_main[0][67:65] != 3'd0 || expected_main[expected_main_count - 1][67:64] != 4'd1)
                abort($sformatf("case %s: reports.hex is missing or short, or its last word has no tlast", name));
        end
        $display("case %s: %0d repetitions, %0d roots, %0d reports", name, case_repetitions, case_roots,
                 expected_main_count);
    endtask

    // a second configuration and report list for the same beats and roots
    task automatic load_alternate(input string name);
        string directory = {"tests/cases/", name, "/"};
        logic [31:0] words [0:4];

        for (int i = 0; i < 5; i++)
            words[i] = 32'hFFFF_FFFF;
        config_alternate[0] = 32'hFFFF_FFFF;
        config_alternate[6] = 32'hFFFF_FFFF;
        $readmemh({directory, "meta.hex"}, words);
        $readmemh({directory, "config.hex"}, config_alternate);
        if (words[4] == 32'hFFFF_FFFF || (config_alternate[0] & CONFIG_RESERVED) != 32'd0
            || config_alternate[6] == 32'hFFFF_FFFF)
            abort($sformatf("case %s: meta.hex or config.hex is missing or short", name));
        expected_alternate_count = words[1];
        if (words[0] != 32'(beat_lines) || expected_alternate_count > MAX_REPORTS)
            abort($sformatf("case %s does not share the beats of the main case", name));
        if (expected_alternate_count > 0) begin
            expected_alternate[0] = '1;
            expected_alternate[expected_alternate_count - 1] = '1;
            $readmemh({directory, "reports.hex"}, expected_alternate);
            if (expected_alternate[0][67:65] != 3'd0
                || expected_alternate[expected_alternate_count - 1][67:64] != 4'd1)
                abort($sformatf("case %s: reports.hex is missing or short, or its last word has no tlast", name));
        end
        $display("case %s: %0d reports", name, expected_alternate_count);
    endtask

    // reports
    function automatic string describe(input logic [64:0] word);
        string text = $sformatf("root %0d beam %0d window %0d lag %0d energy %0d azimuth %0d elevation %0d",
                                word[51:50], word[49:44], word[43:40], word[39:32], word[31:0],
                                $signed(word[57:52]), $signed(word[63:58]));
        if (word[64])
            text = {text, " last"};
        return text;
    endfunction

    function automatic bit same_as_main;
        if (received_count != expected_main_count)
            return 1'b0;
        for (int i = 0; i < received_count; i++) begin
            if (received[i] !== expected_main[i][64:0])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit same_as_alternate;
        if (received_count != expected_alternate_count)
            return 1'b0;
        for (int i = 0; i < received_count; i++) begin
            if (received[i] !== expected_alternate[i][64:0])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic check_reports_exact(input string what);
        int shown = 0;
        int common = (received_count < expected_main_count) ? received_count : expected_main_count;

        if (received_count > MAX_REPORTS)
            common = MAX_REPORTS;
        for (int i = 0; i < common && shown < 3; i++) begin
            if (received[i] !== expected_main[i][64:0]) begin
                fail($sformatf("%s: report %0d is {%s}, expected {%s}", what, i, describe(received[i]),
                               describe(expected_main[i][64:0])));
                shown = shown + 1;
            end
        end
        if (received_count != expected_main_count)
            fail($sformatf("%s: %0d reports delivered, expected %0d", what, received_count, expected_main_count));
    endtask

    // occasion steps
    task automatic stage_config(input logic [31:0] words [0:6]);
        queue_clear();
        queue_add(ADDR_CONFIG, 1'b1, words[0]);
        queue_add(ADDR_WINDOW_LENGTH, 1'b1, words[1]);
        queue_add(ADDR_THRESHOLD, 1'b1, words[2]);
        for (int i = 0; i < 4; i++)
            queue_add(ADDR_WINDOW_START + 12'(4 * i), 1'b1, words[3 + i]);
        ahb_run();
    endtask

    int commit_waits = 0;

    task automatic commit;
        queue_clear();
        queue_add(ADDR_COMMIT, 1'b1, 32'd1);
        ahb_run();
        commit_waits = xfer_waits[0];
    endtask

    task automatic load_roots(input int count);
        queue_clear();
        for (int k = 0; k < TONES; k++) begin
            for (int r = 0; r < count; r++)
                queue_add(12'(16 * k + 4 * r), 1'b1, roots[4 * k + r]);
        end
        ahb_run();
    endtask

    task automatic reset_both;
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_clk(24);
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready();
    endtask

    task automatic pulse_rst_n(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(cycles);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Waits for the sequencer to come back to IDLE, then for the report port to
    // empty. STATE is polled, so this also works for occasions without reports.
    task automatic wait_occasion_end(input int limit = 90000);
        logic [31:0] value;
        longint start = clk_cycle;
        do begin
            wait_clk(256);
            read_state(value);
            if (clk_cycle - start > limit)
                abort($sformatf("occasion did not end within %0d cycles of its last beat", limit));
        end while (value[1:0] != STATE_IDLE);
        wait_clk(200);
    endtask

    // one occasion of the loaded case, with every beat offered back to back
    task automatic run_occasion;
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stream(0, beat_lines);
        wait_occasion_end();
    endtask

    task automatic prepare_case(input string name);
        load_case(name);
        reset_both();
        load_roots(case_roots);
        stage_config(config_main);
        commit();
        report_ready = 1'b1;
    endtask

    // counters in index order, OCCASIONS first
    task automatic check_counters(input int occasions, input int detections, input int reports_dropped,
                                  input int beats_dropped, input int tlast_errors, input int starts_ignored,
                                  input int abandoned, input int root_writes_in_drain);
        queue_clear();
        queue_check(counter_address(OCCASIONS), 32'(occasions));
        queue_check(counter_address(DETECTIONS), 32'(detections));
        queue_check(counter_address(REPORTS_DROPPED), 32'(reports_dropped));
        queue_check(counter_address(BEATS_DROPPED), 32'(beats_dropped));
        queue_check(counter_address(TLAST_ERRORS), 32'(tlast_errors));
        queue_check(counter_address(STARTS_IGNORED), 32'(starts_ignored));
        queue_check(counter_address(ABANDONED), 32'(abandoned));
        queue_check(counter_address(ROOT_WRITES_IN_DRAIN), 32'(root_writes_in_drain));
        ahb_run();
    endtask

    task automatic check_counters_clean(input int detections);
        check_counters(1, detections, 0, 0, 0, 0, 0, 0);
    endtask

    // runs

    task automatic test_case_end_to_end(input string name);
        prepare_case(name);
        run_occasion();
        check_reports_exact(name);
        reports_open = 1'b0;
        check_counters_clean(expected_main_count);
        check_state(STATE_IDLE, "after the occasion");
    endtask

    task automatic test_workload;
        int spatial_cycles;
        int drain_cycles;
        int last;
        logic [31:0] value;

        prepare_case("workload");
        if (case_repetitions < 2)
            abort("the workload case needs at least two repetitions");

        open_reports();
        pulse_occasion_start();
        check_state(STATE_ARMED, "after occasion_start");
        stream_start(0, beat_lines);

        // status while the occasion runs
        wait_beats(REPETITION_BEATS + 1000);
        read_state(value);
        if (value[1:0] !== STATE_ACCUMULATE || value[7:4] !== 4'd1)
            fail($sformatf("STATE reads %h in repetition 1, expected state 2 and repetition 1", value));
        stream_wait();
        for (int r = 0; r < case_roots; r++) begin
            while (clk_cycle < last_beat_cycle + 8192 + 16384 * r)
                @(posedge clk);
            read_state(value);
            if (value[1:0] !== STATE_DRAIN || value[9:8] !== 2'(r))
                fail($sformatf("STATE reads %h in the middle of root %0d, expected state 3 and root %0d",
                               value, r, r));
        end
        wait_occasion_end();
        check_reports_exact("workload");
        reports_open = 1'b0;

        last = case_repetitions - 1;
        if (tlast_accepted != case_repetitions)
            fail($sformatf("%0d tlast beats accepted, expected %0d", tlast_accepted, case_repetitions));
        spatial_cycles = int'(tlast_cycle[1] - tlast_cycle[0]);
        $display("FIGURE spatial_cycles %0d", spatial_cycles);
        if (spatial_cycles > SPATIAL_CYCLES_LIMIT)
            fail($sformatf("spatial_cycles %0d exceeds %0d", spatial_cycles, SPATIAL_CYCLES_LIMIT));
        if (last_report_seen) begin
            drain_cycles = int'(last_report_cycle - tlast_cycle[last]);
            $display("FIGURE drain_cycles %0d", drain_cycles);
            if (drain_cycles > DRAIN_CYCLES_LIMIT)
                fail($sformatf("drain_cycles %0d exceeds %0d", drain_cycles, DRAIN_CYCLES_LIMIT));
        end else begin
            fail("no report with m_axis_tlast, so drain_cycles was not measured");
        end

        check_counters_clean(expected_main_count);
    endtask

    function automatic logic [31:0] pattern(input int index, input logic [31:0] salt);
        return (32'(index) + 32'd1) * 32'h9E3779B1 ^ salt;
    endfunction

    function automatic logic [11:0] root_address(input int tone, input int root);
        return 12'(16 * tone + 4 * root);
    endfunction

    task automatic test_registers;
        logic [31:0] bad_config [0:8] = '{32'h0001_0110, 32'h0001_011D, 32'h0001_011F, 32'h0001_0011,
                                          32'h0001_0511, 32'h0001_0711, 32'h0000_0111, 32'h0011_0111,
                                          32'h001F_0111};
        logic [31:0] bad_window_length [0:4] = '{32'd0, 32'd257, 32'd511, 32'h0000_1000, 32'hFFFF_FFFF};
        logic [11:0] unlisted [0:11] = '{12'h8B0, 12'h8BC, 12'h9F0, 12'hBFC, 12'h002, 12'h005, 12'hC05,
                                         12'hC2A, 12'hC28, 12'hCFC, 12'hD24, 12'hFFC};
        logic [31:0] value;
        logic        refused;
        logic [31:0] config_values [0:3];
        logic [31:0] stored [0:4*TONES-1];
        int          tones_checked [0:3];
        int          tone;

        load_case("single");
        reset_both();

        // reset values
        queue_clear();
        queue_check(ADDR_ID, ID_VALUE);
        queue_check(ADDR_CONFIG, CONFIG_RESET);
        queue_check(ADDR_WINDOW_LENGTH, 32'd256);
        queue_check(ADDR_THRESHOLD, 32'hFFFFFFFF);
        for (int i = 0; i < 4; i++)
            queue_check(ADDR_WINDOW_START + 12'(4 * i), 32'd0);
        queue_check(ADDR_CONTROL, 32'd1, 32'd1);
        queue_check(ADDR_COMMIT, 32'd0);
        queue_check(ADDR_STATE, 32'd0);
        ahb_run();
        check_counters(0, 0, 0, 0, 0, 0, 0, 0);

        // COMMIT takes 1 and 0, refuses other values, and reads 0
        queue_clear();
        queue_add(ADDR_COMMIT, 1'b1, 32'd1);
        queue_add(ADDR_COMMIT, 1'b1, 32'd0);
        queue_add(ADDR_COMMIT, 1'b1, 32'd2);
        queue_expect(EXPECT_LATE_ERROR);
        queue_add(ADDR_COMMIT, 1'b1, 32'h8000_0001);
        queue_expect(EXPECT_LATE_ERROR);
        queue_check(ADDR_COMMIT, 32'd0);
        ahb_run();

        // staging registers, with values at the ends of each field
        config_values[0] = 32'h0001_0101;
        config_values[1] = 32'h0010_047C;
        config_values[2] = 32'h000F_0247;
        config_values[3] = 32'h0008_032C;
        queue_clear();
        for (int i = 0; i < 4; i++) begin
            queue_add(ADDR_CONFIG, 1'b1, config_values[i]);
            queue_check(ADDR_CONFIG, config_values[i]);
        end
        queue_add(ADDR_WINDOW_LENGTH, 1'b1, 32'd1);
        queue_check(ADDR_WINDOW_LENGTH, 32'd1);
        queue_add(ADDR_WINDOW_LENGTH, 1'b1, 32'd139);
        queue_check(ADDR_WINDOW_LENGTH, 32'd139);
        queue_add(ADDR_WINDOW_LENGTH, 1'b1, 32'd256);
        queue_check(ADDR_WINDOW_LENGTH, 32'd256);
        queue_add(ADDR_THRESHOLD, 1'b1, 32'd0);
        queue_check(ADDR_THRESHOLD, 32'd0);
        queue_add(ADDR_THRESHOLD, 1'b1, 32'hA5A5_5A5A);
        queue_check(ADDR_THRESHOLD, 32'hA5A5_5A5A);
        for (int i = 0; i < 4; i++)
            queue_add(ADDR_WINDOW_START + 12'(4 * i), 1'b1, pattern(i, 32'h0));
        for (int i = 0; i < 4; i++)
            queue_check(ADDR_WINDOW_START + 12'(4 * i), pattern(i, 32'h0));
        ahb_run();

        // out-of-range values change nothing
        reg_write(ADDR_CONFIG, config_values[2]);
        reg_write(ADDR_WINDOW_LENGTH, 32'd100);
        for (int i = 0; i < 9; i++)
            reg_write_error(ADDR_CONFIG, bad_config[i]);
        for (int i = 0; i < 5; i++)
            reg_write_error(ADDR_WINDOW_LENGTH, bad_window_length[i]);
        reg_check(ADDR_CONFIG, config_values[2]);
        reg_check(ADDR_WINDOW_LENGTH, 32'd100);

        // Bits outside the CONFIG fields read 0. The interface says they must be
        // written 0 but not whether such a write is refused, so both outcomes
        // are taken, as long as a refused write changes nothing.
        queue_clear();
        queue_add(ADDR_CONFIG, 1'b1, config_values[3] | CONFIG_RESERVED);
        queue_expect(EXPECT_ANY);
        ahb_run();
        if (!xfer_done[0] || xfer_waits[0] != 1)
            fail($sformatf("CONFIG write with reserved bits set was lost or took %0d wait states", xfer_waits[0]));
        refused = xfer_error[0];
        $display("CONFIG write with reserved bits set: %s", refused ? "refused with ERROR" : "taken");
        reg_read(ADDR_CONFIG, value);
        if ((value & CONFIG_RESERVED) != 32'd0)
            fail($sformatf("CONFIG reserved bits read back as %h", value));
        if (refused && value !== config_values[2])
            fail($sformatf("refused CONFIG write changed it to %h", value));
        if (!refused && value !== config_values[3])
            fail($sformatf("accepted CONFIG write reads back %h, expected %h", value, config_values[3]));
        reg_write(ADDR_CONFIG, config_values[2]);
        reg_write(root_address(1, 0), 32'h1234_5678);

        // transfer sizes other than a word
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            reg_write_error(ADDR_CONFIG, config_values[0], 3'(size));
            reg_read_error(ADDR_CONFIG, 3'(size));
            reg_read_error(ADDR_ID, 3'(size));
            reg_write_error(root_address(1, 0), 32'h0BAD_0BAD, 3'(size));
            reg_read_error(root_address(1, 0), 3'(size));
            reg_read_error(counter_address(BEATS_DROPPED), 3'(size));
            reg_write_error(ADDR_COMMIT, 32'd1, 3'(size));
        end
        reg_check(ADDR_CONFIG, config_values[2]);
        reg_check(root_address(1, 0), 32'h1234_5678);

        // addresses that are not listed, and read-only registers
        for (int i = 0; i < 12; i++) begin
            reg_read_error(unlisted[i]);
            reg_write_error(unlisted[i], 32'h1);
        end
        reg_write_error(ADDR_ID, 32'h0);
        reg_write_error(ADDR_CONTROL, 32'h0);
        reg_write_error(ADDR_STATE, 32'h3);
        queue_clear();
        queue_check(ADDR_ID, ID_VALUE);
        queue_check(ADDR_CONTROL, 32'd1, 32'd1);
        queue_check(ADDR_STATE, 32'd0);
        queue_check(ADDR_CONFIG, config_values[2]);
        queue_check(ADDR_WINDOW_LENGTH, 32'd100);
        queue_check(root_address(1, 0), 32'h1234_5678);
        ahb_run();

        // back-to-back transfers, idle cycles, and transfers that are not ours
        queue_clear();
        queue_add(ADDR_THRESHOLD, 1'b1, 32'h0000_1111);
        queue_check(ADDR_THRESHOLD, 32'h0000_1111);
        queue_add(ADDR_WINDOW_LENGTH, 1'b1, 32'd77);
        queue_add(ADDR_THRESHOLD, 1'b1, 32'h0000_2222);
        queue_check(ADDR_WINDOW_LENGTH, 32'd77);
        queue_check(ADDR_THRESHOLD, 32'h0000_2222, 32'hFFFFFFFF, 3);
        queue_add(root_address(4, 0), 1'b1, 32'hCAFE_0001, 3'd2, 1);
        queue_check(root_address(4, 0), 32'hCAFE_0001);
        queue_check(ADDR_ID, ID_VALUE);
        queue_add(root_address(4, 1), 1'b1, 32'hCAFE_0002);
        queue_add(ADDR_WINDOW_START, 1'b1, 32'h0102_0304);
        queue_check(root_address(4, 1), 32'hCAFE_0002);
        queue_check(ADDR_WINDOW_START, 32'h0102_0304, 32'hFFFFFFFF, 2);
        queue_add(counter_address(OCCASIONS), 1'b1, 32'd0);
        queue_check(counter_address(OCCASIONS), 32'd0);
        queue_add(ADDR_CONFIG, 1'b1, 32'h0001_0111);
        queue_add_special(1'b1, HTRANS_IDLE, HBURST_SINGLE, ADDR_CONFIG, 1'b1, 32'h000F_0247);
        queue_add_special(1'b0, HTRANS_NONSEQ, HBURST_SINGLE, ADDR_CONFIG, 1'b1, 32'h000F_0247);
        queue_add_special(1'b0, HTRANS_NONSEQ, HBURST_SINGLE, ADDR_WINDOW_LENGTH, 1'b1, 32'd200, 3);
        queue_add(ADDR_THRESHOLD, 1'b1, 32'h0000_3333);
        queue_check(ADDR_CONFIG, 32'h0001_0111);
        queue_check(ADDR_WINDOW_LENGTH, 32'd77);
        queue_check(ADDR_THRESHOLD, 32'h0000_3333);
        ahb_run();

        // bursts are taken beat by beat, and a BUSY beat writes nothing
        queue_clear();
        queue_add_special(1'b1, HTRANS_NONSEQ, HBURST_INCR, ADDR_WINDOW_START, 1'b1, 32'h1000_0001);
        queue_add_special(1'b1, HTRANS_BUSY, HBURST_INCR, ADDR_WINDOW_START + 12'h4, 1'b1, 32'hDEAD_DEAD);
        queue_add_special(1'b1, HTRANS_SEQ, HBURST_INCR, ADDR_WINDOW_START + 12'h4, 1'b1, 32'h1000_0002);
        queue_add_special(1'b1, HTRANS_SEQ, HBURST_INCR, ADDR_WINDOW_START + 12'h8, 1'b1, 32'h1000_0003);
        queue_add_special(1'b1, HTRANS_SEQ, HBURST_INCR, ADDR_WINDOW_START + 12'hC, 1'b1, 32'h1000_0004);
        for (int i = 0; i < 4; i++) begin
            queue_check(ADDR_WINDOW_START + 12'(4 * i), 32'h1000_0001 + 32'(i));
            xfer_trans[xfer_count - 1] = (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
            xfer_burst[xfer_count - 1] = HBURST_INCR4;
        end
        for (int r = 0; r < 4; r++)
            queue_add_special(1'b1, r == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, HBURST_INCR4, root_address(9, r), 1'b1,
                              32'h2000_0000 + 32'(r));
        for (int r = 0; r < 4; r++)
            queue_check(root_address(9, r), 32'h2000_0000 + 32'(r));
        ahb_run();

        // every root, then single-root writes that must keep the other three of the tone
        queue_clear();
        for (int i = 0; i < 4 * TONES; i++) begin
            stored[i] = pattern(i, 32'h5A5A_0000);
            queue_add(root_address(i / 4, i % 4), 1'b1, stored[i]);
        end
        ahb_run();
        queue_clear();
        for (int i = 0; i < 4 * TONES; i++)
            queue_check(root_address(i / 4, i % 4), stored[i]);
        ahb_run();

        tones_checked[0] = 0;
        tones_checked[1] = 1;
        tones_checked[2] = 77;
        tones_checked[3] = TONES - 1;
        for (int t = 0; t < 4; t++) begin
            tone = tones_checked[t];
            for (int r = 0; r < 4; r++) begin
                stored[4 * tone + r] = pattern(4 * tone + r, 32'h0F0F_F0F0 + 32'(r));
                queue_clear();
                queue_add(root_address(tone, r), 1'b1, stored[4 * tone + r]);
                for (int q = 0; q < 4; q++)
                    queue_check(root_address(tone, q), stored[4 * tone + q]);
                ahb_run();
            end
        end
        queue_clear();
        for (int i = 0; i < 4 * TONES; i++)
            queue_check(root_address(i / 4, i % 4), stored[i]);
        ahb_run();

        // counters: reads do not clear, any write does, and they saturate
        stream(0, 50);
        check_counter(BEATS_DROPPED, 50);
        check_counter(BEATS_DROPPED, 50);
        reg_write(counter_address(BEATS_DROPPED), 32'h0000_1234);
        check_counter(BEATS_DROPPED, 0);
        stream(0, 65540);
        check_counter(BEATS_DROPPED, 65535);
        reg_write(counter_address(BEATS_DROPPED), 32'hFFFF_FFFF);
        check_counter(BEATS_DROPPED, 0);

        pulse_occasion_start();
        wait_clk(16);
        pulse_occasion_start();
        wait_clk(16);
        check_counter(ABANDONED, 1);
        reg_check(ADDR_STATE, 32'h0000_0001, 32'h0000_00F3);
        reg_write(counter_address(ABANDONED), 32'd1);
        check_counters(0, 0, 0, 0, 0, 0, 0, 0);
    endtask

    task automatic test_compute_reset;
        logic [31:0] changed_config [0:6];
        logic [31:0] value;
        longint      start;
        int          dropped;

        load_case("single");
        reset_both();
        load_roots(case_roots);
        queue_clear();
        for (int r = 1; r < 4; r++)
            queue_add(root_address(0, r), 1'b1, roots[r]);
        ahb_run();

        // a committed set that differs from the reset values in REPETITIONS
        for (int i = 0; i < 7; i++)
            changed_config[i] = config_main[i];
        changed_config[0][3:0] = 4'd2;
        stage_config(changed_config);
        commit();
        report_ready = 1'b1;

        // counts for the reset to clear
        stream(REPETITION_BEATS - 24, 24);
        pulse_occasion_start();
        wait_clk(16);
        pulse_occasion_start();
        wait_clk(16);
        check_counters(0, 0, 0, 24, 0, 0, 1, 0);

        // rst_n during accumulation, falling with the address phase of a
        // register-port read, so the compute side resets before it can take it
        beats_accepted = 0;
        stream_start(0, 3000);
        wait_beats(1000);
        fork
            begin
                queue_clear();
                queue_add(counter_address(OCCASIONS), 1'b0, 32'd0);
                queue_expect(EXPECT_LATE_ERROR);
                ahb_run();
            end
            begin
                @(negedge hclk);
                rst_n = 1'b0;
            end
        join

        // local registers keep working while the compute side is in reset
        wait_hclk(10);
        queue_clear();
        queue_check(ADDR_CONTROL, 32'd0, 32'd1);
        queue_add(ADDR_STATE, 1'b0, 32'd0);
        queue_expect(EXPECT_LATE_ERROR);
        queue_add(root_address(0, 0), 1'b0, 32'd0);
        queue_expect(EXPECT_LATE_ERROR);
        queue_add(root_address(0, 1), 1'b1, 32'd1);
        queue_expect(EXPECT_LATE_ERROR);
        queue_check(ADDR_CONFIG, changed_config[0]);
        queue_add(ADDR_WINDOW_START + 12'hC, 1'b1, 32'h1122_3344);
        queue_check(ADDR_WINDOW_START + 12'hC, 32'h1122_3344);
        queue_add(ADDR_WINDOW_START + 12'hC, 1'b1, changed_config[6]);
        ahb_run();

        // first cycle after the release: a local read, then a register-port read
        queue_clear();
        queue_check(ADDR_THRESHOLD, changed_config[2]);
        queue_add(counter_address(BEATS_DROPPED), 1'b0, 32'd0);
        queue_expect(EXPECT_LATE_ERROR);
        ahb_run_releasing(RELEASE_RST_N);

        wait_ready();
        check_state(STATE_IDLE, "right after rst_n");
        for (int r = 0; r < 4; r++)
            reg_check(root_address(0, r), roots[r]);
        stream_wait();
        wait_clk(20);
        dropped = beats_accepted - release_beats;
        check_counters(0, 0, 0, dropped, 0, 0, 0, 0);
        if (dropped < 1000)
            fail($sformatf("only %0d beats accepted after rst_n", dropped));

        // Without a new commit the occasion runs with the reset values: one
        // repetition, so the sequencer drains after 2,224 beats, and a
        // threshold that no energy reaches.
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stream(0, REPETITION_BEATS);
        wait_clk(400);
        check_state(STATE_DRAIN, "after one repetition with the reset configuration");
        wait_occasion_end();
        if (received_count != 0)
            fail($sformatf("%0d reports from an occasion with the reset threshold", received_count));
        reports_open = 1'b0;
        check_counters(1, 0, 0, dropped, 0, 0, 0, 0);

        // rst_n in the middle of a drain
        pulse_occasion_start();
        wait_clk(16);
        stream(0, REPETITION_BEATS);
        wait_clk(3000);
        check_state(STATE_DRAIN, "before rst_n in a drain");
        pulse_rst_n(20);
        wait_ready();
        check_state(STATE_IDLE, "after rst_n in a drain");
        check_counter(OCCASIONS, 0);

        // rst_n in the first frame of a drain, while the inverse transform fills
        pulse_occasion_start();
        wait_clk(16);
        stream(0, REPETITION_BEATS);
        start = clk_cycle;
        do begin
            read_state(value);
            if (clk_cycle - start > 5000)
                abort("the drain did not start after one repetition");
        end while (value[1:0] != STATE_DRAIN);
        wait_clk(100);
        pulse_rst_n(20);
        wait_ready();
        check_state(STATE_IDLE, "after rst_n in the first frame of a drain");
        check_counter(OCCASIONS, 0);

        // rst_n with a report waiting on the port
        stage_config(config_main);
        commit();
        report_ready = 1'b0;
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stream(0, beat_lines);
        start = clk_cycle;
        while (m_axis_tvalid !== 1'b1) begin
            @(posedge clk);
            if (clk_cycle - start > 80000)
                abort("no report came out of the drain");
        end
        wait_clk(10);
        pulse_rst_n(20);
        reports_open = 1'b0;
        report_ready = 1'b1;
        wait_ready();
        wait_clk(2000);
        check_state(STATE_IDLE, "after rst_n with a report waiting");

        // rst_n while the drain-phase units are gated off, then a clean occasion
        wait_clk(100);
        pulse_rst_n(20);
        wait_ready();
        stage_config(config_main);
        commit();
        run_occasion();
        check_reports_exact("occasion after rst_n");
        reports_open = 1'b0;
        check_counters_clean(expected_main_count);
    endtask

    task automatic test_fabric_reset;
        logic [31:0] root_value;
        int          cut = 0;
        int          attempts = 0;
        bit          done;

        load_case("single");
        reset_both();
        load_roots(case_roots);
        queue_clear();
        for (int r = 1; r < 4; r++)
            queue_add(root_address(7, r), 1'b1, roots[28 + r]);
        ahb_run();
        stage_config(config_main);
        commit();
        report_ready = 1'b1;

        // hresetn in the middle of accumulation
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stream_start(0, beat_lines);
        wait_beats(1000);
        @(negedge hclk);
        hresetn = 1'b0;
        wait_hclk(6);

        // first cycle after the release: staging registers are back at reset
        queue_clear();
        queue_check(ADDR_CONFIG, CONFIG_RESET);
        queue_check(ADDR_WINDOW_LENGTH, 32'd256);
        queue_check(ADDR_THRESHOLD, 32'hFFFF_FFFF);
        queue_check(ADDR_WINDOW_START, 32'd0);
        queue_check(ADDR_WINDOW_START + 12'hC, 32'd0);
        ahb_run_releasing(RELEASE_HRESETN);
        stream_wait();

        // Root writes in the drain with hresetn five cycles after each address
        // phase, while the write waits for its zero-pad slot. A write that
        // finished before the reset still counts, but at least one must be cut.
        wait_clk(2000);
        while (attempts < 6 && (cut == 0 || attempts < 2)) begin
            root_value = pattern(attempts, 32'h3C3C_0000);
            fork
                begin
                    queue_clear();
                    queue_add(root_address(7, 3), 1'b1, root_value);
                    queue_expect(EXPECT_ANY);
                    ahb_run();
                    done = xfer_done[0];
                    if (xfer_done[0] && xfer_error[0])
                        fail("root write in the drain got ERROR");
                end
                begin
                    repeat (6) @(negedge hclk);
                    hresetn = 1'b0;
                end
            join
            attempts = attempts + 1;
            if (!done)
                cut = cut + 1;
            wait_hclk(4);
            queue_clear();
            queue_check(root_address(7, 3), root_value);
            for (int r = 0; r < 3; r++)
                queue_check(root_address(7, r), roots[28 + r]);
            ahb_run_releasing(RELEASE_HRESETN);
            wait_clk(97);
        end
        if (cut == 0)
            fail("no root write was still waiting when hresetn came");
        $display("root writes across hresetn: %0d of %0d were cut by the reset", cut, attempts);

        wait_occasion_end();
        check_reports_exact("occasion across hresetn");
        reports_open = 1'b0;
        check_counters(1, expected_main_count, 0, 0, 0, 0, 0, attempts);
        reg_check(ADDR_CONTROL, 32'd1, 32'd1);

        // hresetn while a COMMIT waits: the compute side keeps a whole set
        load_case("race_a");
        load_alternate("race_b");
        load_roots(case_roots > config_alternate[0][10:8] ? case_roots : config_alternate[0][10:8]);
        stage_config(config_main);
        commit();
        stage_config(config_alternate);
        fork
            begin
                queue_clear();
                queue_add(ADDR_COMMIT, 1'b1, 32'd1);
                queue_expect(EXPECT_ANY);
                ahb_run();
                if (xfer_done[0])
                    fail("COMMIT completed before hresetn, so the reset did not meet it");
            end
            begin
                repeat (3) @(negedge hclk);
                hresetn = 1'b0;
            end
        join
        wait_hclk(5);
        queue_clear();
        queue_check(ADDR_CONFIG, CONFIG_RESET);
        queue_check(ADDR_STATE, 32'd0, 32'd3);
        ahb_run_releasing(RELEASE_HRESETN);

        run_occasion();
        if (same_as_main())
            $display("commit cut by hresetn: the occasion ran with the earlier set");
        else if (same_as_alternate())
            $display("commit cut by hresetn: the occasion ran with the new set");
        else
            fail($sformatf("after a commit cut by hresetn the %0d reports match neither whole set",
                           received_count));
        reports_open = 1'b0;
    endtask

    task automatic test_backpressure;
        longint drain_end;
        int     delivered;
        int     dropped;
        int     position;
        int     counts [0:7];

        prepare_case("many");
        if (expected_main_count < 40)
            fail($sformatf("the many case has only %0d reports", expected_main_count));

        // reference occasion with the port always ready
        run_occasion();
        check_reports_exact("many, port ready");
        reports_open = 1'b0;
        if (!last_report_seen)
            abort("no last report in the reference occasion");
        drain_end = last_report_cycle - tlast_cycle[tlast_accepted - 1];
        clear_counters();

        // the same occasion with the port stalled for long stretches
        open_reports();
        report_ready = 1'b0;
        pulse_occasion_start();
        wait_clk(16);
        tlast_accepted = 0;
        stream(0, beat_lines);

        // an ignored start, a root write of the value it holds, and dropped beats
        wait_clk(1000);
        check_state(STATE_DRAIN, "in the stalled drain");
        pulse_occasion_start();
        reg_write(root_address(0, 0), roots[0]);
        stream(0, 40);

        for (int burst = 1; burst <= 4; burst++) begin
            while (clk_cycle < tlast_cycle[tlast_accepted - 1] + drain_end * burst / 5)
                @(posedge clk);
            report_ready = 1'b1;
            wait_clk(2 + burst);
            report_ready = 1'b0;
        end

        // The drain may not wait for the port, so a new occasion_start is taken
        // from the cycle in which the reference occasion's last report left.
        while (clk_cycle < tlast_cycle[tlast_accepted - 1] + drain_end)
            @(posedge clk);
        pulse_occasion_start();
        report_ready = 1'b1;
        wait_clk(400);
        check_state(STATE_ARMED, "after an occasion_start at the end of a stalled drain");
        reports_open = 1'b0;

        delivered = received_count;
        read_counter(REPORTS_DROPPED, dropped);
        check_counters(1, expected_main_count, dropped, 40, 0, 1, 0, 1);
        if (dropped + delivered != expected_main_count)
            fail($sformatf("%0d delivered and %0d dropped, expected %0d in all", delivered, dropped,
                           expected_main_count));
        if (dropped == 0)
            fail("the stalls dropped no report");
        if (delivered == 0 || received[delivered - 1] !== expected_main[expected_main_count - 1][64:0])
            fail("the last delivered word is not the occasion's last report");

        // delivered words are the expected list with gaps, in order
        position = 0;
        for (int i = 0; i < delivered && i < MAX_REPORTS; i++) begin
            while (position < expected_main_count && received[i] !== expected_main[position][64:0])
                position = position + 1;
            if (position >= expected_main_count) begin
                fail($sformatf("delivered word %0d {%s} is out of order or not expected", i, describe(received[i])));
                break;
            end
            position = position + 1;
        end
        $display("backpressure: %0d of %0d reports delivered, %0d dropped", delivered, expected_main_count, dropped);

        // an early tlast in the armed occasion and an abandon, so that every counter holds a count
        stream(REPETITION_BEATS - 20, 20);
        pulse_occasion_start();
        wait_clk(16);
        counts = '{1, expected_main_count, dropped, 40, 1, 1, 1, 1};

        // each write clears its own counter and leaves the other seven
        for (int i = 0; i < 8; i++) begin
            queue_clear();
            queue_add(counter_address(i), 1'b1, pattern(i, 32'h0));
            counts[i] = 0;
            for (int k = 0; k < 8; k++)
                queue_check(counter_address(k), 32'(counts[k]));
            ahb_run();
        end
    endtask

    task automatic test_commit_race;
        logic [31:0] changed_config [0:6];
        int step;
        int took_earlier = 0;
        int took_new = 0;
        int detections = 0;
        int occasions = 0;

        load_case("race_a");
        load_alternate("race_b");
        reset_both();
        load_roots(case_roots > config_alternate[0][10:8] ? case_roots : config_alternate[0][10:8]);
        stage_config(config_main);
        commit();
        report_ready = 1'b1;

        // occasion_start at points spread over the COMMIT handshake
        $display("commit race: COMMIT takes %0d wait states", commit_waits);
        step = (commit_waits + 2) / 5 + 1;
        for (int offset = 0; offset <= commit_waits + 2; offset += step) begin
            stage_config(config_main);
            commit();
            stage_config(config_alternate);
            open_reports();
            fork
                begin
                    queue_clear();
                    queue_add(ADDR_COMMIT, 1'b1, 32'd1);
                    ahb_run();
                end
                begin
                    repeat (offset + 1) @(negedge hclk);
                    pulse_occasion_start();
                end
            join
            wait_clk(16);
            stream(0, beat_lines);
            wait_occasion_end();
            if (same_as_main()) begin
                took_earlier = took_earlier + 1;
            end else if (same_as_alternate()) begin
                took_new = took_new + 1;
            end else begin
                fail($sformatf("commit race at %0d cycles: the %0d reports match neither whole set", offset,
                               received_count));
            end
            detections = detections + received_count;
            occasions = occasions + 1;
            reports_open = 1'b0;
        end
        $display("commit race: %0d occasions took the earlier set and %0d the new one", took_earlier, took_new);

        // writing 0, or a value that is refused, commits nothing
        stage_config(config_main);
        commit();
        stage_config(config_alternate);
        queue_clear();
        queue_add(ADDR_COMMIT, 1'b1, 32'd0);
        queue_add(ADDR_COMMIT, 1'b1, 32'd3);
        queue_expect(EXPECT_LATE_ERROR);
        ahb_run();
        run_occasion();
        if (!same_as_main())
            fail("an occasion after COMMIT writes of 0 and 3 did not run with the earlier set");
        detections = detections + received_count;
        occasions = occasions + 1;
        reports_open = 1'b0;

        // After the COMMIT write has completed, the new set is taken. A commit
        // of the earlier set in root 0 of the drain leaves the occasion as it is.
        commit();
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stream(0, beat_lines);
        wait_clk(1000);
        stage_config(config_main);
        commit();
        reg_check(ADDR_STATE, 32'(STATE_DRAIN), 32'h0000_0303);
        wait_occasion_end();
        if (!same_as_alternate())
            fail($sformatf("with a commit in the drain: %0d reports that are not race_b's %0d", received_count,
                           expected_alternate_count));
        detections = detections + received_count;
        occasions = occasions + 1;
        reports_open = 1'b0;

        // Commits while armed and while accumulating leave the occasion too.
        // The first set differs from race_b in REPETITIONS as well, so taking
        // it would hold the occasion back after its one repetition.
        for (int i = 0; i < 7; i++)
            changed_config[i] = config_alternate[i];
        changed_config[0][3:0] = 4'd2;
        open_reports();
        pulse_occasion_start();
        wait_clk(16);
        stage_config(changed_config);
        commit();
        check_state(STATE_ARMED, "after a commit while armed");
        stream_start(0, beat_lines);
        wait_beats(beats_accepted + REPETITION_BEATS / 2);
        stage_config(config_alternate);
        commit();
        check_state(STATE_ACCUMULATE, "after a commit while accumulating");
        stream_wait();
        wait_occasion_end();
        if (!same_as_main())
            fail($sformatf("with commits while armed and accumulating: %0d reports that are not race_a's %0d",
                           received_count, expected_main_count));
        detections = detections + received_count;
        occasions = occasions + 1;
        reports_open = 1'b0;

        // the next occasion takes the set committed last
        run_occasion();
        if (!same_as_alternate())
            fail($sformatf("after commits in an occasion: %0d reports that are not race_b's %0d", received_count,
                           expected_alternate_count));
        reports_open = 1'b0;
        check_counters(occasions + 1, detections + expected_alternate_count, 0, 0, 0, 0, 0, 0);
    endtask

    task automatic test_errors;
        longint      start;
        logic [31:0] value;
        string       meeting;

        prepare_case("single");
        queue_clear();
        for (int r = 1; r < 4; r++)
            queue_add(root_address(7, r), 1'b1, roots[28 + r]);
        ahb_run();

        // beats with no occasion armed, one of them with tlast
        start = clk_cycle;
        stream(REPETITION_BEATS - 24, 24);
        if (clk_cycle - start > 24 + 4)
            fail($sformatf("24 beats in IDLE took %0d cycles", clk_cycle - start));
        check_counters(0, 0, 0, 24, 0, 0, 0, 0);

        // occasion_start while ARMED, and in the middle of a tone together
        // with a beat, which still belongs to the abandoned occasion
        pulse_occasion_start();
        wait_clk(16);
        pulse_occasion_start();
        wait_clk(16);
        stream_start(0, REPETITION_BEATS);
        wait_beats(beats_accepted + 1500);
        pulse_occasion_start_with_beat();
        wait_clk(16);
        check_counter(ABANDONED, 2);
        reg_check(ADDR_STATE, 32'(STATE_ARMED), 32'h0000_00F3);

        // early tlast on two beats and none on the last beat
        beats[100][64] = 1'b1;
        beats[500][64] = 1'b1;
        beats[REPETITION_BEATS - 1][64] = 1'b0;
        open_reports();
        stream(0, REPETITION_BEATS);

        // beats after the last repetition, one with tlast
        stream(0, 200);

        // occasion_start and a root write in the drain
        wait_clk(3000);
        check_state(STATE_DRAIN, "before occasion_start in the drain");
        pulse_occasion_start();
        queue_clear();
        queue_add(root_address(7, 3), 1'b1, 32'h1234_5678);
        queue_check(root_address(7, 3), 32'h1234_5678);
        queue_check(root_address(7, 0), roots[28]);
        ahb_run();
        wait_occasion_end();
        check_reports_exact("occasion with tlast errors and requests in the drain");
        reports_open = 1'b0;

        // the ignored start left nothing armed
        stream(0, 10);
        wait_clk(20);
        check_state(STATE_IDLE, "after the drain");
        check_counters(1, expected_main_count, 0, 24 + 200 + 10, 3, 1, 2, 1);

        // the case's tlast flags back
        beats[100][64] = 1'b0;
        beats[500][64] = 1'b0;
        beats[REPETITION_BEATS - 1][64] = 1'b1;

        // occasion_start in ARMED with the armed occasion's first beat, in the
        // cycle of the pulse and in the cycle after it: the beat goes with the
        // abandoned occasion, and the new one waits for its own first beat
        for (int delay = 0; delay < 2; delay++) begin
            meeting = delay == 0 ? "in the cycle of occasion_start" : "in the cycle after occasion_start";
            clear_counters();
            pulse_occasion_start();
            wait_clk(16);
            check_state(STATE_ARMED, "before occasion_start meets the first beat");
            open_reports();
            pulse_occasion_start_at_first_beat(delay);
            wait_clk(16);
            read_state(value);
            if (value[1:0] !== STATE_ARMED || value[7:4] !== 4'd0)
                fail($sformatf("STATE reads %h with the armed occasion's first beat %s, expected ARMED at repetition 0",
                               value, meeting));
            stream(0, beat_lines);
            wait_occasion_end();
            check_reports_exact($sformatf("occasion after a first beat %s", meeting));
            reports_open = 1'b0;
            check_counters(1, expected_main_count, 0, 0, 0, 0, 1, 0);
        end
    endtask

    // run selection, one process a run
    function automatic bit selected(input string name);
        string given = "";
        return $value$plusargs("test=%s", given) && given == name;
    endfunction

    task automatic end_run;
        wait_clk(20);
        finish_bench();
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name))
            abort("no +test=NAME given");
        else if (!(test_name inside {"workload", "registers", "compute_reset", "fabric_reset", "backpressure",
                                     "fullscale", "commit_race", "errors", "single", "twelve", "elevation"}))
            abort($sformatf("unknown run %s", test_name));
    end

    initial begin
        if (selected("workload")) begin
            test_workload();
            end_run();
        end
    end

    initial begin
        if (selected("registers")) begin
            test_registers();
            end_run();
        end
    end

    initial begin
        if (selected("compute_reset")) begin
            test_compute_reset();
            end_run();
        end
    end

    initial begin
        if (selected("fabric_reset")) begin
            test_fabric_reset();
            end_run();
        end
    end

    initial begin
        if (selected("backpressure")) begin
            test_backpressure();
            end_run();
        end
    end

    initial begin
        if (selected("fullscale")) begin
            test_case_end_to_end("fullscale");
            end_run();
        end
    end

    initial begin
        if (selected("commit_race")) begin
            test_commit_race();
            end_run();
        end
    end

    initial begin
        if (selected("errors")) begin
            test_errors();
            end_run();
        end
    end

    initial begin
        if (selected("single")) begin
            test_case_end_to_end("single");
            end_run();
        end
    end

    initial begin
        if (selected("twelve")) begin
            test_case_end_to_end("twelve");
            end_run();
        end
    end

    initial begin
        if (selected("elevation")) begin
            test_case_end_to_end("elevation");
            end_run();
        end
    end

endmodule
