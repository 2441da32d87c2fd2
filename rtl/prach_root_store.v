// Root coefficients for the correlator, one macro word per tone with the four
// roots side by side. The correlator reads through a four-stage pipeline
// (request, macro, word, root select). Register-port accesses use the macro
// only in cycles that port_free has promised us, and a write is a read, a
// merge of the one root and a write of the whole word, because the macro has
// no write mask.
module prach_root_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        corr_read,
    input  wire [7:0]  corr_address,
    input  wire [1:0]  corr_select,
    output wire [31:0] corr_read_data,
    input  wire        port_free,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  tone,
    input  wire [1:0]  select,
    input  wire [31:0] write_data,
    output wire        done,
    output wire [31:0] read_data
);

    // register-port sequence
    reg       served;
    reg [1:0] port_step;
    wire      port_start;
    wire      port_word_step;
    wire      port_last_step;

    assign port_start     = request & port_free & ~served & (port_step == 2'd0);
    assign port_word_step = (port_step == 2'd2);
    assign port_last_step = (port_step == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            port_step <= 2'd0;
            served    <= 1'b0;
        end else begin
            if (port_start)
                port_step <= 2'd1;
            else if (port_last_step)
                port_step <= 2'd0;
            else if (port_step != 2'd0)
                port_step <= port_step + 2'd1;

            if (port_last_step)
                served <= 1'b1;
            else if (~request)
                served <= 1'b0;
        end
    end

    // macro input registers
    reg          macro_enable;
    reg          macro_write;
    reg  [7:0]   macro_address;
    reg  [127:0] macro_write_data;
    wire [127:0] macro_read_data;
    reg  [127:0] word;
    reg  [127:0] merged;

    always @(*) begin
        merged = word;
        case (select)
            2'd0:    merged[31:0]   = write_data;
            2'd1:    merged[63:32]  = write_data;
            2'd2:    merged[95:64]  = write_data;
            default: merged[127:96] = write_data;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
        end else begin
            macro_enable <= corr_read | port_start | (port_last_step & write);
            macro_write  <= port_last_step & write;
        end
    end

    always @(posedge clk) begin
        if (port_start | port_last_step)
            macro_address <= tone;
        else
            macro_address <= corr_address;
    end

    // The register-port gate opens on its step alone. These registers have
    // no reset, and a compute reset during a root access must not reload the
    // merged word or read_data from whatever the port drives then.
    wire clk_port;

    clock_gate u_gate_port (
        .clk         (clk),
        .enable      (port_last_step),
        .test_enable (scan_en),
        .gated_clk   (clk_port)
    );

    always @(posedge clk_port) begin
        macro_write_data <= merged;
    end

    sram_256x128 u_macro (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (macro_read_data)
    );

    // correlator pipeline
    reg        corr_valid_1;
    reg        corr_valid_2;
    reg        corr_valid_3;
    reg [1:0]  corr_select_1;
    reg [1:0]  corr_select_2;
    reg [1:0]  corr_select_3;
    reg [31:0] corr_root;

    always @(posedge clk) begin
        if (rst) begin
            corr_valid_1 <= 1'b0;
            corr_valid_2 <= 1'b0;
            corr_valid_3 <= 1'b0;
        end else begin
            corr_valid_1 <= corr_read;
            corr_valid_2 <= corr_valid_1;
            corr_valid_3 <= corr_valid_2;
        end
    end

    always @(posedge clk) begin
        corr_select_1 <= corr_select;
        corr_select_2 <= corr_select_1;
        corr_select_3 <= corr_select_2;
    end

    // word register, used by both ports
    wire clk_word;

    clock_gate u_gate_word (
        .clk         (clk),
        .enable      (corr_valid_2 | port_word_step),
        .test_enable (scan_en),
        .gated_clk   (clk_word)
    );

    always @(posedge clk_word) begin
        word <= macro_read_data;
    end

    // correlator root
    wire clk_root;

    clock_gate u_gate_root (
        .clk         (clk),
        .enable      (corr_valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    always @(posedge clk_root) begin
        case (corr_select_3)
            2'd0:    corr_root <= word[31:0];
            2'd1:    corr_root <= word[63:32];
            2'd2:    corr_root <= word[95:64];
            default: corr_root <= word[127:96];
        endcase
    end

    // register-port answer
    reg        done_q;
    reg [31:0] port_root;

    always @(posedge clk) begin
        if (rst)
            done_q <= 1'b0;
        else
            done_q <= port_last_step;
    end

    always @(posedge clk_port) begin
        case (select)
            2'd0:    port_root <= word[31:0];
            2'd1:    port_root <= word[63:32];
            2'd2:    port_root <= word[95:64];
            default: port_root <= word[127:96];
        endcase
    end

    assign corr_read_data = corr_root;
    assign done           = done_q;
    assign read_data      = port_root;

endmodule
