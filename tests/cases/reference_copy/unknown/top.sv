// Instantiates a module that is neither in the copy nor kept.
module top (
    input  logic clk
);
    missing_block #(.WIDTH(4)) u_missing (.clk(clk));
endmodule
