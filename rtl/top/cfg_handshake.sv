// Core side of the configuration transfer. A synchronized request copies the transfer word into
// shadow registers behind a clock gate and raises the acknowledge; the acknowledge falls once the
// request has. Until the first copy after reset the core uses the reset defaults, because the
// shadows power up unknown and are never reset.
module cfg_handshake #(
    parameter int               WIDTH = 48,
    parameter logic [WIDTH-1:0] DEFAULT = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             req,
    input  logic [WIDTH-1:0] data,
    output logic             ack,
    output logic [WIDTH-1:0] config_out
);

    logic             req_sync;
    logic             copy;
    logic             shadow_clk;
    logic             configured;
    logic [WIDTH-1:0] shadow;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign copy = req_sync && !ack;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow <= data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
            configured <= 1'b0;
        end else begin
            if (copy) begin
                ack <= 1'b1;
                configured <= 1'b1;
            end else if (!req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    assign config_out = configured ? shadow : DEFAULT;

endmodule
