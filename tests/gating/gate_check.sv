`timescale 1ns/1ps

// No gated clock edge while the PRACH detector is idle
module gate_check (
    input wire GCLK
);

    // A reset opens every gate, and the internal reset ends on the fourth
    // clk edge after rst_n rises. We wait 16 edges before calling the block
    // idle, to stay clear of an rst_n release close to an edge.
    localparam int SETTLE_EDGES = 16;

    int settle_edges = 0;
    bit occasion_seen = 1'b0;
    bit reported = 1'b0;

    // Idle from the ports. The end of an occasion shows only in the STATE
    // register, so the check stays off from occasion_start to the next reset.
    always @(posedge prach_tb.dut.clk or negedge prach_tb.dut.rst_n) begin
        if (!prach_tb.dut.rst_n) begin
            settle_edges <= 0;
            occasion_seen <= 1'b0;
        end else begin
            if (settle_edges < SETTLE_EDGES)
                settle_edges <= settle_edges + 1;
            if (prach_tb.dut.occasion_start)
                occasion_seen <= 1'b1;
        end
    end

    wire idle = (settle_edges == SETTLE_EDGES) && !occasion_seen && (prach_tb.dut.scan_en == 1'b0);

    // gate instance, the bound check's parent
    function automatic string gate_name(input string path);
        int last_dot = path.len();
        for (int i = 0; i < path.len(); i++)
            if (path[i] == ".")
                last_dot = i;
        return path.substr(0, last_dot - 1);
    endfunction

    always @(posedge GCLK) begin
        if (idle && !reported) begin
            reported = 1'b1;
            $error("GATE CHECK FAIL: clock gate %s gave a rising edge at %0.3f ns while the block was idle",
                gate_name($sformatf("%m")), $realtime);
        end
    end

endmodule

bind ICGx1_ASAP7_75t_R gate_check idle_check (.GCLK(GCLK));
