// Sample period timer. Phase and period run one cycle ahead of the partitions, which register
// them beside their ADC capture flops, so a partition stamps each sample with the count of its
// own capture cycle. While unlocked, the first sof reported by any partition re-aligns the phase
// so that this sample was captured at phase 0, and a new period starts. Two whole periods without
// an sof captured at phase 0 unlock the timer again.
module period_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  stat_sof,
    output logic [5:0]  phase,
    output logic [15:0] period,
    output logic        period_tick,
    output logic        locked
);

    // An sof captured at edge t is reported after edge t+1 and registered here at edge t+2, so
    // the timer re-aligns at edge t+3 to the phase that edge would have in step.
    localparam logic [5:0] ALIGNED_PHASE = 6'd4;
    localparam logic [5:0] SOF_SEEN_PHASE = 6'd3;

    logic sof_reported;
    logic realign;
    logic sof_in_step;
    logic period_end;
    logic sof_this_period;
    logic missed_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_reported <= 1'b0;
        end else begin
            sof_reported <= |stat_sof;
        end
    end

    assign realign = !locked && sof_reported;
    assign sof_in_step = locked && sof_reported && (phase == SOF_SEEN_PHASE);
    assign period_end = (phase == 6'd63);

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 6'd0;
            period <= 16'd0;
            period_tick <= 1'b0;
        end else begin
            if (realign) begin
                phase <= ALIGNED_PHASE;
            end else begin
                phase <= phase + 6'd1;
            end
            if (realign || period_end) begin
                period <= period + 16'd1;
            end
            period_tick <= realign || period_end;
        end
    end

    // lock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            sof_this_period <= 1'b0;
            missed_one <= 1'b0;
        end else if (realign) begin
            locked <= 1'b1;
            sof_this_period <= 1'b1;
            missed_one <= 1'b0;
        end else if (locked) begin
            if (period_end) begin
                sof_this_period <= 1'b0;
                missed_one <= !sof_this_period;
                if (!sof_this_period && missed_one) begin
                    locked <= 1'b0;
                end
            end else if (sof_in_step) begin
                sof_this_period <= 1'b1;
            end
        end
    end

endmodule
