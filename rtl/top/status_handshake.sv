// Core side of the status transfer. Whenever the previous transfer is done the core copies its
// status into hold registers behind a clock gate and raises the request; the request falls once the
// acknowledge arrives. The hold registers are never reset, so a core reset cannot change what the
// APB side is copying.
module status_handshake #(
    parameter int WIDTH = 101
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [WIDTH-1:0] status,
    input  logic             ack,
    output logic             req,
    output logic [WIDTH-1:0] hold
);

    logic ack_sync;
    logic idle;
    logic hold_clk;

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    assign idle = !req && !ack_sync;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (idle),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= status;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (idle) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

endmodule
