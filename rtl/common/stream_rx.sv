// Receiver of a boundary stream. The sender only loads a word while its registered
// copy of ready is high, so up to two words are still in flight after ready falls.
// Four entries absorb them; ready falls once two or more are held.
module stream_rx #(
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

    logic [WIDTH-1:0] entry [4];
    logic [1:0]       read_ptr;
    logic [1:0]       write_ptr;
    logic [2:0]       count;
    logic             push;
    logic             pop;
    logic [2:0]       count_next;

    assign push = in_valid;
    assign pop = out_valid && out_ready;
    assign count_next = count + {2'b00, push} - {2'b00, pop};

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
            assert (!(push && !pop && count == 3'd4)) else $error("stream_rx overrun");

            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count_next;
            in_ready <= (count_next < 3'd2);
        end
    end

    assign out_valid = (count != 3'd0);
    assign out_data = entry[read_ptr];

endmodule
