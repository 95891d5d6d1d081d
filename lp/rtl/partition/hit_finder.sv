// Threshold, per-channel hit state and hit flags of one group.
// The channel's state is read into the stage register with the threshold compare, and
// updated one cycle later. A sample below threshold on an active channel ends the hit
// and loads the primitive register. Each channel's state sits behind its own clock gate.
// Flags are kept per period in two banks and sent once per period, masked while out of step.
// The stage, primitive and flag registers are gated on their own load terms too.
module hit_finder (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [11:0]        cfg_threshold,
    input  logic [5:0]         phase,
    input  logic               period_odd,
    input  logic               in_step,

    input  logic               filtered_valid,
    input  logic [4:0]         filtered_channel,
    input  logic [15:0]        filtered_period,
    input  logic signed [15:0] filtered_value,

    output logic               prim_valid,
    output logic [61:0]        prim_data,

    output logic [31:0]        hit_flags,
    output logic               hit_strobe
);

    // per-channel state
    logic [31:0]        active;
    logic [15:0]        start [32];
    logic [7:0]         tot [32];
    logic [11:0]        peak [32];
    logic [20:0]        sum [32];
    logic [31:0]        channel_enable;
    logic [31:0]        channel_clock;

    // stage registers
    logic signed [15:0] threshold;
    logic               over;
    logic               stage_valid;
    logic [4:0]         stage_channel;
    logic [15:0]        stage_period;
    logic [14:0]        stage_value;
    logic               stage_over;
    logic               stage_active;
    logic [15:0]        stage_start;
    logic [7:0]         stage_tot;
    logic [11:0]        stage_peak;
    logic [20:0]        stage_sum;

    // update
    logic [11:0]        clipped;
    logic [21:0]        sum_next;
    logic               new_active;
    logic [15:0]        new_start;
    logic [7:0]         new_tot;
    logic [11:0]        new_peak;
    logic [20:0]        new_sum;
    logic               hit_end;

    // flags
    logic [31:0]        flags_even;
    logic [31:0]        flags_odd;
    logic               send;
    logic               even_enable;
    logic               odd_enable;

    // gated clocks
    logic               stage_clock;
    logic               prim_clock;
    logic               flags_clock;
    logic               even_clock;
    logic               odd_clock;

    // threshold compare and state read
    assign threshold = {4'b0000, cfg_threshold};
    assign over = filtered_value > threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= filtered_valid;
        end
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (filtered_valid),
        .test_enable (scan_en),
        .gclk        (stage_clock)
    );

    // A value over threshold is positive, so bit 15 is not kept.
    always_ff @(posedge stage_clock) begin
        stage_channel <= filtered_channel;
        stage_period <= filtered_period;
        stage_value <= filtered_value[14:0];
        stage_over <= over;
        stage_active <= active[filtered_channel];
        stage_start <= start[filtered_channel];
        stage_tot <= tot[filtered_channel];
        stage_peak <= peak[filtered_channel];
        stage_sum <= sum[filtered_channel];
    end

    // state update
    assign clipped = (stage_value[14:12] != 3'd0) ? 12'd4095 : stage_value[11:0];
    assign sum_next = {1'b0, stage_sum} + {7'd0, stage_value};
    assign new_active = stage_over;

    always_comb begin
        if (stage_active) begin
            new_start = stage_start;
            new_tot = (stage_tot == 8'd255) ? 8'd255 : stage_tot + 8'd1;
            new_peak = (clipped > stage_peak) ? clipped : stage_peak;
            new_sum = sum_next[21] ? {21{1'b1}} : sum_next[20:0];
        end else begin
            new_start = stage_period;
            new_tot = 8'd1;
            new_peak = clipped;
            new_sum = {6'd0, stage_value};
        end
    end

    assign hit_end = stage_valid && !stage_over && stage_active;

    // channel state behind one clock gate each
    for (genvar channel = 0; channel < 32; channel++) begin : g_channel
        assign channel_enable[channel] = stage_valid
                                       && stage_channel == channel
                                       && (stage_over || stage_active);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (channel_enable[channel]),
            .test_enable (scan_en),
            .gclk        (channel_clock[channel])
        );

        logic        active_bit;
        logic [15:0] start_value;
        logic [7:0]  tot_value;
        logic [11:0] peak_value;
        logic [20:0] sum_value;

        always_ff @(posedge channel_clock[channel] or negedge rst_n) begin
            if (!rst_n) begin
                active_bit <= 1'b0;
            end else begin
                active_bit <= new_active;
            end
        end

        always_ff @(posedge channel_clock[channel]) begin
            start_value <= new_start;
            tot_value <= new_tot;
            peak_value <= new_peak;
            sum_value <= new_sum;
        end

        assign active[channel] = active_bit;
        assign start[channel] = start_value;
        assign tot[channel] = tot_value;
        assign peak[channel] = peak_value;
        assign sum[channel] = sum_value;
    end

    // primitive register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prim_valid <= 1'b0;
        end else begin
            prim_valid <= hit_end;
        end
    end

    clock_gate u_prim_gate (
        .clk         (clk),
        .enable      (hit_end),
        .test_enable (scan_en),
        .gclk        (prim_clock)
    );

    always_ff @(posedge prim_clock) begin
        prim_data <= {stage_channel, stage_start, stage_tot, stage_peak, stage_sum};
    end

    // flags by period parity, sent and cleared in the next period
    assign send = (phase == 6'd15);
    assign even_enable = (send && period_odd) || (stage_valid && !stage_period[0] && stage_over);
    assign odd_enable = (send && !period_odd) || (stage_valid && stage_period[0] && stage_over);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_strobe <= 1'b0;
        end else begin
            hit_strobe <= send;
        end
    end

    clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gclk        (flags_clock)
    );

    always_ff @(posedge flags_clock or negedge rst_n) begin
        if (!rst_n) begin
            hit_flags <= '0;
        end else begin
            hit_flags <= in_step ? (period_odd ? flags_even : flags_odd) : 32'd0;
        end
    end

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_enable),
        .test_enable (scan_en),
        .gclk        (even_clock)
    );

    always_ff @(posedge even_clock or negedge rst_n) begin
        if (!rst_n) begin
            flags_even <= '0;
        end else if (send && period_odd) begin
            flags_even <= '0;
        end else begin
            flags_even[stage_channel] <= 1'b1;
        end
    end

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_enable),
        .test_enable (scan_en),
        .gclk        (odd_clock)
    );

    always_ff @(posedge odd_clock or negedge rst_n) begin
        if (!rst_n) begin
            flags_odd <= '0;
        end else if (send && !period_odd) begin
            flags_odd <= '0;
        end else begin
            flags_odd[stage_channel] <= 1'b1;
        end
    end

endmodule
