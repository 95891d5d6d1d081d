// Testbench of fraser_roi: clk_sel reversals while a clock switch is in progress
`timescale 1ns/1fs

module clk_sel_tb;

    // clocks
    localparam realtime TOLERANCE = 0.001;
    real     period_a = 8.333;
    real     period_b = 10.416;
    realtime min_gap;
    logic    clk_a = 1'b0;
    logic    clk_b = 1'b0;
    logic    pclk = 1'b0;
    logic    scan_clk = 1'b0;
    bit      clocks_on = 1'b0;

    // ports
    logic        clk_sel = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [11:0] adc_data [4];
    logic        adc_valid [4];
    logic        adc_sof [4];
    wire  [19:0] scan_out;
    wire  [63:0] prim_data;
    wire         prim_valid;
    logic        prim_ready = 1'b0;
    wire  [31:0] wave_data;
    wire         wave_valid;
    wire         wave_last;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;

    fraser_roi dut (
        .clk_a      (clk_a),
        .clk_b      (clk_b),
        .pclk       (pclk),
        .scan_clk   (scan_clk),
        .clk_sel    (clk_sel),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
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
        .wave_ready (1'b1),
        .paddr      (12'd0),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .pwdata     (32'd0),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .irq        (irq)
    );

    // run settings
    string       test_name = "reversal_a";
    int          seed = 1;
    int          trials = 60;
    bit          verbose = 1'b0;
    bit          home_b = 1'b0;
    int          errors = 0;
    int unsigned random_state;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) $display("ERROR t=%0.3f ns: %s", $realtime, text);
    endtask

    // xorshift32, so that a seed gives the same run on RTL and netlists
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // a time from 0 to span in steps of span / 1000
    function automatic realtime random_time(input real span);
        return span * real'(next_random() % 1000) / 1000.0;
    endfunction

    // clock generators
    initial begin
        wait (clocks_on);
        forever #(period_a / 2.0) clk_a = ~clk_a;
    end

    initial begin
        wait (clocks_on);
        #(random_time(period_b));
        forever #(period_b / 2.0) clk_b = ~clk_b;
    end

    always #20.0 pclk = ~pclk;
    always #20.0 scan_clk = ~scan_clk;

    // stream output spacing
    // The stream outputs are core flops, so they change only at rising core clock edges. The mux
    // passes whole phases of one pad clock and stops between the two, so these edges are never
    // closer than one clk_a period, also across a switch. Changes in one time step belong to one
    // edge.
    bit      watching = 1'b0;
    realtime last_change = -1.0;
    realtime shortest = 1.0e9;
    realtime away_period;
    longint  changes = 0;
    longint  away_gaps = 0;

    always @(prim_valid or prim_data or wave_valid or wave_data or wave_last) begin
        realtime gap;
        if (watching && $realtime != last_change) begin
            gap = $realtime - last_change;
            if (last_change >= 0.0) begin
                if (gap < shortest) shortest = gap;
                if (gap < min_gap)
                    fail($sformatf("stream outputs changed %0.3f ns after their previous change, within one clk_a period",
                                   gap));
                if (gap > away_period - TOLERANCE && gap < away_period + TOLERANCE) away_gaps++;
            end
            last_change = $realtime;
            changes++;
        end
    end

    // samples
    // Channel c is over threshold in the rounds where round + c is odd, so every group ends 16 hits
    // a round. Round 0 seeds the pedestals.
    int round = 0;

    function automatic logic [11:0] sample_value(input int channel);
        if (round > 0 && (round + channel) % 2 == 1) return 12'(1200 + (round * 37 + channel * 11) % 512);
        return 12'(100 + (round * 5 + channel * 3) % 16);
    endfunction

    task automatic home_edge();
        if (home_b) @(negedge clk_b);
        else @(negedge clk_a);
    endtask

    task automatic run_round();
        for (int slot = 0; slot < 64; slot++) begin
            home_edge();
            for (int g = 0; g < 4; g++) begin
                adc_valid[g] = (slot % 2 == 0);
                adc_sof[g] = (slot == 0);
                adc_data[g] = (slot % 2 == 0) ? sample_value(32 * g + slot / 2) : 12'd0;
            end
        end
        home_edge();
        for (int g = 0; g < 4; g++) begin
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
            adc_data[g] = 12'd0;
        end
        round++;
    endtask

    // reset
    // From a random start the reset synchronizers may already read 0 with the core clock stopped,
    // so a first pulse lets the clocks run and the second one reaches every asynchronous reset.
    task automatic power_up();
        #(1.0);
        for (int pulse = 0; pulse < 2; pulse++) begin
            rst_n = 1'b0;
            presetn = 1'b0;
            #(120.0);
            rst_n = 1'b1;
            presetn = 1'b1;
            repeat (8) @(posedge clk_b);
        end
        repeat (100) home_edge();
    endtask

    // one reversal
    // The primitive FIFOs fill for a round with prim_ready low and the samples then stop, as a
    // switch needs. With prim_ready high the backlog leaves one word a cycle while clk_sel leaves
    // the home clock and returns before that switch has finished. A pulse of 16 to 48 ns returns
    // at any stage from the request to the new side's first edges.
    // Such a pulse is two switches, one after the other, and the away clock stays on until both
    // sides have seen its on state. Its cycles then show as changes exactly one away period apart.
    localparam realtime WATCH_SPAN = 300.0;
    localparam int MIN_CHANGES = 8;
    localparam int MIN_AWAY_GAPS = 2;

    longint watched_changes = 0;

    task automatic run_trial(input int index);
        realtime offset;
        realtime width;
        longint  changes_start;
        longint  away_start;
        prim_ready = 1'b0;
        run_round();
        repeat (12) home_edge();
        prim_ready = 1'b1;
        repeat (2 + next_random() % 4) home_edge();
        offset = random_time(period_b);
        width = 16.0 + random_time(32.0);
        #(offset);
        if (prim_valid !== 1'b1) fail($sformatf("reversal %0d: no primitive backlog when clk_sel changed", index));
        changes_start = changes;
        away_start = away_gaps;

        clk_sel = !home_b;
        #(width);
        clk_sel = home_b;
        #(WATCH_SPAN - width);

        if (verbose)
            $display("reversal %0d: %0.3f ns after a home edge, %0.3f ns wide, %0d changes, %0d away cycles", index,
                     offset, width, changes - changes_start, away_gaps - away_start);
        if (changes - changes_start < MIN_CHANGES)
            fail($sformatf("reversal %0d: only %0d output changes in %0.0f ns", index, changes - changes_start,
                           WATCH_SPAN));
        if (away_gaps - away_start < MIN_AWAY_GAPS)
            fail($sformatf("reversal %0d: the away clock showed in %0d output gaps, at least %0d expected", index,
                           away_gaps - away_start, MIN_AWAY_GAPS));
        watched_changes += changes - changes_start;

        // back on the home clock
        #(500.0);
        repeat (4) home_edge();
    endtask

    // main sequence
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("period_ns=%f", period_a));
        verbose = $test$plusargs("verbose");
        random_state = 32'h9E3779B9 ^ seed;
        min_gap = period_a - TOLERANCE;
        for (int g = 0; g < 4; g++) begin
            adc_data[g] = '0;
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
        end
        case (test_name)
            "reversal_a": begin
                home_b = 1'b0;
                away_period = period_b;
            end
            "reversal_b": begin
                home_b = 1'b1;
                away_period = period_a;
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test_name);
                $finish;
            end
        endcase
        $display("test %s seed %0d, clk_a %0.3f ns, clk_b %0.3f ns", test_name, seed, period_a, period_b);

        // start on the home clock
        clk_sel = home_b;
        clocks_on = 1'b1;
        power_up();

        // pedestals and first hits
        run_round();
        run_round();

        watching = 1'b1;
        for (int index = 0; index < trials; index++) run_trial(index);
        watching = 1'b0;

        $display("%0d reversals, %0d output changes, %0d within %0.0f ns of a reversal, shortest gap %0.3f ns",
                 trials, changes, watched_changes, WATCH_SPAN, shortest);
        if (trials == 0) fail("no reversal was run");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(1_000_000.0);
        $display("BENCH FAIL watchdog at %0.0f ns", $realtime);
        $finish;
    end

endmodule
