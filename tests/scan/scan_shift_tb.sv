`timescale 1ns/1ps

// Shift through the eight scan chains of a layout netlist
module scan_shift_tb;

    localparam real PERIOD = 10.0;
    localparam int WALK_BITS = 64;
    localparam int ALTERNATE_BITS = 64;
    localparam int PEEKS = 32;
    localparam int MAX_FAILURES = 20;

    // lengths, clocks and flop names, from the layout's chain list
    `include "scan_chains.svh"

    localparam int FILL_EDGES = 2 * LONGEST + 16;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         s_axis_tready;
    wire         ahb_hreadyout;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hresp;

    // Every functional input is held at a known value. The scan flops take
    // SI while scan_en is high, and the clock gates are open.
    prach dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .hclk           (hclk),
        .hresetn        (1'b1),
        .s_axis_tdata   (64'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .m_axis_tlast   (m_axis_tlast),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'd0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .occasion_start (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // QN of every flop, by chain and position from scan_in
    `include "scan_taps.svh"

    // bits shifted into each chain so far, one an edge of its clock
    bit history [CHAINS][$];
    bit lfsr_state [CHAINS][16];
    int failures = 0;
    longint output_checks = 0;
    longint flop_checks = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= MAX_FAILURES)
            $error("%s", message);
    endtask

    // A walking 1 at a place of its own in each chain, then an alternating
    // run, then a 16-bit LFSR seeded by the chain number.
    function automatic bit next_bit(input int chain, input int edge_index);
        bit feedback;
        if (edge_index < WALK_BITS)
            return edge_index == 3 + 7 * chain;
        if (edge_index < WALK_BITS + ALTERNATE_BITS)
            return edge_index[0] ^ chain[0];
        feedback = lfsr_state[chain][15] ^ lfsr_state[chain][13] ^ lfsr_state[chain][12] ^ lfsr_state[chain][10];
        for (int i = 15; i > 0; i--)
            lfsr_state[chain][i] = lfsr_state[chain][i - 1];
        lfsr_state[chain][0] = feedback;
        return feedback;
    endfunction

    // A scan flop holds its SI inverted, so the flop at position p holds
    // the bit shifted in p edges ago, inverted p + 1 times.
    function automatic bit expected_flop(input int chain, input int position);
        return history[chain][history[chain].size() - 1 - position] ^ position[0] ^ 1'b1;
    endfunction

    task automatic check_outputs;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int edges = history[chain].size();
            bit expected;
            if (edges < LENGTH[chain])
                continue;
            expected = history[chain][edges - LENGTH[chain]] ^ LENGTH[chain][0];
            output_checks = output_checks + 1;
            if (scan_out[chain] !== expected)
                fail($sformatf("scan_out[%0d] is %b after %0d edges, expected %b (chain of %0d flops)",
                               chain, scan_out[chain], edges, expected, LENGTH[chain]));
        end
    endtask

    task automatic check_flops;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
                bit expected = expected_flop(chain, position);
                flop_checks = flop_checks + 1;
                if (tap[chain][position] !== expected)
                    fail($sformatf("chain %0d position %0d (%s) holds %b after %0d edges, expected %b",
                                   chain, position, NAME[chain][position], tap[chain][position],
                                   history[chain].size(), expected));
            end
        end
    endtask

    // One shift cycle of 10 ns. The inputs change with the clocks low, the
    // outputs and flops are looked at just before the rising edge.
    task automatic shift(input bit pulse_clk, input bit pulse_hclk, input bit look_at_flops);
        for (int chain = 0; chain < CHAINS; chain++)
            if (ON_HCLK[chain] ? pulse_hclk : pulse_clk)
                scan_in[chain] = next_bit(chain, history[chain].size());
        #(PERIOD * 0.4);
        check_outputs();
        if (look_at_flops)
            check_flops();
        #(PERIOD * 0.1);
        clk = pulse_clk;
        hclk = pulse_hclk;
        for (int chain = 0; chain < CHAINS; chain++)
            if (ON_HCLK[chain] ? pulse_hclk : pulse_clk)
                history[chain].push_back(scan_in[chain]);
        #(PERIOD * 0.5);
        clk = 1'b0;
        hclk = 1'b0;
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++)
            for (int i = 0; i < 16; i++)
                lfsr_state[chain][i] = (i == chain) || (i == 15);

        // Fill and flush on both clocks. The flops themselves are looked at
        // in the last cycles, because two flops swapped in the chain list do
        // not show at scan_out.
        for (int edge_index = 0; edge_index < FILL_EDGES; edge_index++)
            shift(1'b1, 1'b1, edge_index >= FILL_EDGES - PEEKS);

        // each clock alone moves only its own chains
        shift(1'b0, 1'b1, 1'b1);
        shift(1'b1, 1'b0, 1'b1);
        shift(1'b0, 1'b0, 1'b1);

        $display("scan shift: %0d chains, longest %0d flops, %0d flops, %0d output checks, %0d flop checks",
                 CHAINS, LONGEST, FLOPS, output_checks, flop_checks);
        if (failures > 0)
            $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", failures);
        if (output_checks == 0 || flop_checks == 0)
            $fatal(1, "SCAN SHIFT FAIL: nothing was checked");
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
