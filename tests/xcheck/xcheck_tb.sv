`timescale 1ns/1ps

// Four-state reset check of the PRACH detector: no control output is
// unknown once reset has acted, through an occasion and through resets of
// the compute side with the drain units gated and in mid-drain.
module xcheck_tb;

    localparam real CLK_PERIOD = 0.904;
    localparam real HCLK_PERIOD = 2.0;
    localparam real HCLK_PHASE = 0.373;
    localparam real WATCHDOG_NS = 150000.0;
    localparam int TONES = 139;
    localparam int REPETITION_BEATS = 2224;
    localparam int MAX_FAILURES = 20;

    localparam logic [11:0] ADDR_ID = 12'hC00;
    localparam logic [11:0] ADDR_THRESHOLD = 12'hC0C;
    localparam logic [11:0] ADDR_COMMIT = 12'hC20;
    localparam logic [11:0] ADDR_CONTROL = 12'hC24;
    localparam logic [11:0] ADDR_STATE = 12'hD00;
    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_DRAIN = 2'd3;

    // ports, every input at a known value from the start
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
    logic        m_axis_tready = 1'b1;
    wire         m_axis_tlast;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    wire         ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hresp;
    logic        occasion_start = 1'b0;
    wire  [7:0]  scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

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
        .ahb_hsize      (3'd2),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'b0011),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hreadyout),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .occasion_start (occasion_start),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // The clock gates' enable nets lose their names in synthesis, so on a
    // layout netlist they are read at the gate cells' enable pins. These
    // also take the compute reset, which is low wherever they are looked at.
`ifdef GATE_NETLIST
    wire front_active = dut.\u_gate_front.u_cell .ENA;
    wire back_active = dut.\u_gate_back.u_cell .ENA;
