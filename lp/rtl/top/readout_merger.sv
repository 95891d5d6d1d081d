// Readout merger. Primitives from the four partitions land in a boundary receiver each and are
// taken round robin, one a cycle, into the prim output register with the group prepended. Waveform
// windows go out in dispatch order: the order FIFO's head gives the window, the merger sends its
// header word and then forwards that partition's words up to wave_last, and the next header
// follows in the very next cycle.
module readout_merger (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [127:0]     cfg_mask,
    input  logic             cfg_mask_on,
    input  logic [3:0]       part_prim_valid,
    input  logic [3:0][61:0] part_prim_data,
    output logic [3:0]       part_prim_ready,
    input  logic [3:0]       part_wave_valid,
    input  logic [3:0][31:0] part_wave_data,
    input  logic [3:0]       part_wave_last,
    output logic [3:0]       part_wave_ready,
    input  logic             order_push,
    input  logic [6:0]       order_channel,
    input  logic [15:0]      order_start,
    input  logic [3:0]       order_words,
    output logic             order_full,
    output logic             prim_valid,
    output logic [63:0]      prim_data,
    input  logic             prim_ready,
    output logic             wave_valid,
    output logic [31:0]      wave_data,
    output logic             wave_last,
    input  logic             wave_ready
);

    localparam int ORDER_DEPTH = 16;

    // primitive side
    logic [3:0]       prim_head_valid;
    logic [3:0][61:0] prim_head;
    logic [3:0]       prim_pop;
    logic [3:0]       prim_grant;
    logic [1:0]       prim_last_grant;
    logic [1:0]       prim_pick;
    logic             prim_up_ready;
    logic [63:0]      prim_up_data;
    logic [3:0]       prim_masked;

    // A masked channel's primitive is discarded as it enters, by the mask of that cycle: it is
    // not kept, so it takes no round-robin slot and is neither sent nor counted. The local
    // channel is in bits [61:57] of the partition's primitive.
    for (genvar g = 0; g < 4; g++) begin : prim_mask
        assign prim_masked[g] = cfg_mask_on && cfg_mask[32*g + int'(part_prim_data[g][61:57])];
    end

    for (genvar g = 0; g < 4; g++) begin : prim_rx
        stream_rx #(
            .WIDTH (62)
        ) u_rx (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .in_valid  (part_prim_valid[g]),
            .in_data   (part_prim_data[g]),
            .in_drop   (prim_masked[g]),
            .in_ready  (part_prim_ready[g]),
            .out_valid (prim_head_valid[g]),
            .out_data  (prim_head[g]),
            .out_ready (prim_pop[g])
        );
    end

    // round robin, starting after the last group served
    always_comb begin
        prim_pick = prim_last_grant;
        for (int step = 4; step >= 1; step--) begin
            if (prim_head_valid[2'(prim_last_grant + 2'(step))]) begin
                prim_pick = 2'(prim_last_grant + 2'(step));
            end
        end
    end

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            prim_grant[g] = (prim_pick == 2'(g)) && prim_head_valid[g];
        end
    end

    assign prim_pop = prim_grant & {4{prim_up_ready}};
    assign prim_up_data = {prim_pick, prim_head[prim_pick]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prim_last_grant <= 2'd3;
        end else if (|prim_pop) begin
            prim_last_grant <= prim_pick;
        end
    end

    // Primitives leave in fewer than one cycle in ten of the workload, so this stage is clock gated.
    output_stage #(
        .WIDTH (64),
        .GATED (1'b1)
    ) u_prim_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (|prim_head_valid),
        .in_data   (prim_up_data),
        .in_ready  (prim_up_ready),
        .out_valid (prim_valid),
        .out_data  (prim_data),
        .out_ready (prim_ready)
    );

    // order FIFO
    logic [26:0] order_entry [ORDER_DEPTH];
    logic [3:0]  order_write_ptr;
    logic [3:0]  order_read_ptr;
    logic [4:0]  order_count;
    logic        order_pop;
    logic [26:0] window;
    logic        window_valid;

    for (genvar i = 0; i < ORDER_DEPTH; i++) begin : order
        logic entry_clk;
        logic [26:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (order_push && (order_write_ptr == 4'(i))),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {order_channel, order_start, order_words};
        end

        assign order_entry[i] = stored;
    end

    // the queue's push is registered, so an arriving push already counts as taken
    assign order_full = (order_count == 5'(ORDER_DEPTH)) || ((order_count == 5'(ORDER_DEPTH - 1)) && order_push);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write_ptr <= 4'd0;
            order_read_ptr <= 4'd0;
            order_count <= 5'd0;
        end else begin
            if (order_push) begin
                order_write_ptr <= order_write_ptr + 4'd1;
            end
            if (order_pop) begin
                order_read_ptr <= order_read_ptr + 4'd1;
            end
            order_count <= order_count + {4'd0, order_push} - {4'd0, order_pop};
        end
    end

    assign window = order_entry[order_read_ptr];
    assign window_valid = (order_count != 5'd0);

    // waveform side
    logic [3:0]       wave_head_valid;
    logic [3:0][32:0] wave_head;
    logic [3:0]       wave_pop;
    logic             in_data_phase;
    logic [1:0]       source;
    logic             source_valid;
    logic [32:0]      source_word;
    logic             wave_up_valid;
    logic [32:0]      wave_up_data;
    logic             wave_up_ready;
    logic             wave_take;
    logic [31:0]      header;

    for (genvar g = 0; g < 4; g++) begin : wave_rx
        // Eight entries: a window's partition stalls while others are read, and it must hold
        // enough words to bridge the three cycles its restart takes.
        stream_rx #(
            .WIDTH (33),
            .DEPTH (8)
        ) u_rx (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .in_valid  (part_wave_valid[g]),
            .in_data   ({part_wave_last[g], part_wave_data[g]}),
            .in_drop   (1'b0),
            .in_ready  (part_wave_ready[g]),
            .out_valid (wave_head_valid[g]),
            .out_data  (wave_head[g]),
            .out_ready (wave_pop[g])
        );
    end

    assign source = window[26:25];
    assign source_valid = wave_head_valid[source];
    assign source_word = wave_head[source];
    assign header = {window[26:20], window[3:0], 5'd0, window[19:4]};

    always_comb begin
        if (in_data_phase) begin
            wave_up_valid = source_valid;
            wave_up_data = source_word;
        end else begin
            wave_up_valid = window_valid;
            wave_up_data = {1'b0, header};
        end
    end

    assign wave_take = wave_up_valid && wave_up_ready;
    assign order_pop = wave_take && in_data_phase && source_word[32];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            wave_pop[g] = wave_take && in_data_phase && (source == 2'(g));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data_phase <= 1'b0;
        end else if (wave_take) begin
            in_data_phase <= !order_pop;
        end
    end

    output_stage #(
        .WIDTH (33)
    ) u_wave_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (wave_up_valid),
        .in_data   (wave_up_data),
        .in_ready  (wave_up_ready),
        .out_valid (wave_valid),
        .out_data  ({wave_last, wave_data}),
        .out_ready (wave_ready)
    );

endmodule
