// Release 2.0's top against release 1.1's (modules renamed _r11) on the same random inputs.
`timescale 1ns/1ps

module top_compare_tb;

    // run length
    int unsigned cycles = 200000;
    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
    end

    // Pad clocks with whole-picosecond half periods, so that the asynchronous inputs can be moved
    // off every clock edge (see clear_delay).
    localparam longint HALF_A_PS = 4167;
    localparam longint HALF_B_PS = 5208;
    localparam longint HALF_P_PS = 20000;
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic pclk = 1'b0;

    always #(HALF_A_PS / 1000.0) clk_a = !clk_a;
    always #(HALF_B_PS / 1000.0) clk_b = !clk_b;
    always #(HALF_P_PS / 1000.0) pclk = !pclk;

    // shared inputs
    logic        clk_sel = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [11:0] adc_data [4];
    logic        adc_valid [4];
    logic        adc_sof [4];
    logic        prim_ready = 1'b0;
    logic        wave_ready = 1'b0;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;

    // outputs of each release
    logic [19:0] dut_scan_out, ref_scan_out;
    logic [63:0] dut_prim_data, ref_prim_data;
    logic        dut_prim_valid, ref_prim_valid;
    logic [31:0] dut_wave_data, ref_wave_data;
    logic        dut_wave_valid, ref_wave_valid;
    logic        dut_wave_last, ref_wave_last;
    logic [31:0] dut_prdata, ref_prdata;
    logic        dut_pready, ref_pready;
    logic        dut_pslverr, ref_pslverr;
    logic        dut_irq, ref_irq;

    fraser_roi dut (
        .clk_a      (clk_a),
        .clk_b      (clk_b),
        .pclk       (pclk),
        .scan_clk   (1'b0),
        .clk_sel    (clk_sel),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (dut_scan_out),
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
        .prim_data  (dut_prim_data),
        .prim_valid (dut_prim_valid),
        .prim_ready (prim_ready),
        .wave_data  (dut_wave_data),
        .wave_valid (dut_wave_valid),
        .wave_last  (dut_wave_last),
        .wave_ready (wave_ready),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (dut_prdata),
        .pready     (dut_pready),
        .pslverr    (dut_pslverr),
        .irq        (dut_irq)
    );

    fraser_roi_r11 reference (
        .clk_a      (clk_a),
        .clk_b      (clk_b),
        .pclk       (pclk),
        .scan_clk   (1'b0),
        .clk_sel    (clk_sel),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (ref_scan_out),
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
        .prim_data  (ref_prim_data),
        .prim_valid (ref_prim_valid),
        .prim_ready (prim_ready),
        .wave_data  (ref_wave_data),
        .wave_valid (ref_wave_valid),
        .wave_last  (ref_wave_last),
        .wave_ready (wave_ready),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (ref_prdata),
        .pready     (ref_pready),
        .pslverr    (ref_pslverr),
        .irq        (ref_irq)
    );

    // The bench follows release 1.1's core clock and map round, read from inside the reference.
    wire core_clk = reference.core_clk;
    wire round_active = reference.u_map.active;
    wire [5:0] round_index = reference.u_map.index;
    wire sel_cur = reference.u_clk_ctrl.sel_cur;
    wire switch_started = reference.u_clk_ctrl.started;
    wire [63:0] open_entries = reference.u_map.ring_open[0] | reference.u_map.ring_open[1];
    wire [1:0] map_desc_valid = reference.u_map.desc_valid;

    // Random numbers, our own generator so that a seed means the same run in any simulator. Each
    // process draws from its own stream, so that one process's draws do not shift another's.
    localparam int CORE = 0;
    localparam int APB = 1;
    localparam int RESET = 2;
    localparam int CLOCK = 3;
    localparam int APB_RESET = 4;
    localparam int STREAMS = 5;
    logic [63:0] state [STREAMS];

    function automatic logic [31:0] random(int stream);
        state[stream] ^= state[stream] << 13;
        state[stream] ^= state[stream] >> 7;
        state[stream] ^= state[stream] << 17;
        return state[stream][63:32];
    endfunction

    function automatic int unsigned below(int stream, int unsigned limit);
        return random(stream) % limit;
    endfunction

    function automatic bit chance(int stream, int unsigned one_in);
        return below(stream, one_in) == 0;
    endfunction

    // Delay of at least `delay_ps` that ends on no edge of any pad clock, for the asynchronous
    // inputs. An input that changes at a clock edge would leave the order of the two events to
    // the simulator's scheduling.
    function automatic realtime clear_delay(longint delay_ps);
        longint now_ps;
        longint at_ps;
        now_ps = longint'($realtime * 1000.0);
        at_ps = now_ps + delay_ps;
        while (at_ps % HALF_A_PS == 0 || at_ps % HALF_B_PS == 0 || at_ps % HALF_P_PS == 0) at_ps++;
        return realtime'(at_ps - now_ps) / 1000.0;
    endfunction

    // comparison
    int unsigned cycle;
    bit          armed;
    bit          failed;
    string       first_output;
    int unsigned first_cycle;

    task automatic differ(string name, logic [63:0] dut_value, logic [63:0] ref_value);
        $display("cycle %0d (%0.3f ns): %s is %h in release 2.0 and %h in release 1.1", cycle, $realtime, name,
                 dut_value, ref_value);
        if (!failed) begin
            failed = 1;
            first_output = name;
            first_cycle = cycle;
        end
    endtask

    task automatic compare();
        if (dut_scan_out !== ref_scan_out) differ("scan_out", 64'(dut_scan_out), 64'(ref_scan_out));
        if (dut_prim_valid !== ref_prim_valid) differ("prim_valid", 64'(dut_prim_valid), 64'(ref_prim_valid));
        if (dut_wave_valid !== ref_wave_valid) differ("wave_valid", 64'(dut_wave_valid), 64'(ref_wave_valid));
        if (dut_pready !== ref_pready) differ("pready", 64'(dut_pready), 64'(ref_pready));
        if (dut_pslverr !== ref_pslverr) differ("pslverr", 64'(dut_pslverr), 64'(ref_pslverr));
        if (dut_irq !== ref_irq) differ("irq", 64'(dut_irq), 64'(ref_irq));

        // data only where the interface defines it
        if (ref_prim_valid && dut_prim_data !== ref_prim_data) differ("prim_data", dut_prim_data, ref_prim_data);
        if (ref_wave_valid && dut_wave_data !== ref_wave_data) differ("wave_data", 64'(dut_wave_data), 64'(ref_wave_data));
        if (ref_wave_valid && dut_wave_last !== ref_wave_last) differ("wave_last", 64'(dut_wave_last), 64'(ref_wave_last));
    endtask

    // Every falling pad-clock edge, so that outputs are also compared while the core clock stops
    // for a reset or a clock switch. prdata is compared by the APB master.
    always @(negedge clk_a or negedge clk_b or negedge pclk) begin
        if (armed && !failed) compare();
    end

    // what the stimulus reached
    int unsigned core_resets;
    int unsigned mid_round_resets;
    int unsigned open_window_resets;
    bit [63:0]   reset_indices;
    int unsigned readout_resets;
    int unsigned apb_resets;
    int unsigned switch_requests;
    int unsigned switches_to_b;
    int unsigned switches_to_a;
    int unsigned late_samples;
    int unsigned pauses;
    int unsigned stale_frames;
    int unsigned primitives;
    int unsigned descriptors;
    int unsigned windows;
    int unsigned wave_words;
    int unsigned apb_reads;
    int unsigned apb_errors;
    int unsigned config_writes;
    int unsigned mask_writes;
    int unsigned irq_cycles;

    task automatic count();
        if (ref_prim_valid && prim_ready) primitives++;
        if (ref_wave_valid && wave_ready) begin
            wave_words++;
            if (ref_wave_last) windows++;
        end
        descriptors += 32'(map_desc_valid[0]) + 32'(map_desc_valid[1]);
        if (ref_irq) irq_cycles++;
    endtask

    // A switch is a change of the selected clock after the first cycle that follows a reset, where
    // the control takes clk_sel without switching.
    logic sel_seen = 1'b0;
    logic started_seen = 1'b0;

    always @(negedge clk_a) begin
        if (armed && started_seen && switch_started && sel_cur != sel_seen) begin
            if (sel_cur) switches_to_b++;
            else switches_to_a++;
        end
        sel_seen = sel_cur;
        started_seen = switch_started;
    end

    // channel levels and pulses, with neighbours often joining a pulse
    logic [11:0] level [128];
    int unsigned pulse_left [128];
    logic [11:0] pulse_height [128];
    int unsigned pulse_one_in;

    function automatic void start_pulse(int unsigned channel);
        pulse_left[channel] = 1 + below(CORE, 8);
        pulse_height[channel] = 12'(20 + below(CORE, 3000));
    endfunction

    function automatic logic [11:0] sample_of(int unsigned channel);
        int value;
        if (pulse_left[channel] == 0 && chance(CORE, pulse_one_in)) begin
            start_pulse(channel);
            for (int unsigned next = channel + 1; next < 128 && next <= channel + 2; next++) begin
                if (pulse_left[next] == 0 && chance(CORE, 2)) start_pulse(next);
            end
        end
        value = int'(level[channel]) + int'(below(CORE, 17)) - 8;
        if (pulse_left[channel] > 0) begin
            pulse_left[channel]--;
            value += int'(pulse_height[channel]);
        end
        if (value < 0) value = 0;
        if (value > 4095) value = 4095;
        return 12'(value);
    endfunction

    // ADC frames of each group: clean, late, idle, started off phase, or noise, and pauses of a few
    // periods on one group or on all of them
    typedef enum int {CLEAN, LATE, IDLE, OFF_PHASE, NOISE} frame_kind_t;
    logic [5:0]  phase;
    frame_kind_t frame_kind [4];
    bit          frame_active [4];
    int unsigned frame_channel [4];
    int unsigned frame_wait [4];
    int unsigned pause_left [4];
    int unsigned late_one_in;
    bit          stale_next [4];

    task automatic start_frame(int g);
        if (pause_left[g] > 0) begin
            pause_left[g]--;
            frame_kind[g] = IDLE;
        end else begin
            case (below(CORE, 20))
                0, 1, 2:  frame_kind[g] = LATE;
                3:        frame_kind[g] = IDLE;
                4:        frame_kind[g] = OFF_PHASE;
                5:        frame_kind[g] = chance(CORE, 4) ? NOISE : CLEAN;
                default:  frame_kind[g] = CLEAN;
            endcase
        end
        frame_active[g] = frame_kind[g] inside {CLEAN, LATE, OFF_PHASE};
        frame_channel[g] = 0;
        frame_wait[g] = (frame_kind[g] == OFF_PHASE) ? 1 + below(CORE, 9) : 0;
    endtask

    task automatic drive_adc();
        if (phase == 6'd0) begin
            // Now and then a group's last channel ends a frame well over threshold and the next frame
            // is idle, so that the partition's hit stage holds that sample across the next flag send:
            // a held stage must not set its flag again once the bank has been sent and cleared.
            for (int g = 0; g < 4; g++) begin
                if (stale_next[g]) begin
                    if (pause_left[g] == 0) pause_left[g] = 1;
                    stale_next[g] = 0;
                end
            end
            if (chance(CORE, 16)) begin
                automatic int g = below(CORE, 4);
                pulse_left[32 * g + 31] = 1;
                pulse_height[32 * g + 31] = 12'd4000;
                stale_next[g] = 1;
                stale_frames++;
            end
            if (chance(CORE, 400)) begin
                pause_left[below(CORE, 4)] = 2 + below(CORE, 5);
                pauses++;
            end else if (chance(CORE, 2000)) begin
                for (int g = 0; g < 4; g++) pause_left[g] = 3 + below(CORE, 4);
                pauses++;
            end
            for (int g = 0; g < 4; g++) start_frame(g);
        end

        for (int g = 0; g < 4; g++) begin
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
            adc_data[g] = 12'(random(CORE));
            if (frame_kind[g] == NOISE) begin
                adc_valid[g] = chance(CORE, 2);
                adc_sof[g] = chance(CORE, 12);
            end else if (frame_active[g]) begin
                if (frame_wait[g] > 0) begin
                    frame_wait[g]--;
                end else begin
                    adc_valid[g] = 1'b1;
                    adc_sof[g] = (frame_channel[g] == 0);
                    adc_data[g] = sample_of(32 * g + frame_channel[g]);
                    frame_channel[g]++;
                    frame_wait[g] = 1;
                    if (frame_kind[g] == LATE && chance(CORE, late_one_in)) begin
                        frame_wait[g] += 1 + below(CORE, 3);
                        late_samples++;
                    end
                    if (frame_channel[g] == 32) frame_active[g] = 0;
                end
            end
        end

        // now and then the whole stream restarts at another phase, so that the timer unlocks
        if (chance(CORE, 150000)) phase = 6'(random(CORE));
        else phase = phase + 6'd1;
    endtask

    // segments of the run, each with its own ready patterns and pulse rate
    int unsigned segment_left;
    int unsigned prim_pattern;
    int unsigned wave_pattern;

    task automatic new_segment();
        prim_pattern = below(CORE, 4);
        wave_pattern = below(CORE, 4);
        late_one_in = 2 + below(CORE, 8);
        pulse_one_in = 24 + below(CORE, 120);
        segment_left = 2000 + below(CORE, 12000);
    endtask

    function automatic logic ready_of(int unsigned pattern);
        case (pattern)
            0:       return 1'b1;
            1:       return chance(CORE, 2);
            2:       return chance(CORE, 8);
            default: return !chance(CORE, 8);
        endcase
    endfunction

    // APB master, driving on the falling edge of pclk and following release 1.1's pready
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
    localparam logic [11:0] ADDR_FIR = 12'h008;
    localparam logic [11:0] ADDR_COINC = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
    localparam logic [11:0] ADDR_MASK0 = 12'h030;
    localparam int APB_WAIT_LIMIT = 5000;

    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
        int unsigned waited;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        while (ref_pready !== 1'b1) begin
            @(negedge pclk);
            waited++;
            if (waited > APB_WAIT_LIMIT) begin
                $display("BENCH FAIL: APB %s of %h still waiting after %0d pclk cycles (cycle %0d)",
                         write ? "write" : "read", address, waited, cycle);
                $finish;
            end
        end
        if (!write && armed && !failed) begin
            apb_reads++;
            if (dut_prdata !== ref_prdata) differ($sformatf("prdata of %h", address), 64'(dut_prdata), 64'(ref_prdata));
        end
        if (ref_pslverr) apb_errors++;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    function automatic logic [31:0] config_value(logic [11:0] address);
        case (address)
            ADDR_THRESHOLD: return chance(APB, 4) ? random(APB) : 32'(20 + below(APB, 500));
            ADDR_FIR:       return chance(APB, 5) ? random(APB) : {8'(random(APB)), 8'(below(APB, 32)), 8'(below(APB, 64)),
                                                               8'(16 + below(APB, 100))};
            ADDR_COINC:     return chance(APB, 8) ? random(APB) : {16'(random(APB)), 4'(below(APB, 6)), 4'(below(APB, 6)),
                                                               1'b0, 3'(below(APB, 8)), 2'b00, 2'(1 + below(APB, 3))};
            default: begin
                case (below(APB, 10))
                    0, 1, 2, 3: return 32'd0;
                    4, 5, 6, 7: return random(APB) & random(APB) & random(APB);
                    8:          return 32'hffff_ffff;
                    default:    return random(APB);
                endcase
            end
        endcase
    endfunction

    task automatic apb_random_transfer();
        logic [11:0] address;
        case (below(APB, 20))
            0, 1, 2: begin
                address = 12'(4 * (1 + below(APB, 3)));
                apb_transfer(1'b1, address, config_value(address));
                config_writes++;
            end
            3, 4, 5: begin
                address = ADDR_MASK0 + 12'(4 * below(APB, 4));
                apb_transfer(1'b1, address, config_value(address));
                config_writes++;
                mask_writes++;
            end
            6:  apb_transfer(1'b1, ADDR_IRQ_ENABLE, random(APB));
            7:  apb_transfer(1'b1, ADDR_IRQ_STATUS, random(APB));
            8:  apb_transfer(1'b1, 12'(4 * below(APB, 16)), random(APB));
            9:  apb_transfer(!chance(APB, 2), chance(APB, 2) ? 12'h02C : 12'(random(APB)), random(APB));
            default: apb_transfer(1'b0, 12'(4 * below(APB, 16)), '0);
        endcase
    endtask

    // power-on reset
    // From zero or random contents the reset synchronizers may already read 0, and then their
    // outputs have no falling edge for the flops behind them. A first pulse lets the clocks run and
    // the synchronizers read 1, so that the second one reaches every asynchronous reset.
    task automatic power_on();
        #(clear_delay(1000)) rst_n = 1'b0;
        presetn = 1'b0;
        #(clear_delay(120000)) rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        repeat (8) @(posedge core_clk);
        #(clear_delay(1000)) rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #(clear_delay(1000)) presetn = 1'b1;
        #(clear_delay(13000)) rst_n = 1'b1;
        armed = 1;
    endtask

    // watchdog
    initial begin
        #(real'(cycles) * 20.0 + 200000.0);
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        $finish;
    end

    // core side: ADC groups and readies
    string missed;

    function automatic void short_of(bit missing, string name);
        if (missing) missed = (missed == "") ? name : {missed, ", ", name};
    endfunction

    initial begin
        for (int stream = 0; stream < STREAMS; stream++) begin
            state[stream] = 64'h9e3779b97f4a7c15 ^ {16'(stream), 16'd0, seed};
            for (int i = 0; i < 8; i++) void'(random(stream));
        end
        foreach (level[channel]) begin
            level[channel] = 12'(100 + below(CORE, 2500));
            pulse_left[channel] = 0;
        end
        for (int g = 0; g < 4; g++) begin
            adc_data[g] = '0;
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
            frame_kind[g] = IDLE;
            frame_active[g] = 0;
            pause_left[g] = 0;
            stale_next[g] = 0;
        end
        phase = 6'(random(CORE));
        new_segment();

        power_on();

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            if (failed) break;
            if (segment_left > 0) segment_left--;
            else new_segment();
            prim_ready = ready_of(prim_pattern);
            wave_ready = ready_of(wave_pattern);
            count();
            drive_adc();
        end

        // let the APB master finish a read whose prdata differs
        repeat (2) @(negedge pclk);
        $display("compare: %0d core cycles, %0d core resets, %0d during readout", cycle, core_resets, readout_resets);
        $display("compare: %0d resets inside a map round at %0d entry indices, %0d with windows open",
                 mid_round_resets, $countones(reset_indices), open_window_resets);
        $display("compare: %0d APB resets, %0d clock requests, %0d switches to clk_b, %0d to clk_a",
                 apb_resets, switch_requests, switches_to_b, switches_to_a);
        $display("compare: %0d late samples, %0d pauses, %0d frames ending over threshold before an idle one",
                 late_samples, pauses, stale_frames);
        $display("compare: %0d primitives, %0d descriptors, %0d windows, %0d waveform words",
                 primitives, descriptors, windows, wave_words);
        $display("compare: %0d configuration writes, %0d of them mask writes, %0d reads compared, %0d errors",
                 config_writes, mask_writes, apb_reads, apb_errors);
        $display("compare: irq high for %0d cycles", irq_cycles);
        missed = "";
        short_of(mid_round_resets < 20, "mid-round resets");
        short_of(open_window_resets < 10, "resets with windows open");
        short_of(apb_resets < 5, "APB resets");
        short_of(switches_to_b == 0 || switches_to_a == 0, "clock switches");
        short_of(late_samples == 0, "late samples");
        short_of(primitives < 1000, "primitives");
        short_of(windows < 200, "windows");
        short_of(mask_writes < 20, "mask writes");
        short_of(apb_reads < 100, "APB reads");
        short_of(apb_errors == 0, "pslverr");
        short_of(irq_cycles == 0, "irq");
        if (failed) begin
            $display("BENCH FAIL: %s differs first at cycle %0d (seed %0d)", first_output, first_cycle, seed);
        end else if (missed != "") begin
            $display("BENCH FAIL: the stimulus fell short in %s", missed);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // APB side
    initial begin
        wait (armed);
        forever begin
            repeat (below(APB, 12)) @(negedge pclk);
            @(negedge pclk);
            apb_random_transfer();
        end
    end

    // Core resets, most of them a random number of cycles into a map round. The core clock stops
    // while rst_n is low, so the pulse length is counted in time.
    initial begin
        wait (armed);
        forever begin
            repeat (500 + below(RESET, 5000)) @(negedge core_clk);
            if (!chance(RESET, 4)) begin
                while (!round_active) @(negedge core_clk);
                repeat (below(RESET, 64)) @(negedge core_clk);
            end
            #(clear_delay(longint'(below(RESET, 12000))));
            core_resets++;
            if (round_active && round_index != 6'd0 && round_index != 6'd63) begin
                mid_round_resets++;
                reset_indices[round_index] = 1'b1;
                if (open_entries != '0) open_window_resets++;
            end
            if (ref_wave_valid || ref_prim_valid) readout_resets++;
            rst_n = 1'b0;
            if (chance(RESET, 4)) #(clear_delay(100 + longint'(below(RESET, 5000))));
            else #(clear_delay(5000 + longint'(below(RESET, 500000))));
            rst_n = 1'b1;
        end
    end

    // APB resets
    initial begin
        wait (armed);
        forever begin
            repeat (1000 + below(APB_RESET, 5000)) @(negedge pclk);
            #(clear_delay(longint'(below(APB_RESET, 40000))));
            apb_resets++;
            presetn = 1'b0;
            #(clear_delay(1000 + longint'(below(APB_RESET, 300000))));
            presetn = 1'b1;
        end
    end

    // Clock switches, some reversed while the switch is still in progress
    initial begin
        wait (armed);
        forever begin
            repeat (15000 + below(CLOCK, 40000)) @(negedge core_clk);
            #(clear_delay(longint'(below(CLOCK, 10000))));
            clk_sel = !clk_sel;
            switch_requests++;
            if (chance(CLOCK, 4)) begin
                #(clear_delay(1000 + longint'(below(CLOCK, 200000))));
                clk_sel = !clk_sel;
                switch_requests++;
            end
        end
    end

endmodule
