// Delay-line store: one complex sample in the low 32 bits of each word.
// The upper half is never written, so its mask stays low.
module regfile_64x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [5:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read,
    input  wire [5:0]  read_address,
    output wire [31:0] read_data
);

    wire [63:0] read_word;

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  ({32'd0, write_data}),
        .wmask_in  ({32'd0, 32'hffffffff}),
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_word)
    );

    assign read_data = read_word[31:0];

endmodule
