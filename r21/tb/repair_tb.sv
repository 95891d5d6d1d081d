// Self-checking testbench of fraser_roi at its ports, one run per +test
`timescale 1ns/1ps

module repair_tb;

    localparam int CHANNELS = 128;
    localparam int MAX_FRAMES = 16384;
    localparam int MAX_PRIMS = 16384;
    localparam int MAX_WINDOWS = 16384;
    localparam int UNKNOWN = -1000000;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
    localparam logic [11:0] ADDR_FIR = 12'h008;
    localparam logic [11:0] ADDR_COINC = 12'h00C;
    localparam logic [11:0] ADDR_STEP_LOST = 12'h014;
    localparam logic [11:0] ADDR_PRIM_DROP = 12'h018;
    localparam logic [11:0] ADDR_DESC_DROP = 12'h01C;
    localparam logic [11:0] ADDR_ORDER_ERR = 12'h020;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
    localparam logic [31:0] ID_VALUE = 32'h524F4931;
    localparam int THRESHOLD = 64;

    // Clocks
    localparam realtime PERIOD_B = 10.416;
    localparam realtime PERIOD_P = 40.0;
    realtime period_a = 8.333;
    logic    clk_a = 1'b0;
    logic    clk_b = 1'b0;
    logic    pclk = 1'b0;
    logic    scan_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_a)) period_a = 8.333;
    end

    always #(period_a / 2.0) clk_a = ~clk_a;
    always #(PERIOD_B / 2.0) clk_b = ~clk_b;
    always #(PERIOD_P / 2.0) pclk = ~pclk;
    always #(PERIOD_P / 2.0) scan_clk = ~scan_clk;

    // The core runs on clk_a in every run, so its edges are counted on clk_a
    longint cycle = 0;

    always @(posedge clk_a) cycle <= cycle + 1;

    // Design ports
    logic        clk_sel = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = '0;
    wire  [19:0] scan_out;
    logic [11:0] adc_data [4];
    logic        adc_valid [4];
    logic        adc_sof [4];
    wire  [63:0] prim_data;
    wire         prim_valid;
    logic        prim_ready = 1'b1;
    wire  [31:0] wave_data;
    wire         wave_valid;
    wire         wave_last;
    logic        wave_ready = 1'b1;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;

    initial begin
        for (int g = 0; g < 4; g++) begin
            adc_data[g] = '0;
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
        end
    end

    fraser_roi dut (
        .clk_a      (clk_a),
        .clk_b      (clk_b),
        .pclk       (pclk),
        .scan_clk   (scan_clk),
        .clk_sel    (clk_sel),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .adc0_data  (adc_data[0]),
        .adc1_data  (adc_data[1]),
        .adc2_data  (adc_data[2]),
        .adc3_data  (adc_data[3]),
        .adc0_valid (adc_valid[0]),
        .adc1_valid (adc_valid[1]),
        .adc2_valid (adc_valid[2]),
        .adc3_valid (adc_valid[3]),
        .adc0_sof   (adc_sof[0]),
        .adc1_sof   (adc_sof[1]),
        .adc2_sof   (adc_sof[2]),
        .adc3_sof   (adc_sof[3]),
        .prim_data  (prim_data),
        .prim_valid (prim_valid),
        .prim_ready (prim_ready),
        .wave_data  (wave_data),
        .wave_valid (wave_valid),
        .wave_last  (wave_last),
        .wave_ready (wave_ready),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .irq        (irq)
    );

    // Run bookkeeping
    string test_name = "";
    int    seed = 1;
    int    errors = 0;
    int    checks = 0;
    string rules_broken [$];

    int    shown [string];
    string section = "";
    int    section_errors = 0;

    function automatic void fail(input string rule, input string detail);
        bit known;
        errors++;
        if (!shown.exists(rule)) shown[rule] = 0;
        shown[rule] += 1;
        if (shown[rule] <= 6) $display("ERROR cycle %0d: %s: %s", cycle, rule, detail);
        known = 1'b0;
        foreach (rules_broken[i]) if (rules_broken[i] == rule) known = 1'b1;
        if (!known) rules_broken.push_back(rule);
    endfunction

    // Errors are also totalled by part of a run
    function automatic void start_section(input string name);
        if (section != "" && errors > section_errors) $display("%s: %0d errors", section, errors - section_errors);
        section = name;
        section_errors = errors;
    endfunction

    // $fatal gives the non-zero exit status that $finish would not
    function automatic void stop_run(input string rule);
        $display("BENCH FAIL %s", rule);
        $fatal(1, "BENCH FAIL %s", rule);
    endfunction

    // A run that cannot go on is no verdict on the design
    function automatic void bench_error(input string text);
        $display("BENCH ERROR %s", text);
        $fatal(1, "BENCH ERROR %s", text);
    endfunction

    logic [31:0] lfsr = 32'h1;

    function automatic logic [31:0] next_random();
        lfsr = lfsr ^ (lfsr << 13);
        lfsr = lfsr ^ (lfsr >> 17);
        lfsr = lfsr ^ (lfsr << 5);
        return lfsr;
    endfunction

    // Frame plan
    // Frame n puts channel k of every group on the capture edge frame_edge[n] + 2k. Frames are planned
    // in edge order and never overlap.
    longint  frame_edge [MAX_FRAMES];
    int      frame_total = 0;
    int      frame_at = 0;
    bit      frame_idle [4][MAX_FRAMES];
    byte     frame_skip [4][MAX_FRAMES];     // position left out, or -1
    byte     frame_early [4][MAX_FRAMES];    // position with an extra adc_sof, or 0
    shortint amplitude [CHANNELS][MAX_FRAMES];
    int      base_value = 800;
    bit      noise_on = 1'b1;

    function automatic int plan_frames(input longint first_edge, input int count);
        int first;
        first = frame_total;
        if (frame_total + count > MAX_FRAMES) bench_error("frame plan too long for the tables");
        if (frame_total > 0 && first_edge < frame_edge[frame_total - 1] + 64) bench_error("frames planned out of order");
        for (int i = 0; i < count; i++) begin
            int n;
            n = frame_total + i;
            frame_edge[n] = first_edge + 64 * longint'(i);
            for (int g = 0; g < 4; g++) begin
                frame_idle[g][n] = 1'b0;
                frame_skip[g][n] = -1;
                frame_early[g][n] = 0;
            end
            for (int c = 0; c < CHANNELS; c++) amplitude[c][n] = 0;
        end
        frame_total += count;
        return first;
    endfunction

    function automatic longint next_frame_edge();
        return frame_edge[frame_total - 1] + 64;
    endfunction

    task automatic add_hit(input int channel, input int frame, input int count, input int height);
        for (int n = frame; n < frame + count; n++) amplitude[channel][n] += shortint'(height);
    endtask

    function automatic int sample_value(input int channel, input int frame);
        int value;
        value = base_value + 2 * (channel % 32) + amplitude[channel][frame];
        if (noise_on) value += (channel * 37 + frame * 11) % 7 - 3;
        if (value < 0) value = 0;
        if (value > 4095) value = 4095;
        return value;
    endfunction

    // Model of the capture side, from the inputs alone
    // The timer is followed as the partitions see it: one count a capture edge, realigned three edges
    // after the capture edge of a locking adc_sof, so that sample and the next keep the old count.
    // Periods are counted from the first lock after rst_n, which is period 0 here, and the design's
    // count is learned from the first primitive.
    int     epoch = 0;
    bit     timer_known = 1'b0;
    bit     timer_locked = 1'b0;
    int     timer_phase = 0;
    int     timer_period = UNKNOWN;
    bit     period_had_sof = 1'b0;
    bit     missed_one = 1'b0;
    bit     sof_pipe [3];
    int     locks = 0;
    int     view_phase = 0;
    int     view_period = UNKNOWN;
    bit     offset_known = 1'b0;
    int     offset = 0;

    bit     taken_last [4];
    int     last_channel [4];
    bit     in_step [4];
    int     step_lost [4];
    int     order_errors = 0;
    int     drive_frame [4];
    int     drive_position [4];

    // per group and period, and per channel and period
    int     period_samples [longint];
    int     period_sofs [longint];
    bit     period_sof_first [longint];
    int     recorded [longint];
    bit     over_flag [longint];
    int     label_of [longint];
    longint strobe_edge [int];

    function automatic longint group_key(input int g, input int period);
        return (longint'(g) << 32) + longint'(period);
    endfunction

    function automatic longint channel_key(input int channel, input int period);
        return (longint'(channel) << 32) + longint'(period);
    endfunction

    function automatic bit complete(input int g, input int period);
        longint key;
        key = group_key(g, period);
        if (period == UNKNOWN || !period_samples.exists(key)) return 1'b0;
        return period_sof_first.exists(key) && period_sofs[key] == 1 && period_samples[key] == 32;
    endfunction

    function automatic bit flag_sent(input int channel, input int period);
        return over_flag.exists(channel_key(channel, period)) && complete(channel / 32, period);
    endfunction

    // Filter and hit finder, default FIR (y = x)
    int  next_channel [4];
    bit  seeded [CHANNELS];
    int  pedestal [CHANNELS];
    bit  hit_active [CHANNELS];
    int  hit_start [CHANNELS];
    int  hit_tot [CHANNELS];
    int  hit_peak [CHANNELS];
    int  hit_sum [CHANNELS];

    // Expected primitives
    int     prim_count = 0;
    int     prim_channel [MAX_PRIMS];
    int     prim_start [MAX_PRIMS];
    int     prim_tot [MAX_PRIMS];
    int     prim_peak [MAX_PRIMS];
    int     prim_sum [MAX_PRIMS];
    longint prim_edge [MAX_PRIMS];
    byte    prim_state [MAX_PRIMS];     // 0 waiting, 1 seen, 2 written off
    int     prim_epoch [MAX_PRIMS];
    bit     prims_may_drop = 1'b0;
    bit     exact_latency = 1'b0;
    int     prims_seen = 0;
    int     prims_missing = 0;

    task automatic expect_prim(input int channel, input longint at_edge);
        if (prim_count == MAX_PRIMS) bench_error("too many primitives for the tables");
        prim_channel[prim_count] = channel;
        prim_start[prim_count] = hit_start[channel];
        prim_tot[prim_count] = hit_tot[channel];
        prim_peak[prim_count] = hit_peak[channel];
        prim_sum[prim_count] = hit_sum[channel];
        prim_edge[prim_count] = at_edge;
        prim_state[prim_count] = 0;
        prim_epoch[prim_count] = epoch;
        prim_count++;
    endtask

    task automatic filter_sample(input int g, input int local_channel, input int value, input int period, input longint at_edge);
        int channel;
        int x;
        channel = 32 * g + local_channel;

        // a sample whose channel is not the prefetched one is refused, and only that sample
        if (local_channel != next_channel[g]) begin
            if (order_errors < 65535) order_errors++;
            next_channel[g] = (local_channel + 1) % 32;
            return;
        end
        next_channel[g] = (local_channel + 1) % 32;

        if (!seeded[channel]) begin
            seeded[channel] = 1'b1;
            pedestal[channel] = value;
        end
        x = value - pedestal[channel];
        if (value > pedestal[channel]) pedestal[channel]++;
        else if (value < pedestal[channel]) pedestal[channel]--;

        if (x > THRESHOLD) begin
            int peak;
            peak = x > 4095 ? 4095 : x;
            if (period != UNKNOWN) over_flag[channel_key(channel, period)] = 1'b1;
            if (!hit_active[channel]) begin
                hit_active[channel] = 1'b1;
                hit_start[channel] = period;
                hit_tot[channel] = 1;
                hit_peak[channel] = peak;
                hit_sum[channel] = x;
            end else begin
                if (hit_tot[channel] < 255) hit_tot[channel]++;
                if (peak > hit_peak[channel]) hit_peak[channel] = peak;
                hit_sum[channel] += x;
                if (hit_sum[channel] > 21'h1FFFFF) hit_sum[channel] = 21'h1FFFFF;
            end
        end else if (hit_active[channel]) begin
            hit_active[channel] = 1'b0;
            expect_prim(channel, at_edge);
        end
    endtask

    task automatic capture_edge(input longint at_edge);
        bit sof_taken;
        bit reported;
        int old_phase;
        bit realign;

        // the partitions' registered copy of the count at this edge
        view_phase = timer_phase;
        view_period = timer_known ? timer_period : UNKNOWN;
        if (timer_known && view_phase == 16) strobe_edge[view_period] = at_edge;

        sof_taken = 1'b0;
        for (int g = 0; g < 4; g++) begin
            if (adc_valid[g] && !taken_last[g] && rst_n) begin
                int local_channel;
                longint key;
                local_channel = adc_sof[g] ? 0 : (last_channel[g] + 1) % 32;
                last_channel[g] = local_channel;
                taken_last[g] = 1'b1;
                if (adc_sof[g]) sof_taken = 1'b1;
                if (view_period != UNKNOWN) begin
                    key = group_key(g, view_period);
                    if (!period_samples.exists(key)) begin
                        period_samples[key] = 0;
                        period_sofs[key] = 0;
                    end
                    period_samples[key] += 1;
                    if (adc_sof[g]) begin
                        period_sofs[key] += 1;
                        if (view_phase == 0) period_sof_first[key] = 1'b1;
                    end
                    recorded[channel_key(32 * g + local_channel, view_period)] = int'(adc_data[g]);
                end
                if (drive_frame[g] >= 0)
                    label_of[channel_key(32 * g + drive_position[g], drive_frame[g])] = view_period;
                filter_sample(g, local_channel, int'(adc_data[g]), view_period, at_edge);
            end else begin
                taken_last[g] = 1'b0;
            end

            // step check at phase 63
            if (timer_known && view_phase == 63) begin
                bit now_in_step;
                now_in_step = complete(g, view_period);
                if (in_step[g] && !now_in_step && step_lost[g] < 255) step_lost[g]++;
                in_step[g] = now_in_step;
            end
        end

        // timer update at this edge, from an adc_sof taken three edges ago
        reported = sof_pipe[2];
        sof_pipe[2] = sof_pipe[1];
        sof_pipe[1] = sof_pipe[0];
        sof_pipe[0] = sof_taken;
        old_phase = timer_phase;
        realign = !timer_locked && reported;
        if (realign) begin
            timer_phase = 4;
            if (!timer_known) begin
                timer_known = 1'b1;
                timer_period = 0;
            end else begin
                timer_period++;
            end
            timer_locked = 1'b1;
            period_had_sof = 1'b1;
            missed_one = 1'b0;
            locks++;
            $display("cycle %0d: lock %0d, lock period %0d (counted from the first lock)", at_edge, locks, timer_period);
        end else begin
            timer_phase = (old_phase + 1) % 64;
            if (old_phase == 63 && timer_known) timer_period++;
            if (timer_locked) begin
                if (old_phase == 63) begin
                    if (!period_had_sof && missed_one) timer_locked = 1'b0;
                    missed_one = !period_had_sof;
                    period_had_sof = 1'b0;
                end else if (reported && old_phase == 3) begin
                    period_had_sof = 1'b1;
                end
            end
        end
    endtask

    // Design period of a 16-bit stamp near the present period
    function automatic int period_of_stamp(input int stamp);
        int now_design;
        now_design = (view_period + offset) & 16'hFFFF;
        return view_period - ((now_design - stamp) & 16'hFFFF);
    endfunction

    function automatic int design_period(input int period);
        return (period + offset) & 16'hFFFF;
    endfunction

    // Start of the first period after reset that a window may use, the lock period rounded up to even
    function automatic int first_window_period();
        return ((offset % 2) + 2) % 2;
    endfunction

    // Primitive monitor
    longint first_shown = 0;
    bit     shown_before = 1'b0;

    task automatic check_prim(input logic [63:0] word, input longint shown_edge);
        int channel;
        int start;
        int tot;
        int peak;
        int sum;
        int index;
        channel = int'(word[63:57]);
        start = int'(word[56:41]);
        tot = int'(word[40:33]);
        peak = int'(word[32:21]);
        sum = int'(word[20:0]);
        prims_seen++;
        index = -1;
        for (int i = 0; i < prim_count; i++) begin
            if (prim_state[i] != 0 || prim_channel[i] != channel) continue;
            if (prim_tot[i] != tot || prim_peak[i] != peak || prim_sum[i] != sum) continue;
            if (offset_known && design_period(prim_start[i]) != start) continue;
            index = i;
            break;
        end
        checks++;
        if (index < 0) begin
            fail("unexpected primitive",
                 $sformatf("%h: channel %0d start %0d tot %0d peak %0d sum %0d", word, channel, start, tot, peak, sum));
            return;
        end
        if (!offset_known) begin
            offset_known = 1'b1;
            offset = start - prim_start[index];
            $display("cycle %0d: the design numbers period 0 as %0d", cycle, offset);
        end
        prim_state[index] = 1;
        if (exact_latency && shown_edge - prim_edge[index] != 8)
            fail("primitive latency",
                 $sformatf("channel %0d shown %0d cycles after the capture edge of the sample that ended its hit, 8 expected",
                           channel, shown_edge - prim_edge[index]));
    endtask

    // Window monitor
    int     window_count = 0;
    int     window_channel [MAX_WINDOWS];
    int     window_start [MAX_WINDOWS];
    int     window_words [MAX_WINDOWS];
    int     window_epoch [MAX_WINDOWS];
    bit     in_window = 1'b0;
    int     word_index = 0;
    int     header_period = 0;
    int     good_halves = 0;
    int     lost_halves = 0;

    // Header latency from the judgement cycle of the window's last period, per channel. Nothing else is
    // in flight when it is measured, so the header leaves a few register stages after the judgement, and
    // the limit also covers the second channel of a pair, whose header waits behind the first window.
    bit     measure_latency = 1'b0;
    int     judged_time = 0;
    int     latency_reference [int];
    int     latency_worst = 0;
    localparam int LATENCY_LIMIT = 16;

    task automatic check_header(input logic [31:0] word, input longint shown_edge);
        int channel;
        int words;
        int start;
        channel = int'(word[31:25]);
        words = int'(word[24:21]) + 1;
        in_window = 1'b1;
        word_index = 0;
        header_period = view_period;
        checks++;
        if (word[20:16] != 0) fail("header bits 20:16 not zero", $sformatf("header %h", word));
        if (word[0]) fail("window start odd", $sformatf("header %h: channel %0d, %0d data words, start %0d", word, channel, words,
                                                        word[15:0]));
        if (!offset_known) begin
            fail("window before any primitive", $sformatf("header %h", word));
            start = UNKNOWN;
        end else begin
            start = period_of_stamp(int'(word[15:0]));
            if (start < first_window_period())
                fail("window start before the first period after reset",
                     $sformatf("header %h: start %0d, lock period %0d", word, word[15:0], design_period(0)));
        end
        if (window_count == MAX_WINDOWS) bench_error("too many windows for the tables");
        window_channel[window_count] = channel;
        window_start[window_count] = start;
        window_words[window_count] = words;
        window_epoch[window_count] = epoch;
        window_count++;

        // The round after the strobe of period j + T + 1 judges period j, channel k in its cycle k
        if (measure_latency && start != UNKNOWN) begin
            int last;
            last = start + 2 * words - 1;
            if (!strobe_edge.exists(last + judged_time + 1)) begin
                fail("header timing after the judgement",
                     $sformatf("channel %0d: header before the strobe that leads to the judgement of period %0d", channel,
                               design_period(last)));
            end else begin
                int latency;
                latency = int'(shown_edge - (strobe_edge[last + judged_time + 1] + 1 + channel % 64));
                $display("cycle %0d: header %h of channel %0d, %0d cycles after the judgement of period %0d", shown_edge, word,
                         channel, latency, design_period(last));
                if (latency > latency_worst) latency_worst = latency;
                if (latency > LATENCY_LIMIT || latency < 0)
                    fail("header timing after the judgement",
                         $sformatf("channel %0d: %0d cycles, limit %0d", channel, latency, LATENCY_LIMIT));
                if (!latency_reference.exists(channel)) latency_reference[channel] = latency;
                else if (latency_reference[channel] != latency)
                    fail("header timing after the judgement",
                         $sformatf("channel %0d: %0d cycles, %0d in the first run of the sweep", channel, latency,
                                   latency_reference[channel]));
            end
        end
    endtask

    // One half of a data word against the completeness and age rules and the bank's own record
    task automatic check_half(input logic [15:0] half, input int channel, input int period);
        int          age;
        bit          whole;
        logic [11:0] sent;
        whole = complete(channel / 32, period);
        age = view_period - period;
        sent = recorded.exists(channel_key(channel, period)) ? 12'(recorded[channel_key(channel, period)]) : 12'hxxx;
        checks++;
        if (half[15] === 1'bx) begin
            fail("wave_data unknown while valid", $sformatf("channel %0d period %0d: %h", channel, design_period(period), half));
            return;
        end
        if (half[14:12] !== 3'b000)
            fail("sample bits 14:12 not zero", $sformatf("channel %0d period %0d: %h", channel, design_period(period), half));
        if (half[15]) begin
            lost_halves++;
            if (half[11:0] !== 12'h000)
                fail("lost sample not zero", $sformatf("channel %0d period %0d: %h", channel, design_period(period), half));
            if (whole && age < 64)
                fail("sample of a complete period marked lost",
                     $sformatf("channel %0d period %0d, %0d periods old", channel, design_period(period), age));
        end else begin
            good_halves++;
            if (!whole)
                fail("good half of an incomplete period",
                     $sformatf("channel %0d period %0d sent as good with %h, %s", channel, design_period(period), half[11:0],
                               $isunknown(sent) ? "the bank sent nothing in it" : $sformatf("the bank sent %h in it", sent)));
            else if (age < 1 || header_period - period > 63)
                fail("good half out of age", $sformatf("channel %0d period %0d at period %0d", channel, design_period(period),
                                                       design_period(view_period)));
            else if (half[11:0] !== sent)
                fail("good half not the sample sent in its period",
                     $sformatf("channel %0d period %0d: %h, the bank sent %h", channel, design_period(period), half[11:0], sent));
        end
    endtask

    task automatic check_data(input logic [31:0] word, input bit last);
        int index;
        index = window_count - 1;
        if (window_start[index] != UNKNOWN) begin
            check_half(word[15:0], window_channel[index], window_start[index] + 2 * word_index);
            check_half(word[31:16], window_channel[index], window_start[index] + 2 * word_index + 1);
        end
        if (last != (word_index == window_words[index] - 1))
            fail("wave_last not on the last data word",
                 $sformatf("wave_last %0b on data word %0d of %0d, channel %0d", last, word_index, window_words[index],
                           window_channel[index]));
        if (last) in_window = 1'b0;
        word_index++;
    endtask

    // Windows of flagged pairs: a flag with a neighbour flagged in the same period lies inside a window
    // of its channel, or, where the run says so, in none.
    int  cover_epoch [$];
    int  cover_channel [$];
    int  cover_frame [$];
    int  cover_partner [$];
    bit  cover_wanted [$];

    task automatic want_pair(input int first, input int frame, input int count, input bit wanted);
        for (int n = frame; n < frame + count; n++) begin
            cover_epoch.push_back(epoch);
            cover_channel.push_back(first);
            cover_frame.push_back(n);
            cover_partner.push_back(first + 1);
            cover_wanted.push_back(wanted);
        end
    endtask

    function automatic bit covered(input int channel, input int period);
        for (int i = 0; i < window_count; i++)
            if (window_epoch[i] == epoch && window_channel[i] == channel && window_start[i] != UNKNOWN
                && period >= window_start[i] && period < window_start[i] + 2 * window_words[i])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic check_cover();
        for (int i = 0; i < cover_channel.size(); i++) begin
            int a;
            int b;
            longint key_a;
            longint key_b;
            if (cover_epoch[i] != epoch) continue;
            a = cover_channel[i];
            b = cover_partner[i];
            key_a = channel_key(a, cover_frame[i]);
            key_b = channel_key(b, cover_frame[i]);
            if (!label_of.exists(key_a) || !label_of.exists(key_b)) continue;
            if (label_of[key_a] != label_of[key_b] || label_of[key_a] == UNKNOWN) continue;
            for (int k = 0; k < 2; k++) begin
                int channel;
                int period;
                channel = k == 0 ? a : b;
                period = label_of[key_a];
                checks++;
                if (cover_wanted[i] && flag_sent(a, period) && flag_sent(b, period) && !covered(channel, period))
                    fail("coincident flag outside every window",
                         $sformatf("channel %0d period %0d, neighbour %0d", channel, design_period(period), k == 0 ? b : a));
                if (!cover_wanted[i] && covered(channel, period))
                    fail("window for a flag judged at R 0",
                         $sformatf("channel %0d period %0d", channel, design_period(period)));
            end
        end
    endtask

    // Exact windows. Where a run sets exact_windows, the windows of an epoch must be those that the
    // sent flags give under window_coinc, with every period judged once, in order, under its own number.
    bit          exact_windows = 1'b0;
    logic [31:0] window_coinc = '0;
    int          map_depth = 12;

    // depth of the top's map, for the clamp of T
    initial begin
        if (!$value$plusargs("map_depth=%d", map_depth)) map_depth = 12;
    end

    function automatic string window_text(input int channel, input int start, input int words);
        return $sformatf("channel %0d start %0d end %0d, %0d words", channel, design_period(start),
                         design_period(start + 2 * words - 1), words);
    endfunction

    task automatic check_windows();
        int radius;
        int time_radius;
        int pre;
        int post;
        int first_start;
        int flags [CHANNELS][$];
        int want_channel [$];
        int want_start [$];
        int want_words [$];
        int seen [$];
        bit want_done [$];

        radius = int'(window_coinc[1:0]);
        time_radius = int'(window_coinc[6:4]);
        if (time_radius > (map_depth - 2) / 2) time_radius = (map_depth - 2) / 2;
        pre = int'(window_coinc[11:8]);
        post = int'(window_coinc[15:12]);
        first_start = first_window_period();

        // sent flags by channel
        foreach (over_flag[key]) begin
            int channel;
            int period;
            channel = int'((key + 64'sh80000000) >>> 32);
            period = int'(key - (longint'(channel) << 32));
            if (flag_sent(channel, period)) flags[channel].push_back(period);
        end

        // coincident flags, then one window state per channel
        for (int c = 0; c < CHANNELS; c++) begin
            int  coincident [$];
            int  next;
            bit  open;
            int  start;
            int  last;
            for (int i = 0; i < flags[c].size(); i++) begin
                bit found;
                found = 1'b0;
                for (int other = c - radius; other <= c + radius; other++) begin
                    if (other == c || other < 0 || other >= CHANNELS) continue;
                    for (int n = 0; n < flags[other].size(); n++)
                        if (flags[other][n] - flags[c][i] <= time_radius && flags[c][i] - flags[other][n] <= time_radius)
                            found = 1'b1;
                end
                if (found) coincident.push_back(flags[c][i]);
            end
            if (coincident.size() == 0) continue;
            coincident.sort();

            next = 0;
            open = 1'b0;
            start = 0;
            last = 0;
            for (int j = coincident[0]; open || next < coincident.size(); j++) begin
                bit flagged;
                flagged = next < coincident.size() && coincident[next] == j;
                if (flagged) next++;
                if (flagged && !open) begin
                    open = 1'b1;
                    start = (j - pre) & ~1;
                    if (start < first_start) start = first_start;
                end
                if (flagged) last = j;
                if (open) begin
                    int stop;
                    int covered_end;
                    stop = (last + post) | 1;
                    if (j >= stop || j >= start + 31) begin
                        covered_end = stop < start + 31 ? stop : start + 31;
                        if (covered_end > start) begin
                            want_channel.push_back(c);
                            want_start.push_back(start);
                            want_words.push_back((covered_end - start + 1) / 2);
                            want_done.push_back(1'b0);
                        end
                        if (stop > start + 31) start += 32;
                        else open = 1'b0;
                    end
                end
            end
        end

        // exact matches first
        for (int i = 0; i < window_count; i++)
            if (window_epoch[i] == epoch) seen.push_back(i);
        foreach (want_channel[w]) begin
            checks++;
            for (int s = 0; s < seen.size(); s++) begin
                int i;
                i = seen[s];
                if (window_channel[i] == want_channel[w] && window_start[i] == want_start[w] && window_words[i] == want_words[w]) begin
                    want_done[w] = 1'b1;
                    seen.delete(s);
                    break;
                end
            end
        end

        // then a window of the channel over the same periods, or none
        foreach (want_channel[w]) begin
            int found;
            if (want_done[w]) continue;
            found = -1;
            for (int s = 0; s < seen.size(); s++) begin
                int i;
                i = seen[s];
                if (found < 0 && window_channel[i] == want_channel[w] && window_start[i] != UNKNOWN
                    && window_start[i] < want_start[w] + 2 * want_words[w] && want_start[w] < window_start[i] + 2 * window_words[i])
                    found = s;
            end
            if (found < 0) begin
                fail("window missing", window_text(want_channel[w], want_start[w], want_words[w]));
            end else begin
                int i;
                i = seen[found];
                fail("window start or length", $sformatf("%s, expected start %0d end %0d, %0d words",
                                                         window_text(window_channel[i], window_start[i], window_words[i]),
                                                         design_period(want_start[w]),
                                                         design_period(want_start[w] + 2 * want_words[w] - 1), want_words[w]));
                seen.delete(found);
            end
        end
        foreach (seen[s]) begin
            checks++;
            fail("window not expected", window_start[seen[s]] == UNKNOWN ? $sformatf("channel %0d", window_channel[seen[s]])
                                                                         : window_text(window_channel[seen[s]], window_start[seen[s]],
                                                                                       window_words[seen[s]]));
        end
    endtask

    // Outputs are watched at the falling edge, where a word shown now moves at the coming edge
    bit prim_hold = 1'b0;
    bit core_running = 1'b0;
    bit reset_has_acted = 1'b0;

    always @(negedge clk_a) begin
        prim_ready = !prim_hold;
        wave_ready = 1'b1;

        if (prim_valid && !shown_before) first_shown = cycle;
        if (core_running && prim_valid && prim_ready) begin
            if (^prim_data === 1'bx) fail("prim_data unknown while valid", "");
            else check_prim(prim_data, first_shown);
        end
        shown_before = prim_valid && !prim_ready;
        if (core_running && wave_valid) begin
            if (wave_last === 1'bx || (!in_window && ^wave_data === 1'bx)) begin
                fail("wave_data unknown while valid", $sformatf("%h, wave_last %b", wave_data, wave_last));
            end else if (!in_window) begin
                if (wave_last) fail("wave_last on a header", $sformatf("header %h", wave_data));
                check_header(wave_data, cycle);
            end else begin
                check_data(wave_data, wave_last);
            end
        end
        if (reset_has_acted && !rst_n && (prim_valid || wave_valid)) fail("stream valid while rst_n is low", "");

        drive_adc(cycle + 1);
        capture_edge(cycle + 1);
    end

    task automatic drive_adc(input longint at_edge);
        for (int g = 0; g < 4; g++) begin
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
            adc_data[g] = 12'(next_random());
            drive_frame[g] = -1;
        end
        while (frame_at < frame_total && frame_edge[frame_at] + 64 <= at_edge) frame_at++;
        if (frame_at == frame_total || at_edge < frame_edge[frame_at]) return;
        if ((at_edge - frame_edge[frame_at]) % 2 != 0) return;
        for (int g = 0; g < 4; g++) begin
            int position;
            position = int'((at_edge - frame_edge[frame_at]) / 2);
            if (frame_idle[g][frame_at] || position == frame_skip[g][frame_at]) continue;
            adc_valid[g] = 1'b1;
            adc_sof[g] = position == 0 || position == frame_early[g][frame_at];
            adc_data[g] = 12'(sample_value(32 * g + position, frame_at));
            drive_frame[g] = frame_at;
            drive_position[g] = position;
        end
    endtask

    // A reset of the core clears all that the bench expects of it
    task automatic reset_model();
        epoch++;
        timer_known = 1'b0;
        timer_locked = 1'b0;
        timer_period = UNKNOWN;
        period_had_sof = 1'b0;
        missed_one = 1'b0;
        sof_pipe = '{1'b0, 1'b0, 1'b0};
        view_period = UNKNOWN;
        offset_known = 1'b0;
        locks = 0;
        for (int g = 0; g < 4; g++) begin
            taken_last[g] = 1'b0;
            last_channel[g] = 31;
            in_step[g] = 1'b0;
            step_lost[g] = 0;
            next_channel[g] = 0;
        end
        order_errors = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            seeded[c] = 1'b0;
            hit_active[c] = 1'b0;
        end
        for (int i = 0; i < prim_count; i++)
            if (prim_state[i] == 0) prim_state[i] = 2;
        period_samples.delete();
        period_sofs.delete();
        period_sof_first.delete();
        recorded.delete();
        over_flag.delete();
        label_of.delete();
        strobe_edge.delete();
        in_window = 1'b0;
        frame_at = frame_total;
    endtask

    // APB master
    longint  apb_done_cycle = 0;
    realtime apb_done_time = 0.0;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                output bit error, input bit first_cycle = 1'b0);
        int waited;
        if (!first_cycle) @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        while (pready !== 1'b1) begin
            @(negedge pclk);
            waited++;
            if (waited > 2000) begin
                fail("APB access never completed", $sformatf("%s of %h", write ? "write" : "read", address));
                break;
            end
        end
        read_data = prdata;
        error = pslverr;
        apb_done_cycle = cycle;
        apb_done_time = $realtime - PERIOD_P / 2.0;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        apb_transfer(1'b1, address, data, unused, error);
        if (error) fail("APB write gave pslverr", $sformatf("address %h", address));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_transfer(1'b0, address, '0, data, error);
        if (error) fail("APB read gave pslverr", $sformatf("address %h", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string rule);
        logic [31:0] data;
        apb_read(address, data);
        checks++;
        if (data !== expected) fail(rule, $sformatf("read %h from %h, expected %h", data, address, expected));
    endtask

    task automatic configure(input logic [31:0] coinc);
        apb_write(ADDR_THRESHOLD, THRESHOLD);
        apb_write(ADDR_FIR, 32'h40);
        apb_write(ADDR_COINC, coinc);
        apb_expect(ADDR_COINC, coinc, "COINC read back");
        repeat (40) @(posedge pclk);
    endtask

    // Waits on the falling edge after a core edge, where the bench state of that edge is settled
    task automatic wait_edge(input longint target);
        do @(negedge clk_a);
        while (cycle < target);
    endtask

    task automatic wait_frame(input int frame, input int after = 0);
        wait_edge(frame_edge[frame] + after);
    endtask

    // Resets
    longint release_edge = 0;

    task automatic pulse_core_reset();
        rst_n = 1'b0;
        core_running = 1'b0;
        reset_model();
        #(120.0);
        rst_n = 1'b1;
        release_edge = cycle + 1;
        wait_edge(release_edge + 2);
        core_running = 1'b1;
    endtask

    task automatic pulse_apb_reset();
        presetn = 1'b0;
        #1.0;
        checks++;
        if (irq) fail("irq high while presetn is low", "");
        #(119.0);
        checks++;
        if (irq) fail("irq high while presetn is low", "");
        presetn = 1'b1;
    endtask

    // A first pulse lets the clocks run, so that the second reaches every asynchronous reset. From a
    // random start the outputs are judged only after the first.
    task automatic power_up(input logic [31:0] coinc);
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(120.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        reset_has_acted = 1'b1;
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        presetn = 1'b1;
        pulse_core_reset();
        apb_expect(ADDR_ID, ID_VALUE, "ID read");
        configure(coinc);
    endtask

    // Primitives still owed at the end of an epoch, windows against the coverage rules
    task automatic settle_epoch(input int margin = 300);
        for (int i = 0; i < prim_count; i++) begin
            if (prim_state[i] != 0 || prim_epoch[i] != epoch) continue;
            if (prim_edge[i] + margin > cycle) continue;
            prim_state[i] = 2;
            if (prims_may_drop) begin
                prims_missing++;
            end else begin
                checks++;
                fail("primitive never came", $sformatf("channel %0d start %0d tot %0d peak %0d sum %0d", prim_channel[i],
                                                      design_period(prim_start[i]), prim_tot[i], prim_peak[i], prim_sum[i]));
            end
        end
        check_cover();
        if (exact_windows) check_windows();
        if (in_window) fail("window unfinished", "");
    endtask

    function automatic logic [31:0] step_lost_word();
        return {8'(step_lost[3]), 8'(step_lost[2]), 8'(step_lost[1]), 8'(step_lost[0])};
    endfunction

    task automatic expect_counters(input int drops, input int order_count = -1);
        apb_expect(ADDR_STEP_LOST, step_lost_word(), "STEP_LOST count");
        apb_expect(ADDR_ORDER_ERR, order_count < 0 ? order_errors : order_count, "ORDER_ERR count");
        apb_expect(ADDR_PRIM_DROP, drops, "PRIM_DROP count");
        apb_expect(ADDR_DESC_DROP, 0, "DESC_DROP count");
    endtask

    task automatic finish_run();
        settle_epoch();
        start_section("");
        $display("primitives %0d, windows %0d, good halves %0d, lost halves %0d, checks %0d", prims_seen, window_count, good_halves,
                 lost_halves, checks);
        if (errors != 0) begin
            string others;
            others = "";
            for (int i = 1; i < rules_broken.size(); i++) others = {others, i == 1 ? "; also " : ", ", rules_broken[i]};
            stop_run($sformatf("%s (%0d errors%s)", rules_broken[0], errors, others));
        end
        $display("BENCH PASS");
        $finish;
    endtask

    function automatic logic [31:0] coinc_word(input int radius, input int time_radius, input int pre, input int post);
        return 32'((post << 12) | (pre << 8) | (time_radius << 4) | radius);
    endfunction

    // Tests

    // COINC T changed while windows are open, back again, and presetn bringing the default T
    task automatic test_coinc_time();
        int first;
        int times [6] = '{1, 0, 3, 0, 5, 0};
        power_up(coinc_word(1, 0, 4, 6));
        first = plan_frames(cycle + 40, 228);
        for (int b = 0; b < 7; b++) begin
            int start;
            start = first + 6 + 30 * b;
            for (int pair = 0; pair < 6; pair++) begin
                add_hit(10 + 20 * pair, start, 12, 500);
                add_hit(11 + 20 * pair, start, 12, 500);
                want_pair(10 + 20 * pair, start, 12, 1'b1);
            end
        end
        for (int b = 0; b < 7; b++) begin
            wait_frame(first + 12 + 30 * b, int'(next_random() % 64));
            if (b < 6) begin
                start_section($sformatf("T from %0d to %0d", b == 0 ? 0 : times[b - 1], times[b]));
                apb_write(ADDR_COINC, coinc_word(1, times[b], 4, 6));
            end else begin
                start_section("presetn with T at 0");
                pulse_apb_reset();
            end
        end
        wait_edge(next_frame_edge() + 200);
        expect_counters(0);
        finish_run();
    endtask

    // Frames moved by 14, 20 and 38 cycles while windows are open, so that the timer relocks. The moves
    // are repeated after four first locks 16 cycles apart, which place the map's rounds differently.
    task automatic test_relock();
        int moves [3] = '{14, 20, 38};
        power_up(coinc_word(1, 1, 4, 8));
        for (int delay = 72; delay < 136; delay += 16) begin
            int section_at [3];
            settle_epoch();
            pulse_core_reset();
            void'(plan_frames(release_edge + delay, 8));
            for (int m = 0; m < 3; m++) begin
                int hits;
                int moved;
                hits = plan_frames(next_frame_edge(), 3);
                section_at[m] = hits;
                for (int pair = 0; pair < 3; pair++) begin
                    int low;
                    low = pair == 0 ? 20 : (pair == 1 ? 44 : 84);
                    add_hit(low, hits, 3, 500);
                    add_hit(low + 1, hits, 3, 500);
                    want_pair(low, hits, 3, 1'b1);
                end

                // one frame left out, then every frame later by the move
                moved = plan_frames(frame_edge[hits + 2] + 128 + moves[m], 22);
                add_hit(100, moved + 4, 1, 800);
            end
            for (int m = 0; m < 3; m++) begin
                wait_frame(section_at[m]);
                start_section($sformatf("first adc_sof %0d cycles after rst_n, frames moved by %0d cycles", delay, moves[m]));
            end
            wait_edge(next_frame_edge() + 200);
            if (locks != 4) bench_error($sformatf("the frames gave %0d locks after rst_n, 4 planned", locks));
            expect_counters(0);
        end
        finish_run();
    endtask

    // One relock after a reset, with coincident pairs in the T + 1 periods before the idle one and one
    // pair after the lock. Each period's pairs sit on low, middle and high entries of both lanes, so
    // that a round cut short at any point leaves some of them unjudged. The high pairs step down from
    // entry 62, which puts the third period's pair at 56, past the cut of the longest move, and every
    // period but the first also has a pair on entries 62 and 63, past the cut of a realign in the
    // first cycles of a period.
    task automatic relock_pairs(input int time_radius, input int pre, input int post, input int move);
        int first;
        int moved;
        settle_epoch();
        start_section($sformatf("T %0d, PRE %0d, POST %0d, frames moved by %0d cycles", time_radius, pre, post, move));
        window_coinc = coinc_word(1, time_radius, pre, post);
        apb_write(ADDR_COINC, window_coinc);
        pulse_core_reset();
        first = plan_frames(release_edge + 80, 6 + time_radius);

        // a lone hit, whose primitive gives the design's count
        add_hit(43, first + 2, 1, 800);

        for (int i = 0; i <= time_radius; i++) begin
            int entries [4];
            entries = '{2 + 3 * i, 24 + 3 * i, 62 - 3 * i, i == 0 ? 40 : 62};
            for (int lane = 0; lane < 2; lane++) begin
                foreach (entries[e]) begin
                    int channel;
                    channel = 64 * lane + entries[e];
                    add_hit(channel, first + 5 + i, 1, 500);
                    add_hit(channel + 1, first + 5 + i, 1, 500);
                    want_pair(channel, first + 5 + i, 1, 1'b1);
                end
            end
        end

        // one period idle, then every frame later by the move
        moved = plan_frames(next_frame_edge() + 64 + move, 10 + time_radius + post);
        for (int lane = 0; lane < 2; lane++) begin
            add_hit(64 * lane + 20, moved + 4, 1, 500);
            add_hit(64 * lane + 21, moved + 4, 1, 500);
            want_pair(64 * lane + 20, moved + 4, 1, 1'b1);
        end
        wait_edge(next_frame_edge() + 200);
        if (locks != 2) bench_error($sformatf("the frames gave %0d locks after rst_n, 2 planned", locks));
        expect_counters(0);
    endtask

    // Moves of 1 to 6 cycles realign the count before the phase 16 strobe, so that period's strobe
    // never comes. Moves of 14 to 56 realign after it, and the next strobe cuts that round short.
    // Moves of 58 to 63 realign in the last cycles of a period or the first three of the next, where
    // a realign both skips a strobe and cuts the round short.
    task automatic test_relock_judge();
        int moves [15] = '{1, 4, 6, 14, 20, 26, 36, 44, 56, 58, 59, 60, 61, 62, 63};
        int pres [3] = '{0, 2, 2};
        int posts [3] = '{0, 1, 2};
        exact_windows = 1'b1;
        power_up(coinc_word(1, 1, 0, 0));
        for (int time_radius = 1; time_radius <= 5; time_radius++)
            for (int p = 0; p < 3; p++)
                foreach (moves[m]) relock_pairs(time_radius, pres[p], posts[p], moves[m]);
        finish_run();
    endtask

    // A hit over threshold in the last sample of a period, one idle period, and a lone flag beside it
    // in the next one, once in each parity. The first period's flag must not stay in its bank into
    // the third.
    task automatic test_idle_flag();
        exact_windows = 1'b1;
        window_coinc = coinc_word(1, 0, 0, 0);
        power_up(window_coinc);
        for (int parity = 0; parity < 2; parity++) begin
            int first;
            int resumed;
            settle_epoch();
            start_section($sformatf("one idle period after frame %0d of the lock", 6 + parity));
            pulse_core_reset();
            first = plan_frames(release_edge + 80, 7 + parity);
            for (int g = 0; g < 4; g++) add_hit(32 * g + 31, first + 6 + parity, 1, 800);
            resumed = plan_frames(next_frame_edge() + 64, 8);
            for (int g = 0; g < 4; g++) add_hit(32 * g + 30, resumed, 1, 800);
            wait_edge(next_frame_edge() + 200);
            expect_counters(0);
        end
        finish_run();
    endtask

    // Relocks in step with the free-running count, then rst_n with the first adc_sof swept over 128 edges
    task automatic test_lock_in_step();
        power_up(coinc_word(1, 0, 4, 1));
        start_section("relocks in step");
        void'(plan_frames(cycle + 40, 8));
        for (int r = 0; r < 4; r++) begin
            int lock_frame;
            lock_frame = plan_frames(next_frame_edge() + 4 * 64, 8 + r % 2);
            add_hit(5, lock_frame + 1, 1, 800);
            for (int g = 0; g < 4; g++) begin
                add_hit(32 * g, lock_frame + 2, 1, 800);
                add_hit(32 * g + 1, lock_frame + 2, 1, 800);
                want_pair(32 * g, lock_frame + 2, 1, 1'b1);
            end
        end
        wait_edge(next_frame_edge() + 200);
        if (locks != 5) bench_error($sformatf("the frames gave %0d locks after rst_n, 5 planned", locks));
        expect_counters(0);

        for (int delay = 72; delay < 200; delay++) begin
            int lock_frame;
            settle_epoch();
            start_section($sformatf("first adc_sof %0d cycles after rst_n", delay));
            pulse_core_reset();
            lock_frame = plan_frames(release_edge + delay, 5);
            add_hit(5, lock_frame + 1, 1, 800);
            for (int g = 0; g < 4; g++) begin
                add_hit(32 * g, lock_frame + 2, 1, 800);
                add_hit(32 * g + 1, lock_frame + 2, 1, 800);
                want_pair(32 * g, lock_frame + 2, 1, 1'b1);
            end
            wait_frame(lock_frame, 7 * 64);
        end
        finish_run();
    endtask

    // Header timing after the first lock at many delays and after a relock, and a COINC R write
    // that reaches the core after the judgement of channels 0 and 1
    task automatic round_frames(input int delay, input int move);
        int frame;
        start_section(move == 0 ? $sformatf("first adc_sof %0d cycles after rst_n", delay)
                                : $sformatf("frames moved by %0d cycles", move));
        pulse_core_reset();
        frame = plan_frames(release_edge + delay, move == 0 ? 20 : 6);

        // one frame left out, then moved frames, of which the second locks
        if (move != 0) frame = plan_frames(next_frame_edge() + 64 + move, 20) + 1;

        // a lone hit, whose primitive gives the design's count before the first header
        add_hit(110, frame + 1, 1, 800);

        want_pair(20, frame + 2, 1, 1'b1);
        add_hit(20, frame + 2, 1, 800);
        add_hit(21, frame + 2, 1, 800);
        want_pair(50, frame + 4, 1, 1'b1);
        add_hit(50, frame + 4, 1, 800);
        add_hit(51, frame + 4, 1, 800);
        want_pair(84, frame + 6, 1, 1'b1);
        add_hit(84, frame + 6, 1, 800);
        add_hit(85, frame + 6, 1, 800);

        // Windows off, then on again by a write whose setup phase comes at phase 18 of the period after
        // the pair on channels 0 and 1, when their judgement is over.
        wait_frame(frame + 8);
        apb_write(ADDR_COINC, coinc_word(0, 0, 0, 0));
        add_hit(0, frame + 11, 1, 800);
        add_hit(1, frame + 11, 1, 800);
        want_pair(0, frame + 11, 1, 1'b0);
        wait_frame(frame + 12, 18);
        apb_write(ADDR_COINC, coinc_word(1, 0, 0, 0));
        add_hit(0, frame + 15, 1, 800);
        add_hit(1, frame + 15, 1, 800);
        want_pair(0, frame + 15, 1, 1'b1);
        wait_edge(next_frame_edge() + 200);
        settle_epoch();
        expect_counters(0);
    endtask

    task automatic test_round_start();
        power_up(coinc_word(1, 0, 0, 0));
        measure_latency = 1'b1;
        judged_time = 0;
        for (int delay = 80; delay <= 140; delay += 4) round_frames(delay, 0);
        round_frames(100, 24);
        $display("header latency after the judgement: at most %0d cycles", latency_worst);
        finish_run();
    endtask

    // A missing sample and early adc_sof at every frame position
    task automatic test_order_error();
        int          frame;
        logic [31:0] count;
        int          count_before;
        int          model_before;
        base_value = 1000;
        noise_on = 1'b0;
        exact_latency = 1'b1;
        power_up(coinc_word(1, 1, 4, 4));
        frame = plan_frames(cycle + 40, 8 + 4 * 31 + 4);
        add_hit(20, frame + 2, 1, 800);
        frame_skip[0][frame + 4] = 5;
        add_hit(1, frame + 5, 1, 800);
        for (int position = 1; position < 32; position++) begin
            frame_early[0][frame + 4 + 4 * position] = byte'(position);
            add_hit(1, frame + 5 + 4 * position, 1, 800);
        end

        wait_frame(frame + 3, 32);
        apb_expect(ADDR_ORDER_ERR, 0, "ORDER_ERR count");
        count_before = 0;
        model_before = 0;
        for (int position = 0; position < 32; position++) begin
            start_section(position == 0 ? "sample of channel 5 missing" : $sformatf("early adc_sof at position %0d", position));
            wait_frame(frame + 7 + 4 * position, 4);
            settle_epoch(40);
            apb_read(ADDR_ORDER_ERR, count);
            checks++;
            if (int'(count) - count_before != order_errors - model_before)
                fail("ORDER_ERR count", $sformatf("%s: ORDER_ERR rose by %0d to %0d, expected by %0d",
                                                 position == 0 ? "sample of channel 5 missing"
                                                               : $sformatf("early adc_sof at position %0d", position),
                                                 int'(count) - count_before, count, order_errors - model_before));
            count_before = int'(count);
            model_before = order_errors;
            apb_expect(ADDR_STEP_LOST, step_lost_word(), "STEP_LOST count");
        end
        wait_edge(next_frame_edge() + 200);
        expect_counters(0);
        finish_run();
    endtask

    // IRQ_STATUS after presetn alone, with every counter but DESC_DROP non-zero
    task automatic test_irq_presetn();
        int          frame;
        logic [31:0] data;
        realtime     deadline;
        int          order_count;
        prims_may_drop = 1'b1;
        noise_on = 1'b0;
        power_up(coinc_word(0, 1, 4, 4));
        apb_write(ADDR_IRQ_ENABLE, 32'hF);
        frame = plan_frames(cycle + 40, 44);
        frame_idle[1][frame + 3] = 1'b1;
        frame_early[2][frame + 6] = 10;
        for (int c = 0; c < CHANNELS; c++) add_hit(c, frame + 9, 1, 800);

        // burst against a held prim_ready
        wait_frame(frame + 9);
        prim_hold = 1'b1;
        wait_frame(frame + 14);
        prim_hold = 1'b0;
        wait_frame(frame + 17);
        settle_epoch();
        $display("%0d primitives dropped", prims_missing);

        // The order error count has its own run, here it need only be non-zero and survive presetn.
        apb_read(ADDR_ORDER_ERR, data);
        order_count = int'(data);
        checks++;
        if (order_count == 0) fail("ORDER_ERR count", "0 after an early adc_sof");
        expect_counters(prims_missing, order_count);
        apb_expect(ADDR_IRQ_STATUS, 32'hB, "IRQ_STATUS from the counters");
        checks++;
        if (!irq) fail("irq with IRQ_STATUS and IRQ_ENABLE set", "irq low");
        apb_write(ADDR_IRQ_STATUS, 32'h8);
        apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS cleared by W1C");

        // presetn alone, an access in the first cycle after it, and the set within one round trip
        pulse_apb_reset();
        begin
            bit error;
            @(negedge pclk);
            apb_transfer(1'b0, ADDR_IRQ_STATUS, '0, data, error, 1'b1);
        end
        deadline = $realtime + 10.0 * PERIOD_P;
        while (data != 32'hB && $realtime < deadline) apb_read(ADDR_IRQ_STATUS, data);
        checks++;
        if (data != 32'hB)
            fail("IRQ_STATUS after presetn",
                 $sformatf("IRQ_STATUS %h 10 pclk periods after the first access, expected 0000000b with STEP_LOST %h, PRIM_DROP %0d and ORDER_ERR %0d",
                           data, step_lost_word(), prims_missing, order_count));
        expect_counters(prims_missing, order_count);
        apb_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after presetn");

        // enable, clear, and a new step loss
        apb_write(ADDR_IRQ_ENABLE, 32'hF);
        repeat (3) @(posedge pclk);
        checks++;
        if (!irq) fail("irq with IRQ_STATUS and IRQ_ENABLE set", "irq low");
        apb_write(ADDR_IRQ_STATUS, 32'hB);
        apb_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS cleared by W1C");
        repeat (3) @(posedge pclk);
        checks++;
        if (irq) fail("irq with IRQ_STATUS clear", "irq high");
        repeat (20) @(posedge pclk);
        apb_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS with counters unchanged");
        while (frame < frame_total - 4 && frame_edge[frame] < cycle + 64) frame++;
        if (frame_edge[frame] < cycle + 64) bench_error("the register checks ran past the planned frames");
        frame_idle[3][frame] = 1'b1;
        wait_frame(frame + 3);
        apb_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS from the counters");
        checks++;
        if (!irq) fail("irq with IRQ_STATUS and IRQ_ENABLE set", "irq low");
        wait_edge(next_frame_edge() + 200);
        expect_counters(prims_missing, order_count);
        finish_run();
    endtask

    // Watchdog
    initial begin
        #(5_000_000.0);
        $display("ERROR watchdog: run %s still going at %0t", test_name, $realtime);
        bench_error("watchdog");
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        lfsr = 32'h9E3779B9 ^ seed;
        $display("test %s seed %0d", test_name, seed);
        case (test_name)
            "coinc_time": test_coinc_time();
            "relock": test_relock();
            "relock_judge": test_relock_judge();
            "idle_flag": test_idle_flag();
            "lock_in_step": test_lock_in_step();
            "round_start": test_round_start();
            "order_error": test_order_error();
            "irq_presetn": test_irq_presetn();
            default: bench_error({"unknown test ", test_name});
        endcase
    end

endmodule
