// Two-port SRAM wrapper: port A writes under a bit mask, port B reads.
module sram_256x32 (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,

    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port_a_data;
    /* verilator lint_on UNUSEDSIGNAL */

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       ('0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ('0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ('0),
        .B_BIST_DIN  ('0),
        .B_BIST_BM   ('0)
    );

    // the macro has no collision handling, so the read data would be undefined
    always_ff @(posedge clk) begin
        if (write_enable && read_enable) begin
            no_same_word_access: assert (write_address != read_address);
        end
    end

endmodule
