// Sixteen-entry primitive FIFO in front of the boundary output register.
// A primitive goes straight to the output register when the FIFO is empty and the
// registered ready allows a load; otherwise it is stored, or dropped when all entries
// are taken. Each entry is written through its own clock gate, and the output data register
// through one of its own.
module prim_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [61:0] in_data,

    output logic        out_valid,
    output logic [61:0] out_data,
    input  logic        out_ready,

    output logic        stat_drop
);

    logic [61:0] entry [16];
    logic [15:0] entry_enable;
    logic [15:0] entry_clock;
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [4:0]  count;
    logic        ready_q;

    logic        empty;
    logic        full;
    logic        pop;
    logic        bypass;
    logic        push;
    logic        drop;
    logic        out_clock;

    assign empty = (count == 5'd0);
    assign full = (count == 5'd16);
    assign pop = ready_q && !empty;
    assign bypass = ready_q && empty && in_valid;
    assign push = in_valid && !bypass && (!full || pop);
    assign drop = in_valid && !bypass && full && !pop;

    // storage
    for (genvar index = 0; index < 16; index++) begin : g_entry
        assign entry_enable[index] = push && write_pointer == index;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable[index]),
            .test_enable (scan_en),
            .gclk        (entry_clock[index])
        );

        logic [61:0] stored;

        always_ff @(posedge entry_clock[index]) begin
            stored <= in_data;
        end

        assign entry[index] = stored;
    end

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
            ready_q <= 1'b0;
            stat_drop <= 1'b0;
        end else begin
            ready_q <= out_ready;
            stat_drop <= drop;
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pop || bypass;
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop || bypass),
        .test_enable (scan_en),
        .gclk        (out_clock)
    );

    always_ff @(posedge out_clock) begin
        if (pop) begin
            out_data <= entry[read_pointer];
        end else begin
            out_data <= in_data;
        end
    end

endmodule
