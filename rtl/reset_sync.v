module reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset_n_sync
);

    reg [1:0] stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    assign reset_n_sync = stage[1];

endmodule
