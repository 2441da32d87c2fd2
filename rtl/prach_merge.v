// Peak merge of the drain. Each detector frame first lets us evaluate the beam
// below it, reading that beam and its stored neighbors one word a cycle, and is
// then written into the peak store over the row that nobody needs any more.
// Every window is tested against the threshold and its neighbors and
// interpolated in both axes by two iterative dividers, four cycles a window.
// Row 3 is evaluated from the store as its neighbors complete, in report order.
module prach_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [31:0]  cfg_threshold,
    input  wire [4:0]   cfg_windows,
    input  wire         det_valid,
    input  wire [511:0] det_energy,
    input  wire [127:0] det_lag,
    input  wire [1:0]   det_root,
    input  wire [5:0]   det_beam,
    input  wire         det_last,
    output wire         report_valid,
    output wire [63:0]  report_data,
    output wire         occasion_end
);

    // windows and store words of a beam
    wire [3:0] last_window = cfg_windows[4] ? 4'd15 : cfg_windows[3:0] - 4'd1;
    wire [2:0] last_word = last_window[3:1];

    // frame in hand
    reg       pending;
    reg       busy;
    reg       ending;
    reg [2:0] step;
    reg [1:0] frame_row;
    reg [3:0] frame_column;
    reg [1:0] frame_root;
    reg       frame_last;

    // job being issued to the peak store
    reg       job_active;
    reg       job_write;
    reg [1:0] job_row;
    reg [3:0] job_column;
    reg [3:0] job_window;
    reg [1:0] job_slot;
    reg [2:0] job_word;

    // read pipeline
    reg [2:0] tag_read;
    reg [1:0] tag_slot [0:2];
    reg [3:0] tag_window [0:2];
    reg [1:0] tag_row [0:2];
    reg [3:0] tag_column [0:2];
    reg [1:0] tag_root [0:2];

    // operands of one window
    reg        operand_valid;
    reg [31:0] operand_center;
    reg [31:0] operand_left;
    reg [31:0] operand_right;
    reg [31:0] operand_lower;
    reg [31:0] operand_upper;
    reg [7:0]  operand_lag;
    reg [3:0]  operand_window;
    reg [1:0]  operand_row;
    reg [3:0]  operand_column;
    reg [1:0]  operand_root;

    // window in the dividers
    reg [3:0]  divide_phase;
    reg [14:0] window_tests;
    reg [31:0] window_energy;
    reg [7:0]  window_lag;
    reg [3:0]  window_index;
    reg [5:0]  window_beam;
    reg [1:0]  window_root;

    reg        report_valid_q;
    reg [63:0] report_data_q;
    reg        occasion_end_q;

    // peak store
    reg          store_enable;
    reg          store_write;
    reg  [7:0]   store_address;
    reg  [79:0]  store_data;
    // Bits 63:40 and 127:104 of a store word are written as 0 and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] store_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [79:0]  store_read;

    sram_256x128 u_peak_store (
        .clk        (clk),
        .enable     (store_enable),
        .write      (store_write),
        .address    (store_address),
        .write_data ({24'd0, store_data[79:40], 24'd0, store_data[39:0]}),
        .read_data  (store_read_data)
    );

    // Step 0 evaluates the beam below the frame, step 1 writes the frame over
    // the row below that, and steps 2 to 4 evaluate row 3 from the store. The
    // next frame waits until all steps are done, which is how the next root's
    // beam (0, 0) stays clear of (2, 0) until (3, 0) has read it.
    wire row_three = frame_row == 2'd3;
    wire column_last = frame_column == 4'd15;

    reg       start;
    reg       start_write;
    reg [1:0] start_row;
    reg [3:0] start_column;

    always @(*) begin
        start = 1'b0;
        start_write = 1'b0;
        start_row = frame_row;
        start_column = frame_column;
        case (step)
            3'd0: begin
                start = frame_row != 2'd0;
                start_row = frame_row - 2'd1;
            end
            3'd1: begin
                start = 1'b1;
                start_write = 1'b1;
            end
            3'd2: begin
                start = row_three & (frame_column >= 4'd2);
                start_column = column_last ? 4'd0 : frame_column - 4'd1;
            end
            3'd3: begin
                start = row_three & column_last;
                start_column = 4'd14;
            end
            3'd4: begin
                start = row_three & column_last;
                start_column = 4'd15;
            end
            default: begin
                start = 1'b0;
            end
        endcase
    end

    wire pipeline_idle = ~job_active & ~(|tag_read) & ~operand_valid & ~(|divide_phase);

    // frame and job control
    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            busy <= 1'b0;
            ending <= 1'b0;
            step <= 3'd0;
            job_active <= 1'b0;
            occasion_end_q <= 1'b0;
        end else begin
            occasion_end_q <= 1'b0;

            if (!busy) begin
                if (pending) begin
                    busy <= 1'b1;
                    step <= 3'd0;
                    pending <= 1'b0;
                end
            end else if (!job_active) begin
                if (step == 3'd5) begin
                    busy <= 1'b0;
                    ending <= frame_last;
                end else begin
                    step <= step + 3'd1;
                    job_active <= start;
                end
            end else if (job_write) begin
                if (job_word == last_word)
                    job_active <= 1'b0;
            end else if (job_slot == 2'd3 && job_window == last_window) begin
                job_active <= 1'b0;
            end

            if (det_valid)
                pending <= 1'b1;

            if (ending && pipeline_idle) begin
                ending <= 1'b0;
                occasion_end_q <= 1'b1;
            end
        end
    end

    // The detector holds a frame until the next one, at least 256 cycles. A
    // frame waits here at most about 20 cycles and its windows are used only
    // in its first two steps, so we take them from the detector directly.
    wire clk_frame;

    clock_gate u_gate_frame (
        .clk         (clk),
        .enable      ((!busy && pending) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_frame)
    );

    always @(posedge clk_frame) begin
        if (rst) begin
            frame_row <= 2'd0;
            frame_column <= 4'd0;
            frame_root <= 2'd0;
            frame_last <= 1'b0;
        end else begin
            frame_row <= det_beam[5:4];
            frame_column <= det_beam[3:0];
            frame_root <= det_root;
            frame_last <= det_last;
        end
    end

    wire clk_job;

    clock_gate u_gate_job (
        .clk         (clk),
        .enable      ((busy && !job_active) | job_active | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_job)
    );

    always @(posedge clk_job) begin
        if (rst) begin
            job_write <= 1'b0;
            job_row <= 2'd0;
            job_column <= 4'd0;
            job_window <= 4'd0;
            job_slot <= 2'd0;
            job_word <= 3'd0;
        end else if (busy && !job_active) begin
            job_write <= start_write;
            job_row <= start_row;
            job_column <= start_column;
            job_window <= 4'd0;
            job_slot <= 2'd0;
            job_word <= 3'd0;
        end else begin
            job_word <= job_word + 3'd1;
            job_slot <= job_slot + 2'd1;
            if (job_slot == 2'd3)
                job_window <= job_window + 4'd1;
        end
    end

    // Each window reads the beam below, left, right and the beam itself.
    // Row 0 reads a word below as well and discards it, to keep the cadence.
    wire [3:0] left_column = job_column - 4'd1;
    wire [3:0] right_column = job_column + 4'd1;

    reg [7:0] read_address;

    always @(*) begin
        case (job_slot)
            2'd0:    read_address = {~job_row[0], job_column, job_window[3:1]};
            2'd1:    read_address = {job_row[0], left_column, job_window[3:1]};
            2'd2:    read_address = {job_row[0], right_column, job_window[3:1]};
            default: read_address = {job_row[0], job_column, job_window[3:1]};
        endcase
    end

    wire [3:0] even_window = {job_word, 1'b0};
    wire [3:0] odd_window = {job_word, 1'b1};

    always @(posedge clk) begin
        if (rst) begin
            store_enable <= 1'b0;
            store_write <= 1'b0;
            tag_read <= 3'd0;
        end else begin
            store_enable <= job_active;
            store_write <= job_active & job_write;
            tag_read <= {tag_read[1:0], job_active & ~job_write};
        end
    end

    always @(posedge clk) begin
        store_address <= job_write ? {job_row[0], job_column, job_word} : read_address;
        store_data <= {det_lag[8 * odd_window +: 8], det_energy[32 * odd_window +: 32],
                       det_lag[8 * even_window +: 8], det_energy[32 * even_window +: 32]};
        store_read <= {store_read_data[103:64], store_read_data[39:0]};

        tag_slot[0] <= job_slot;
        tag_window[0] <= job_window;
        tag_row[0] <= job_row;
        tag_column[0] <= job_column;
        tag_root[0] <= frame_root;

        tag_slot[1] <= tag_slot[0];
        tag_window[1] <= tag_window[0];
        tag_row[1] <= tag_row[0];
        tag_column[1] <= tag_column[0];
        tag_root[1] <= tag_root[0];

        tag_slot[2] <= tag_slot[1];
        tag_window[2] <= tag_window[1];
        tag_row[2] <= tag_row[1];
        tag_column[2] <= tag_column[1];
        tag_root[2] <= tag_root[1];
    end

    // operand gathering
    wire [39:0] read_half = tag_window[2][0] ? store_read[79:40] : store_read[39:0];
    wire        gather_row_zero = tag_row[2] == 2'd0;
    wire        gather_row_three = tag_row[2] == 2'd3;

    always @(posedge clk) begin
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= tag_read[2] & (tag_slot[2] == 2'd3);
    end

    // Each slot's operands have a gated clock of their own. A missing
    // elevation neighbor enters the interpolation as 0.
    wire clk_lower;
    wire clk_left;
    wire clk_right_upper;
    wire clk_center;

    clock_gate u_gate_lower (
        .clk         (clk),
        .enable      (tag_read[2] & (tag_slot[2] == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (clk_lower)
    );

    clock_gate u_gate_left (
        .clk         (clk),
        .enable      (tag_read[2] & (tag_slot[2] == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (clk_left)
    );

    clock_gate u_gate_right_upper (
        .clk         (clk),
        .enable      (tag_read[2] & (tag_slot[2] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (clk_right_upper)
    );

    clock_gate u_gate_center (
        .clk         (clk),
        .enable      (tag_read[2] & (tag_slot[2] == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (clk_center)
    );

    always @(posedge clk_lower) begin
        operand_lower <= gather_row_zero ? 32'd0 : read_half[31:0];
    end

    always @(posedge clk_left) begin
        operand_left <= read_half[31:0];
    end

    always @(posedge clk_right_upper) begin
        operand_right <= read_half[31:0];
        operand_upper <= gather_row_three ? 32'd0 : det_energy[32 * tag_window[2] +: 32];
    end

    always @(posedge clk_center) begin
        operand_center <= read_half[31:0];
        operand_lag <= read_half[39:32];
        operand_window <= tag_window[2];
        operand_row <= tag_row[2];
        operand_column <= tag_column[2];
        operand_root <= tag_root[2];
    end

    // Neighbor test. Each compare is split into its upper and lower half
    // words, registered as {upper greater, upper equal, lower passes}, and
    // the report combines them, since it needs them only four cycles later.
    function [2:0] compare_halves;
        input [31:0] value;
        input [31:0] other;
        input        or_equal;
        begin
            compare_halves[2] = value[31:16] > other[31:16];
            compare_halves[1] = value[31:16] == other[31:16];
            compare_halves[0] = or_equal ? value[15:0] >= other[15:0] : value[15:0] > other[15:0];
        end
    endfunction

    function passes;
        input [2:0] halves;
        begin
            passes = halves[2] | (halves[1] & halves[0]);
        end
    endfunction

    wire [2:0] above_threshold = compare_halves(operand_center, cfg_threshold, 1'b1);
    wire [2:0] beats_left = compare_halves(operand_center, operand_left, 1'b0);
    wire [2:0] holds_right = compare_halves(operand_center, operand_right, 1'b1);
    wire [2:0] beats_lower = compare_halves(operand_center, operand_lower, 1'b0);
    wire [2:0] holds_upper = compare_halves(operand_center, operand_upper, 1'b1);

    always @(posedge clk) begin
        if (rst)
            divide_phase <= 4'd0;
        else
            divide_phase <= {divide_phase[2:0], operand_valid};
    end

    wire clk_window;

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    always @(posedge clk_window) begin
        window_tests <= {above_threshold, beats_left, holds_right, beats_lower, holds_upper};
        window_energy <= operand_center;
        window_lag <= operand_lag;
        window_index <= operand_window;
        window_beam <= {operand_row, operand_column};
        window_root <= operand_root;
    end

    // Interpolation. Both neighbors of an axis are in hand a cycle before
    // the center, and the dividers compare them then.
    wire       divide_prepare = tag_read[2] & (tag_slot[2] == 2'd3);
    wire       divide_step = |divide_phase[2:0];
    wire [5:0] azimuth_offset;
    wire [5:0] elevation_offset;

    prach_merge_divider u_azimuth (
        .clk     (clk),
        .scan_en (scan_en),
        .prepare (divide_prepare),
        .load    (operand_valid),
        .step    (divide_step),
        .center  (operand_center),
        .lower   (operand_left),
        .upper   (operand_right),
        .offset  (azimuth_offset)
    );

    prach_merge_divider u_elevation (
        .clk     (clk),
        .scan_en (scan_en),
        .prepare (divide_prepare),
        .load    (operand_valid),
        .step    (divide_step),
        .center  (operand_center),
        .lower   (operand_lower),
        .upper   (operand_upper),
        .offset  (elevation_offset)
    );

    // report word
    wire window_detect = passes(window_tests[14:12]) & passes(window_tests[11:9]) & passes(window_tests[8:6]) &
                         (window_beam[5:4] == 2'd0 || passes(window_tests[5:3])) &
                         (window_beam[5:4] == 2'd3 || passes(window_tests[2:0]));

    always @(posedge clk) begin
        if (rst)
            report_valid_q <= 1'b0;
        else
            report_valid_q <= divide_phase[3] & window_detect;
    end

    wire clk_report;

    clock_gate u_gate_report (
        .clk         (clk),
        .enable      (divide_phase[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_report)
    );

    always @(posedge clk_report) begin
        report_data_q <= {elevation_offset, azimuth_offset, window_root, window_beam,
                          window_index, window_lag, window_energy};
    end

    assign report_valid = report_valid_q;
    assign report_data = report_data_q;
    assign occasion_end = occasion_end_q;

endmodule
