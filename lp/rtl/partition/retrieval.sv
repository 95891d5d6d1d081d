// Window read-back from the sample buffer, one 32-bit word a cycle.
// Descriptors are served in order from a four-entry skid buffer, the next one taken
// with the last read of the current window. A read waits a cycle when port A writes
// the same word, and each half's age is judged against the period while the read is
// under way. Reads are issued only while the four-word output queue has room for
// every word in flight. Every window held here carries an expired bit, set once its
// last period is 64 or more periods old, so that a window held across a wrap of the
// period count never reads as fresh again. The descriptor slots, the window and read
// registers, the queue entries and the output register are clocked only when they load.
module retrieval (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    // descriptor buffer
    logic [24:0] slot_data [4];
    logic [3:0]  slot_expired;
    logic [1:0]  slot_read;
    logic [1:0]  slot_write;
    logic [2:0]  slot_count;
    logic [2:0]  slot_count_next;
    logic        head_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] head_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        head_expired;
    logic        take;

    // current window
    logic        window_active;
    logic [4:0]  window_channel;
    logic [4:0]  window_address;
    logic [15:0] window_period;
    logic [3:0]  window_left;
    logic        window_last;
    logic        window_expired;
    logic [15:0] window_end;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] window_age;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        collision;
    logic        room;
    logic        issue;

    // reads in flight
    logic        issue_valid;
    logic        issue_sram;
    logic        issue_last;
    logic        issue_expired;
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

    // gated clocks
    logic [3:0]  slot_clock;
    logic        window_clock;
    logic        issue_clock;
    logic [3:0]  queue_clock;
    logic        wave_clock;

    // The top loads a descriptor only while its registered copy of desc_ready is high, so up
    // to two more arrive after ready falls: ready falls once two are held.
    assign slot_count_next = slot_count + {2'd0, desc_valid} - {2'd0, take};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read <= 2'd0;
            slot_write <= 2'd0;
            slot_count <= 3'd0;
            desc_ready <= 1'b0;
        end else begin
            // overrun would mean the top broke the protocol
            assert (!(desc_valid && !take && slot_count == 3'd4));

            if (desc_valid) begin
                slot_write <= slot_write + 2'd1;
            end
            if (take) begin
                slot_read <= slot_read + 2'd1;
            end
            slot_count <= slot_count_next;
            desc_ready <= (slot_count_next < 3'd2);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : slot
        logic [15:0] slot_end;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] slot_age;
        /* verilator lint_on UNUSEDSIGNAL */

        // last period of the window: the odd half of its last word
        assign slot_end = {slot_data[i][19:5], 1'b0} + {11'd0, slot_data[i][3:0], 1'b1};
        assign slot_age = period - slot_end;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (desc_valid && slot_write == 2'(i)),
            .test_enable (scan_en),
            .gclk        (slot_clock[i])
        );

        logic [24:0] data;

        always_ff @(posedge slot_clock[i]) begin
            data <= {desc_channel, desc_start, desc_words};
        end

        assign slot_data[i] = data;

        always_ff @(posedge clk) begin
            if (desc_valid && slot_write == 2'(i)) begin
                slot_expired[i] <= 1'b0;
            end else if (slot_age[15:6] != 10'd0) begin
                slot_expired[i] <= 1'b1;
            end
        end
    end

    assign head_valid = (slot_count != 3'd0);
    assign head_data = slot_data[slot_read];
    assign head_expired = slot_expired[slot_read];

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

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (take || issue),
        .test_enable (scan_en),
        .gclk        (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (take) begin
            window_channel <= head_data[24:20];
            window_address <= head_data[9:5];
            window_period <= {head_data[19:5], 1'b0};
            window_left <= head_data[3:0];
        end else begin
            window_address <= window_address + 5'd1;
            window_period <= window_period + 16'd2;
            window_left <= window_left - 4'd1;
        end
    end

    // window_period + 2 window_left + 1 stays the window's last period while it is read
    assign window_end = window_period + {11'd0, window_left, 1'b1};
    assign window_age = period - window_end;

    always_ff @(posedge clk) begin
        if (take) begin
            window_expired <= head_expired;
        end else if (window_age[15:6] != 10'd0) begin
            window_expired <= 1'b1;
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

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        read_address <= {window_channel[3:0], window_address};
        issue_sram <= window_channel[4];
        issue_last <= window_last;
        issue_expired <= window_expired;
        issue_period <= window_period;
    end

    // age of both halves against the current period
    assign distance_low = period - issue_period;
    assign distance_high = period + ~issue_period;
    assign good_low = distance_low != 16'd0
                   && distance_low[15:6] == 10'd0
                   && !issue_expired
                   && slot_valid[{issue_period[5:1], 1'b0}];
    assign good_high = distance_high != 16'd0
                    && distance_high[15:6] == 10'd0
                    && !issue_expired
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

    // output queue, one clock gate per entry
    for (genvar i = 0; i < 4; i++) begin : entry
        clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (data_valid && queue_write == 2'(i)),
            .test_enable (scan_en),
            .gclk        (queue_clock[i])
        );

        logic [32:0] word;

        always_ff @(posedge queue_clock[i]) begin
            word <= {data_last, half_high, half_low};
        end

        assign queue[i] = word;
    end

    // pointers and credit count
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

    clock_gate u_wave_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gclk        (wave_clock)
    );

    always_ff @(posedge wave_clock) begin
        {wave_last, wave_data} <= queue[queue_read];
    end

endmodule
