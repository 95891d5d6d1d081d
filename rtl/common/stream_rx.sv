// Receiver of a boundary stream. The sender only loads a word while its registered
// copy of ready is high, so up to two words are still in flight after ready falls:
// ready falls once DEPTH-2 or more words are held. For one word a cycle through a
// stall the buffer must also cover the three cycles that ready takes to restart the
// sender, so a stream that must not bubble needs a DEPTH of at least 6.
module stream_rx #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 4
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

    localparam int POINTER = $clog2(DEPTH);
    localparam int COUNT = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]   entry [DEPTH];
    logic [POINTER-1:0] read_ptr;
    logic [POINTER-1:0] write_ptr;
    logic [COUNT-1:0]   count;
    logic               push;
    logic               pop;
    logic [COUNT-1:0]   count_next;

    assign push = in_valid;
    assign pop = out_valid && out_ready;
    assign count_next = count + COUNT'(push) - COUNT'(pop);

    // storage
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= in_data;
        end
    end

    // pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
            write_ptr <= '0;
            count <= '0;
            in_ready <= 1'b0;
        end else begin
            // overrun would mean the sender broke the protocol
            assert (!(push && !pop && count == COUNT'(DEPTH)));

            if (push) begin
                write_ptr <= (write_ptr == POINTER'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == POINTER'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
            end
            count <= count_next;
            in_ready <= (count_next < COUNT'(DEPTH - 2));
        end
    end

    assign out_valid = (count != '0);
    assign out_data = entry[read_ptr];

endmodule
