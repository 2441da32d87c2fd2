// IFFT core alone against the model's ifft256, frames back to back.
module prach_correlator_ifft_tb;

    localparam LATENCY = 269;
    localparam MAX_FRAMES = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg sync = 1'b0;
    reg [31:0] in_data = 32'd0;
    wire [31:0] out_data;
    wire [7:0] out_position;
    wire out_start;

    always #5 clk = ~clk;

    prach_correlator_ifft dut (
        .clk          (clk),
        .rst          (rst),
        .sync         (sync),
        .in_data      (in_data),
        .out_data     (out_data),
        .out_position (out_position),
        .out_start    (out_start)
    );

    reg [31:0] stimulus [0:256*MAX_FRAMES-1];
    reg [31:0] expected [0:256*MAX_FRAMES-1];
    string folder;
    integer frames;
    integer cycle;
    integer index;
    integer checked;
    integer failures;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = ".";
        if (!$value$plusargs("frames=%d", frames))
            frames = 1;
        $readmemh({folder, "/ifft_in.hex"}, stimulus);
        $readmemh({folder, "/ifft_out.hex"}, expected);
        checked = 0;
        failures = 0;

        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Junk for longer than the pipeline before the first frame, as when
        // a reset is followed by an idle spell, so that a fill count left
        // running by the reset would start an output that no sync asked for.
        repeat (LATENCY + 37) begin
            @(negedge clk);
            in_data = $urandom;
        end

        for (cycle = 0; cycle < 256 * frames + LATENCY + 300; cycle = cycle + 1) begin
            @(negedge clk);
            sync = (cycle == 0);
            in_data = (cycle < 256 * frames) ? stimulus[cycle] : $urandom;
        end

        $display("ifft: %0d samples checked, %0d mismatches", checked, failures);
        if (failures != 0 || checked != 256 * frames)
            $error("ifft bench failed");
        $finish;
    end

    // output check, LATENCY cycles behind the input
    integer since_sync = -1;

    always @(posedge clk) begin
        if (sync)
            since_sync <= 1;
        else if (since_sync >= 0)
            since_sync <= since_sync + 1;

        if (!rst && out_start !== (since_sync == LATENCY - 1)) begin
            failures = failures + 1;
            $display("out_start %b at %0d cycles after sync", out_start, since_sync);
        end

        if (since_sync >= LATENCY && since_sync < LATENCY + 256 * frames) begin
            index = since_sync - LATENCY;
            if (out_position != index[7:0]) begin
                failures = failures + 1;
                $display("position %0d, expected %0d", out_position, index % 256);
            end
            if (out_data !== expected[index]) begin
                failures = failures + 1;
                if (failures < 20)
                    $display("frame %0d position %0d: %08x, expected %08x",
                             index / 256, index % 256, out_data, expected[index]);
            end
            checked = checked + 1;
        end
    end

endmodule
