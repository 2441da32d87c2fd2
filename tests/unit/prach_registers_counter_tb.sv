`timescale 1ps/1ps

// One event counter against a saturating model, checked every cycle
module prach_registers_counter_tb;

    localparam int PERIOD = 904;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic increment = 1'b0;
    logic clear = 1'b0;

    wire [15:0] count;

    prach_registers_counter u_counter (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .increment (increment),
        .clear     (clear),
        .count     (count)
    );

    always begin
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD - PERIOD / 2) clk = 1'b0;
    end

    // model, advanced at every edge
    int         errors = 0;
    int         held_at_top = 0;
    int         clears_taken = 0;
    bit [15:0]  model = 16'd0;

    always @(posedge clk) begin
        if (rst || clear) begin
            clears_taken += (clear && !rst && model != 16'd0);
            model = 16'd0;
        end else if (increment) begin
            if (model == 16'hFFFF)
                held_at_top++;
            else
                model = model + 16'd1;
        end
    end

    always @(negedge clk) begin
        if (count !== model) begin
            if (errors < 10)
                $display("t=%0t count %h, expected %h", $time, count, model);
            errors++;
        end
    end

    // inputs change a quarter period after the rising edge
    task automatic step(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
            #(PERIOD / 4);
        end
    endtask

    task automatic expect_count(input bit [15:0] want, input string what);
        if (count !== want) begin
            $display("t=%0t %s: count %h, expected %h", $time, what, count, want);
            errors++;
        end
    endtask

    initial begin
        step(4);
        rst = 1'b0;
        step();
        expect_count(16'd0, "after reset");

        // sparse events with the odd clear
        for (int i = 0; i < 3000; i++) begin
            increment = ($urandom_range(3, 0) == 0);
            clear     = ($urandom_range(200, 0) == 0);
            step();
        end

        // an event in every cycle runs into the top and stays there
        clear = 1'b0;
        increment = 1'b1;
        step(65535 + 100);
        expect_count(16'hFFFF, "after 65,635 events");

        // a clear that meets an event leaves 0, then counting resumes
        clear = 1'b1;
        step();
        clear = 1'b0;
        step(3);
        expect_count(16'd3, "three events after a clear");

        // dense random events to the top again, without clears
        for (int i = 0; i < 90000; i++) begin
            increment = ($urandom_range(7, 0) != 0);
            step();
        end
        expect_count(16'hFFFF, "after dense events");

        // reset while saturated and counting
        increment = 1'b1;
        rst = 1'b1;
        step(2);
        rst = 1'b0;
        step(5);
        expect_count(16'd5, "five events after a reset");
        increment = 1'b0;
        step(2);

        $display("counter: %0d events at the top, %0d clears of a count", held_at_top, clears_taken);
        if (errors == 0 && held_at_top > 1000 && clears_taken > 5)
            $display("PASS prach_registers_counter_tb");
        else
            $display("FAIL prach_registers_counter_tb: %0d errors", errors);
        $finish;
    end

endmodule
