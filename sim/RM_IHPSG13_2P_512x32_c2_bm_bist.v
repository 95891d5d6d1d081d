// Simulation model of the two-port SRAM macro RM_IHPSG13_2P_512x32_c2_bm_bist (512 words of 32 bits).
// Port B reads X when port A writes the same word in the same cycle, because the
// macro has no collision handling. Both ports are assumed to run on one clock.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // The delay trims and the BIST port are not modelled. A BIST access makes
    // the read data of that port unknown.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_pins = A_DLY ^ B_DLY ^ A_BIST_CLK ^ B_BIST_CLK ^ A_BIST_MEN ^ B_BIST_MEN
                     ^ A_BIST_WEN ^ B_BIST_WEN ^ A_BIST_REN ^ B_BIST_REN
                     ^ (^A_BIST_ADDR) ^ (^B_BIST_ADDR) ^ (^A_BIST_DIN) ^ (^B_BIST_DIN)
                     ^ (^A_BIST_BM) ^ (^B_BIST_BM);
    /* verilator lint_on UNUSEDSIGNAL */

    // both ports write, each on its own clock
    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] memory [0:511];
    /* verilator lint_on MULTIDRIVEN */
    reg [31:0] a_read;
    reg [31:0] b_read;

    wire a_write = A_MEN && A_WEN && !A_BIST_EN;
    wire b_write = B_MEN && B_WEN && !B_BIST_EN;
    wire a_load  = A_MEN && A_REN;
    wire b_load  = B_MEN && B_REN;

    // port A: masked write, read before write
    always @(posedge A_CLK) begin
        if (a_write) begin
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        end
        if (A_BIST_EN) begin
            a_read <= {32{1'bx}};
        end else if (a_load) begin
            if (b_write && B_ADDR == A_ADDR) begin
                a_read <= {32{1'bx}};
            end else begin
                a_read <= memory[A_ADDR];
            end
        end
    end

    // port B: masked write, read before write
    always @(posedge B_CLK) begin
        if (b_write) begin
            memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        end
        if (B_BIST_EN) begin
            b_read <= {32{1'bx}};
        end else if (b_load) begin
            if (a_write && A_ADDR == B_ADDR) begin
                b_read <= {32{1'bx}};
            end else begin
                b_read <= memory[B_ADDR];
            end
        end
    end

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

endmodule
