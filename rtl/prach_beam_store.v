// Five 256x256 banks that hold the accumulated beams, word w in bank w / 256
// at row w mod 256. The banks that share a pin channel share the row and
// write data registers in front of their macros and one output register
// behind them. The next cycle selects the accumulator's word and the
// correlator's entry from the output registers into two separate registers,
// each placed by its own consumer. The accumulator and the correlator are
// never active together, and the correlator wins if they are.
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

    genvar b;
    genvar c;
    genvar g;
    genvar e;

    // Banks 0 and 1, and banks 2 and 3, face one pin channel each. Row and
    // write data are the same for every bank, so the banks of a channel
    // share one register of each at the channel.
    wire [7:0]   channel_row  [0:2];
    wire [255:0] channel_data [0:2];

    generate
        for (c = 0; c < 3; c = c + 1) begin : channels
            reg [7:0]   row_q;
            reg [255:0] data_q;

            always @(posedge clk) begin
                row_q  <= address[7:0];
                data_q <= acc_write_data;
            end

            assign channel_row[c]  = row_q;
            assign channel_data[c] = data_q;
        end
    endgenerate

    wire [255:0] bank_word [0:BANKS-1];

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : banks
            localparam [2:0] BANK = b;

            // enables in the bank's band
            reg enable_q;
            reg write_q;

            always @(posedge clk) begin
                if (rst) begin
                    enable_q <= 1'b0;
                    write_q  <= 1'b0;
                end else begin
                    enable_q <= request & (bank == BANK);
                    write_q  <= write & (bank == BANK);
                end
            end

            wire [255:0] read_data;

            sram_256x256 u_bank (
                .clk        (clk),
                .enable     (enable_q),
                .write      (write_q),
                .address    (channel_row[b / 2]),
                .write_data (channel_data[b / 2]),
                .read_data  (read_data)
            );

            // A bank that was not enabled in the previous cycle drives zeros,
            // so that the banks combine with plain ORs. The flag is kept in
            // sixteen copies, one for each group of 16 adjacent pins, so that
            // each copy sits beside the gates that it drives.
            reg  [15:0]  access_macro;
            wire [255:0] read_gated;

            always @(posedge clk) begin
                if (rst)
                    access_macro <= 16'd0;
                else
                    access_macro <= {16{enable_q}};
            end

            for (g = 0; g < 16; g = g + 1) begin : groups
                assign read_gated[16 * g +: 16] = read_data[16 * g +: 16] & {16{access_macro[g]}};
            end

            assign bank_word[b] = read_gated;
        end
    endgenerate

    // entry of the request, carried to the output stage
    reg [2:0] entry_request;
    reg [2:0] entry_macro;
    reg [7:0] entry_output;

    always @(posedge clk) begin
        if (rst) begin
            entry_request <= 3'd0;
            entry_macro   <= 3'd0;
            entry_output  <= 8'd0;
        end else begin
            entry_request <= entry;
            entry_macro   <= entry_request;
            entry_output  <= 8'd1 << entry_macro;
        end
    end

    // output registers behind the macros, one for each channel
    reg [255:0] channel_word_0;
    reg [255:0] channel_word_1;
    reg [255:0] channel_word_2;

    always @(posedge clk) begin
        channel_word_0 <= bank_word[0] | bank_word[1];
        channel_word_1 <= bank_word[2] | bank_word[3];
        channel_word_2 <= bank_word[4];
    end

    // Both ports take the word from one select of the channel registers,
    // and each has its own output register.
    wire [255:0] word = channel_word_0 | channel_word_1 | channel_word_2;

    wire [31:0] entry_masked [0:7];

    generate
        for (e = 0; e < 8; e = e + 1) begin : entries
            assign entry_masked[e] = word[32 * e +: 32] & {32{entry_output[e]}};
        end
    endgenerate

    reg [255:0] acc_select;
    reg [31:0]  corr_select;

    always @(posedge clk) begin
        acc_select  <= word;
        corr_select <= entry_masked[0] | entry_masked[1] | entry_masked[2] | entry_masked[3] |
                       entry_masked[4] | entry_masked[5] | entry_masked[6] | entry_masked[7];
    end

    assign acc_read_data  = acc_select;
    assign corr_read_data = corr_select;

endmodule
