// One radix-2 butterfly of the IFFT with its feedback delay line of
// 2^DELAY_LOG2 samples. While the position's delay bit is low the input goes
// into the line and the line's old differences come out; while it is high the
// line's sample meets the input, the sum goes out and the difference goes in.
// With ROTATE set the input is turned by +j in the upper half of each block.
module prach_correlator_stage #(
    parameter DELAY_LOG2 = 0,
    parameter ROTATE     = 0,
    parameter START      = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        sync,
    input  wire [31:0] in_data,
    output reg  [31:0] out_data
);

    localparam DELAY = 1 << DELAY_LOG2;

    // position of the input sample within the frame
    reg  [7:0] count;
    wire [7:0] position;

    // The drain clock stops between drains, so in the cycle of sync the count
    // still holds the previous drain's value. That cycle takes the position
    // that sync loads less one.
    assign position = sync ? START - 8'd1 : count;

    always @(posedge clk) begin
        if (rst)
            count <= 8'd0;
        else
            count <= position + 8'd1;
    end

    wire combine = position[DELAY_LOG2];
    wire rotate  = (ROTATE != 0) && position[(DELAY_LOG2 + 1) % 8];

    // butterfly
    wire [31:0] line_out;

    wire signed [17:0] u_re = {{2{line_out[15]}}, line_out[15:0]};
    wire signed [17:0] u_im = {{2{line_out[31]}}, line_out[31:16]};
    wire signed [17:0] v_re = {{2{in_data[15]}}, in_data[15:0]};
    wire signed [17:0] v_im = {{2{in_data[31]}}, in_data[31:16]};

    // Turning v by +j swaps its parts and negates the new real part, so the
    // real side takes v_im with sum and difference exchanged.
    wire signed [17:0] y_re = rotate ? v_im : v_re;
    wire signed [17:0] y_im = rotate ? v_re : v_im;

    wire signed [17:0] add_re = u_re + y_re + 18'sd1;
    wire signed [17:0] sub_re = u_re - y_re + 18'sd1;
    wire signed [17:0] add_im = u_im + y_im + 18'sd1;
    wire signed [17:0] sub_im = u_im - y_im + 18'sd1;

    wire [15:0] half_add_re = limit(add_re[17:1]);
    wire [15:0] half_sub_re = limit(sub_re[17:1]);
    wire [15:0] half_add_im = limit(add_im[17:1]);
    wire [15:0] half_sub_im = limit(sub_im[17:1]);

    wire [31:0] sum  = rotate ? {half_add_im, half_sub_re} : {half_add_im, half_add_re};
    wire [31:0] diff = rotate ? {half_sub_im, half_add_re} : {half_sub_im, half_sub_re};

    wire [31:0] line_in = combine ? diff : in_data;

    always @(posedge clk) begin
        out_data <= combine ? sum : line_out;
    end

    // delay line
    generate
        if (DELAY_LOG2 >= 6) begin : g_regfile
            // The write and read data are both registered, which takes three
            // cycles out of the loop, so the read address runs three ahead.
            reg [31:0] write_data;
            reg [31:0] read_data_q;
            wire [31:0] read_data;
            wire [DELAY_LOG2-1:0] write_address = position[DELAY_LOG2-1:0];
            wire [DELAY_LOG2-1:0] read_address  = position[DELAY_LOG2-1:0] + 3;

            always @(posedge clk) begin
                write_data  <= line_in;
                read_data_q <= read_data;
            end

            assign line_out = read_data_q;

            if (DELAY_LOG2 == 7) begin : g_128
                regfile_128x64 u_line (
                    .clk           (clk),
                    .write         (1'b1),
                    .write_address (write_address),
                    .write_data    (write_data),
                    .read          (1'b1),
                    .read_address  (read_address),
                    .read_data     (read_data)
                );
            end else begin : g_64
                regfile_64x64 u_line (
                    .clk           (clk),
                    .write         (1'b1),
                    .write_address (write_address),
                    .write_data    (write_data),
                    .read          (1'b1),
                    .read_address  (read_address),
                    .read_data     (read_data)
                );
            end
        end else begin : g_flops
            // Every other flop holds the sample inverted, so each one takes
            // the inverted output of the flop before it and the line needs no
            // inverters; the library's flops have only that output.
            reg [31:0] line [0:DELAY-1];
            integer i;

            always @(posedge clk) begin
                line[0] <= line_in;
                for (i = 1; i < DELAY; i = i + 1)
                    line[i] <= ~line[i-1];
            end

            assign line_out = (DELAY % 2 == 1) ? line[DELAY-1] : ~line[DELAY-1];
        end
    endgenerate

    // A half sum reaches +32768 only from full-scale inputs of opposite
    // sign; we clip it so the sample fits the 16-bit delay lines.
    function [15:0] limit;
        input [16:0] value;
        begin
            if (value[16:15] == 2'b01)
                limit = 16'h7fff;
            else
                limit = value[15:0];
        end
    endfunction

endmodule
