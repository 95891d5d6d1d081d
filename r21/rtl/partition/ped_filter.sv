// Pedestal subtraction and three-tap FIR of one group, with the per-channel state in a
// 256x32 SRAM (seeded, x1 and pedestal in word 0, x2 in word 1). Two slots hold the state of
// the next two channels, read ahead because the channel order is fixed. A sample whose
// channel is not in the head slot is an order error and is not filtered. Only an early sof
// gets there, so the next sample is channel 1, whose state comes from a copy in flops because
// a read would arrive too late, and the read-ahead restarts at channel 2. The slot state, the
// copy and the three pipeline stages are clocked only when they load, through their own gates.
// The SRAM keeps its enables, because every sample needs both reads and both writes, and
// it keeps the clear writes after reset, on which a reset alone relies to zero the pedestals.
module ped_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [7:0]         cfg_coef0,
    input  logic [7:0]         cfg_coef1,
    input  logic [7:0]         cfg_coef2,

    input  logic               sample_valid,
    input  logic [4:0]         sample_channel,
    input  logic [11:0]        sample_data,
    input  logic [15:0]        sample_period,

    output logic               ready,
    output logic               stat_order_err,

    output logic               filtered_valid,
    output logic [4:0]         filtered_channel,
    output logic [15:0]        filtered_period,
    output logic signed [15:0] filtered_value
);

    // state slots
    logic                head;
    logic [1:0]          slot_ready;
    logic [4:0]          slot_channel [2];
    logic                slot_seeded [2];
    logic [11:0]         slot_pedestal [2];
    logic signed [12:0]  slot_history1 [2];
    logic signed [12:0]  slot_history2 [2];

    // read sequencer
    logic [4:0]          fetch_channel;
    logic                fetch_slot;
    logic                fetch_word;
    logic [1:0]          fetch_count;
    logic [1:0]          fetch_pending;
    logic                issue;
    logic                issue_slot;
    logic [4:0]          issue_channel;
    logic                issue_word;

    // reads in flight
    logic                read_enable;
    logic [7:0]          read_address;
    logic                read_valid;
    logic                read_slot;
    logic                read_word;
    logic                access_valid;
    logic                access_slot;
    logic                access_word;
    logic                data_valid;
    logic                data_slot;
    logic                data_word;
    logic [31:0]         sram_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]         read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                load;

    // sample checks
    logic [4:0]          head_channel;
    logic [4:0]          channel_skip;
    logic                match;
    logic                consume;
    logic                restart;
    logic                restart_last;

    // copy of channel 1's state
    logic                copy_seeded;
    logic signed [12:0]  copy_history1;
    logic [11:0]         copy_pedestal;
    logic signed [12:0]  copy_history2;
    logic                copy_word0_enable;
    logic                copy_word1_enable;
    logic                copy_word0_clock;
    logic                copy_word1_clock;

    // clear and write port
    logic [5:0]          clear_index;
    logic                write_enable;
    logic [7:0]          write_address;
    logic [31:0]         write_data;

    // pipeline
    logic [11:0]         base;
    logic signed [12:0]  difference;
    logic                diff_valid;
    logic                diff_slot;
    logic [4:0]          diff_channel;
    logic [15:0]         diff_period;
    logic signed [12:0]  diff_value;
    logic [11:0]         diff_base;
    logic signed [12:0]  diff_history1;
    logic [11:0]         pedestal_new;
    logic signed [7:0]   coef0;
    logic signed [7:0]   coef1;
    logic signed [7:0]   coef2;
    logic signed [12:0]  history2;
    logic                prod_valid;
    logic [4:0]          prod_channel;
    logic [15:0]         prod_period;
    logic signed [20:0]  prod0;
    logic signed [20:0]  prod1;
    logic signed [20:0]  prod2;
    logic signed [12:0]  prod_history1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [21:0]  sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0]  shifted;

    // gated clocks
    logic [1:0]          word0_enable;
    logic [1:0]          word1_enable;
    logic [1:0]          word0_clock;
    logic [1:0]          word1_clock;
    logic                diff_clock;
    logic                prod_clock;
    logic                filtered_clock;

    // head slot against the sample
    // The head always holds the channel after the last sample, so only an sof sample (channel
    // 0) can miss it. A miss with channel 1 at the head leaves the slots as they are.
    assign head_channel = slot_channel[head];
    assign channel_skip = sample_channel + 5'd2;
    assign match = slot_ready[head] && head_channel == sample_channel;
    assign consume = sample_valid && match;
    assign restart = sample_valid && !match && head_channel != 5'd1;

    // read sequencer, one SRAM read a cycle, word 0 before word 1
    assign fetch_pending = fetch_count + {1'b0, consume};
    assign issue = restart || fetch_pending != 2'd0;
    assign issue_slot = restart ? 1'b1 : fetch_slot;
    assign issue_channel = restart ? 5'd2 : fetch_channel;
    assign issue_word = restart ? 1'b0 : fetch_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_channel <= 5'd2;
            fetch_slot <= 1'b0;
            fetch_word <= 1'b0;
            fetch_count <= 2'd0;
        end else if (restart) begin
            fetch_channel <= 5'd2;
            fetch_slot <= 1'b1;
            fetch_word <= 1'b1;
            fetch_count <= 2'd1;
        end else if (issue) begin
            fetch_word <= !fetch_word;
            if (fetch_word) begin
                fetch_channel <= fetch_channel + 5'd1;
                fetch_slot <= !fetch_slot;
                fetch_count <= fetch_pending - 2'd1;
            end else begin
                fetch_count <= fetch_pending;
            end
        end
    end

    // read registers and the tags of reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_valid <= 1'b0;
            access_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_enable <= issue;
            read_valid <= issue;
            access_valid <= read_valid && !restart;
            data_valid <= access_valid && !restart;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_address <= {2'b00, issue_channel, issue_word};
            read_slot <= issue_slot;
            read_word <= issue_word;
        end
        access_slot <= read_slot;
        access_word <= read_word;
        data_slot <= access_slot;
        data_word <= access_word;
    end

    sram_256x32 u_sram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ({32{1'b1}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (sram_data)
    );

    // read data register, nothing between it and the macro pins
    always_ff @(posedge clk) begin
        read_data <= sram_data;
    end

    assign load = data_valid && !restart;

    // slot control
    // After a restart, slot 0 takes channel 1 from the copy, word 0 at once and word 1 a
    // cycle later, when the copy holds the x2 of a channel 1 sample taken just before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_last <= 1'b0;
        end else begin
            restart_last <= restart;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 1'b0;
            slot_ready <= 2'b11;
            slot_channel[0] <= 5'd0;
            slot_channel[1] <= 5'd1;
        end else if (restart) begin
            head <= 1'b0;
            slot_ready <= 2'b01;
            slot_channel[0] <= 5'd1;
            slot_channel[1] <= 5'd2;
        end else begin
            if (consume) begin
                head <= !head;
                slot_ready[head] <= 1'b0;
                slot_channel[head] <= channel_skip;
            end
            if (load && !data_word) begin
                slot_ready[data_slot] <= 1'b1;
            end
        end
    end

    // slot state, zero after reset like the cleared SRAM words, one clock gate per slot and word
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        localparam bit FROM_COPY = (slot == 0);

        assign word0_enable[slot] = (load && !data_word && data_slot == slot) || (FROM_COPY && restart);
        assign word1_enable[slot] = (load && data_word && data_slot == slot) || (FROM_COPY && restart_last);

        clock_gate u_word0_gate (
            .clk         (clk),
            .enable      (word0_enable[slot]),
            .test_enable (scan_en),
            .gclk        (word0_clock[slot])
        );

        clock_gate u_word1_gate (
            .clk         (clk),
            .enable      (word1_enable[slot]),
            .test_enable (scan_en),
            .gclk        (word1_clock[slot])
        );

        logic               seeded_bit;
        logic signed [12:0] history1_value;
        logic [11:0]        pedestal_value;
        logic signed [12:0] history2_value;

        always_ff @(posedge word0_clock[slot] or negedge rst_n) begin
            if (!rst_n) begin
                seeded_bit <= 1'b0;
                history1_value <= '0;
                pedestal_value <= '0;
            end else if (FROM_COPY && restart) begin
                seeded_bit <= copy_seeded;
                history1_value <= copy_history1;
                pedestal_value <= copy_pedestal;
            end else begin
                seeded_bit <= read_data[31];
                history1_value <= read_data[24:12];
                pedestal_value <= read_data[11:0];
            end
        end

        always_ff @(posedge word1_clock[slot] or negedge rst_n) begin
            if (!rst_n) begin
                history2_value <= '0;
            end else if (FROM_COPY && restart_last) begin
                history2_value <= copy_history2;
            end else begin
                history2_value <= read_data[12:0];
            end
        end

        assign slot_seeded[slot] = seeded_bit;
        assign slot_history1[slot] = history1_value;
        assign slot_pedestal[slot] = pedestal_value;
        assign slot_history2[slot] = history2_value;
    end

    // copy of channel 1's state, written with its SRAM words and zero after reset like them
    assign copy_word0_enable = diff_valid && diff_channel == 5'd1;
    assign copy_word1_enable = prod_valid && prod_channel == 5'd1;

    clock_gate u_copy_word0_gate (
        .clk         (clk),
        .enable      (copy_word0_enable),
        .test_enable (scan_en),
        .gclk        (copy_word0_clock)
    );

    clock_gate u_copy_word1_gate (
        .clk         (clk),
        .enable      (copy_word1_enable),
        .test_enable (scan_en),
        .gclk        (copy_word1_clock)
    );

    always_ff @(posedge copy_word0_clock or negedge rst_n) begin
        if (!rst_n) begin
            copy_seeded <= 1'b0;
            copy_history1 <= '0;
            copy_pedestal <= '0;
        end else begin
            copy_seeded <= 1'b1;
            copy_history1 <= diff_value;
            copy_pedestal <= pedestal_new;
        end
    end

    always_ff @(posedge copy_word1_clock or negedge rst_n) begin
        if (!rst_n) begin
            copy_history2 <= '0;
        end else begin
            copy_history2 <= prod_history1;
        end
    end

    // order error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_order_err <= 1'b0;
        end else begin
            stat_order_err <= sample_valid && !match;
        end
    end

    // subtract, an unseeded channel taking the sample as its pedestal
    assign base = slot_seeded[head] ? slot_pedestal[head] : sample_data;
    assign difference = {1'b0, sample_data} - {1'b0, base};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= consume;
        end
    end

    clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (consume),
        .test_enable (scan_en),
        .gclk        (diff_clock)
    );

    always_ff @(posedge diff_clock) begin
        diff_slot <= head;
        diff_channel <= sample_channel;
        diff_period <= sample_period;
        diff_value <= difference;
        diff_base <= base;
        diff_history1 <= slot_history1[head];
    end

    // pedestal step toward the sample
    always_comb begin
        if (diff_value > 13'sd0) begin
            pedestal_new = diff_base + 12'd1;
        end else if (diff_value < 13'sd0) begin
            pedestal_new = diff_base - 12'd1;
        end else begin
            pedestal_new = diff_base;
        end
    end

    // FIR products
    // x2 is read from the slot a cycle after the sample, because word 1 arrives last.
    assign coef0 = cfg_coef0;
    assign coef1 = cfg_coef1;
    assign coef2 = cfg_coef2;
    assign history2 = slot_history2[diff_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= diff_valid;
        end
    end

    clock_gate u_prod_gate (
        .clk         (clk),
        .enable      (diff_valid),
        .test_enable (scan_en),
        .gclk        (prod_clock)
    );

    always_ff @(posedge prod_clock) begin
        prod_channel <= diff_channel;
        prod_period <= diff_period;
        prod0 <= coef0 * diff_value;
        prod1 <= coef1 * diff_history1;
        prod2 <= coef2 * history2;
        prod_history1 <= diff_history1;
    end

    // FIR sum and shift
    // Three products of at most 4,095 x 128 sum to under 2^21, so the sum fits 22 bits and the
    // shifted result 16 bits with no saturation.
    assign sum = {prod0[20], prod0} + {prod1[20], prod1} + {prod2[20], prod2};
    assign shifted = sum[21:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filtered_valid <= 1'b0;
        end else begin
            filtered_valid <= prod_valid;
        end
    end

    clock_gate u_filtered_gate (
        .clk         (clk),
        .enable      (prod_valid),
        .test_enable (scan_en),
        .gclk        (filtered_clock)
    );

    always_ff @(posedge filtered_clock) begin
        filtered_channel <= prod_channel;
        filtered_period <= prod_period;
        filtered_value <= shifted;
    end

    // clear after reset, then state write-back: word 0 then word 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_index <= '0;
            ready <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            write_enable <= !ready || diff_valid || prod_valid;
            if (!ready) begin
                clear_index <= clear_index + 6'd1;
                if (clear_index == 6'd63) begin
                    ready <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!ready) begin
            write_address <= {2'b00, clear_index};
            write_data <= '0;
        end else if (diff_valid) begin
            write_address <= {2'b00, diff_channel, 1'b0};
            write_data <= {1'b1, 6'b000000, diff_value, pedestal_new};
        end else if (prod_valid) begin
            write_address <= {2'b00, prod_channel, 1'b1};
            write_data <= {19'd0, prod_history1};
        end
    end

    // checks
    always @(posedge clk) begin
        if (rst_n) begin
            no_write_overlap: assert (!(diff_valid && prod_valid));
            restart_on_sof: assert (!restart || sample_channel == 5'd0);
            if (read_valid) begin
                read_matches_slot: assert (slot_channel[read_slot] == read_address[5:1]);
            end
        end
    end

endmodule
