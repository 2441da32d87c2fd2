// PRACH detector top level. Tones come in on s_axis, are beamformed and
// accumulated into the beam store, and are correlated, detected and merged
// into report words during the drain. The AHB-Lite slave and its side of the
// crossings run on hclk, everything else on clk.
module prach #(
    parameter SPATIAL_MACS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hresp,

    input  wire        occasion_start,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // compute reset: synchronizer, then two timed stages
    wire       rst_n_sync;
    reg  [1:0] reset_stage;
    wire       rst;

    reset_sync u_reset_sync (
        .clk          (clk),
        .reset_n      (rst_n),
        .reset_n_sync (rst_n_sync)
    );

    always @(posedge clk) begin
        reset_stage <= {reset_stage[0], ~rst_n_sync};
    end

    assign rst = reset_stage[1];

    // committed configuration, compute side
    wire [3:0]   committed_repetitions;
    wire [2:0]   committed_shift;
    wire [2:0]   committed_roots;
    wire [4:0]   committed_windows;
    wire [8:0]   committed_window_length;
    wire [31:0]  committed_threshold;
    wire [127:0] committed_window_start;

    // occasion configuration, snapshot at occasion_start
    wire [3:0]   cfg_repetitions;
    wire [2:0]   cfg_shift;
    wire [2:0]   cfg_roots;
    wire [4:0]   cfg_windows;
    wire [8:0]   cfg_window_length;
    wire [31:0]  cfg_threshold;
    wire [127:0] cfg_window_start;

    // sequencer
    wire [1:0] state;
    wire       accept_beats;
    wire       flush;
    wire       drain_start;
    wire       front_active;
    wire       back_active;

    // ingress to spatial
    wire          tone_valid;
    wire [1023:0] tone_data;
    wire [7:0]    tone_index;
    wire [3:0]    tone_repetition;
    wire          tone_release;
    wire          first_beat;
    wire [3:0]    repetition;

    // spatial to accumulator
    wire        beam_valid;
    wire [31:0] beam_data;
    wire [5:0]  beam_index;
    wire [7:0]  beam_tone;
    wire [3:0]  beam_repetition;

    // accumulator port of the beam store
    wire         acc_read;
    wire         acc_write;
    wire [10:0]  acc_address;
    wire [255:0] acc_write_data;
    wire [255:0] acc_read_data;
    wire         acc_done;

    // correlator port of the beam store
    wire        corr_read;
    wire [10:0] corr_address;
    wire [2:0]  corr_entry;
    wire [31:0] corr_read_data;

    // correlator port of the root store
    wire        root_read;
    wire [7:0]  root_address;
    wire [1:0]  root_select;
    wire [31:0] root_read_data;
    wire        root_port_free;
    wire [1:0]  drain_root;

    // register port into the root store
    wire        rp_root_request;
    wire        rp_root_write;
    wire [7:0]  rp_root_tone;
    wire [1:0]  rp_root_select;
    wire [31:0] rp_root_write_data;
    wire        rp_root_done;
    wire [31:0] rp_root_read_data;

    // correlator to detector
    wire        ifft_valid;
    wire [31:0] ifft_data;
    wire [7:0]  ifft_position;
    wire [1:0]  ifft_root;
    wire [5:0]  ifft_beam;
    wire        ifft_last_frame;

    // detector to merge
    wire         det_valid;
    wire [511:0] det_energy;
    wire [127:0] det_lag;
    wire [1:0]   det_root;
    wire [5:0]   det_beam;
    wire         det_last;

    // merge to report
    wire        report_valid;
    wire [63:0] report_data;
    wire        occasion_end;

    // events for the counters
    wire ev_beat_dropped;
    wire ev_tlast_error;
    wire ev_start_ignored;
    wire ev_abandoned;
    wire ev_report_dropped;

    // gated clocks of the accumulate and drain phases
    wire clk_front;
    wire clk_back;

    clock_gate u_gate_front (
        .clk         (clk),
        .enable      (front_active | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_front)
    );

    clock_gate u_gate_back (
        .clk         (clk),
        .enable      (back_active | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_back)
    );

    prach_registers u_registers (
        .hclk                    (hclk),
        .hresetn                 (hresetn),
        .ahb_hsel                (ahb_hsel),
        .ahb_haddr               (ahb_haddr),
        .ahb_htrans              (ahb_htrans),
        .ahb_hwrite              (ahb_hwrite),
        .ahb_hsize               (ahb_hsize),
        .ahb_hwdata              (ahb_hwdata),
        .ahb_hready              (ahb_hready),
        .ahb_hreadyout           (ahb_hreadyout),
        .ahb_hrdata              (ahb_hrdata),
        .ahb_hresp               (ahb_hresp),
        .clk                     (clk),
        .rst_n                   (rst_n),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .committed_repetitions   (committed_repetitions),
        .committed_shift         (committed_shift),
        .committed_roots         (committed_roots),
        .committed_windows       (committed_windows),
        .committed_window_length (committed_window_length),
        .committed_threshold     (committed_threshold),
        .committed_window_start  (committed_window_start),
        .root_request            (rp_root_request),
        .root_write              (rp_root_write),
        .root_tone               (rp_root_tone),
        .root_select             (rp_root_select),
        .root_write_data         (rp_root_write_data),
        .root_done               (rp_root_done),
        .root_read_data          (rp_root_read_data),
        .state                   (state),
        .repetition              (repetition),
        .drain_root              (drain_root),
        .ev_occasion_done        (occasion_end),
        .ev_detection            (report_valid),
        .ev_report_dropped       (ev_report_dropped),
        .ev_beat_dropped         (ev_beat_dropped),
        .ev_tlast_error          (ev_tlast_error),
        .ev_start_ignored        (ev_start_ignored),
        .ev_abandoned            (ev_abandoned)
    );

    prach_sequencer u_sequencer (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .occasion_start          (occasion_start),
        .committed_repetitions   (committed_repetitions),
        .committed_shift         (committed_shift),
        .committed_roots         (committed_roots),
        .committed_windows       (committed_windows),
        .committed_window_length (committed_window_length),
        .committed_threshold     (committed_threshold),
        .committed_window_start  (committed_window_start),
        .cfg_repetitions         (cfg_repetitions),
        .cfg_shift               (cfg_shift),
        .cfg_roots               (cfg_roots),
        .cfg_windows             (cfg_windows),
        .cfg_window_length       (cfg_window_length),
        .cfg_threshold           (cfg_threshold),
        .cfg_window_start        (cfg_window_start),
        .first_beat              (first_beat),
        .acc_done                (acc_done),
        .occasion_end            (occasion_end),
        .state                   (state),
        .accept_beats            (accept_beats),
        .flush                   (flush),
        .drain_start             (drain_start),
        .front_active            (front_active),
        .back_active             (back_active),
        .ev_start_ignored        (ev_start_ignored),
        .ev_abandoned            (ev_abandoned)
    );

    prach_ingress u_ingress (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tlast    (s_axis_tlast),
        .accept_beats    (accept_beats),
        .flush           (flush),
        .cfg_repetitions (cfg_repetitions),
        .tone_valid      (tone_valid),
        .tone_data       (tone_data),
        .tone_index      (tone_index),
        .tone_repetition (tone_repetition),
        .tone_release    (tone_release),
        .first_beat      (first_beat),
        .repetition      (repetition),
        .ev_beat_dropped (ev_beat_dropped),
        .ev_tlast_error  (ev_tlast_error)
    );

    prach_spatial #(
        .SPATIAL_MACS (SPATIAL_MACS)
    ) u_spatial (
        .clk             (clk_front),
        .rst             (rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .tone_valid      (tone_valid),
        .tone_data       (tone_data),
        .tone_index      (tone_index),
        .tone_repetition (tone_repetition),
        .tone_release    (tone_release),
        .beam_valid      (beam_valid),
        .beam_data       (beam_data),
        .beam_index      (beam_index),
        .beam_tone       (beam_tone),
        .beam_repetition (beam_repetition)
    );

    prach_accumulator u_accumulator (
        .clk             (clk_front),
        .rst             (rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .cfg_shift       (cfg_shift),
        .cfg_repetitions (cfg_repetitions),
        .beam_valid      (beam_valid),
        .beam_data       (beam_data),
        .beam_index      (beam_index),
        .beam_tone       (beam_tone),
        .beam_repetition (beam_repetition),
        .store_read      (acc_read),
        .store_write     (acc_write),
        .store_address   (acc_address),
        .store_write_data(acc_write_data),
        .store_read_data (acc_read_data),
        .acc_done        (acc_done)
    );

    prach_beam_store u_beam_store (
        .clk             (clk),
        .rst             (rst),
        .acc_read        (acc_read),
        .acc_write       (acc_write),
        .acc_address     (acc_address),
        .acc_write_data  (acc_write_data),
        .acc_read_data   (acc_read_data),
        .corr_read       (corr_read),
        .corr_address    (corr_address),
        .corr_entry      (corr_entry),
        .corr_read_data  (corr_read_data)
    );

    prach_root_store u_root_store (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .corr_read       (root_read),
        .corr_address    (root_address),
        .corr_select     (root_select),
        .corr_read_data  (root_read_data),
        .port_free       (root_port_free),
        .request         (rp_root_request),
        .write           (rp_root_write),
        .tone            (rp_root_tone),
        .select          (rp_root_select),
        .write_data      (rp_root_write_data),
        .done            (rp_root_done),
        .read_data       (rp_root_read_data)
    );

    prach_correlator u_correlator (
        .clk             (clk_back),
        .rst             (rst),
        .drain_start     (drain_start),
        .cfg_roots       (cfg_roots),
        .store_read      (corr_read),
        .store_address   (corr_address),
        .store_entry     (corr_entry),
        .store_read_data (corr_read_data),
        .root_read       (root_read),
        .root_address    (root_address),
        .root_select     (root_select),
        .root_read_data  (root_read_data),
        .root_port_free  (root_port_free),
        .drain_root      (drain_root),
        .ifft_valid      (ifft_valid),
        .ifft_data       (ifft_data),
        .ifft_position   (ifft_position),
        .ifft_root       (ifft_root),
        .ifft_beam       (ifft_beam),
        .ifft_last_frame (ifft_last_frame)
    );

    prach_detector u_detector (
        .clk               (clk_back),
        .rst               (rst),
        .scan_en           (scan_en),
        .cfg_windows       (cfg_windows),
        .cfg_window_length (cfg_window_length),
        .cfg_window_start  (cfg_window_start),
        .ifft_valid        (ifft_valid),
        .ifft_data         (ifft_data),
        .ifft_position     (ifft_position),
        .ifft_root         (ifft_root),
        .ifft_beam         (ifft_beam),
        .ifft_last_frame   (ifft_last_frame),
        .det_valid         (det_valid),
        .det_energy        (det_energy),
        .det_lag           (det_lag),
        .det_root          (det_root),
        .det_beam          (det_beam),
        .det_last          (det_last)
    );

    prach_merge u_merge (
        .clk           (clk_back),
        .rst           (rst),
        .scan_en       (scan_en),
        .cfg_threshold (cfg_threshold),
        .cfg_windows   (cfg_windows),
        .det_valid     (det_valid),
        .det_energy    (det_energy),
        .det_lag       (det_lag),
        .det_root      (det_root),
        .det_beam      (det_beam),
        .det_last      (det_last),
        .report_valid  (report_valid),
        .report_data   (report_data),
        .occasion_end  (occasion_end)
    );

    prach_report u_report (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .report_valid      (report_valid),
        .report_data       (report_data),
        .occasion_end      (occasion_end),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tlast      (m_axis_tlast),
        .ev_report_dropped (ev_report_dropped)
    );

    // chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
