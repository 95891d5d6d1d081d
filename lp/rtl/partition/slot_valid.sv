// One bit per buffered period: cleared when the period starts, set at its end if it was complete.
// The bits change only in those two phases, and their clock runs only then.
module slot_valid (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [5:0]  phase,
    input  logic [5:0]  period,
    input  logic        period_end,
    input  logic        period_complete,

    output logic [63:0] valid
);

    logic valid_clock;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (phase == 6'd0 || period_end),
        .test_enable (scan_en),
        .gclk        (valid_clock)
    );

    always_ff @(posedge valid_clock or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (phase == 6'd0) begin
            valid[period] <= 1'b0;
        end else begin
            valid[period] <= period_complete;
        end
    end

endmodule
