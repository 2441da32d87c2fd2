// Correlator of the drain. After drain_start we read the beam store and the
// root store for cfg_roots x 64 frames back to back, root-major, 139 tones a
// frame at one a cycle, multiply each beam by the conjugate root, pad the
// frame with zeros to 256 samples and stream it through the inverse FFT. The
// whole drain runs on a fixed schedule counted from drain_start, so the read
// side, the IFFT and the output tags line up by constant offsets.
module prach_correlator (
    input  wire        clk,
    input  wire        rst,
    input  wire        drain_start,
    input  wire [2:0]  cfg_roots,
    output reg         store_read,
    output reg  [10:0] store_address,
    output reg  [2:0]  store_entry,
    input  wire [31:0] store_read_data,
    output reg         root_read,
    output reg  [7:0]  root_address,
    output reg  [1:0]  root_select,
    input  wire [31:0] root_read_data,
    output reg         root_port_free,
    output wire [1:0]  drain_root,
    output wire        ifft_valid,
    output wire [31:0] ifft_data,
    output wire [7:0]  ifft_position,
    output wire [1:0]  ifft_root,
    output wire [5:0]  ifft_beam,
    output wire        ifft_last_frame
);

    // Schedule in cycles after drain_start. The first request leaves in
    // cycle 9, as the root store's register port may hold the macro for up
    // to 8 cycles from an access started in the cycle of drain_start.
    localparam READ_START    = 7;
    localparam READ_LATENCY  = 4;
    localparam PRODUCT_STEPS = 3;
    localparam IFFT_SYNC     = READ_START + 2 + READ_LATENCY + PRODUCT_STEPS;

    localparam LAST_TONE = 138;
    localparam PORT_HOLD = 8;

    // startup count
    reg [4:0] startup;

    always @(posedge clk) begin
        if (rst)
            startup <= 5'd0;
        else if (drain_start)
            startup <= 5'd1;
        else if (startup == IFFT_SYNC)
            startup <= 5'd0;
        else if (startup != 5'd0)
            startup <= startup + 5'd1;
    end

    // cfg_roots is 1 to 4, so its two low bits less one name the last root
    // (4 wraps to 3), and no value can leave the drain running for ever.
    wire [1:0] last_root = cfg_roots[1:0] - 2'd1;

    // read side
    reg       reading;
    reg [7:0] slot;
    reg [5:0] read_beam;
    reg [1:0] read_root;

    wire read_last = (read_root == last_root) && (read_beam == 6'd63);
    wire frame_end = (slot == 8'd255);

    always @(posedge clk) begin
        if (rst || drain_start) begin
            reading   <= 1'b0;
            slot      <= 8'd0;
            read_beam <= 6'd0;
            read_root <= 2'd0;
        end else if (startup == READ_START) begin
            reading <= 1'b1;
        end else if (reading) begin
            slot <= slot + 8'd1;
            if (frame_end) begin
                read_beam <= read_beam + 6'd1;
                if ((read_beam == 6'd63) && !read_last)
                    read_root <= read_root + 2'd1;
                if (read_last)
                    reading <= 1'b0;
            end
        end
    end

    // The drain clock stops between drains, so read_root still holds the
    // last drain's root in the cycle of drain_start.
    assign drain_root = drain_start ? 2'd0 : read_root;

    // store requests
    wire request = reading && (slot <= LAST_TONE);

    always @(posedge clk) begin
        if (rst) begin
            store_read <= 1'b0;
            root_read  <= 1'b0;
        end else begin
            store_read <= request;
            root_read  <= request;
        end
    end

    always @(posedge clk) begin
        store_address <= {slot, read_beam[5:3]};
        store_entry   <= read_beam[2:0];
        root_address  <= slot;
        root_select   <= read_root;
    end

    // Free from the end of a frame's reads until a register-port access
    // started then could still hold the macro at the next frame's first
    // read, and for good once the last frame is read.
    wire starting   = (startup != 5'd0) && (startup <= READ_START);
    wire next_reads = (slot > 8'd255 - PORT_HOLD) && !read_last;

    always @(posedge clk) begin
        if (rst)
            root_port_free <= 1'b1;
        else if (drain_start || starting)
            root_port_free <= 1'b0;
        else if (reading)
            root_port_free <= !(request || next_reads);
        else
            root_port_free <= 1'b1;
    end

    // returned data, 4 cycles behind the request; the multiplier registers
    // the root itself
    reg [READ_LATENCY:0] returning;
    reg [31:0]           beam_value;

    always @(posedge clk) begin
        if (rst)
            returning <= {(READ_LATENCY + 1){1'b0}};
        else
            returning <= {returning[READ_LATENCY-1:0], store_read};
    end

    always @(posedge clk) begin
        beam_value <= store_read_data;
    end

    // beam times conjugate root; pad and idle samples are forced to zero
    wire [31:0] product;

    prach_correlator_multiply #(
        .CONJUGATE (1),
        .CLEAR     (1)
    ) u_product (
        .clk              (clk),
        .clear            (!returning[READ_LATENCY]),
        .data             (beam_value),
        .next_coefficient (root_read_data),
        .product          (product)
    );

    // inverse transform
    wire [31:0] transform;
    wire [7:0]  transform_position;
    wire        transform_start;

    // IFFT sync from a flop, as it selects positions in every butterfly
    reg ifft_sync;

    always @(posedge clk) begin
        if (rst)
            ifft_sync <= 1'b0;
        else
            ifft_sync <= (startup == IFFT_SYNC - 1);
    end

    prach_correlator_ifft u_ifft (
        .clk          (clk),
        .rst          (rst),
        .sync         (ifft_sync),
        .in_data      (product),
        .out_data     (transform),
        .out_position (transform_position),
        .out_start    (transform_start)
    );

    // output tags
    reg       out_valid;
    reg [5:0] out_beam;
    reg [1:0] out_root;
    reg       out_last;

    wire out_frame_end = (transform_position == 8'd255);
    wire out_next_last = (out_root == last_root) && (out_beam == 6'd62);

    always @(posedge clk) begin
        if (rst || drain_start) begin
            out_valid <= 1'b0;
            out_beam  <= 6'd0;
            out_root  <= 2'd0;
            out_last  <= 1'b0;
        end else if (transform_start) begin
            out_valid <= 1'b1;
        end else if (out_valid && out_frame_end) begin
            out_beam <= out_beam + 6'd1;
            if (out_beam == 6'd63)
                out_root <= out_root + 2'd1;
            out_last <= out_next_last;
            if (out_last)
                out_valid <= 1'b0;
        end
    end

    assign ifft_valid      = out_valid;
    assign ifft_data       = transform;
    assign ifft_position   = transform_position;
    assign ifft_root       = out_root;
    assign ifft_beam       = out_beam;
    assign ifft_last_frame = out_last;

endmodule
