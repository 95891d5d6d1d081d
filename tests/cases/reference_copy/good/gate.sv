// Clock gate around a kit cell; the port name gate_enable is not a module name.
module gate #(
    parameter int WIDTH = 1
) (
    input  logic clk,
    output logic gclk
);
    logic gate_enable;
    assign gate_enable = 1'b1;
    sg13g2_slgcp_1 u_cell (.CLK(clk), .GATE(gate_enable), .SCE(1'b0), .GCLK(gclk));
endmodule
