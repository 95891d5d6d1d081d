// Window read-back from the sample buffer, one 32-bit word a cycle.
// Descriptors are served in order from a four-entry skid buffer, the next one taken
// with the last read of the current window. A read waits a cycle when port A writes
// the same word, and each half's age is judged against the period while the read is
// under way. Reads are issued only while the four-word output queue has room for
// every word in flight.
module retrieval (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [4:0]  desc_channel,
    input  logic [15:0] desc_start,
    input  logic [3:0]  desc_words,
    input  logic        desc_valid,
    output logic        desc_ready,

    input  logic [15:0] period,
    input  logic [63:0] slot_valid,

    input  logic        next_write_valid,
    input  logic        next_write_sram,
    input  logic [8:0]  next_write_address,

    output logic        read_enable0,
    output logic        read_enable1,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data0,
    input  logic [31:0] read_data1,

    output logic [31:0] wave_data,
    output logic        wave_last,
    output logic        wave_valid,
    input  logic        wave_ready
);

    // descriptor queue head
    logic        head_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] head_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        take;

    // current window
    logic        window_active;
    logic [4:0]  window_channel;
    logic [4:0]  window_address;
    logic [15:0] window_period;
    logic [3:0]  window_left;
    logic        window_last;
    logic        collision;
    logic        room;
    logic        issue;

    // reads in flight
    logic        issue_valid;
    logic        issue_sram;
    logic        issue_last;
    logic [15:0] issue_period;
    logic [15:0] distance_low;
    logic [15:0] distance_high;
    logic        good_low;
    logic        good_high;
    logic        age_valid;
    logic        age_sram;
    logic        age_last;
    logic        age_lost_low;
    logic        age_lost_high;
    logic        data_valid;
    logic        data_sram;
    logic        data_last;
    logic        data_lost_low;
    logic        data_lost_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] data_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] half_low;
    logic [15:0] half_high;

    // output queue
    logic [32:0] queue [4];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;
    logic [2:0]  pending;
    logic        ready_q;
    logic        pop;

    stream_rx #(
        .WIDTH (25)
    ) u_desc (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (desc_valid),
        .in_data   ({desc_channel, desc_start, desc_words}),
        .in_ready  (desc_ready),
        .out_valid (head_valid),
        .out_data  (head_data),
        .out_ready (take)
    );

    // issue decision
    assign window_last = (window_left == 4'd0);
    assign collision = next_write_valid
                    && next_write_sram == window_channel[4]
                    && next_write_address == {window_channel[3:0], window_address};
    assign pop = ready_q && queue_count != 3'd0;
    assign room = (pending != 3'd4) || pop;
    assign issue = window_active && room && !collision;
    assign take = head_valid && (!window_active || (issue && window_last));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
        end else if (take) begin
            window_active <= 1'b1;
        end else if (issue && window_last) begin
            window_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            window_channel <= head_data[24:20];
            window_address <= head_data[9:5];
            window_period <= {head_data[19:5], 1'b0};
            window_left <= head_data[3:0];
        end else if (issue) begin
            window_address <= window_address + 5'd1;
            window_period <= window_period + 16'd2;
            window_left <= window_left - 4'd1;
        end
    end

    // read registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable0 <= 1'b0;
            read_enable1 <= 1'b0;
            issue_valid <= 1'b0;
        end else begin
            read_enable0 <= issue && !window_channel[4];
            read_enable1 <= issue && window_channel[4];
            issue_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_address <= {window_channel[3:0], window_address};
            issue_sram <= window_channel[4];
            issue_last <= window_last;
            issue_period <= window_period;
        end
    end

    // age of both halves against the current period
    assign distance_low = period - issue_period;
    assign distance_high = period + ~issue_period;
    assign good_low = distance_low != 16'd0
                   && distance_low[15:6] == 10'd0
                   && slot_valid[{issue_period[5:1], 1'b0}];
    assign good_high = distance_high != 16'd0
                    && distance_high[15:6] == 10'd0
                    && slot_valid[{issue_period[5:1], 1'b1}];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            age_valid <= issue_valid;
            data_valid <= age_valid;
        end
    end

    always_ff @(posedge clk) begin
        age_sram <= issue_sram;
        age_last <= issue_last;
        age_lost_low <= !good_low;
        age_lost_high <= !good_high;
        data_sram <= age_sram;
        data_last <= age_last;
        data_lost_low <= age_lost_low;
        data_lost_high <= age_lost_high;
    end

    // format
    assign data_word = data_sram ? read_data1 : read_data0;
    assign half_low = data_lost_low ? 16'h8000 : {4'b0000, data_word[11:0]};
    assign half_high = data_lost_high ? 16'h8000 : {4'b0000, data_word[27:16]};

    // output queue and credit count
    always_ff @(posedge clk) begin
        if (data_valid) begin
            queue[queue_write] <= {data_last, half_high, half_low};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= '0;
            queue_write <= '0;
            queue_count <= '0;
            pending <= '0;
            ready_q <= 1'b0;
        end else begin
            ready_q <= wave_ready;
            if (data_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, data_valid} - {2'd0, pop};
            pending <= pending + {2'd0, issue} - {2'd0, pop};
        end
    end

    // boundary output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_valid <= 1'b0;
        end else begin
            wave_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            {wave_last, wave_data} <= queue[queue_read];
        end
    end

endmodule
