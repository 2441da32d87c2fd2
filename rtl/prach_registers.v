// Register block: AHB-Lite slave on hclk, committed set and counters on clk
module prach_registers (
    input  wire         hclk,
    input  wire         hresetn,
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

    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst,
    input  wire         scan_en,
    output wire [3:0]   committed_repetitions,
    output wire [2:0]   committed_shift,
    output wire [2:0]   committed_roots,
    output wire [4:0]   committed_windows,
    output wire [8:0]   committed_window_length,
    output wire [31:0]  committed_threshold,
    output wire [127:0] committed_window_start,

    output wire         root_request,
    output wire         root_write,
    output wire [7:0]   root_tone,
    output wire [1:0]   root_select,
    output wire [31:0]  root_write_data,
    input  wire         root_done,
    input  wire [31:0]  root_read_data,

    input  wire [1:0]   state,
    input  wire [3:0]   repetition,
    input  wire [1:0]   drain_root,
    input  wire         ev_occasion_done,
    input  wire         ev_detection,
    input  wire         ev_report_dropped,
    input  wire         ev_beat_dropped,
    input  wire         ev_tlast_error,
    input  wire         ev_start_ignored,
    input  wire         ev_abandoned
);

    // held request fields, on hclk
    wire         port_request;
    wire         port_write;
    wire [1:0]   port_kind;
    wire [9:0]   port_address;
    wire [31:0]  port_write_data;
    wire [3:0]   held_repetitions;
    wire [2:0]   held_shift;
    wire [2:0]   held_roots;
    wire [4:0]   held_windows;
    wire [8:0]   held_window_length;
    wire [31:0]  held_threshold;
    wire [127:0] held_window_start;

    // answer and reset flags
    wire         port_acknowledge;
    wire [31:0]  port_read_data;
    wire         bus_flag;
    wire         bus_flag_ack;
    wire         compute_flag;
    wire         compute_flag_ack;

    prach_registers_bus u_bus (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .port_request       (port_request),
        .port_write         (port_write),
        .port_kind          (port_kind),
        .port_address       (port_address),
        .port_write_data    (port_write_data),
        .held_repetitions   (held_repetitions),
        .held_shift         (held_shift),
        .held_roots         (held_roots),
        .held_windows       (held_windows),
        .held_window_length (held_window_length),
        .held_threshold     (held_threshold),
        .held_window_start  (held_window_start),
        .port_acknowledge   (port_acknowledge),
        .port_read_data     (port_read_data),
        .bus_flag           (bus_flag),
        .bus_flag_ack       (bus_flag_ack),
        .compute_flag       (compute_flag),
        .compute_flag_ack   (compute_flag_ack)
    );

    prach_registers_compute u_compute (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .port_request            (port_request),
        .port_write              (port_write),
        .port_kind               (port_kind),
        .port_slot               (port_address[3:0]),
        .held_repetitions        (held_repetitions),
        .held_shift              (held_shift),
        .held_roots              (held_roots),
        .held_windows            (held_windows),
        .held_window_length      (held_window_length),
        .held_threshold          (held_threshold),
        .held_window_start       (held_window_start),
        .port_acknowledge        (port_acknowledge),
        .port_read_data          (port_read_data),
        .bus_flag                (bus_flag),
        .bus_flag_ack            (bus_flag_ack),
        .compute_flag            (compute_flag),
        .compute_flag_ack        (compute_flag_ack),
        .committed_repetitions   (committed_repetitions),
        .committed_shift         (committed_shift),
        .committed_roots         (committed_roots),
        .committed_windows       (committed_windows),
        .committed_window_length (committed_window_length),
        .committed_threshold     (committed_threshold),
        .committed_window_start  (committed_window_start),
        .root_request            (root_request),
        .root_done               (root_done),
        .root_read_data          (root_read_data),
        .state                   (state),
        .repetition              (repetition),
        .drain_root              (drain_root),
        .ev_occasion_done        (ev_occasion_done),
        .ev_detection            (ev_detection),
        .ev_report_dropped       (ev_report_dropped),
        .ev_beat_dropped         (ev_beat_dropped),
        .ev_tlast_error          (ev_tlast_error),
        .ev_start_ignored        (ev_start_ignored),
        .ev_abandoned            (ev_abandoned)
    );

    // The root store takes the held fields directly: they stay put from the
    // request until root_done, and a bus reset does not touch them.
    assign root_write      = port_write;
    assign root_tone       = port_address[9:2];
    assign root_select     = port_address[1:0];
    assign root_write_data = port_write_data;

endmodule
