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
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_drop,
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
    logic               write;
    logic               push;
    logic               pop;
    logic [COUNT-1:0]   count_kept;
    logic [COUNT-1:0]   count_more;
    logic [COUNT-1:0]   count_next;

    // A word that arrives with in_drop is written to the free slot but not counted, so the next
    // word overwrites it. The drop thus stays off the storage's wide write enables.
    assign write = in_valid;
    assign push = in_valid && !in_drop;
    assign pop = out_valid && out_ready;
    // push, which a drop makes late, only selects between results prepared without it
    assign count_kept = count - COUNT'(pop);
    assign count_more = count_kept + 1'b1;
    assign count_next = push ? count_more : count_kept;

    // Storage, one clock gate per entry. The gate opens on the write term alone: up to two words
    // still arrive after ready falls and must be written, so ready never enters the enable.
    for (genvar i = 0; i < DEPTH; i++) begin : slot
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write && (write_ptr == POINTER'(i))),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= in_data;
        end

        assign entry[i] = stored;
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
            in_ready <= push ? (count_more < COUNT'(DEPTH - 2)) : (count_kept < COUNT'(DEPTH - 2));
        end
    end

    assign out_valid = (count != '0);
    assign out_data = entry[read_ptr];

endmodule
