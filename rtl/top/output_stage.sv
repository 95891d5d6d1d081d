// Output register of a top-level stream with a one-word skid, so the port's ready reaches only
// this stage while the upstream side still moves one word a cycle.
module output_stage #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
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

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (take) begin
                out_data <= in_data;
            end
        end
        if (take) begin
            skid_data <= in_data;
        end
    end

endmodule
