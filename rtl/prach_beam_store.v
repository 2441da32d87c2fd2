// Five 256x256 banks that hold the accumulated beams, word w in bank w / 256
// at row w mod 256. Each bank has its own request registers in front of the
// macro and its own output register behind it, so that only the five-way
// bank select crosses the strip. The accumulator and the correlator share
// the banks; they are never active together, and the correlator wins if so.
module prach_beam_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         acc_read,
    input  wire         acc_write,
    input  wire [10:0]  acc_address,
    input  wire [255:0] acc_write_data,
    output wire [255:0] acc_read_data,
    input  wire         corr_read,
    input  wire [10:0]  corr_address,
    input  wire [2:0]   corr_entry,
    output wire [31:0]  corr_read_data
);

    localparam BANKS = 5;

    // request of this cycle
    wire        request = corr_read | acc_read | acc_write;
    wire        write   = acc_write & ~corr_read;
    wire [10:0] address = corr_read ? corr_address : acc_address;
    wire [2:0]  entry   = corr_read ? corr_entry : 3'd0;
    wire [2:0]  bank    = address[10:8];

    // bank select, carried to the output stage
    reg [2:0] bank_macro;
    reg [2:0] bank_output;
    reg [2:0] bank_select;

    always @(posedge clk) begin
        if (rst) begin
            bank_macro  <= 3'd0;
            bank_output <= 3'd0;
            bank_select <= 3'd0;
        end else begin
            bank_macro  <= bank;
            bank_output <= bank_macro;
            bank_select <= bank_output;
        end
    end

    wire [255:0] bank_data [0:BANKS-1];

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : banks
            localparam [2:0] BANK = b;

            // request registers in the bank's band
            reg         enable_q;
            reg         write_q;
            reg [7:0]   row_q;
            reg [255:0] data_q;
            reg [2:0]   entry_q;

            always @(posedge clk) begin
                if (rst) begin
                    enable_q <= 1'b0;
                    write_q  <= 1'b0;
                    entry_q  <= 3'd0;
                end else begin
                    enable_q <= request & (bank == BANK);
                    write_q  <= write & (bank == BANK);
                    entry_q  <= entry;
                end
            end

            always @(posedge clk) begin
                row_q  <= address[7:0];
                data_q <= acc_write_data;
            end

            wire [255:0] read_data;

            sram_256x256 u_bank (
                .clk        (clk),
                .enable     (enable_q),
                .write      (write_q),
                .address    (row_q),
                .write_data (data_q),
                .read_data  (read_data)
            );

            // output register beside the macro; a correlator read puts its
            // entry into the low 32 bits, an accumulator read takes entry 0
            reg [2:0]   entry_macro;
            reg [255:0] output_q;

            always @(posedge clk) begin
                if (rst)
                    entry_macro <= 3'd0;
                else
                    entry_macro <= entry_q;
            end

            always @(posedge clk) begin
                output_q <= {read_data[255:32], read_data[32 * entry_macro +: 32]};
            end

            assign bank_data[b] = output_q;
        end
    endgenerate

    // five-way bank select
    reg [255:0] select_q;

    always @(posedge clk) begin
        case (bank_select)
            3'd0:    select_q <= bank_data[0];
            3'd1:    select_q <= bank_data[1];
            3'd2:    select_q <= bank_data[2];
            3'd3:    select_q <= bank_data[3];
            default: select_q <= bank_data[4];
        endcase
    end

    assign acc_read_data  = select_q;
    assign corr_read_data = select_q[31:0];

endmodule
