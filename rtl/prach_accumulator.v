module prach_accumulator (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,
    input  wire [2:0]   cfg_shift,
    input  wire [3:0]   cfg_repetitions,
    input  wire         beam_valid,
    input  wire [31:0]  beam_data,
    input  wire [5:0]   beam_index,
    input  wire [7:0]   beam_tone,
    input  wire [3:0]   beam_repetition,
    output wire         store_read,
    output wire         store_write,
    output wire [10:0]  store_address,
    output wire [255:0] store_write_data,
    input  wire [255:0] store_read_data,
    output wire         acc_done
);

endmodule
