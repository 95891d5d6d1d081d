// Small filter with a gated stage and a RAM macro.
module filter (
    input  logic       clk,
    input  logic [7:0] sample,
    output logic [7:0] result
);
    logic gated;

    gate u_gate (.clk(clk), .gclk(gated));

    RM_EXAMPLE_RAM u_ram (.CLK(clk));

    always_ff @(posedge gated) begin
        result <= sample;
    end

    no_overflow: assert property (@(posedge clk) result <= 8'hff);
endmodule
