// Clock-switch testbench around the whole top, with samples idle while the clock changes
module clk_switch_tb;
    timeunit 1ns;
    timeprecision 1fs;

    // pad clocks
    // Half periods are rounded to whole femtoseconds, so both phases of a clock are equal and
    // the applied period is exactly twice the half period.
    real clk_a_request = 1.0e3 / 120.0;
    real clk_b_request = 1.0e3 / 96.0;
    realtime clk_a_half;
    realtime clk_b_half;
    realtime clk_a_period;
    realtime clk_b_period;
    realtime clk_a_stretch = 0.0;
    realtime clk_b_stretch = 0.0;
    bit clk_a_stretch_pending = 1'b0;
    bit clk_b_stretch_pending = 1'b0;

    // limits
    localparam realtime TOLERANCE = 1.0e-6;
    localparam realtime SWEEP_STEP = 0.037;
    localparam int RESUME_CYCLES = 64;
    localparam int RESET_RESUME_CYCLES = 96;
    localparam realtime RESET_LENGTH = 42.0;
    localparam realtime WATCHDOG = 20.0e6;
    realtime min_pulse;
    realtime stop_bound;
    realtime settle_bound;

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;
    logic clk_sel = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;
    logic [11:0] adc0_data = '0;
    logic [11:0] adc1_data = '0;
    logic [11:0] adc2_data = '0;
    logic [11:0] adc3_data = '0;
    logic adc0_valid = 1'b0;
    logic adc1_valid = 1'b0;
    logic adc2_valid = 1'b0;
    logic adc3_valid = 1'b0;
    logic adc0_sof = 1'b0;
    logic adc1_sof = 1'b0;
    logic adc2_sof = 1'b0;
    logic adc3_sof = 1'b0;
    logic [63:0] prim_data;
    logic prim_valid;
    logic prim_ready = 1'b1;
    logic [31:0] wave_data;
    logic wave_valid;
    logic wave_last;
    logic wave_ready = 1'b1;
    logic [11:0] paddr = '0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic pready;
    logic pslverr;
    logic irq;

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
        .adc0_data  (adc0_data),
        .adc1_data  (adc1_data),
        .adc2_data  (adc2_data),
        .adc3_data  (adc3_data),
        .adc0_valid (adc0_valid),
        .adc1_valid (adc1_valid),
        .adc2_valid (adc2_valid),
        .adc3_valid (adc3_valid),
        .adc0_sof   (adc0_sof),
        .adc1_sof   (adc1_sof),
        .adc2_sof   (adc2_sof),
        .adc3_sof   (adc3_sof),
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

    // bookkeeping
    localparam int FAMILIES = 8;
    string family_name [FAMILIES] = '{"sweep", "random switch", "short pulse", "edge reversal",
                                      "reversal sweep", "random double", "burst", "reset"};
    int family_cases [FAMILIES];
    int family_errors [FAMILIES];
    real family_resume [FAMILIES];
    realtime family_stop [FAMILIES];
    realtime family_settle [FAMILIES];
    int family = 0;
    string case_name = "start-up";
    int case_count = 0;
    int error_count = 0;
    int error_limit = 1;
    int unsigned random_state = 32'h1;

    // core clock monitor state
    bit monitor_on = 1'b0;
    bit stop_check_on = 1'b0;
    bit stop_reported = 1'b0;
    bit level_known = 1'b0;
    bit period_guard_on = 1'b0;
    realtime expected_period = 0.0;
    realtime last_edge_time = 0.0;
    realtime last_rise_time = -1.0;
    realtime last_change_time = 0.0;
    realtime last_restart_time = 0.0;
    realtime shortest_high = 1.0e9;
    realtime shortest_low = 1.0e9;
    realtime longest_stop = 0.0;
    realtime gate_a_fall_time = -1.0e9;
    realtime gate_b_fall_time = -1.0e9;
    realtime gate_a_rise_time = 0.0;
    realtime gate_b_rise_time = 0.0;

    function automatic realtime to_femtoseconds(realtime value);
        return $floor(value * 1.0e6 + 0.5) / 1.0e6;
    endfunction

    function automatic realtime absolute(realtime value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic void fail(string message);
        error_count++;
        family_errors[family]++;
        $display("%%Error: [%0.6f ns] %s: %s", $realtime, case_name, message);
        if (error_count >= error_limit) begin
            $fatal(1, "clock-switch testbench stopped after %0d errors", error_count);
        end
    endfunction

    // xorshift32, so a seed gives the same cases in every simulator
    function automatic real random_unit();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return real'(random_state) / 4294967296.0;
    endfunction

    function automatic string level_name(logic level);
        if (level) return "high";
        return "low";
    endfunction

    function automatic string clock_name(logic select);
        if (select) return "clk_b";
        return "clk_a";
    endfunction

    function automatic real fraction(real value);
        return value - $floor(value);
    endfunction

    // clock generators
    // A stretch lengthens one low phase of a clock. It is only applied to the clock that is
    // not selected, to move the phase between clk_a and clk_b from case to case.
    initial begin
        #(1.0);
        forever begin
            clk_a = 1'b1;
            #(clk_a_half);
            clk_a = 1'b0;
            #(clk_a_half);
            if (clk_a_stretch_pending) begin
                #(clk_a_stretch);
                clk_a_stretch_pending = 1'b0;
            end
        end
    end

    initial begin
        #(3.7);
        forever begin
            clk_b = 1'b1;
            #(clk_b_half);
            clk_b = 1'b0;
            #(clk_b_half);
            if (clk_b_stretch_pending) begin
                #(clk_b_stretch);
                clk_b_stretch_pending = 1'b0;
            end
        end
    end

    always #(20.0) pclk = ~pclk;
    always #(20.0) scan_clk = ~scan_clk;

    // core clock pulse widths
    always @(dut.core_clk) begin
        realtime now;
        realtime width;
        now = $realtime;
        width = now - last_edge_time;
        if (monitor_on) begin
            if ($isunknown(dut.core_clk)) begin
                fail("core_clk is unknown");
            end else if (level_known) begin
                if (width < min_pulse - TOLERANCE) begin
                    fail($sformatf("core_clk %s pulse of %0.6f ns, shorter than %0.6f ns",
                                   level_name(!dut.core_clk), width, min_pulse));
                end
                if (dut.core_clk) begin
                    if (width < shortest_low) shortest_low = width;
                    if (width > clk_b_half + TOLERANCE && width > clk_a_half + TOLERANCE) last_restart_time = now;
                end else begin
                    if (width < shortest_high) shortest_high = width;
                end
                if (stop_check_on) begin
                    if (width > longest_stop) longest_stop = width;
                    if (width > family_stop[family]) family_stop[family] = width;
                    if (width > stop_bound + TOLERANCE && !stop_reported) begin
                        fail($sformatf("core_clk held %s for %0.6f ns, bound %0.6f ns",
                                       level_name(!dut.core_clk), width, stop_bound));
                    end
                end
            end
            level_known = !$isunknown(dut.core_clk);
        end
        stop_reported = 1'b0;
        last_edge_time = now;
    end

    // stopped core clock
    always begin
        #(1.0);
        if (monitor_on && stop_check_on && level_known && !stop_reported
                && $realtime - last_edge_time > stop_bound + TOLERANCE) begin
            stop_reported = 1'b1;
            fail($sformatf("core_clk has not changed for %0.6f ns, bound %0.6f ns",
                           $realtime - last_edge_time, stop_bound));
        end
    end

    // core clock period while a clock is expected
    always @(posedge dut.core_clk) begin
        if (period_guard_on && last_rise_time >= 0.0
                && absolute($realtime - last_rise_time - expected_period) > TOLERANCE) begin
            fail($sformatf("core_clk period %0.6f ns while %0.6f ns is selected",
                           $realtime - last_rise_time, expected_period));
        end
        last_rise_time = $realtime;
    end

    // gated clocks seen apart
    // Both gated clocks are checked before the OR, because a pulse from one side that starts
    // in the same instant as the other side's pulse ends merges into one wide pulse at zero delay.
    always @(dut.u_clk_ctrl.u_gate_a.gclk) begin
        if (monitor_on && dut.u_clk_ctrl.u_gate_a.gclk === 1'b1) begin
            gate_a_rise_time = $realtime;
            if (dut.u_clk_ctrl.u_gate_b.gclk !== 1'b0) begin
                fail("gated clk_a rises while gated clk_b is high");
            end else if ($realtime - gate_b_fall_time < min_pulse - TOLERANCE) begin
                fail($sformatf("gated clk_a rises %0.6f ns after gated clk_b fell",
                               $realtime - gate_b_fall_time));
            end
        end else if (monitor_on && dut.u_clk_ctrl.u_gate_a.gclk === 1'b0) begin
            gate_a_fall_time = $realtime;
            if ($realtime - gate_a_rise_time < min_pulse - TOLERANCE) begin
                fail($sformatf("gated clk_a pulse of %0.6f ns", $realtime - gate_a_rise_time));
            end
        end
    end

    always @(dut.u_clk_ctrl.u_gate_b.gclk) begin
        if (monitor_on && dut.u_clk_ctrl.u_gate_b.gclk === 1'b1) begin
            gate_b_rise_time = $realtime;
            if (dut.u_clk_ctrl.u_gate_a.gclk !== 1'b0) begin
                fail("gated clk_b rises while gated clk_a is high");
            end else if ($realtime - gate_a_fall_time < min_pulse - TOLERANCE) begin
                fail($sformatf("gated clk_b rises %0.6f ns after gated clk_a fell",
                               $realtime - gate_a_fall_time));
            end
        end else if (monitor_on && dut.u_clk_ctrl.u_gate_b.gclk === 1'b0) begin
            gate_b_fall_time = $realtime;
            if ($realtime - gate_b_rise_time < min_pulse - TOLERANCE) begin
                fail($sformatf("gated clk_b pulse of %0.6f ns", $realtime - gate_b_rise_time));
            end
        end
    end

    // stimulus helpers
    task automatic wait_edge(bit use_b);
        if (use_b) begin
            @(posedge clk_b);
        end else begin
            @(posedge clk_a);
        end
    endtask

    task automatic set_select(logic value);
        period_guard_on = 1'b0;
        clk_sel = value;
        last_change_time = $realtime;
    endtask

    task automatic toggle_select();
        set_select(!clk_sel);
    endtask

    // Idle time lets the previous handshake settle. The stretch moves the unselected clock.
    task automatic start_case(int family_index, string name, real shift);
        family = family_index;
        case_name = name;
        case_count++;
        family_cases[family]++;
        repeat (6) @(posedge clk_b);
        if (clk_sel) begin
            clk_a_stretch = to_femtoseconds(fraction(shift) * clk_a_period);
            clk_a_stretch_pending = 1'b1;
            wait (!clk_a_stretch_pending);
        end else begin
            clk_b_stretch = to_femtoseconds(fraction(shift) * clk_b_period);
            clk_b_stretch_pending = 1'b1;
            wait (!clk_b_stretch_pending);
        end
        repeat (2) @(posedge clk_b);
    endtask

    task automatic wait_for_clock(realtime period);
        realtime previous_rise;
        int matched;
        previous_rise = -1.0;
        matched = 0;
        while (matched < 2) begin
            @(posedge dut.core_clk);
            if (previous_rise >= 0.0 && absolute($realtime - previous_rise - period) <= TOLERANCE) begin
                matched++;
            end else begin
                matched = 0;
            end
            previous_rise = $realtime;
        end
    endtask

    task automatic offer_samples(output int offered);
        int cycle;
        offered = 0;
        cycle = 0;
        @(negedge dut.core_clk);
        if (dut.u_part0.stat_sof !== 1'b0) begin
            fail("u_part0.stat_sof is not low before a sample was offered");
        end
        while (dut.u_part0.stat_sof !== 1'b1) begin
            if (cycle % 4 == 0) begin
                adc0_data = 12'(random_state);
                adc0_valid = 1'b1;
                adc0_sof = 1'b1;
                offered++;
            end else begin
                adc0_valid = 1'b0;
                adc0_sof = 1'b0;
            end
            @(negedge dut.core_clk);
            cycle++;
        end
        adc0_valid = 1'b0;
        adc0_sof = 1'b0;
    endtask

    // resumed capture
    // Capture has resumed when, within 64 periods of the newly selected pad clock counted from
    // the last change of clk_sel, core_clk has shown two periods in a row equal to that pad
    // clock and a sample offered on adc0 with adc0_valid and adc0_sof has been captured, seen
    // as u_part0.stat_sof high at a falling edge of core_clk. A sample is offered for one core
    // cycle in every four, from the falling edge that follows those two periods.
    // With more than one change of clk_sel a switch can still be pending after the selected
    // clock is seen, so those cases keep samples idle until the settle bound has passed and
    // then require the selected clock without a break.
    task automatic check_resume(int limit_cycles, realtime start_time, bit settle);
        logic selected;
        realtime period;
        realtime deadline;
        bit resumed;
        int offered;
        real cycles;
        selected = clk_sel;
        period = selected ? clk_b_period : clk_a_period;
        deadline = start_time + limit_cycles * period;
        resumed = 1'b0;
        offered = 0;
        fork
            begin
                if (settle) begin
                    #(start_time + settle_bound - $realtime);
                    expected_period = period;
                    period_guard_on = 1'b1;
                    stop_check_on = 1'b1;
                end
                wait_for_clock(period);
                expected_period = period;
                period_guard_on = 1'b1;
                stop_check_on = 1'b1;
                offer_samples(offered);
                resumed = 1'b1;
            end
            begin
                #(deadline - $realtime);
            end
        join_any
        disable fork;
        adc0_valid = 1'b0;
        adc0_sof = 1'b0;
        if (last_restart_time > start_time && last_restart_time - start_time > family_settle[family]) begin
            family_settle[family] = last_restart_time - start_time;
        end
        if (!resumed) begin
            fail($sformatf("no capture on %s within %0d cycles of %0.6f ns",
                           clock_name(selected), limit_cycles, start_time));
            period_guard_on = 1'b0;
            stop_check_on = 1'b1;
        end else begin
            cycles = ($realtime - start_time) / period;
            if (cycles > family_resume[family]) family_resume[family] = cycles;
            if (offered != 1 && limit_cycles == RESUME_CYCLES) begin
                fail($sformatf("first sample after the switch was not captured (%0d offered)", offered));
            end
        end
    endtask

    // case families
    task automatic turn_to(logic value);
        if (clk_sel != value) begin
            start_case(1, $sformatf("turn to %s", clock_name(value)), 0.5);
            wait_edge(1'b0);
            #(2.1);
            toggle_select();
            check_resume(RESUME_CYCLES, last_change_time, 1'b0);
        end
    endtask

    task automatic run_sweep(bit anchor_b);
        int steps;
        steps = int'($ceil(clk_b_period / SWEEP_STEP));
        for (int step = 0; step < steps; step++) begin
            for (int direction = 0; direction < 2; direction++) begin
                start_case(0, $sformatf("sweep %s+%0.3f ns to %s", clock_name(anchor_b),
                                        step * SWEEP_STEP, clock_name(!clk_sel)),
                           step * 0.618034);
                wait_edge(anchor_b);
                #(step * SWEEP_STEP);
                toggle_select();
                check_resume(RESUME_CYCLES, last_change_time, 1'b0);
            end
        end
    endtask

    task automatic run_random_switches(int count);
        realtime offset;
        bit anchor_b;
        for (int index = 0; index < count; index++) begin
            anchor_b = random_unit() < 0.5;
            offset = to_femtoseconds(random_unit() * clk_b_period);
            start_case(1, $sformatf("random switch %0d, %s+%0.6f ns", index,
                                    clock_name(anchor_b), offset), random_unit());
            wait_edge(anchor_b);
            #(offset);
            toggle_select();
            check_resume(RESUME_CYCLES, last_change_time, 1'b0);
        end
    endtask

    // clk_sel pulses of 0.5 to 3 ns at offsets across a whole period of either clock
    task automatic run_short_pulses();
        realtime period;
        realtime offset;
        realtime width;
        int offsets;
        for (int anchor = 0; anchor < 2; anchor++) begin
            period = anchor ? clk_b_period : clk_a_period;
            offsets = int'($ceil(period / 0.37));
            for (int step = 0; step < offsets; step++) begin
                for (int width_step = 0; width_step <= 10; width_step++) begin
                    offset = step * 0.37;
                    width = 0.5 + 0.25 * width_step;
                    start_case(2, $sformatf("pulse %0.2f ns at %s+%0.2f ns from %s", width,
                                            clock_name(anchor), offset, clock_name(clk_sel)),
                               (step * 11 + width_step) * 0.618034);
                    wait_edge(anchor != 0);
                    #(offset);
                    toggle_select();
                    #(width);
                    toggle_select();
                    check_resume(RESUME_CYCLES, last_change_time, 1'b1);
                end
            end
        end
    endtask

    // clk_sel returns 0.5 to 3 ns after each of the first 12 edges of either clock, so that
    // the reversal meets every stage of the handshake, including the edge at which the new
    // side first sees the old side off
    task automatic run_edge_reversals();
        realtime delay;
        for (int shift = 0; shift < 3; shift++) begin
            for (int anchor = 0; anchor < 2; anchor++) begin
                for (int edge_count = 1; edge_count <= 12; edge_count++) begin
                    for (int delay_step = 0; delay_step <= 10; delay_step++) begin
                        delay = 0.5 + 0.25 * delay_step;
                        start_case(3, $sformatf("reversal %0.2f ns after %s edge %0d from %s (shift %0d)",
                                                delay, clock_name(anchor), edge_count,
                                                clock_name(clk_sel), shift),
                                   0.37 * shift + 0.11 * delay_step);
                        wait_edge(1'b0);
                        #(1.3);
                        toggle_select();
                        repeat (edge_count) wait_edge(anchor != 0);
                        #(delay);
                        toggle_select();
                        check_resume(RESUME_CYCLES, last_change_time, 1'b1);
                    end
                end
            end
        end
    endtask

    task automatic run_reversal_sweep();
        realtime delay;
        realtime offset;
        int steps;
        steps = int'($floor((160.0 - 0.3) / 0.43)) + 1;
        for (int step = 0; step < steps; step++) begin
            delay = 0.3 + 0.43 * step;
            offset = to_femtoseconds(fraction(step * 0.414214) * clk_a_period);
            start_case(4, $sformatf("reversal sweep %0.2f ns from %s", delay, clock_name(clk_sel)),
                       step * 0.618034);
            wait_edge(step % 2 == 1);
            #(offset);
            toggle_select();
            #(delay);
            toggle_select();
            check_resume(RESUME_CYCLES, last_change_time, 1'b1);
        end
    endtask

    task automatic run_random_doubles(int count);
        realtime offset;
        realtime delay;
        bit anchor_b;
        for (int index = 0; index < count; index++) begin
            anchor_b = random_unit() < 0.5;
            offset = to_femtoseconds(random_unit() * clk_b_period);
            delay = to_femtoseconds(0.3 + random_unit() * 19.7);
            start_case(5, $sformatf("random double %0d, %s+%0.6f ns, back after %0.6f ns", index,
                                    clock_name(anchor_b), offset, delay), random_unit());
            wait_edge(anchor_b);
            #(offset);
            toggle_select();
            #(delay);
            toggle_select();
            check_resume(RESUME_CYCLES, last_change_time, 1'b1);
        end
    endtask

    task automatic run_bursts(int count, int long_count);
        int toggles;
        realtime finish;
        for (int index = 0; index < count; index++) begin
            toggles = 10 + int'(random_unit() * 51.0);
            start_case(6, $sformatf("burst %0d of %0d toggles", index, toggles), random_unit());
            #(to_femtoseconds(random_unit() * clk_b_period));
            repeat (toggles) begin
                toggle_select();
                #(to_femtoseconds(0.3 + random_unit() * 14.7));
            end
            if (random_unit() < 0.5) toggle_select();
            check_resume(RESUME_CYCLES, last_change_time, 1'b1);
        end

        // Longer gaps let the handshake complete switches in the middle of a burst.
        for (int index = 0; index < long_count; index++) begin
            start_case(6, $sformatf("long burst %0d", index), random_unit());
            finish = $realtime + 2000.0;
            while ($realtime < finish) begin
                toggle_select();
                #(to_femtoseconds(0.3 + random_unit() * 39.7));
            end
            check_resume(RESUME_CYCLES, last_change_time, 1'b1);
        end
    endtask

    // Reset during or after a switch restarts the mux on whatever clk_sel says at release.
    task automatic run_resets(int count);
        realtime release_time;
        for (int index = 0; index < count; index++) begin
            start_case(7, $sformatf("reset %0d", index), random_unit());
            wait_edge(random_unit() < 0.5);
            #(to_femtoseconds(random_unit() * clk_b_period));
            toggle_select();
            #(to_femtoseconds(random_unit() * 120.0));
            stop_check_on = 1'b0;
            period_guard_on = 1'b0;
            rst_n = 1'b0;
            #(to_femtoseconds(random_unit() * 20.0));
            if (random_unit() < 0.5) toggle_select();
            #(RESET_LENGTH);
            rst_n = 1'b1;
            release_time = $realtime;
            check_resume(RESET_RESUME_CYCLES, release_time, 1'b0);
        end
    endtask

    // main sequence
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = (seed == 0) ? 32'h1 : seed;
        end
        void'($value$plusargs("error_limit=%d", error_limit));
        void'($value$plusargs("clk_a_period=%f", clk_a_request));
        void'($value$plusargs("clk_b_period=%f", clk_b_request));
        clk_a_half = to_femtoseconds(clk_a_request / 2.0);
        clk_b_half = to_femtoseconds(clk_b_request / 2.0);
        clk_a_period = 2.0 * clk_a_half;
        clk_b_period = 2.0 * clk_b_half;
        min_pulse = clk_a_period / 2.0;

        // The longest stop is from the falling edge at which the old side's gate closes to
        // the first pulse of the new side. The on state may lag that edge by half a period of
        // the old clock. The new side then takes two synchronizer edges, one enable register
        // edge and one gated edge, and the first of these edges is up to a period away.
        stop_bound = clk_a_half + 4.0 * clk_b_period;
        if (clk_b_half + 4.0 * clk_a_period > stop_bound) stop_bound = clk_b_half + 4.0 * clk_a_period;

        // A switch still on its way to the old selection when clk_sel settles must finish
        // before the return switch starts. Each switch takes about 5 periods of the clock
        // turned off and 5 of the one turned on, from the change of the selection register to
        // the edge at which the clk_a side sees it complete, and the selection itself takes
        // up to 2 clk_a periods to arrive, which gives 11 clk_a and 10 clk_b periods.
        settle_bound = 11.0 * clk_a_period + 10.0 * clk_b_period;
        $display("clk_a %0.6f ns, clk_b %0.6f ns, shortest pulse allowed %0.6f ns, longest stop %0.6f ns, settle %0.6f ns",
                 clk_a_period, clk_b_period, min_pulse, stop_bound, settle_bound);

        // reset and first capture on clk_a
        // Both resets fall at time 0 rather than start low, so every asynchronous reset sees an edge.
        presetn = 1'b0;
        rst_n = 1'b0;
        #(100.0);
        presetn = 1'b1;
        rst_n = 1'b1;
        monitor_on = 1'b1;
        family = 7;
        family_cases[7]++;
        case_count++;
        check_resume(RESET_RESUME_CYCLES, $realtime, 1'b0);

        run_sweep(1'b0);
        run_sweep(1'b1);
        run_random_switches(400);
        for (int polarity = 0; polarity < 2; polarity++) begin
            turn_to(polarity != 0);
            run_short_pulses();
            run_edge_reversals();
            run_reversal_sweep();
        end
        run_random_doubles(400);
        run_bursts(60, 4);
        run_resets(12);

        // summary
        for (int index = 0; index < FAMILIES; index++) begin
            $display("%s: %0d cases, %0d errors, resume %0.2f cycles, stop %0.3f ns, settle %0.3f ns",
                     family_name[index], family_cases[index], family_errors[index], family_resume[index],
                     family_stop[index], family_settle[index]);
        end
        $display("shortest high %0.6f ns, shortest low %0.6f ns, longest stop %0.6f ns",
                 shortest_high, shortest_low, longest_stop);
        if (error_count != 0) begin
            $fatal(1, "clock-switch testbench failed with %0d errors", error_count);
        end
        $display("PASS clk_switch_tb: %0d cases, shortest pulse %0.6f ns, longest stop %0.6f ns",
                 case_count, (shortest_high < shortest_low) ? shortest_high : shortest_low, longest_stop);
        $finish;
    end

    initial begin
        #(WATCHDOG);
        $fatal(1, "clock-switch testbench watchdog at %0.0f ns in %s", $realtime, case_name);
    end

endmodule
