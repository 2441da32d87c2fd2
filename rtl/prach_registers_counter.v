// Saturating 16-bit event counter
module prach_registers_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        increment,
    input  wire        clear,
    output wire [15:0] count
);

    reg [15:0] count_q;

    always @(posedge clk) begin
        if (rst | clear)
            count_q <= 16'd0;
        else if (increment & ~&count_q)
            count_q <= count_q + 16'd1;
    end

    assign count = count_q;

endmodule
