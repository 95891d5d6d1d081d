// ADC input registers, channel count and step check of one group.
// Every input is registered first, and a sample is taken from those registers unless
// the previous cycle took one or the filter state is still being cleared. The channel is
// zero on adc_sof and counts up otherwise. A period is complete when its sof sample
// came at phase 0, 32 samples were stamped with it and no other sof was seen.
module adc_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] adc_data,
    input  logic        adc_valid,
    input  logic        adc_sof,
    input  logic [5:0]  period_phase,
    input  logic [15:0] period_count,

    input  logic        filter_ready,

    output logic [5:0]  phase,
    output logic [15:0] period,
    output logic        sample_valid,
    output logic [4:0]  sample_channel,
    output logic [11:0] sample_data,
    output logic        period_end,
    output logic        period_complete,

    output logic        stat_sof,
    output logic        stat_in_step,
    output logic        stat_step_lost
);

    logic       valid_q;
    logic       sof_q;
    logic       taken_last;
    logic [4:0] last_channel;

    logic       period_odd_last;
    logic       step_sof_seen;
    logic       step_error;
    logic [5:0] step_count;
    logic       step_first;
    logic       sof_taken;
    logic       sof_seen_next;
    logic       error_next;
    logic [5:0] count_base;
    logic [5:0] count_next;

    // input registers
    always_ff @(posedge clk) begin
        sample_data <= adc_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            sof_q <= 1'b0;
            phase <= '0;
            period <= '0;
        end else begin
            valid_q <= adc_valid;
            sof_q <= adc_sof;
            phase <= period_phase;
            period <= period_count;
        end
    end

    // sample acceptance and channel count
    assign sample_valid = valid_q && !taken_last && filter_ready;
    assign sample_channel = sof_q ? 5'd0 : last_channel + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_last <= 1'b0;
            last_channel <= 5'd31;
        end else begin
            taken_last <= sample_valid;
            if (sample_valid) begin
                last_channel <= sample_channel;
            end
        end
    end

    // step check of the current period
    // A period starts in the first cycle that shows its count. That is phase 0, except for the
    // lock period, which the timer starts at phase 4 while the locking sample and the one after
    // it keep the old count. The count steps by one at every start, so its low bit is enough.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_odd_last <= 1'b0;
        end else begin
            period_odd_last <= period[0];
        end
    end

    assign step_first = (period[0] != period_odd_last);
    assign sof_taken = sample_valid && sof_q;
    assign sof_seen_next = step_first ? sof_taken : step_sof_seen;
    assign count_base = step_first ? 6'd0 : step_count;
    assign count_next = count_base + {5'd0, sample_valid};
    assign error_next = (step_first ? 1'b0 : step_error)
                      || (sof_taken && phase != 6'd0)
                      || (sample_valid && count_base == 6'd32);
    assign period_end = (phase == 6'd63);
    assign period_complete = sof_seen_next && !error_next && count_next == 6'd32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_sof_seen <= 1'b0;
            step_error <= 1'b0;
            step_count <= '0;
        end else begin
            step_sof_seen <= sof_seen_next;
            step_error <= error_next;
            if (!error_next) begin
                step_count <= count_next;
            end
        end
    end

    // status pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_sof <= 1'b0;
            stat_in_step <= 1'b0;
            stat_step_lost <= 1'b0;
        end else begin
            stat_sof <= sof_taken;
            stat_step_lost <= 1'b0;
            if (period_end) begin
                stat_in_step <= period_complete;
                stat_step_lost <= stat_in_step && !period_complete;
            end
        end
    end

endmodule
