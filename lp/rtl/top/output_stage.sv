// Output register of a top-level stream with a one-word skid, so the port's ready reaches only
// this stage while the upstream side still moves one word a cycle.
module output_stage #(
    parameter int WIDTH = 32,
    parameter bit GATED = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             out_free;
    logic             take;

    assign in_ready = !skid_valid;
    assign out_free = !out_valid || out_ready;
    assign take = in_valid && !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // A stream that is mostly idle clocks its word registers only when they load (GATED).
    logic out_load;
    logic out_clk;
    logic skid_clk;

    assign out_load = out_free && (skid_valid || take);

    if (GATED) begin : gated
        clock_gate u_out_gate (
            .clk         (clk),
            .enable      (out_load),
            .test_enable (scan_en),
            .gclk        (out_clk)
        );

        clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (take),
            .test_enable (scan_en),
            .gclk        (skid_clk)
        );
    end else begin : free_running
        assign out_clk = clk;
        assign skid_clk = clk;
    end

    // The output word is reset too, because wave_last travels in it and must be known after reset.
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else if (out_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
    end

    always_ff @(posedge skid_clk) begin
        if (take) begin
            skid_data <= in_data;
        end
    end

endmodule
