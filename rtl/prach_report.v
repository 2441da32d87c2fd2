module prach_report (
    input  wire        clk,
    input  wire        rst,
    input  wire        report_valid,
    input  wire [63:0] report_data,
    input  wire        occasion_end,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire        ev_report_dropped
);

endmodule