`else
    wire front_active = dut.front_active;
    wire back_active = dut.back_active;
`endif

    int failures = 0;
    int clk_checks = 0;
    int hclk_checks = 0;
    int words_seen = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= MAX_FAILURES)
            $error("%s", message);
    endtask

    // The compute reset passes a synchronizer and two stages, so the clk
    // outputs get four edges of rst_n low before they are looked at. From
    // then on they are looked at on every cycle, later resets included.
    int rst_low_edges = 0;
    int hresetn_low_edges = 0;
    bit clk_armed = 1'b0;
    bit hclk_armed = 1'b0;

    always @(posedge clk)
        rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;

    always @(posedge hclk)
        hresetn_low_edges <= hresetn ? 0 : hresetn_low_edges + 1;

    // outputs are looked at a quarter period after the falling edge
    always @(negedge clk) begin
        #(CLK_PERIOD / 4);
        if (rst_low_edges >= 4)
            clk_armed = 1'b1;
        if (clk_armed) begin
            clk_checks = clk_checks + 1;
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
                fail($sformatf("unknown control output at %t: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                               $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast));
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
                fail($sformatf("unknown bits in report word %h at %t", m_axis_tdata, $realtime));
            if (m_axis_tvalid === 1'b1 && m_axis_tready)
                words_seen = words_seen + 1;
        end
        if (rst_low_edges >= 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
            fail($sformatf("s_axis_tready %b and m_axis_tvalid %b while rst_n is low", s_axis_tready, m_axis_tvalid));
    end

    always @(negedge hclk) begin
        #(HCLK_PERIOD / 4);
        if (hresetn_low_edges >= 2)
            hclk_armed = 1'b1;
        if (hclk_armed) begin
            hclk_checks = hclk_checks + 1;
            if ($isunknown({ahb_hreadyout, ahb_hresp}))
                fail($sformatf("unknown control output at %t: ahb_hreadyout %b, ahb_hresp %b",
                               $realtime, ahb_hreadyout, ahb_hresp));
        end
    end

    initial begin
        #(WATCHDOG_NS);
        $fatal(1, "XCHECK FAIL: watchdog at %t", $realtime);
    end

    // single AHB-Lite transfer, inputs changed on the falling edge
    task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = address;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? data : 32'd0;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        read_data = ahb_hrdata;
        error = ahb_hresp;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        ahb_transfer(address, 1'b1, data, ignored, error);
        if (error !== 1'b0)
            fail($sformatf("write of %h to %h answered %b", data, address, error));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic error;
        ahb_transfer(address, 1'b0, 32'd0, data, error);
        if (error !== 1'b0)
            fail($sformatf("read of %h answered %b", address, error));
    endtask

    task automatic wait_ready;
        logic [31:0] control = 32'd0;
        while (control[0] !== 1'b1)
            read_register(ADDR_CONTROL, control);
    endtask

    task automatic wait_state(input logic [1:0] state);
        logic [31:0] value = 32'hFFFFFFFF;
        while (value[1:0] !== state) begin
            repeat (100) @(posedge hclk);
            read_register(ADDR_STATE, value);
        end
    endtask

    // a known pattern of beats, with s_axis_tlast on the last of the repetition
    task automatic send_repetition;
        int  sent = 0;
        bit  ready_seen = 1'b0;
        while (sent < REPETITION_BEATS) begin
            @(negedge clk);
            if (s_axis_tvalid && ready_seen)
                sent = sent + 1;
            s_axis_tvalid = sent < REPETITION_BEATS;
            s_axis_tlast = sent == REPETITION_BEATS - 1;
            s_axis_tdata = {2{16'(sent * 7919 + 3), 16'(sent * 104729 + 11)}} >> (sent % 5);
            ready_seen = s_axis_tready === 1'b1;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = 64'd0;
    endtask

    task automatic pulse_occasion_start;
        @(negedge clk);
        occasion_start = 1'b1;
        @(negedge clk);
        occasion_start = 1'b0;
    endtask

    // rst_n alone for some cycles, released away from the clock edge, then
    // a beat offered from the first cycle after it until it is taken
    task automatic compute_reset(input int cycles);
        bit ready_seen;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        s_axis_tvalid = 1'b1;
        do begin
            ready_seen = s_axis_tready === 1'b1;
            @(negedge clk);
        end while (!ready_seen);
        s_axis_tvalid = 1'b0;
    endtask

    // Threshold 0 makes every window peak that beats its neighbors a report.
    task automatic configure;
        wait_ready();
        write_register(ADDR_THRESHOLD, 32'd0);
        write_register(ADDR_COMMIT, 32'd1);
    endtask

    initial begin
        logic [31:0] value;
        $timeformat(-9, 3, " ns", 0);

        // both resets from the start
        repeat (6) @(posedge clk);
        @(posedge hclk);
        hresetn <= 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        // the root store has no reset, so root 0 of every tone is written
        wait_ready();
        for (int tone = 0; tone < TONES; tone++)
            write_register(12'(16 * tone), {16'(tone * 37 - 2000), 16'(12000 - tone * 53)});
        configure();

        // one occasion of one repetition and one root
        pulse_occasion_start();
        send_repetition();
        wait_state(STATE_DRAIN);
        wait_state(STATE_IDLE);
        if (words_seen == 0)
            fail("the occasion sent no report, so m_axis_tdata was never looked at");

        // compute reset between occasions, with the drain units gated off
        @(negedge clk);
        if (back_active !== 1'b0 || front_active !== 1'b0)
            fail("a clock gate is open before the reset between occasions");
        compute_reset(8);
        configure();

        // compute reset in the middle of the next occasion's drain
        pulse_occasion_start();
        send_repetition();
        wait_state(STATE_DRAIN);
        repeat (6000) @(posedge clk);
        if (back_active !== 1'b1)
            fail("the drain is not running at the reset in mid-drain");
        compute_reset(8);

        // fabric reset alone, released on an hclk edge, with an access in
        // the first cycle after it
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        hresetn <= 1'b1;
        read_register(ADDR_ID, value);
        if (value !== 32'h50524143)
            fail($sformatf("ID reads %h in the first access after hresetn", value));
        wait_ready();
        repeat (50) @(posedge clk);

        $display("xcheck: %0d clk and %0d hclk cycles looked at, %0d report words", clk_checks, hclk_checks,
                 words_seen);
        if (failures > 0)
            $fatal(1, "XCHECK FAIL: %0d findings", failures);
        if (clk_checks == 0 || hclk_checks == 0)
            $fatal(1, "XCHECK FAIL: no output was looked at");
        $display("XCHECK PASS");
        $finish;
    end

endmodule
