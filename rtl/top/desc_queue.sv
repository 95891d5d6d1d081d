// Window descriptor queue. Up to two descriptors a cycle pass an input stage that works out their
// age and are then written, channel k before k+64, into 32 clock-gated entries. A descriptor that
// finds no free entry is dropped and counted. Each entry's age rises by one every period and
// saturates, so an entry held past the buffer's reach is dropped at the head however long it
// waited. The head goes to its partition over the boundary stream, and its window to the order
// FIFO of the merger.
module desc_queue (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [15:0]      period,
    input  logic             period_tick,
    input  logic [1:0]       push_valid,
    input  logic [1:0][6:0]  push_channel,
    input  logic [1:0][15:0] push_start,
    input  logic [1:0][3:0]  push_words,
    output logic [3:0]       desc_valid,
    output logic [4:0]       desc_channel,
    output logic [15:0]      desc_start,
    output logic [3:0]       desc_words,
    input  logic [3:0]       desc_ready,
    output logic             order_push,
    output logic [6:0]       order_channel,
    output logic [15:0]      order_start,
    output logic [3:0]       order_words,
    input  logic             order_full,
    output logic [1:0]       overflow_drop,
    output logic             aged_drop
);

    localparam int DEPTH = 32;
    localparam int PAYLOAD = 27;
    localparam logic [6:0] AGE_MAX = 7'd127;

    logic [1:0]              in_valid;
    logic [1:0][PAYLOAD-1:0] in_payload;
    logic [1:0][6:0]         in_age;
    logic [1:0][6:0]         write_age;
    logic [1:0]              accept;
    logic [4:0]              write_ptr;
    logic [4:0]              second_ptr;
    logic [4:0]              read_ptr;
    logic [5:0]              count;
    logic [5:0]              count_pushed;
    logic [5:0]              count_next;
    logic [PAYLOAD-1:0]      payload [DEPTH];
    logic [6:0]              age [DEPTH];
    logic [PAYLOAD-1:0]      head;
    logic [1:0]              head_group;
    logic [1:0]              desc_group;
    logic                    head_valid;
    logic                    head_old;
    logic [3:0]              ready_q;
    logic                    dispatch;
    logic                    pop;

    // input stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 2'b00;
        end else begin
            in_valid <= push_valid;
        end
    end

    for (genvar l = 0; l < 2; l++) begin : input_stage
        logic [15:0] elapsed;

        assign elapsed = period - push_start[l];

        always_ff @(posedge clk) begin
            in_payload[l] <= {push_channel[l], push_start[l], push_words[l]};
            if (elapsed > 16'(AGE_MAX)) begin
                in_age[l] <= AGE_MAX;
            end else begin
                in_age[l] <= elapsed[6:0];
            end
        end

        // a period that starts while the descriptor waits here still counts
        assign write_age[l] = (period_tick && (in_age[l] != AGE_MAX)) ? in_age[l] + 7'd1 : in_age[l];
    end

    // free entries, judged on the count before this cycle's pop
    assign accept[0] = in_valid[0] && (count < 6'(DEPTH));
    assign accept[1] = in_valid[1] && (in_valid[0] ? (count < 6'(DEPTH - 1)) : (count < 6'(DEPTH)));
    assign second_ptr = write_ptr + {4'd0, accept[0]};
    assign overflow_drop = in_valid & ~accept;

    // entries
    for (genvar i = 0; i < DEPTH; i++) begin : entry
        logic first_here;
        logic second_here;
        logic payload_clk;
        logic age_clk;
        logic [PAYLOAD-1:0] stored;
        logic [6:0] stored_age;

        assign first_here = accept[0] && (write_ptr == 5'(i));
        assign second_here = accept[1] && (second_ptr == 5'(i));

        clock_gate u_payload_gate (
            .clk         (clk),
            .enable      (first_here || second_here),
            .test_enable (scan_en),
            .gclk        (payload_clk)
        );

        clock_gate u_age_gate (
            .clk         (clk),
            .enable      (first_here || second_here || period_tick),
            .test_enable (scan_en),
            .gclk        (age_clk)
        );

        always_ff @(posedge payload_clk) begin
            if (second_here) begin
                stored <= in_payload[1];
            end else begin
                stored <= in_payload[0];
            end
        end

        always_ff @(posedge age_clk) begin
            if (second_here) begin
                stored_age <= write_age[1];
            end else if (first_here) begin
                stored_age <= write_age[0];
            end else if (stored_age != AGE_MAX) begin
                stored_age <= stored_age + 7'd1;
            end
        end

        assign payload[i] = stored;
        assign age[i] = stored_age;
    end

    // head
    assign head = payload[read_ptr];
    assign head_valid = (count != 6'd0);
    assign head_old = age[read_ptr][6];
    assign head_group = head[26:25];
    assign dispatch = head_valid && !head_old && ready_q[head_group] && !order_full;
    assign aged_drop = head_valid && head_old;
    assign pop = dispatch || aged_drop;

    assign count_pushed = count + {5'd0, accept[0]} + {5'd0, accept[1]};
    assign count_next = pop ? count_pushed - 6'd1 : count_pushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 5'd0;
            read_ptr <= 5'd0;
            count <= 6'd0;
            ready_q <= 4'd0;
            desc_valid <= 4'd0;
            order_push <= 1'b0;
        end else begin
            write_ptr <= write_ptr + {4'd0, accept[0]} + {4'd0, accept[1]};
            if (pop) begin
                read_ptr <= read_ptr + 5'd1;
            end
            count <= count_next;
            ready_q <= desc_ready;
            for (int g = 0; g < 4; g++) begin
                desc_valid[g] <= dispatch && (head_group == 2'(g));
            end
            order_push <= dispatch;
        end
    end

    // dispatched window, to the partition and to the order FIFO
    always_ff @(posedge clk) begin
        desc_group <= head_group;
        desc_channel <= head[24:20];
        desc_start <= head[19:4];
        desc_words <= head[3:0];
    end

    assign order_channel = {desc_group, desc_channel};
    assign order_start = desc_start;
    assign order_words = desc_words;

endmodule
