`timescale 1ns/1ps

// No gated clock edge while the PRACH detector is idle

// Idle state of the block, bound once into the testbench
module gate_idle;

    // A register-port access leaves the crossing about six hclk edges after
    // its last wait state: three clk synchronizer edges and one more drop the
    // acknowledge, then two hclk synchronizer edges and one more see the port
    // idle. We want 16 quiet edges of each clock, over twice that.
    localparam int SETTLE_EDGES = 16;

    wire clk = prach_tb.dut.clk;
    wire hclk = prach_tb.dut.hclk;

    // activity at the ports, and the register crossing's own handshake
    wire ahb_transfer = prach_tb.dut.ahb_hsel & prach_tb.dut.ahb_htrans[1] & prach_tb.dut.ahb_hready;
    wire ahb_waiting = ~prach_tb.dut.ahb_hreadyout;
    wire port_access = prach_tb.dut.u_registers.port_request | prach_tb.dut.u_registers.port_acknowledge
                     | prach_tb.dut.rp_root_request;
    wire in_reset = ~prach_tb.dut.rst_n | ~prach_tb.dut.hresetn;
    wire busy = in_reset | ahb_transfer | ahb_waiting | port_access
              | prach_tb.dut.s_axis_tvalid | prach_tb.dut.occasion_start;

    // Each clock counts its quiet edges. Activity that only one clock saw
    // is passed to the other through a count, so that a one-cycle beat on
    // clk still restarts the hclk window.
    int clk_quiet = 0;
    int hclk_quiet = 0;
    int clk_busy_count = 0;
    int hclk_busy_count = 0;
    int clk_busy_seen = 0;
    int hclk_busy_seen = 0;

    always @(posedge clk) begin
        if (busy !== 1'b0 || hclk_busy_count != hclk_busy_seen)
            clk_quiet <= 0;
        else if (clk_quiet < SETTLE_EDGES)
            clk_quiet <= clk_quiet + 1;
        if (busy !== 1'b0)
            clk_busy_count <= clk_busy_count + 1;
        hclk_busy_seen <= hclk_busy_count;
    end

    always @(posedge hclk) begin
        if (busy !== 1'b0 || clk_busy_count != clk_busy_seen)
            hclk_quiet <= 0;
        else if (hclk_quiet < SETTLE_EDGES)
            hclk_quiet <= hclk_quiet + 1;
        if (busy !== 1'b0)
            hclk_busy_count <= hclk_busy_count + 1;
        clk_busy_seen <= clk_busy_count;
    end

    // The end of an occasion shows only in the STATE register, so the check
    // stays off from occasion_start to the next reset.
    bit occasion_seen = 1'b0;

    always @(posedge clk or negedge prach_tb.dut.rst_n) begin
        if (!prach_tb.dut.rst_n)
            occasion_seen <= 1'b0;
        else if (prach_tb.dut.occasion_start)
            occasion_seen <= 1'b1;
    end

    wire idle = (clk_quiet == SETTLE_EDGES) && (hclk_quiet == SETTLE_EDGES) && (busy === 1'b0)
              && !occasion_seen && (prach_tb.dut.scan_en === 1'b0);

    // figures for the run's log
    int gates = 0;
    longint idle_edges = 0;

    always @(posedge clk) begin
        if (idle)
            idle_edges++;
    end

    final begin
        $display("GATE CHECK GATES: %0d", gates);
        $display("GATE CHECK IDLE: %0d clk edges", idle_edges);
    end

endmodule

module gate_check (
    input wire GCLK
);

    // gate instance, the bound check's parent
    function automatic string gate_name(input string path);
        int last_dot = path.len();
        for (int i = 0; i < path.len(); i++)
            if (path[i] == ".")
                last_dot = i;
        return path.substr(0, last_dot - 1);
    endfunction

    string name;
    bit reported = 1'b0;

    initial begin
        name = gate_name($sformatf("%m"));
        prach_tb.idle_state.gates++;
    end

    always @(posedge GCLK) begin
        if (prach_tb.idle_state.idle && !reported) begin
            reported = 1'b1;
            $error("GATE CHECK FAIL: clock gate %s gave a rising edge at %0.3f ns while the block was idle",
                name, $realtime);
        end
    end

endmodule

bind prach_tb gate_idle idle_state ();
bind ICGx1_ASAP7_75t_R gate_check idle_check (.GCLK(GCLK));
