// Saturating 16-bit event counter, clocked only when it changes
module prach_registers_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        increment,
    input  wire        clear,
    output wire [15:0] count
);

    reg  [15:0] count_q;
    wire        advance;
    wire        clk_count;

    assign advance = increment & ~&count_q;

    clock_gate u_gate_count (
        .clk         (clk),
        .enable      (rst | clear | advance),
        .test_enable (scan_en),
        .gated_clk   (clk_count)
    );

    always @(posedge clk_count) begin
        if (rst | clear)
            count_q <= 16'd0;
        else
            count_q <= count_q + 16'd1;
    end

    assign count = count_q;

endmodule
