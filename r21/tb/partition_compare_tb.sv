// Release 2.1's partition against release 2.0's (modules renamed _r20) on the same random inputs.
`timescale 1ns/1ps

// Clock-gate phase check. Each clock-gate cell's clock pin must follow the bench's clock: a gate
// clocked on the wrong edge loads its registers half a cycle early, which no output of this bench
// shows at zero delay. The bench copies its clock here a quarter period after each edge, and the
// check bound into every gate cell compares the cell's clock pin with it then.
package gate_probe_pkg;
    logic clock;
endpackage

module gate_phase_check (input wire CLK);
    always @(gate_probe_pkg::clock) begin
        if (CLK !== gate_probe_pkg::clock) begin
            $error("clock gate %m: clock pin %b a quarter period after the bench's clock went to %b", CLK, gate_probe_pkg::clock);
        end
    end
endmodule

bind sg13g2_slgcp_1 gate_phase_check u_phase_check (.CLK(CLK));

module partition_compare_tb;

    // clock and run length
    real         period_ns = 8.333;
    int unsigned cycles = 120000;
    int unsigned seed = 1;
    logic        clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        forever #(period_ns / 2.0) clk = !clk;
    end

    always @(clk) begin
        #(period_ns / 4.0);
        gate_probe_pkg::clock = clk;
    end

    // shared inputs
    logic        rst_n = 1'b1;
    logic [11:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        adc_sof = 1'b0;
    logic [11:0] cfg_threshold = 12'd200;
    logic [7:0]  cfg_coef0 = 8'd32;
    logic [7:0]  cfg_coef1 = 8'd16;
    logic [7:0]  cfg_coef2 = 8'd8;
    logic [5:0]  period_phase = '0;
    logic [15:0] period_count = '0;
    logic        prim_ready = 1'b0;
    logic [4:0]  desc_channel = '0;
    logic [15:0] desc_start = '0;
    logic [3:0]  desc_words = '0;
    logic        desc_valid = 1'b0;
    logic        wave_ready = 1'b0;

    // outputs of each release
    logic [3:0]  dut_scan_out, ref_scan_out;
    logic [31:0] dut_hit_flags, ref_hit_flags;
    logic        dut_hit_strobe, ref_hit_strobe;
    logic [61:0] dut_prim_data, ref_prim_data;
    logic        dut_prim_valid, ref_prim_valid;
    logic        dut_desc_ready, ref_desc_ready;
    logic [31:0] dut_wave_data, ref_wave_data;
    logic        dut_wave_last, ref_wave_last;
    logic        dut_wave_valid, ref_wave_valid;
    logic        dut_stat_sof, ref_stat_sof;
    logic        dut_stat_in_step, ref_stat_in_step;
    logic        dut_stat_step_lost, ref_stat_step_lost;
    logic        dut_stat_prim_drop, ref_stat_prim_drop;
    logic        dut_stat_order_err, ref_stat_order_err;

    roi_partition dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (4'b0000),
        .scan_out       (dut_scan_out),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .adc_sof        (adc_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (dut_hit_flags),
        .hit_strobe     (dut_hit_strobe),
        .prim_data      (dut_prim_data),
        .prim_valid     (dut_prim_valid),
        .prim_ready     (prim_ready),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (desc_valid),
        .desc_ready     (dut_desc_ready),
        .wave_data      (dut_wave_data),
        .wave_last      (dut_wave_last),
        .wave_valid     (dut_wave_valid),
        .wave_ready     (wave_ready),
        .stat_sof       (dut_stat_sof),
        .stat_in_step   (dut_stat_in_step),
        .stat_step_lost (dut_stat_step_lost),
        .stat_prim_drop (dut_stat_prim_drop),
        .stat_order_err (dut_stat_order_err)
    );

    roi_partition_r20 reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (4'b0000),
        .scan_out       (ref_scan_out),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .adc_sof        (adc_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (ref_hit_flags),
        .hit_strobe     (ref_hit_strobe),
        .prim_data      (ref_prim_data),
        .prim_valid     (ref_prim_valid),
        .prim_ready     (prim_ready),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (desc_valid),
        .desc_ready     (ref_desc_ready),
        .wave_data      (ref_wave_data),
        .wave_last      (ref_wave_last),
        .wave_valid     (ref_wave_valid),
        .wave_ready     (wave_ready),
        .stat_sof       (ref_stat_sof),
        .stat_in_step   (ref_stat_in_step),
        .stat_step_lost (ref_stat_step_lost),
        .stat_prim_drop (ref_stat_prim_drop),
        .stat_order_err (ref_stat_order_err)
    );

    // random numbers, our own generator so that a seed means the same run in any simulator
    logic [63:0] state;

    function automatic logic [31:0] random();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state[63:32];
    endfunction

    function automatic int unsigned below(int unsigned limit);
        return random() % limit;
    endfunction

    function automatic bit chance(int unsigned one_in);
        return below(one_in) == 0;
    endfunction

    // comparison
    int unsigned cycle;
    bit          armed;
    bit          flags_loaded;
    bit          prim_loaded;
    bit          wave_loaded;
    int unsigned mismatches;

    task automatic differ(string name, logic [63:0] dut_value, logic [63:0] ref_value);
        $display("cycle %0d: %s is %h in release 2.1 and %h in release 2.0", cycle, name, dut_value, ref_value);
        mismatches++;
    endtask

    task automatic compare();
        if (dut_scan_out !== ref_scan_out) differ("scan_out", 64'(dut_scan_out), 64'(ref_scan_out));
        if (dut_hit_strobe !== ref_hit_strobe) differ("hit_strobe", 64'(dut_hit_strobe), 64'(ref_hit_strobe));
        if (dut_prim_valid !== ref_prim_valid) differ("prim_valid", 64'(dut_prim_valid), 64'(ref_prim_valid));
        if (dut_desc_ready !== ref_desc_ready) differ("desc_ready", 64'(dut_desc_ready), 64'(ref_desc_ready));
        if (dut_wave_valid !== ref_wave_valid) differ("wave_valid", 64'(dut_wave_valid), 64'(ref_wave_valid));
        if (dut_stat_sof !== ref_stat_sof) differ("stat_sof", 64'(dut_stat_sof), 64'(ref_stat_sof));
        if (dut_stat_in_step !== ref_stat_in_step) differ("stat_in_step", 64'(dut_stat_in_step), 64'(ref_stat_in_step));
        if (dut_stat_step_lost !== ref_stat_step_lost) differ("stat_step_lost", 64'(dut_stat_step_lost), 64'(ref_stat_step_lost));
        if (dut_stat_prim_drop !== ref_stat_prim_drop) differ("stat_prim_drop", 64'(dut_stat_prim_drop), 64'(ref_stat_prim_drop));
        if (dut_stat_order_err !== ref_stat_order_err) differ("stat_order_err", 64'(dut_stat_order_err), 64'(ref_stat_order_err));

        // Data in every cycle, valid or not, once it has been valid since power-up: release 2.1 keeps
        // each output as release 2.0 does, and a gate opened too often loads a data register
        // while its valid is low. Before its first load a register without reset holds whatever it
        // started with, which differs between the two copies on random starts.
        if (ref_hit_strobe) flags_loaded = 1;
        if (ref_prim_valid) prim_loaded = 1;
        if (ref_wave_valid) wave_loaded = 1;
        if (flags_loaded && dut_hit_flags !== ref_hit_flags) differ("hit_flags", 64'(dut_hit_flags), 64'(ref_hit_flags));
        if (prim_loaded && dut_prim_data !== ref_prim_data) differ("prim_data", 64'(dut_prim_data), 64'(ref_prim_data));
        if (wave_loaded && dut_wave_data !== ref_wave_data) differ("wave_data", 64'(dut_wave_data), 64'(ref_wave_data));
        if (wave_loaded && dut_wave_last !== ref_wave_last) differ("wave_last", 64'(dut_wave_last), 64'(ref_wave_last));
    endtask

    // what the stimulus reached
    int unsigned reset_pulses;
    int unsigned late_samples;
    int unsigned primitives;
    int unsigned tot_saturated;
    int unsigned sum_saturated;
    int unsigned descriptors;
    int unsigned wave_words;
    int unsigned strobes_with_hits;
    int unsigned order_errors;
    int unsigned drops;

    task automatic count();
        if (ref_prim_valid) begin
            primitives++;
            if (ref_prim_data[40:33] == 8'd255) tot_saturated++;
            if (ref_prim_data[20:0] == {21{1'b1}}) sum_saturated++;
        end
        if (ref_wave_valid) wave_words++;
        if (ref_hit_strobe && ref_hit_flags != '0) strobes_with_hits++;
        if (ref_stat_order_err) order_errors++;
        if (ref_stat_prim_drop) drops++;
    endtask

    // period timer of the top
    // The count steps only at phase 0, since release 2.1 starts a period in the first cycle that
    // shows its count and release 2.0 at phase 0.
    task automatic advance_timer();
        if (period_phase == 6'd63) period_count = period_count + 16'd1;
        period_phase = period_phase + 6'd1;
    endtask

    // channel levels, short pulses and the long pulse
    logic [11:0] level [32];
    int unsigned pulse_left [32];
    logic [11:0] pulse_height [32];
    logic [31:0] long_channels;
    int unsigned long_low;
    int unsigned long_high;

    function automatic logic [11:0] sample_of(int unsigned channel);
        int value;
        if (long_channels[channel] && long_low > 0) return 12'd0;
        if (long_channels[channel] && long_high > 0) return 12'd4095;
        if (pulse_left[channel] == 0 && chance(48)) begin
            pulse_left[channel] = 1 + below(8);
            pulse_height[channel] = 12'(20 + below(3000));
        end
        value = int'(level[channel]) + int'(below(17)) - 8;
        if (pulse_left[channel] > 0) begin
            pulse_left[channel]--;
            value += int'(pulse_height[channel]);
        end
        if (value < 0) value = 0;
        if (value > 4095) value = 4095;
        return 12'(value);
    endfunction

    // ADC frames: clean, late, idle, started off phase, or noise
    typedef enum int {CLEAN, LATE, IDLE, OFF_PHASE, NOISE} frame_kind_t;
    frame_kind_t frame_kind;
    bit          frame_active;
    int unsigned frame_channel;
    int unsigned frame_wait;
    int unsigned late_one_in;

    int unsigned settle;

    task automatic drive_adc(logic [5:0] phase);
        adc_valid = 1'b0;
        adc_sof = 1'b0;
        adc_data = 12'(random());

        // A frame cut short, by a reset or by the next frame, or one that runs into the memory
        // clear after a reset, brings an order error at the next adc_sof, after which the two
        // releases differ by design. So a reset ends the frame, frames start 100 cycles after it,
        // and a frame that runs past phase 0 is finished before the next one starts.
        if (!rst_n) begin
            frame_active = 0;
            settle = 0;
        end else if (settle < 100) begin
            settle++;
        end
        if (phase == 6'd0) begin
            if (long_low > 0) long_low--;
            else if (long_high > 0) long_high--;
        end
        if (phase == 6'd0 && !frame_active && settle == 100) begin
            case (below(20))
                0, 1, 2:  frame_kind = LATE;
                3:        frame_kind = IDLE;
                4:        frame_kind = OFF_PHASE;
                5:        frame_kind = NOISE;
                default:  frame_kind = CLEAN;
            endcase
            if (long_high > 0) frame_kind = CLEAN;
            frame_active = frame_kind inside {CLEAN, LATE, OFF_PHASE};
            frame_channel = 0;
            frame_wait = (frame_kind == OFF_PHASE) ? 1 + below(9) : 0;
        end

        if (frame_kind == NOISE) begin
            adc_valid = chance(2);
            adc_sof = chance(12);
        end else if (frame_active) begin
            if (frame_wait > 0) begin
                frame_wait--;
            end else begin
                adc_valid = 1'b1;
                adc_sof = (frame_channel == 0);
                adc_data = sample_of(frame_channel);
                frame_channel++;
                frame_wait = 1;
                // A late sample comes after its slot's second state word has been loaded.
                if (frame_kind == LATE && chance(late_one_in)) begin
                    frame_wait += 1 + below(3);
                    late_samples++;
                end
                if (frame_channel == 32) frame_active = 0;
            end
        end
    endtask

    // segments of the run, each with its own configuration and ready patterns
    int unsigned segment_left;
    int unsigned prim_pattern;
    int unsigned wave_pattern;
    int unsigned desc_one_in;
    bit          long_done;

    task automatic random_config();
        cfg_threshold = 12'(chance(4) ? below(4096) : below(600));
        cfg_coef0 = 8'(chance(5) ? random() : 16 + below(100));
        cfg_coef1 = 8'(chance(5) ? random() : below(64));
        cfg_coef2 = 8'(chance(5) ? random() : below(32));
    endtask

    task automatic new_segment();
        prim_pattern = below(4);
        wave_pattern = below(4);
        desc_one_in = 4 + below(60);
        late_one_in = 2 + below(8);
        if (!long_done && (cycle > 8000 || chance(3))) begin
            // One channel set over threshold for 300 periods, long enough for the time over
            // threshold to saturate at 255 samples and the sum at 2^21 - 1.
            long_done = 1;
            long_channels = random() & random();
            long_low = 3;
            long_high = 300;
            segment_left = (long_low + long_high + 4) * 64;
            cfg_threshold = 12'(20 + below(300));
            cfg_coef0 = 8'(96 + below(32));
            cfg_coef1 = 8'(96 + below(32));
            cfg_coef2 = 8'(96 + below(32));
        end else begin
            long_channels = '0;
            long_low = 0;
            long_high = 0;
            segment_left = 2000 + below(12000);
            random_config();
        end
    endtask

    function automatic logic ready_of(int unsigned pattern);
        case (pattern)
            0:       return 1'b1;
            1:       return chance(2);
            2:       return chance(8);
            default: return !chance(8);
        endcase
    endfunction

    // descriptor sender, loading only when its copy of ready was high before the edge
    logic ready_seen;
    logic ready_copy;

    task automatic drive_descriptor();
        ready_copy = ready_seen;
        ready_seen = dut_desc_ready;
        desc_valid = 1'b0;
        if (rst_n && ready_copy && chance(desc_one_in)) begin
            desc_valid = 1'b1;
            desc_channel = 5'(random());
            desc_words = 4'(random());
            if (chance(10)) desc_start = 16'(random()) & 16'hfffe;
            else desc_start = (period_count - 16'(below(90))) & 16'hfffe;
            descriptors++;
        end
    endtask

    // reset pulses
    int unsigned reset_left;

    task automatic drive_reset();
        if (reset_left > 0) begin
            reset_left--;
            rst_n = (reset_left == 0);
        end else if (cycle > 2000 && long_high == 0 && chance(20000)) begin
            reset_left = 1 + below(6);
            rst_n = 1'b0;
        end
    endtask

    always @(negedge rst_n) reset_pulses++;

    // watchdog
    initial begin
        #(period_ns * (real'(cycles) + 1000.0));
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        $finish;
    end

    initial begin
        state = 64'h9e3779b97f4a7c15 ^ {32'd0, seed};
        for (int i = 0; i < 8; i++) void'(random());
        foreach (level[channel]) begin
            level[channel] = 12'(100 + below(2500));
            pulse_left[channel] = 0;
        end
        ready_seen = 1'b0;
        reset_left = 4;
        new_segment();

        // The first reset falls after time zero, so that every flop with an asynchronous reset sees it.
        #1 rst_n = 1'b0;

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            // Release 2.1 refuses only the sample of an order error and release 2.0 the next one
            // too, so from an order error on the two differ by design. Both are then reset
            // together, and the comparison starts again once every data output has been loaded.
            if (armed && (dut_stat_order_err || ref_stat_order_err)) begin
                count();
                armed = 0;
                flags_loaded = 0;
                prim_loaded = 0;
                wave_loaded = 0;
                reset_left = 1 + below(6);
                rst_n = 1'b0;
            end else if (armed) begin
                compare();
                count();
                if (mismatches > 0) break;
            end
            if (rst_n) armed = 1;

            if (segment_left > 0) segment_left--;
            else new_segment();
            if (long_high == 0 && chance(4000)) random_config();
            prim_ready = ready_of(prim_pattern);
            wave_ready = ready_of(wave_pattern);
            advance_timer();
            drive_adc(period_phase);
            drive_descriptor();
            drive_reset();
        end

        $display("compare: %0d cycles, %0d resets", cycle, reset_pulses);
        $display("compare: %0d late samples, %0d order errors, each followed by a reset", late_samples, order_errors);
        $display("compare: %0d strobes with hits", strobes_with_hits);
        $display("compare: %0d primitives, %0d dropped", primitives, drops);
        $display("compare: %0d with time over threshold 255, %0d with sum saturated", tot_saturated, sum_saturated);
        $display("compare: %0d descriptors, %0d waveform words", descriptors, wave_words);
        if (mismatches > 0) begin
            $display("BENCH FAIL: release 2.1 differs from release 2.0 at cycle %0d (seed %0d)", cycle, seed);
        end else if (reset_pulses < 2 || late_samples == 0 || tot_saturated == 0 || sum_saturated == 0 || wave_words == 0) begin
            $display("BENCH FAIL: the stimulus missed a case it is meant to reach");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
