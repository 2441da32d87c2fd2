// AHB-Lite side of the register block, on hclk with hresetn as its
// synchronous reset. We decode each transfer in its address phase so that
// HREADYOUT, HRESP and HRDATA leave from flip-flops, answer the local
// registers ourselves and pass roots, status, counters and COMMIT to the
// compute side through a four-phase request and acknowledge. The request's
// address, data, type and configuration are held, not reset, and their clock
// gate opens only to raise a request, so a bus reset never changes what the
// compute side is about to take.
module prach_registers_bus (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    output wire         port_request,
    output wire         port_write,
    output wire [1:0]   port_kind,
    output wire [9:0]   port_address,
    output wire [31:0]  port_write_data,
    output wire [3:0]   held_repetitions,
    output wire [2:0]   held_shift,
    output wire [2:0]   held_roots,
    output wire [4:0]   held_windows,
    output wire [8:0]   held_window_length,
    output wire [31:0]  held_threshold,
    output wire [127:0] held_window_start,
    input  wire         port_acknowledge,
    input  wire [31:0]  port_read_data,

    output wire         bus_flag,
    input  wire         bus_flag_ack,
    input  wire         compute_flag,
    output wire         compute_flag_ack
);

    localparam KIND_ROOT   = 2'd0;
    localparam KIND_STATUS = 2'd1;
    localparam KIND_COMMIT = 2'd2;

    localparam PHASE_READY       = 3'd0;
    localparam PHASE_ERROR_FIRST = 3'd1;
    localparam PHASE_ERROR_LAST  = 3'd2;
    localparam PHASE_CHECK       = 3'd3;
    localparam PHASE_PORT        = 3'd4;

    localparam SLOT_ID        = 4'd0;
    localparam SLOT_CONFIG    = 4'd1;
    localparam SLOT_LENGTH    = 4'd2;
    localparam SLOT_THRESHOLD = 4'd3;
    localparam SLOT_COMMIT    = 4'd8;
    localparam SLOT_CONTROL   = 4'd9;

    // synchronizers from the compute side
    wire acknowledge_sync;
    wire compute_flag_sync;
    wire bus_flag_ack_sync;

    sync_bit #(.STAGES(2)) u_sync_acknowledge (
        .clk     (hclk),
        .reset_n (hresetn),
        .d       (port_acknowledge),
        .q       (acknowledge_sync)
    );

    sync_bit #(.STAGES(2)) u_sync_compute_flag (
        .clk     (hclk),
        .reset_n (hresetn),
        .d       (compute_flag),
        .q       (compute_flag_sync)
    );

    sync_bit #(.STAGES(2)) u_sync_bus_flag_ack (
        .clk     (hclk),
        .reset_n (hresetn),
        .d       (bus_flag_ack),
        .q       (bus_flag_ack_sync)
    );

    // reset flags
    reg       bus_flag_q;
    reg       compute_flag_ack_q;
    reg [1:0] settle;
    reg       request_q;
    wire      compute_flagged;
    wire      ready;

    // The synchronizers read 0 for two cycles after hresetn, so READY waits
    // until they show the compute side's real flag.
    always @(posedge hclk) begin
        if (!hresetn)
            settle <= 2'b00;
        else
            settle <= {settle[0], 1'b1};
    end

    always @(posedge hclk) begin
        if (!hresetn)
            bus_flag_q <= 1'b1;
        else if (bus_flag_ack_sync)
            bus_flag_q <= 1'b0;
    end

    // We acknowledge the compute side's reset only once our request is down,
    // so that the compute side can never take that request after its reset.
    always @(posedge hclk) begin
        if (!hresetn)
            compute_flag_ack_q <= 1'b0;
        else if (compute_flag_sync & ~request_q & ~acknowledge_sync)
            compute_flag_ack_q <= 1'b1;
        else if (~compute_flag_sync)
            compute_flag_ack_q <= 1'b0;
    end

    assign compute_flagged = compute_flag_sync | compute_flag_ack_q;
    assign ready           = ~compute_flagged & settle[1];

    // address phase decode
    wire       take;
    wire [3:0] slot;
    wire       word_access;
    wire       at_roots;
    wire       at_local;
    wire       at_status;
    wire       read_only;
    wire       to_port;
    wire       refused;
    wire       checked;
    wire       quick_write;

    assign take        = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign slot        = ahb_haddr[5:2];
    assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign at_roots    = (ahb_haddr[11:4] <= 8'd138);
    assign at_local    = (ahb_haddr[11:6] == 6'h30) & (slot <= SLOT_CONTROL);
    assign at_status   = (ahb_haddr[11:6] == 6'h34) & (slot <= 4'd8);
    assign read_only   = at_local & ((slot == SLOT_ID) | (slot == SLOT_CONTROL)) | at_status & (slot == 4'd0);
    assign to_port     = at_roots | at_status | at_local & ahb_hwrite & (slot == SLOT_COMMIT);
    assign refused     = ~word_access | ~(at_roots | at_local | at_status) | ahb_hwrite & read_only | to_port & compute_flagged;
    assign checked     = at_local & ahb_hwrite & ((slot == SLOT_CONFIG) | (slot == SLOT_LENGTH));
    assign quick_write = at_local & ahb_hwrite & (slot >= 4'd3) & (slot <= 4'd7);

    // address phase registers
    reg       data_write;
    reg [1:0] data_kind;
    reg [9:0] data_address;
    reg       write_pending;
    reg [2:0] phase;
    reg       hreadyout_q;
    reg       hresp_q;

    wire address_phase;
    wire clk_address;

    assign address_phase = take & hreadyout_q;

    always @(posedge hclk) begin
        if (!hresetn)
            write_pending <= 1'b0;
        else
            write_pending <= address_phase & ~refused & quick_write;
    end

    clock_gate u_gate_address (
        .clk         (hclk),
        .enable      (address_phase | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (clk_address)
    );

    always @(posedge clk_address) begin
        if (!hresetn) begin
            data_write   <= 1'b0;
            data_kind    <= KIND_ROOT;
            data_address <= 10'd0;
        end else begin
            data_write   <= ahb_hwrite;
            data_address <= ahb_haddr[11:2];
            if (at_roots)
                data_kind <= KIND_ROOT;
            else if (at_status)
                data_kind <= KIND_STATUS;
            else
                data_kind <= KIND_COMMIT;
        end
    end

    // staging set
    reg  [3:0]   repetitions;
    reg  [2:0]   shift;
    reg  [2:0]   roots;
    reg  [4:0]   windows;
    reg  [8:0]   window_length;
    reg  [31:0]  threshold;
    wire [127:0] window_start;

    // CONFIG and WINDOW_LENGTH are checked in a wait state, because the write
    // data arrives too late in the cycle to choose the first response cycle.
    wire config_good;
    wire length_good;
    wire value_good;

    assign config_good = (ahb_hwdata[3:0] != 4'd0) & (ahb_hwdata[3:0] <= 4'd12)
                       & (ahb_hwdata[10:8] != 3'd0) & (ahb_hwdata[10:8] <= 3'd4)
                       & (ahb_hwdata[20:16] != 5'd0) & (ahb_hwdata[20:16] <= 5'd16)
                       & ~ahb_hwdata[7] & (ahb_hwdata[15:11] == 5'd0) & (ahb_hwdata[31:21] == 11'd0);
    assign length_good = (ahb_hwdata[31:9] == 23'd0) & (ahb_hwdata[8:0] != 9'd0) & (ahb_hwdata[8:0] <= 9'd256);
    assign value_good  = (data_address[3:0] == SLOT_CONFIG) ? config_good : length_good;

    // Quick writes land at the end of their data phase, which is also the
    // next transfer's address phase, so a read there takes the new value.
    wire [31:0]  threshold_next;
    reg  [127:0] window_start_next;

    assign threshold_next = (write_pending & (data_address[3:0] == SLOT_THRESHOLD)) ? ahb_hwdata : threshold;

    always @(*) begin
        window_start_next = window_start;
        if (write_pending) begin
            case (data_address[3:0])
                4'd4:    window_start_next[31:0]   = ahb_hwdata;
                4'd5:    window_start_next[63:32]  = ahb_hwdata;
                4'd6:    window_start_next[95:64]  = ahb_hwdata;
                4'd7:    window_start_next[127:96] = ahb_hwdata;
                default: window_start_next         = window_start;
            endcase
        end
    end

    // staging set writes
    wire config_write;
    wire length_write;
    wire threshold_write;
    wire clk_config;
    wire clk_length;
    wire clk_threshold;

    assign config_write    = (phase == PHASE_CHECK) & value_good & (data_address[3:0] == SLOT_CONFIG);
    assign length_write    = (phase == PHASE_CHECK) & value_good & (data_address[3:0] == SLOT_LENGTH);
    assign threshold_write = write_pending & (data_address[3:0] == SLOT_THRESHOLD);

    clock_gate u_gate_config (
        .clk         (hclk),
        .enable      (config_write | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (clk_config)
    );

    always @(posedge clk_config) begin
        if (!hresetn) begin
            repetitions <= 4'd1;
            shift       <= 3'd1;
            roots       <= 3'd1;
            windows     <= 5'd1;
        end else begin
            repetitions <= ahb_hwdata[3:0];
            shift       <= ahb_hwdata[6:4];
            roots       <= ahb_hwdata[10:8];
            windows     <= ahb_hwdata[20:16];
        end
    end

    clock_gate u_gate_length (
        .clk         (hclk),
        .enable      (length_write | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (clk_length)
    );

    always @(posedge clk_length) begin
        if (!hresetn)
            window_length <= 9'd256;
        else
            window_length <= ahb_hwdata[8:0];
    end

    clock_gate u_gate_threshold (
        .clk         (hclk),
        .enable      (threshold_write | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (clk_threshold)
    );

    always @(posedge clk_threshold) begin
        if (!hresetn)
            threshold <= 32'hFFFFFFFF;
        else
            threshold <= ahb_hwdata;
    end

    // window starts, a gate per word
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_window_start
            reg  [31:0] word;
            wire        word_write;
            wire        clk_word;

            assign word_write = write_pending & (data_address[3:0] == w + 4);

            clock_gate u_gate_word (
                .clk         (hclk),
                .enable      (word_write | ~hresetn),
                .test_enable (scan_en),
                .gated_clk   (clk_word)
            );

            always @(posedge clk_word) begin
                if (!hresetn)
                    word <= 32'd0;
                else
                    word <= ahb_hwdata;
            end

            assign window_start[32 * w +: 32] = word;
        end
    endgenerate

    // register-port request. The synchronizers clear as soon as hresetn
    // falls, one edge before our own reset, so the held fields also wait
    // for hresetn and never load from their false values.
    wire commit_refused;
    wire commit_empty;
    wire port_idle;
    wire raise;
    wire answered;

    assign commit_refused = (data_kind == KIND_COMMIT) & (ahb_hwdata[31:1] != 31'd0);
    assign commit_empty   = (data_kind == KIND_COMMIT) & ~ahb_hwdata[0];
    assign port_idle      = ~request_q & ~acknowledge_sync & ~bus_flag_q & ~bus_flag_ack_sync;
    assign raise          = hresetn & (phase == PHASE_PORT) & ~compute_flagged & port_idle & ~commit_refused & ~commit_empty;
    assign answered       = (phase == PHASE_PORT) & ~compute_flagged & request_q & acknowledge_sync;

    always @(posedge hclk) begin
        if (!hresetn)
            request_q <= 1'b0;
        else if (raise)
            request_q <= 1'b1;
        else if (answered | (phase == PHASE_PORT) & compute_flagged)
            request_q <= 1'b0;
    end

    reg         held_write;
    reg [1:0]   held_kind;
    reg [9:0]   held_address;
    reg [31:0]  held_write_data;
    reg [3:0]   held_repetitions_q;
    reg [2:0]   held_shift_q;
    reg [2:0]   held_roots_q;
    reg [4:0]   held_windows_q;
    reg [8:0]   held_window_length_q;
    reg [31:0]  held_threshold_q;
    reg [127:0] held_window_start_q;
    wire        clk_held;
    wire        clk_held_config;

    // These gates open on raise alone, never for hresetn: the compute side
    // may still be reading the held fields while the bus side is in reset.
    clock_gate u_gate_held (
        .clk         (hclk),
        .enable      (raise),
        .test_enable (scan_en),
        .gated_clk   (clk_held)
    );

    always @(posedge clk_held) begin
        held_write      <= data_write;
        held_kind       <= data_kind;
        held_address    <= data_address;
        held_write_data <= ahb_hwdata;
    end

    clock_gate u_gate_held_config (
        .clk         (hclk),
        .enable      (raise & (data_kind == KIND_COMMIT)),
        .test_enable (scan_en),
        .gated_clk   (clk_held_config)
    );

    always @(posedge clk_held_config) begin
        held_repetitions_q   <= repetitions;
        held_shift_q         <= shift;
        held_roots_q         <= roots;
        held_windows_q       <= windows;
        held_window_length_q <= window_length;
        held_threshold_q     <= threshold;
        held_window_start_q  <= window_start;
    end

    // response
    reg [2:0] phase_next;

    always @(*) begin
        phase_next = phase;
        case (phase)
            PHASE_ERROR_FIRST: begin
                phase_next = PHASE_ERROR_LAST;
            end
            PHASE_CHECK: begin
                if (value_good)
                    phase_next = PHASE_READY;
                else
                    phase_next = PHASE_ERROR_FIRST;
            end
            PHASE_PORT: begin
                if (compute_flagged)
                    phase_next = PHASE_ERROR_FIRST;
                else if (~request_q & commit_refused)
                    phase_next = PHASE_ERROR_FIRST;
                else if (~request_q & commit_empty)
                    phase_next = PHASE_READY;
                else if (answered)
                    phase_next = PHASE_READY;
            end
            default: begin
                if (~address_phase)
                    phase_next = PHASE_READY;
                else if (refused)
                    phase_next = PHASE_ERROR_FIRST;
                else if (to_port)
                    phase_next = PHASE_PORT;
                else if (checked)
                    phase_next = PHASE_CHECK;
                else
                    phase_next = PHASE_READY;
            end
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            phase       <= PHASE_READY;
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end else begin
            phase       <= phase_next;
            hreadyout_q <= (phase_next == PHASE_READY) | (phase_next == PHASE_ERROR_LAST);
            hresp_q     <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_LAST);
        end
    end

    // read data
    reg [31:0] local_value;
    reg [31:0] hrdata_q;
    wire       port_read;
    wire       local_read;
    wire       clk_read;

    always @(*) begin
        case (slot)
            4'd0:    local_value = 32'h50524143;
            4'd1:    local_value = {11'd0, windows, 5'd0, roots, 1'b0, shift, repetitions};
            4'd2:    local_value = {23'd0, window_length};
            4'd3:    local_value = threshold_next;
            4'd4:    local_value = window_start_next[31:0];
            4'd5:    local_value = window_start_next[63:32];
            4'd6:    local_value = window_start_next[95:64];
            4'd7:    local_value = window_start_next[127:96];
            4'd9:    local_value = {31'd0, ready};
            default: local_value = 32'd0;
        endcase
    end

    assign port_read  = answered & ~data_write;
    assign local_read = address_phase & ~ahb_hwrite & at_local;

    clock_gate u_gate_read (
        .clk         (hclk),
        .enable      (port_read | local_read | ~hresetn),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always @(posedge clk_read) begin
        if (!hresetn)
            hrdata_q <= 32'd0;
        else if (port_read)
            hrdata_q <= port_read_data;
        else
            hrdata_q <= local_value;
    end

    assign ahb_hreadyout      = hreadyout_q;
    assign ahb_hresp          = hresp_q;
    assign ahb_hrdata         = hrdata_q;
    assign port_request       = request_q;
    assign port_write         = held_write;
    assign port_kind          = held_kind;
    assign port_address       = held_address;
    assign port_write_data    = held_write_data;
    assign held_repetitions   = held_repetitions_q;
    assign held_shift         = held_shift_q;
    assign held_roots         = held_roots_q;
    assign held_windows       = held_windows_q;
    assign held_window_length = held_window_length_q;
    assign held_threshold     = held_threshold_q;
    assign held_window_start  = held_window_start_q;
    assign bus_flag           = bus_flag_q;
    assign compute_flag_ack   = compute_flag_ack_q;

endmodule
