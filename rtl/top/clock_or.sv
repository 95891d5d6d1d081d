// Clock OR, kit cell sg13g2_or2_1
module clock_or (
    input  logic clk0,
    input  logic clk1,
    output logic clk
);

    sg13g2_or2_1 u_cell (
        .A (clk0),
        .B (clk1),
        .X (clk)
    );

endmodule
