// One bit per buffered period: cleared when the period starts, set at its end if it was complete.
module slot_valid (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [5:0]  phase,
    input  logic [5:0]  period,
    input  logic        period_end,
    input  logic        period_complete,

    output logic [63:0] valid
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (phase == 6'd0) begin
            valid[period] <= 1'b0;
        end else if (period_end) begin
            valid[period] <= period_complete;
        end
    end

endmodule
