// Reset synchronizer: asynchronous assert, release after two edges of clk.
// In test mode the raw reset passes straight through, so scan controls it. The bypass is a kit
// mux, so synthesis cannot rebuild it from gates that might glitch on the reset net.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_sync)
    );

endmodule
