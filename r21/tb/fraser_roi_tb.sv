// Self-checking top-level testbench of fraser_roi
`timescale 1ns/1ps

module fraser_roi_tb;

    localparam int CHANNELS = 128;
    localparam int MAX_PERIODS = 1200;
    localparam int MAX_PRIMS = 4096;
    localparam int MAX_WINDOWS = 4096;
    localparam int MAX_EPOCHS = 64;
    localparam int MAX_HITS = 2048;
    localparam int MAX_CHANGES = 16;
    localparam int UNKNOWN = -100000;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
    localparam logic [11:0] ADDR_FIR = 12'h008;
    localparam logic [11:0] ADDR_COINC = 12'h00C;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_STEP_LOST = 12'h014;
    localparam logic [11:0] ADDR_PRIM_DROP = 12'h018;
    localparam logic [11:0] ADDR_DESC_DROP = 12'h01C;
    localparam logic [11:0] ADDR_ORDER_ERR = 12'h020;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
    localparam logic [11:0] ADDR_MASK0 = 12'h030;
    localparam logic [31:0] ID_VALUE = 32'h524F4931;

    // Clocks
    real period_a = 8.333;
    real period_b = 10.416;
    real period_p = 40.0;
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_a)) period_a = 8.333;
    end

    always #(period_a / 2.0) clk_a = ~clk_a;
    always #(period_b / 2.0) clk_b = ~clk_b;
    always #(period_p / 2.0) pclk = ~pclk;
    always #(period_p / 2.0) scan_clk = ~scan_clk;

    // The bench drives and watches the core ports on the clock that it selected.
    logic use_b = 1'b0;
    logic use_scan = 1'b0;
    wire  drive_clk = use_scan ? scan_clk : (use_b ? clk_b : clk_a);
    longint cycle = 0;

    realtime edge_at = 0.0;

    always @(posedge drive_clk) begin
        cycle <= cycle + 1;
        edge_at <= $realtime;
    end

    // Time of an edge of the core clock, past or coming, at the present period
    function automatic realtime edge_time(input longint at_edge);
        return edge_at + real'(at_edge - cycle) * (use_scan ? period_p : (use_b ? period_b : period_a));
    endfunction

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
    logic        prim_ready = 1'b0;
    wire  [31:0] wave_data;
    wire         wave_valid;
    wire         wave_last;
    logic        wave_ready = 1'b0;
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
    string test_name = "workload";
    int    seed = 1;
    int    errors = 0;
    bit    verbose = 1'b0;
    int    checks = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR t=%0t cycle=%0d: %s", $realtime, cycle, text);
    endtask

    // A failed run exits with a non-zero status, which $finish alone would not give
    task automatic stop_run(input string text);
        $display("BENCH FAIL %s", text);
        $fatal(1, "bench failed");
    endtask

    // Own generator for ready patterns, so that a seed gives the same run in every simulator
    logic [31:0] lfsr = 32'h1;

    function automatic logic [31:0] next_random();
        lfsr = lfsr ^ (lfsr << 13);
        lfsr = lfsr ^ (lfsr >> 17);
        lfsr = lfsr ^ (lfsr << 5);
        return lfsr;
    endfunction

    // Stimulus tables, by bench period (a run's periods count on across its cases)
    int   amplitude [CHANNELS][MAX_PERIODS];
    int   recorded [CHANNELS][MAX_PERIODS];
    byte  idle_at [4][MAX_PERIODS];
    byte  nosof_at [4][MAX_PERIODS];
    byte  driven_at [4][MAX_PERIODS];     // channels driven, from channel 0
    int   skew_at [4][MAX_PERIODS];
    byte  complete_at [4][MAX_PERIODS];   // 0 no, 1 yes, 2 unknown
    int   bench_periods = 0;

    // Epochs: stretches between locks, each with its own offset of the design's period count
    int     epoch_count = 0;
    int     epoch_first [MAX_EPOCHS];     // first bench period
    int     epoch_end [MAX_EPOCHS];       // one past the last bench period
    int     epoch_offset [MAX_EPOCHS];    // design period minus bench period, once learned
    longint epoch_edge [MAX_EPOCHS];      // lock edge: capture edge of the first sample
    logic [31:0] epoch_config [MAX_EPOCHS][7];  // THRESHOLD, FIR, COINC, CHANNEL_MASK0 to 3

    // Mask changes of the cases, made just after the strobe of their period
    localparam byte CHANGE_MASK = 0;
    localparam byte CHANGE_PRESETN = 1;
    localparam byte CHANGE_LANDING = 2;
    int          change_count = 0;
    byte         change_kind [MAX_CHANGES];
    int          change_epoch [MAX_CHANGES];
    int          change_period [MAX_CHANGES];  // of the case
    int          change_register [MAX_CHANGES];
    logic [31:0] change_word [MAX_CHANGES];

    // prim_ready low at these edges from the lock of the last loaded case
    longint hold_from = -1;
    longint hold_until = -1;
    int     drops_expected = -1;

    // Expected primitives, in the model's merge order
    int     prim_count = 0;
    int     prim_group [MAX_PRIMS];
    int     prim_local [MAX_PRIMS];
    int     prim_start [MAX_PRIMS];
    int     prim_tot [MAX_PRIMS];
    int     prim_peak [MAX_PRIMS];
    int     prim_sum [MAX_PRIMS];
    longint prim_end_edge [MAX_PRIMS];
    int     prim_epoch [MAX_PRIMS];
    int     prim_latency [MAX_PRIMS];
    byte    prim_state [MAX_PRIMS];       // 0 waiting, 1 seen, 2 written off
    int     prim_next [4];

    // Expected windows
    int  window_count = 0;
    int  window_parity [MAX_WINDOWS];
    int  window_channel [MAX_WINDOWS];
    int  window_start [MAX_WINDOWS];
    int  window_words [MAX_WINDOWS];
    int  window_push [MAX_WINDOWS];
    int  window_epoch [MAX_WINDOWS];
    byte window_state [MAX_WINDOWS];
    int  window_next [2] = '{0, 0};
    int  order_errors_expected = 0;

    // Checking modes, set by the tests
    bit  prims_may_drop = 1'b0;
    bit  windows_may_drop = 1'b0;
    bit  exact_latency = 1'b0;
    bit  strict_order = 1'b0;            // primitives of all groups in the model's order
    int  prims_seen = 0;
    int  prims_skipped = 0;
    int  windows_seen = 0;
    int  windows_skipped = 0;
    int  words_seen = 0;
    int  lost_seen = 0;
    int  worst_latency = 0;
    int  unexpected_prims = 0;

    // Driving state
    bit     driving = 1'b0;
    int     drive_epoch = 0;
    bit     core_in_reset = 1'b1;
    int     ready_mode_prim = 0;     // 0 high, 1 low, 2 random
    int     ready_mode_wave = 0;
    int     ready_duty = 50;
    bit     stray_sample = 1'b0;
    bit     sof_between = 1'b0;      // adc_sof high in every cycle without a sample
    bit     reset_has_acted = 1'b0;
    int     hold_channel = -1;       // mode 3: ready low while this channel's header waits at the output
    longint take_at = -1;            // mode 4: take one word at this edge, then paced takes
    int     takes_left = 0;
    bit     holding = 1'b0;
    int     calibration_channel = -1;
    int     calibration_good = 0;
    bit     calibration_counting = 1'b0;
    int     age_64_words = 0;         // low half lost, high half good: read in the period 64 after the low one
    int     case_quiet = 0;           // quiet periods before the last loaded case
    int     ready_low_from = UNKNOWN; // prim_ready held low over these periods of the last loaded case
    int     ready_low_until = UNKNOWN;
    longint quiet_edge = -1;          // lock edge of the quiet stretch
    int     wrap_good = 0;            // good halves sent after the count wrapped past their period
    int     wrap_lost = 0;
    int     release_period = UNKNOWN; // design period in which a stall across the wrap ended
    int     words_released [4] = '{0, 0, 0, 0};
    int     read_after_release = 0;   // halves that cannot have been read before the release
    int     halves_good [MAX_EPOCHS];
    int     halves_lost [MAX_EPOCHS];
    realtime watchdog_ns = 3_000_000.0;

    // Case files

    function automatic int words_in(input string line);
        int  count;
        bit  in_word;
        count = 0;
        in_word = 1'b0;
        for (int i = 0; i < line.len(); i++) begin
            bit space;
            space = line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
            if (!space && !in_word) count++;
            in_word = !space;
        end
        return count;
    endfunction

    task automatic load_case(input string name, output int first_epoch);
        int    fd;
        int    count;
        string line;
        string key;
        int    v [10];
        int    base;
        int    periods;
        int    relock [$];
        int    quiet;
        logic [31:0] config_words [7];
        string path;
        int    number;

        base = bench_periods;
        config_words = '{32'h040, 32'h000040, 32'h4411, 0, 0, 0, 0};
        path = {"tests/cases/", name, ".case"};
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail({"cannot read ", path});
            stop_run("missing case file");
        end
        periods = 0;
        quiet = 0;
        ready_low_from = UNKNOWN;
        ready_low_until = UNKNOWN;
        hold_from = -1;
        hold_until = -1;
        number = 0;
        while (!$feof(fd)) begin
            count = $fgets(line, fd);
            if (count <= 0) break;
            number++;
            key = "";
            void'($sscanf(line, "%s", key));
            if (key == "" || key.substr(0, 0) == "#") begin
                continue;
            end else if (key == "periods") begin
                void'($sscanf(line, "%s %d", key, periods));
                if (base + periods + 2 > MAX_PERIODS) begin
                    stop_run($sformatf("case %s too long for the tables", name));
                end
                for (int p = base; p < base + periods + 2; p++) begin
                    for (int c = 0; c < CHANNELS; c++) begin
                        amplitude[c][p] = 0;
                        recorded[c][p] = -1;
                    end
                    for (int g = 0; g < 4; g++) begin
                        idle_at[g][p] = 0;
                        nosof_at[g][p] = 0;
                        driven_at[g][p] = 32;
                        skew_at[g][p] = 0;
                    end
                end
            end else if (key == "config") begin
                logic [31:0] word [7];
                count = words_in(line);
                if (count == 4) void'($sscanf(line, "%s %h %h %h", key, word[0], word[1], word[2]));
                else if (count == 8) void'($sscanf(line, "%s %h %h %h %h %h %h %h", key, word[0], word[1], word[2], word[3], word[4],
                                                   word[5], word[6]));
                else stop_run($sformatf("case %s line %0d: a config line has 3 or 7 words", name, number));
                for (int i = 0; i < 7; i++) config_words[i] = i < count - 1 ? word[i] : 32'h0;
            end else if (key == "hit") begin
                void'($sscanf(line, "%s %d %d %d %d", key, v[0], v[1], v[2], v[3]));
                for (int p = v[1]; p < v[1] + v[2] && p < periods; p++) amplitude[v[0]][base + p] += v[3];
            end else if (key == "idle") begin
                if (line.substr(5, 5) == "*") begin
                    void'($sscanf(line.substr(7, line.len() - 1), "%d %d", v[1], v[2]));
                    for (int g = 0; g < 4; g++)
                        for (int p = v[1]; p < v[2]; p++) idle_at[g][base + p] = 1;
                end else begin
                    void'($sscanf(line, "%s %d %d %d", key, v[0], v[1], v[2]));
                    for (int p = v[1]; p < v[2]; p++) idle_at[v[0]][base + p] = 1;
                end
            end else if (key == "nosof") begin
                void'($sscanf(line, "%s %d %d", key, v[0], v[1]));
                nosof_at[v[0]][base + v[1]] = 1;
            end else if (key == "cut") begin
                void'($sscanf(line, "%s %d %d %d", key, v[0], v[1], v[2]));
                driven_at[v[0]][base + v[1]] = byte'(v[2]);
            end else if (key == "skew") begin
                void'($sscanf(line, "%s %d %d %d", key, v[0], v[1], v[2]));
                for (int p = v[1]; p < periods + 2; p++) skew_at[v[0]][base + p] = v[2];
            end else if (key == "relock") begin
                void'($sscanf(line, "%s %d", key, v[0]));
                relock.push_back(v[0]);
            end else if (key == "quiet") begin
                void'($sscanf(line, "%s %d", key, quiet));
            end else if (key == "ready_low") begin
                if ($sscanf(line, "%s %d %d", key, ready_low_from, ready_low_until) != 3
                    || ready_low_from < 0 || ready_low_until <= ready_low_from || ready_low_until > periods) begin
                    stop_run($sformatf("case %s: cannot read its ready_low line", name));
                end
            end else if (key == "mask" || key == "landing" || key == "presetn") begin
                logic [31:0] word;
                word = 0;
                v[1] = 0;
                count = (key == "presetn") ? $sscanf(line, "%s %d", key, v[0]) : $sscanf(line, "%s %d %d %h", key, v[0], v[1], word);
                if (count != (key == "presetn" ? 2 : 4) || v[1] < 0 || v[1] > 3 || v[0] < 1 || v[0] >= periods
                    || change_count == MAX_CHANGES)
                    stop_run($sformatf("case %s line %0d: cannot read its %s line", name, number, key));
                change_kind[change_count] = key == "mask" ? CHANGE_MASK : (key == "presetn" ? CHANGE_PRESETN : CHANGE_LANDING);
                change_epoch[change_count] = epoch_count;
                change_period[change_count] = v[0];
                change_register[change_count] = v[1];
                change_word[change_count] = word;
                change_count++;
            end else if (key == "hold_prims") begin
                if ($sscanf(line, "%s %d %d", key, hold_from, hold_until) != 3 || hold_from < 0 || hold_until <= hold_from)
                    stop_run($sformatf("case %s line %0d: cannot read its hold_prims line", name, number));
            end else begin
                stop_run($sformatf("case %s line %0d: unknown key %s", name, number, key));
            end
        end
        $fclose(fd);

        // epochs of this case
        first_epoch = epoch_count;
        begin
            int starts [$];
            starts.push_back(0);
            foreach (relock[i]) starts.push_back(relock[i]);
            starts.push_back(periods);
            for (int i = 0; i + 1 < starts.size(); i++) begin
                epoch_first[epoch_count] = base + starts[i];
                epoch_end[epoch_count] = base + starts[i + 1];
                epoch_offset[epoch_count] = UNKNOWN;
                epoch_edge[epoch_count] = -1;
                epoch_config[epoch_count] = config_words;
                epoch_count++;
            end
        end

        // completeness, from the drive schedule
        for (int p = base; p < base + periods; p++) begin
            for (int g = 0; g < 4; g++) begin
                bit spill;
                spill = (p > base) && !idle_at[g][p - 1] && skew_at[g][p - 1] != 0;
                complete_at[g][p] = (!idle_at[g][p] && skew_at[g][p] == 0 && !nosof_at[g][p] && driven_at[g][p] == 32
                                     && !spill) ? 1 : 0;
            end
        end
        // a case that starts after a quiet stretch is in step from its first period
        for (int e = first_epoch; e < epoch_count; e++)
            if (e != first_epoch || quiet == 0)
                for (int g = 0; g < 4; g++) complete_at[g][epoch_first[e]] = 2;
        case_quiet = quiet;

        // expected outputs from release 2.1's model
        path = {"tests/cases/r21/", name, ".exp"};
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail({"cannot read ", path});
            stop_run("missing expected file");
        end
        drops_expected = -1;
        number = 0;
        while (!$feof(fd)) begin
            count = $fgets(line, fd);
            if (count <= 0) break;
            number++;
            key = "";
            void'($sscanf(line, "%s", key));
            if (key == "" || key.substr(0, 0) == "#" || key == "periods" || key == "end") begin
                continue;
            end else if (key == "prim") begin
                void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d", key, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8]));
                prim_group[prim_count] = v[0];
                prim_local[prim_count] = v[1];
                prim_start[prim_count] = base + v[2];
                prim_tot[prim_count] = v[3];
                prim_peak[prim_count] = v[4];
                prim_sum[prim_count] = v[5];
                prim_end_edge[prim_count] = v[6];
                prim_epoch[prim_count] = first_epoch + v[7];
                prim_latency[prim_count] = v[8];
                prim_state[prim_count] = 0;
                prim_count++;
            end else if (key == "win") begin
                void'($sscanf(line, "%s %d %d %d %d %d %d", key, v[0], v[1], v[2], v[3], v[4], v[5]));
                window_parity[window_count] = v[0];
                window_channel[window_count] = v[1];
                window_start[window_count] = base + v[2];
                window_words[window_count] = v[3];
                window_push[window_count] = base + v[4];
                window_epoch[window_count] = first_epoch + v[5];
                window_state[window_count] = 0;
                window_count++;
            end else if (key == "order") begin
                void'($sscanf(line, "%s %d", key, v[0]));
                order_errors_expected += v[0];
            end else if (key == "drops") begin
                void'($sscanf(line, "%s %d", key, drops_expected));
            end else begin
                stop_run($sformatf("expected file %s line %0d: unknown key %s", name, number, key));
            end
        end
        $fclose(fd);
        bench_periods = base + periods;
    endtask

    // Sample values, as the model defines them. Noise counts by the case's own period, which runs on over a relock.
    int case_base [MAX_EPOCHS];

    function automatic int sample_value(input int channel, input int period);
        int value;
        int relative;
        relative = period - case_base[epoch_of_period(period)];
        value = base_level(channel) + ((channel * 37 + relative * 11) % 7) - 3 + amplitude[channel][period];
        if (value < 0) value = 0;
        if (value > 4095) value = 4095;
        return value;
    endfunction

    function automatic int base_level(input int channel);
        return 500 + 5 * channel;
    endfunction

    function automatic int epoch_of_period(input int period);
        for (int e = epoch_count - 1; e >= 0; e--)
            if (period >= epoch_first[e]) return e;
        return 0;
    endfunction

    // ADC drive, called at the falling edge before the capture edge
    task automatic drive_adc(input longint capture);
        int e;
        e = drive_epoch;
        for (int g = 0; g < 4; g++) begin
            adc_valid[g] = 1'b0;
            adc_sof[g] = 1'b0;
            adc_data[g] = 12'(next_random());
        end
        // a full-scale sample with sof on every group, which a core just out of reset must not take
        if (stray_sample) begin
            stray_sample = 1'b0;
            for (int g = 0; g < 4; g++) begin
                adc_valid[g] = 1'b1;
                adc_sof[g] = 1'b1;
                adc_data[g] = 12'hFFF;
            end
            return;
        end
        if (!driving || epoch_edge[e] < 0) return;

        // quiet stretch: every channel at its base level, in step, with no table look-ups
        if (quiet_edge >= 0 && capture >= quiet_edge && capture < epoch_edge[e]) begin
            int k;
            k = int'((capture - quiet_edge) % 64);
            if (k % 2 == 0)
                for (int g = 0; g < 4; g++) begin
                    adc_valid[g] = 1'b1;
                    adc_sof[g] = (k == 0);
                    adc_data[g] = 12'(base_level(32 * g + k / 2));
                end
            return;
        end
        for (int g = 0; g < 4; g++) begin
            longint offset;
            int     current;
            adc_sof[g] = sof_between;
            offset = capture - epoch_edge[e];
            if (offset < 0) continue;
            current = epoch_first[e] + int'(offset / 64);
            for (int p = current - 1; p <= current; p++) begin
                longint k;
                if (p < epoch_first[e] || p >= epoch_end[e] || idle_at[g][p]) continue;
                k = offset - longint'(p - epoch_first[e]) * 64 - skew_at[g][p];
                if (k >= 0 && k < 2 * driven_at[g][p] && k % 2 == 0) begin
                    int local_channel;
                    int channel;
                    local_channel = int'(k / 2);
                    channel = 32 * g + local_channel;
                    adc_valid[g] = 1'b1;
                    adc_sof[g] = (local_channel == 0) && !nosof_at[g][p];
                    adc_data[g] = 12'(sample_value(channel, p));
                    recorded[channel][p] = sample_value(channel, p);
                end
            end
        end
    endtask

    // Design period of the current cycle, within the driving epoch
    function automatic int design_period_now();
        int e;
        e = drive_epoch;
        if (epoch_edge[e] < 0 || epoch_offset[e] == UNKNOWN) return UNKNOWN;
        return epoch_first[e] + int'((cycle - epoch_edge[e]) / 64) + epoch_offset[e];
    endfunction

    // Bench period of a design period, or UNKNOWN where no epoch drove it
    function automatic int bench_period(input int design_period);
        for (int e = epoch_count - 1; e >= 0; e--) begin
            int p;
            if (epoch_offset[e] == UNKNOWN) continue;
            p = design_period - epoch_offset[e];
            if (p >= epoch_first[e] && p < epoch_end[e]) return p;
        end
        return UNKNOWN;
    endfunction

    // Primitive monitor
    logic [63:0] last_prim_data;
    bit          last_prim_valid = 1'b0;
    bit          prim_taken = 1'b0;
    longint      first_valid_edge = 0;

    task automatic check_prim(input logic [63:0] word, input longint seen_edge);
        int g;
        int local_channel;
        int start;
        int tot;
        int peak;
        int sum;
        int index;
        int skipped;
        g = int'(word[63:62]);
        local_channel = int'(word[61:57]);
        start = int'(word[56:41]);
        tot = int'(word[40:33]);
        peak = int'(word[32:21]);
        sum = int'(word[20:0]);
        prims_seen++;
        index = -1;
        skipped = 0;
        for (int i = prim_next[g]; i < prim_count; i++) begin
            if (prim_group[i] != g || prim_state[i] != 0) continue;
            if (prim_local[i] == local_channel && prim_tot[i] == tot && prim_peak[i] == peak && prim_sum[i] == sum) begin
                int e;
                e = prim_epoch[i];
                if (epoch_offset[e] == UNKNOWN) begin
                    epoch_offset[e] = start - prim_start[i];
                    $display("epoch %0d: design period = bench period + %0d", e, epoch_offset[e]);
                end
                if (((prim_start[i] + epoch_offset[e]) & 16'hFFFF) == start) begin
                    index = i;
                    break;
                end
            end
            if (!prims_may_drop) break;
            skipped++;
        end
        if (index < 0) begin
            unexpected_prims++;
            fail($sformatf("primitive %h (group %0d channel %0d start %0d tot %0d peak %0d sum %0d) not expected next",
                           word, g, local_channel, start, tot, peak, sum));
            return;
        end
        for (int i = prim_next[g]; i < index; i++)
            if (prim_group[i] == g && prim_state[i] == 0) begin
                prim_state[i] = 2;
                prims_skipped++;
            end
        if (strict_order)
            for (int i = 0; i < index; i++)
                if (prim_state[i] == 0 && epoch_edge[prim_epoch[i]] >= 0) begin
                    fail($sformatf("primitive of channel %0d came before that of channel %0d, which the model sends first",
                                   32 * g + local_channel, 32 * prim_group[i] + prim_local[i]));
                    prim_state[i] = 2;
                end
        prim_state[index] = 1;
        prim_next[g] = index + 1;
        checks++;
        begin
            int     e;
            int     latency;
            e = prim_epoch[index];
            latency = int'(seen_edge - capture_edge(index));
            if (latency > worst_latency && !prims_may_drop) worst_latency = latency;
            if (exact_latency && latency != prim_latency[index])
                fail($sformatf("primitive of channel %0d: latency %0d cycles, model %0d", 32 * g + local_channel, latency,
                               prim_latency[index]));
        end
    endtask

    // The model counts capture edges from the case's first lock; the bench from each epoch's own lock
    function automatic longint capture_edge(input int index);
        int e;
        e = prim_epoch[index];
        return epoch_edge[e] + prim_end_edge[index] - longint'(epoch_first[e] - case_base[e]) * 64;
    endfunction

    // Primitives still owed: those whose hit ended long enough ago
    task automatic settle_prims(input bit write_off, input longint margin);
        for (int i = 0; i < prim_count; i++) begin
            int e;
            e = prim_epoch[i];
            if (prim_state[i] != 0 || epoch_edge[e] < 0) continue;
            if (capture_edge(i) + margin < cycle) begin
                if (prims_may_drop) begin
                    prim_state[i] = 2;
                    prims_skipped++;
                end else begin
                    fail($sformatf("primitive of channel %0d (bench period %0d) never came", 32 * prim_group[i] + prim_local[i],
                                   prim_start[i]));
                    prim_state[i] = 2;
                end
            end else if (write_off) begin
                prim_state[i] = 2;
            end
        end
    endtask

    // Waveform monitor
    bit  in_window = 1'b0;
    int  current_window = -1;
    int  word_index = 0;
    int  header_channel;
    int  header_start;
    int  header_words;

    function automatic bit window_matches(input int i, input int channel, input int start, input int words);
        int e;
        e = window_epoch[i];
        if (epoch_offset[e] == UNKNOWN) return 1'b0;
        if (window_parity[i] != (epoch_offset[e] & 1)) return 1'b0;
        return window_channel[i] == channel && ((window_start[i] + epoch_offset[e]) & 16'hFFFF) == start
               && window_words[i] == words;
    endfunction

    task automatic check_header(input logic [31:0] word);
        int index;
        header_channel = int'(word[31:25]);
        header_words = int'(word[24:21]);
        header_start = int'(word[15:0]);
        if (word[20:16] != 0) fail($sformatf("header %h has bits 20:16 set", word));
        index = -1;
        for (int i = 0; i < window_count; i++) begin
            int e;
            int parity;
            e = window_epoch[i];
            if (window_state[i] != 0 || epoch_offset[e] == UNKNOWN) continue;
            parity = epoch_offset[e] & 1;
            if (window_parity[i] != parity || i < window_next[parity]) continue;
            if (window_matches(i, header_channel, header_start, header_words)) begin
                index = i;
                break;
            end
            if (!windows_may_drop) break;
        end
        if (index < 0) begin
            fail($sformatf("window header %h (channel %0d start %0d words %0d) not expected next", word, header_channel,
                           header_start, header_words + 1));
            current_window = -1;
        end else begin
            int parity;
            parity = window_parity[index];
            for (int i = window_next[parity]; i < index; i++) begin
                int e;
                e = window_epoch[i];
                if (window_state[i] == 0 && window_parity[i] == parity && epoch_offset[e] != UNKNOWN
                    && (epoch_offset[e] & 1) == parity) begin
                    window_state[i] = 2;
                    windows_skipped++;
                end
            end
            window_state[index] = 1;
            window_next[parity] = index + 1;
            current_window = index;
            windows_seen++;
        end
        // The record gives the true period also for a window held past a wrap, which the stamp cannot.
        if (current_window >= 0) header_start = window_start[current_window] + epoch_offset[window_epoch[current_window]];
        else header_start = unwrap_period(header_start);
        in_window = 1'b1;
        word_index = 0;
    endtask

    // Design period of a 16-bit stamp that lies less than 65,536 periods back. Before the count's first
    // wrap the stamp is the period itself.
    function automatic int unwrap_period(input int stamp);
        int now;
        now = design_period_now();
        if (now == UNKNOWN || now < 65536) return stamp;
        return now - ((now - stamp) & 16'hFFFF);
    endfunction

    // One half of a data word against the age rule and the bench's own record. Periods are true ones that
    // never wrap, and the half cannot have been read before design period earliest_read.
    task automatic check_half(input logic [15:0] half, input int design_period, input int channel, input int earliest_read);
        int  bench_p;
        int  g;
        int  now;
        bit  complete;
        bit  maybe_complete;
        bit  good_possible;
        bit  lost_possible;
        g = channel / 32;
        now = design_period_now();
        bench_p = bench_period(design_period);
        complete = 1'b0;
        maybe_complete = 1'b0;
        if (bench_p != UNKNOWN) begin
            complete = complete_at[g][bench_p] == 1;
            maybe_complete = complete_at[g][bench_p] != 0;
        end
        good_possible = maybe_complete && (now == UNKNOWN || now - design_period >= 1) && earliest_read - design_period <= 63;
        lost_possible = !complete || now == UNKNOWN || now - design_period >= 64;
        if (half[14:12] != 0) fail($sformatf("channel %0d period %0d: sample bits 14:12 set (%h)", channel, design_period, half));
        if (now != UNKNOWN && now >> 16 != design_period >> 16) begin
            if (half[15]) wrap_lost++;
            else wrap_good++;
        end
        if (half[15]) begin
            lost_seen++;
            if (half[11:0] != 0) fail($sformatf("channel %0d period %0d: lost sample carries %h", channel, design_period, half));
            if (!lost_possible)
                fail($sformatf("channel %0d period %0d marked lost, but it is complete and within age (now %0d, read from %0d)",
                               channel, design_period, now, earliest_read));
        end else begin
            if (!good_possible)
                fail($sformatf("channel %0d period %0d sent as good, but it is %s (now %0d, read from %0d)", channel,
                               design_period, maybe_complete ? "too old" : "not a complete period", now, earliest_read));
            else if (int'(half[11:0]) != recorded[channel][bench_p])
                fail($sformatf("channel %0d period %0d: sample %0d, driven %0d", channel, design_period, half[11:0],
                               recorded[channel][bench_p]));
        end
        checks++;
    endtask

    // A partition can have read at most READ_AHEAD words before a stall ends: four in its output queue,
    // eight in the merger's receiver and two in the output stage. Any later word was read after the release.
    localparam int READ_AHEAD = 14;

    task automatic check_data(input logic [31:0] word, input bit last);
        int push_design;
        int earliest_read;
        int low_period;
        push_design = UNKNOWN;
        if (current_window >= 0) begin
            int e;
            e = window_epoch[current_window];
            push_design = window_push[current_window] + epoch_offset[e];
            halves_good[e] += int'(!word[15]) + int'(!word[31]);
            halves_lost[e] += int'(word[15]) + int'(word[31]);
        end
        low_period = header_start + 2 * word_index;
        if (word[15] && !word[31]) age_64_words++;
        if (header_channel == calibration_channel) begin
            if (calibration_counting && !word[15]) calibration_good++;
            else calibration_counting = 1'b0;
        end
        if (push_design == UNKNOWN) push_design = low_period + 2;
        else if (word_index == header_words && push_design <= low_period + 1)
            fail($sformatf("window of channel %0d pushed in period %0d, before its last period %0d was written",
                           header_channel, push_design, low_period + 1));
        earliest_read = push_design;
        if (release_period != UNKNOWN) begin
            int g;
            g = header_channel / 32;
            if (words_released[g] >= READ_AHEAD && release_period > earliest_read) begin
                earliest_read = release_period;
                read_after_release += 2;
            end
            words_released[g]++;
        end
        check_half(word[15:0], low_period, header_channel, earliest_read);
        check_half(word[31:16], low_period + 1, header_channel, earliest_read);
        if (last != (word_index == header_words))
            fail($sformatf("wave_last %0b on data word %0d of %0d (channel %0d)", last, word_index, header_words + 1,
                           header_channel));
        if (last) in_window = 1'b0;
        word_index++;
    endtask

    // Windows still owed at the end, where none may be dropped
    task automatic settle_windows(input int before_design_period);
        for (int i = 0; i < window_count; i++) begin
            int e;
            e = window_epoch[i];
            if (window_state[i] != 0 || epoch_offset[e] == UNKNOWN) continue;
            if (window_parity[i] != (epoch_offset[e] & 1)) continue;
            if (window_push[i] + epoch_offset[e] < before_design_period) begin
                if (windows_may_drop) begin
                    window_state[i] = 2;
                    windows_skipped++;
                end else begin
                    fail($sformatf("window of channel %0d start %0d never came", window_channel[i],
                                   window_start[i] + epoch_offset[e]));
                    window_state[i] = 2;
                end
            end
        end
    endtask

    // Forget what a reset cancels
    task automatic write_off_epoch(input int e);
        for (int i = 0; i < prim_count; i++)
            if (prim_epoch[i] == e && prim_state[i] == 0) prim_state[i] = 2;
        for (int i = 0; i < window_count; i++)
            if (window_epoch[i] == e && window_state[i] == 0) window_state[i] = 2;
        for (int g = 0; g < 4; g++) prim_next[g] = prim_count;
        window_next = '{window_count, window_count};
        in_window = 1'b0;
    endtask

    // Stream words accepted, for the throughput figure
    longint wave_words_total = 0;

    // Dispatch bound. The merger's order FIFO holds 16 windows and frees an entry when a window's last
    // word enters the output stage, which holds two words, so that word is taken no earlier than the
    // edge at which the stream word two places before it leaves the port. Window k since reset can
    // therefore leave the queue only after that edge of window k - 16, and it must have been dropped
    // as aged if it was past the limit by then.
    localparam int ORDER_DEPTH = 16;
    longint word_edge [2];
    int     words_since_reset = 0;
    int     windows_since_reset = 0;
    longint order_freed [ORDER_DEPTH];
    int     dispatch_checks = 0;
    int     dispatch_oldest = 0;

    function automatic int design_period_at(input longint at_cycle);
        int e;
        e = drive_epoch;
        if (epoch_edge[e] < 0 || epoch_offset[e] == UNKNOWN || at_cycle < epoch_edge[e]) return UNKNOWN;
        return epoch_first[e] + int'((at_cycle - epoch_edge[e]) / 64) + epoch_offset[e];
    endfunction

    task automatic check_dispatch_age(input logic [31:0] header_word);
        int freed_period;
        int age;
        if (windows_since_reset < ORDER_DEPTH) return;
        freed_period = design_period_at(order_freed[windows_since_reset % ORDER_DEPTH]);
        if (freed_period == UNKNOWN) return;
        age = (freed_period - int'(header_word[15:0])) & 16'hFFFF;
        dispatch_checks++;
        checks++;
        if (age < 32768 && age > dispatch_oldest) dispatch_oldest = age;
        if (age >= 65 && age < 32768)
            fail($sformatf("window of channel %0d start %0d came out, but it was %0d periods old when the order FIFO freed its entry",
                           header_word[31:25], header_word[15:0], age));
    endtask

    task automatic track_word(input logic [31:0] word, input bit header, input bit last);
        if (header) check_dispatch_age(word);
        if (last) begin
            order_freed[windows_since_reset % ORDER_DEPTH] = words_since_reset >= 2 ? word_edge[1] : -1;
            windows_since_reset++;
        end
        word_edge[1] = word_edge[0];
        word_edge[0] = cycle + 1;
        words_since_reset++;
    endtask

    // Stream output spacing
    // The stream outputs are core flops and the mux passes only whole phases of one pad clock, so in
    // functional mode two changes are never closer than one clk_a period, also across a switch.
    // Changes in one time step belong to one edge. The check rests while rst_n is low, because the
    // reset clears the outputs at any time, and in test mode, where scan_clk drives the core.
    localparam realtime TOLERANCE = 0.001;
    realtime last_change = -1.0;
    realtime shortest_gap = 1.0e9;
    realtime away_period = 0.0;
    longint  output_changes = 0;
    longint  away_gaps = 0;

    always @(prim_valid or prim_data or wave_valid or wave_data or wave_last) begin
        if (!reset_has_acted || !rst_n || test_mode) begin
            last_change = -1.0;
        end else if ($realtime != last_change) begin
            if (last_change >= 0.0) begin
                realtime gap;
                gap = $realtime - last_change;
                if (gap < shortest_gap) shortest_gap = gap;
                if (gap < period_a - TOLERANCE)
                    fail($sformatf("stream outputs changed %0.3f ns after their previous change, within one clk_a period",
                                   gap));
                if (gap > away_period - TOLERANCE && gap < away_period + TOLERANCE) away_gaps++;
            end
            last_change = $realtime;
            output_changes++;
        end
    end

    // Primitives taken by output changes
    // While the core clock is away from the bench's clock, the falling-edge monitor cannot tell core
    // cycles apart. prim_ready is then held high, so every change of the primitive outputs ends the
    // word shown before it, and wave_ready is held low.
    bit          following = 1'b0;
    bit          follow_valid = 1'b0;
    logic [63:0] follow_data;

    initial forever begin
        @(prim_valid or prim_data);
        if (following) begin
            // wait for every output bit of this edge
            #0.001;
            if (follow_valid) begin
                if (verbose) $display("t=%0t prim %h", $realtime, follow_data);
                if (^follow_data === 1'bx) fail("prim_data unknown while valid");
                check_prim(follow_data, cycle);
            end
            follow_valid = prim_valid;
            follow_data = prim_data;
        end
    end

    // Falling edge of the core clock: watch the outputs after the last edge, then drive for the next one
    always @(negedge drive_clk) begin
        // ready for the coming edge; a word moves at that edge when valid is high now
        holding = wave_valid && !in_window && int'(wave_data[31:25]) == hold_channel;
        prim_ready = ready_value(ready_mode_prim);
        case (ready_mode_wave)
            3: wave_ready = !holding;
            4: wave_ready = (cycle + 1 == take_at);
            default: wave_ready = ready_value(ready_mode_wave);
        endcase
        if (ready_mode_wave == 4 && wave_valid && wave_ready) begin
            take_at += (takes_left % 3 == 1) ? 129 : 128;
            takes_left--;
            if (takes_left == 0) ready_mode_wave = 3;
        end
        if (following) begin
            prim_ready = 1'b1;
            wave_ready = 1'b0;
        end

        // time at which the present primitive first showed
        if (prim_valid && !(last_prim_valid && !prim_taken)) first_valid_edge = cycle;
        last_prim_valid = prim_valid;
        prim_taken = prim_valid && prim_ready;

        if (!core_in_reset) begin
            if (prim_valid && prim_ready && !following) begin
                if (verbose) $display("cycle %0d prim %h", cycle, prim_data);
                if (^prim_data === 1'bx) fail("prim_data unknown while valid");
                check_prim(prim_data, first_valid_edge);
            end
            if (wave_valid && wave_ready) begin
                if (verbose) $display("cycle %0d wave %h last %0b", cycle, wave_data, wave_last);
                track_word(wave_data, !in_window, wave_last);
                wave_words_total++;
                words_seen++;
                if (!in_window) begin
                    if (wave_last) fail("wave_last on a header word");
                    check_header(wave_data);
                end else begin
                    check_data(wave_data, wave_last);
                end
            end
        end
        if (!rst_n) begin
            words_since_reset = 0;
            windows_since_reset = 0;
        end
        if (!rst_n && reset_has_acted) begin
            if (prim_valid) fail("prim_valid high while rst_n is low");
            if (wave_valid) fail("wave_valid high while rst_n is low");
        end

        drive_adc(cycle + 1);
    end

    function automatic logic ready_value(input int mode);
        case (mode)
            0: return 1'b1;
            1: return 1'b0;
            5: return !(epoch_edge[drive_epoch] >= 0 && cycle + 1 - epoch_edge[drive_epoch] >= hold_from
                        && cycle + 1 - epoch_edge[drive_epoch] < hold_until);
            default: return (next_random() % 100) < ready_duty;
        endcase
    endfunction

    // APB master. The edge at which the last transfer completed, and the time of that edge.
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
                fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
                break;
            end
        end
        read_data = prdata;
        error = pslverr;
        apb_done_cycle = cycle;
        apb_done_time = $realtime - period_p / 2.0;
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
        if (error) fail($sformatf("APB write of %h gave pslverr", address));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_transfer(1'b0, address, '0, data, error);
        if (error) fail($sformatf("APB read of %h gave pslverr", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
        logic [31:0] data;
        apb_read(address, data);
        checks++;
        if ((data & mask) !== (expected & mask))
            fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    task automatic configure(input int e);
        apb_write(ADDR_THRESHOLD, epoch_config[e][0]);
        apb_write(ADDR_FIR, epoch_config[e][1]);
        apb_write(ADDR_COINC, epoch_config[e][2]);
        for (int g = 0; g < 4; g++)
            if (epoch_config[e][3 + g] != 0) apb_write(mask_address(g), epoch_config[e][3 + g]);
        apb_expect(ADDR_THRESHOLD, epoch_config[e][0]);
        apb_expect(ADDR_FIR, epoch_config[e][1]);
        apb_expect(ADDR_COINC, epoch_config[e][2]);
        for (int g = 0; g < 4; g++)
            if (epoch_config[e][3 + g] != 0) apb_expect(mask_address(g), epoch_config[e][3 + g]);
        // one more round trip so that the core holds the new values
        repeat (40) @(posedge pclk);
    endtask

    function automatic logic [11:0] mask_address(input int g);
        return ADDR_MASK0 + 12'(4 * g);
    endfunction

    // Core clock waits
    task automatic core_cycles(input int count);
        repeat (count) @(posedge drive_clk);
    endtask

    task automatic wait_until_cycle(input longint target);
        while (cycle < target) @(posedge drive_clk);
    endtask

    // Resets at their minimum length, 120 ns each
    task automatic pulse_core_reset(input real length_ns = 120.0);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        driving = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input real length_ns = 120.0);
        presetn = 1'b0;
        #1.0;
        if (irq) fail("irq high while presetn is low");
        #(length_ns - 1.0);
        presetn = 1'b1;
    endtask

    // Start driving epoch e; its lock edge lies `ahead` cycles on
    task automatic start_epoch(input int e, input int ahead = 4);
        @(negedge drive_clk);
        epoch_edge[e] = cycle + ahead;
        drive_epoch = e;
        driving = 1'b1;
    endtask

    // Lock on a quiet stretch of the given length, after which epoch e begins
    task automatic start_quiet(input int e, input int periods, input int ahead = 4);
        @(negedge drive_clk);
        quiet_edge = cycle + ahead;
        epoch_edge[e] = quiet_edge + longint'(periods) * 64;
        drive_epoch = e;
        driving = 1'b1;
    endtask

    // Follow epoch `from` with a quiet stretch and then epoch e, all in the same lock, so that the count runs on.
    // The drive moves to e at the edge before the stretch, which carries no sample in either epoch.
    task automatic continue_quiet(input int from, input int e, input int periods);
        quiet_edge = epoch_done(from);
        epoch_edge[e] = quiet_edge + longint'(periods) * 64;
        if (epoch_offset[from] != UNKNOWN) begin
            epoch_offset[e] = epoch_offset[from] + epoch_end[from] + periods - epoch_first[e];
            $display("epoch %0d: design period = bench period + %0d", e, epoch_offset[e]);
        end
        do @(negedge drive_clk);
        while (cycle + 2 < quiet_edge);
        drive_epoch = e;
    endtask

    // Drive epoch e to its end
    task automatic run_epoch(input int e, input int ahead = 4);
        start_epoch(e, ahead);
        wait_until_cycle(epoch_edge[e] + longint'(epoch_end[e] - epoch_first[e]) * 64);
    endtask

    task automatic drain(input int cycles);
        longint last_word;
        longint quiet_since;
        quiet_since = cycle;
        last_word = wave_words_total + prims_seen;
        while (cycle - quiet_since < cycles) begin
            @(posedge drive_clk);
            if (wave_words_total + prims_seen != last_word) begin
                last_word = wave_words_total + prims_seen;
                quiet_since = cycle;
            end
        end
    endtask

    // Bring the design up from reset to its first epoch
    // From a random start the reset synchronizer may already read 0, and then its output has no falling
    // edge for flops on gated or stopped clocks. A first pulse lets the clocks run and the synchronizer
    // read 1, so that the second one reaches every asynchronous reset.
    task automatic power_on();
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(120.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        core_cycles(8);
        reset_has_acted = 1'b1;
    endtask

    task automatic power_up(input int e);
        power_on();
        rst_n = 1'b0;
        presetn = 1'b0;
        core_in_reset = 1'b1;
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
        #(13.0);
        rst_n = 1'b1;
        core_cycles(4);
        core_in_reset = 1'b0;
        apb_expect(ADDR_ID, ID_VALUE);
        configure(e);
        core_cycles(100);
    endtask

    task automatic case_epochs(input string name, output int first, output int last);
        load_case(name, first);
        last = epoch_count - 1;
        for (int e = first; e <= last; e++) case_base[e] = epoch_first[first];
    endtask

    task automatic finish_run();
        settle_prims(1'b0, 400);
        if (in_window) fail("run ended inside a window");
        $display("prims %0d (skipped %0d), windows %0d (skipped %0d), words %0d, lost samples %0d, checks %0d",
                 prims_seen, prims_skipped, windows_seen, windows_skipped, words_seen, lost_seen, checks);
        if (dispatch_checks != 0)
            $display("%0d windows checked against the dispatch bound, the oldest %0d periods at its bound", dispatch_checks,
                     dispatch_oldest);
        if (errors == 0 && checks == 0) fail("the run checked nothing");
        if (errors != 0) stop_run($sformatf("%0d errors", errors));
        $display("BENCH PASS");
        $finish;
    endtask

    // Tests

    function automatic longint period_edge(input int e, input int period);
        return epoch_edge[e] + longint'(period) * 64;
    endfunction

    function automatic longint epoch_done(input int e);
        return epoch_edge[e] + longint'(epoch_end[e] - epoch_first[e]) * 64;
    endfunction

    // All channels busy with coincident hits and long windows, both streams ready
    task automatic test_workload(input string name = "workload");
        int first;
        int last;
        longint measure_start;
        longint words_start;
        logic [31:0] drops;
        case_epochs(name, first, last);
        power_up(first);
        windows_may_drop = 1'b1;
        apb_write(ADDR_IRQ_ENABLE, 32'h4);
        start_epoch(first);

        // measure once the queue has overflowed, which shows it full
        measure_start = -1;
        while (cycle < epoch_done(first) && measure_start < 0) begin
            apb_read(ADDR_DESC_DROP, drops);
            if (drops[15:0] != 0) begin
                @(negedge drive_clk);
                measure_start = cycle;
                words_start = wave_words_total;
            end
        end
        if (measure_start < 0) begin
            fail("the descriptor queue never filled");
        end else begin
            longint words;
            wait_until_cycle(measure_start + 3000);
            checks++;
            if (!irq) fail("irq low after descriptor drops with IRQ_ENABLE[2] set");
            @(negedge drive_clk);
            words = wave_words_total - words_start;
            // the figure's goal is judged by sign-off, so a short fall fails the goal and not this run
            $display("FIGURE wave_words_per_kcycle %0d", words * 1000 / (cycle - measure_start));
        end
        wait_until_cycle(epoch_done(first));
        drain(600);
        settle_windows(design_period_now() - 4);
        begin
            logic [31:0] data;
            apb_read(ADDR_DESC_DROP, data);
            checks++;
            $display("DESC_DROP overflow %0d aged %0d", data[15:0], data[31:16]);
            if (int'(data[15:0]) + int'(data[31:16]) != windows_skipped)
                fail($sformatf("DESC_DROP says %0d overflow and %0d aged, the stream lacks %0d windows", data[15:0],
                               data[31:16], windows_skipped));
            apb_expect(ADDR_PRIM_DROP, 0);
        end
        finish_run();
    endtask

    // Lone primitives with no contention: latency, content, and lone hits against neighbours across groups.
    // prim_ready is random, because prim_valid must rise at edge 8 whatever ready does. adc_sof stays
    // high between samples, where it must be ignored.
    task automatic test_latency();
        int first;
        int last;
        case_epochs("latency", first, last);
        power_up(first);
        exact_latency = 1'b1;
        sof_between = 1'b1;
        ready_mode_prim = 2;
        start_epoch(first);
        wait_until_cycle(period_edge(first, 60));
        apb_expect(ADDR_STATUS, 32'h1F);
        apb_expect(ADDR_STEP_LOST, 0);
        wait_until_cycle(epoch_done(first));
        drain(400);
        settle_windows(design_period_now() - 2);
        $display("FIGURE prim_latency_cycles %0d", worst_latency);
        if (worst_latency > 11) fail($sformatf("worst primitive latency %0d cycles", worst_latency));
        apb_expect(ADDR_PRIM_DROP, 0);
        apb_expect(ADDR_DESC_DROP, 0);
        apb_expect(ADDR_ORDER_ERR, 0);

        // unmapped addresses give an error and no effect, read-only registers ignore writes
        begin
            logic [31:0] data;
            bit          error;
            apb_transfer(1'b1, 12'h02C, 32'hFFFF_FFFF, data, error);
            checks++;
            if (!error) fail("write to the unmapped address 02C gave no pslverr");
            apb_transfer(1'b0, 12'hFFC, '0, data, error);
            checks++;
            if (!error || data !== 0) fail($sformatf("read of the unmapped address FFC gave %h, pslverr %0b", data, error));
            apb_read(ADDR_STEP_LOST, data);
            apb_write(ADDR_ID, 32'h0);
            apb_write(ADDR_STEP_LOST, ~data);
            apb_expect(ADDR_ID, ID_VALUE);
            apb_expect(ADDR_STEP_LOST, data);
            apb_expect(ADDR_IRQ_ENABLE, 0);
            apb_expect(ADDR_COINC, epoch_config[first][2]);
        end
        finish_run();
    endtask

    // Every channel ends a hit in one period; then again with prim_ready low, which must drop and count.
    // The case gives the periods in which ready is low, and every primitive of the second burst must
    // end inside them, or nothing need be dropped.
    task automatic test_burst();
        int first;
        int last;
        int first_burst;
        int second_burst;
        longint second_end;
        logic [31:0] data;
        case_epochs("burst", first, last);
        if (ready_low_from == UNKNOWN) stop_run("the burst case has no ready_low line");

        // bursts as the model's primitives show them
        first_burst = 0;
        second_burst = 0;
        second_end = -1;
        for (int i = 0; i < prim_count; i++) begin
            if (prim_epoch[i] < first || prim_epoch[i] > last) continue;
            if (prim_end_edge[i] < longint'(ready_low_from) * 64) begin
                first_burst++;
            end else begin
                second_burst++;
                if (prim_end_edge[i] > second_end) second_end = prim_end_edge[i];
            end
        end
        if (second_burst == 0)
            stop_run($sformatf("burst case: no primitive ends from period %0d on, where prim_ready goes low", ready_low_from));
        if (second_end >= longint'(ready_low_until) * 64)
            stop_run($sformatf("burst case: prim_ready is low in periods %0d to %0d, but the last of the second burst's %0d primitives ends in period %0d",
                               ready_low_from, ready_low_until - 1, second_burst, second_end / 64));

        power_up(first);
        windows_may_drop = 1'b1;
        apb_write(ADDR_IRQ_ENABLE, 32'h2);
        start_epoch(first);
        wait_until_cycle(period_edge(first, ready_low_from));
        settle_prims(1'b0, 200);
        apb_expect(ADDR_PRIM_DROP, 0);
        checks++;
        if (prims_seen != first_burst) fail($sformatf("first burst: %0d primitives in all, expected %0d", prims_seen, first_burst));
        if (irq) fail("irq high with no drop");

        prims_may_drop = 1'b1;
        ready_mode_prim = 1;
        wait_until_cycle(period_edge(first, ready_low_until));
        ready_mode_prim = 0;
        wait_until_cycle(epoch_done(first));
        drain(600);
        settle_prims(1'b0, 200);
        apb_read(ADDR_PRIM_DROP, data);
        checks++;
        $display("second burst: PRIM_DROP %0d, missing at the output %0d", data[15:0], prims_skipped);
        if (int'(data[15:0]) != prims_skipped || prims_skipped == 0)
            fail($sformatf("PRIM_DROP %0d, missing primitives %0d", data[15:0], prims_skipped));
        repeat (20) @(posedge pclk);
        if (!irq) fail("irq low after primitive drops with IRQ_ENABLE[1] set");
        apb_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2);
        apb_write(ADDR_IRQ_STATUS, 32'h2);
        repeat (4) @(posedge pclk);
        if (irq) fail("irq still high after IRQ_STATUS was cleared");
        settle_windows(design_period_now() - 4);
        apb_read(ADDR_DESC_DROP, data);
        checks++;
        if (int'(data[15:0]) + int'(data[31:16]) != windows_skipped)
            fail($sformatf("DESC_DROP %h, the stream lacks %0d windows", data, windows_skipped));
        finish_run();
    endtask

    // Random ready on both streams, checked word for word, with adc_sof high between samples
    task automatic test_random_ready();
        int first;
        int last;
        case_epochs(seed % 2 ? "traffic" : "traffic_wide", first, last);
        power_up(first);
        sof_between = 1'b1;
        ready_mode_prim = 2;
        ready_mode_wave = 2;
        ready_duty = 30 + seed * 20;
        run_epoch(first);
        ready_mode_prim = 0;
        ready_mode_wave = 0;
        drain(400);
        settle_windows(design_period_now() - 4);
        apb_expect(ADDR_DESC_DROP, 0);
        apb_expect(ADDR_PRIM_DROP, 0);
        finish_run();
    endtask

    // wave_ready held low at the age limit: samples read after their slot is written again must come out lost.
    // Reads are released in random steps across the period in which the first words are rewritten, so that
    // some fall on the cycle that port A writes the same word.
    task automatic test_age();
        int first;
        int last;
        logic [31:0] data;
        case_epochs("age", first, last);
        power_up(first);
        windows_may_drop = 1'b1;
        ready_mode_wave = 1;
        start_epoch(first);
        wait_until_cycle(period_edge(first, 72) + 20);
        ready_mode_wave = 2;
        ready_duty = 10;
        wait_until_cycle(period_edge(first, 80));
        ready_mode_wave = 0;
        wait_until_cycle(period_edge(first, 104));
        checks++;
        if (lost_seen == 0) fail("no sample came out lost after the stall");
        settle_windows(design_period_now() - 40);

        // second set: held far past the queue's age limit
        ready_mode_wave = 1;
        wait_until_cycle(epoch_done(first));
        ready_mode_wave = 0;
        drain(600);
        settle_windows(design_period_now() - 4);
        apb_read(ADDR_DESC_DROP, data);
        checks++;
        $display("DESC_DROP overflow %0d aged %0d; windows missing %0d", data[15:0], data[31:16], windows_skipped);
        if (data[31:16] == 0) fail("no descriptor was dropped as aged");
        if (int'(data[15:0]) + int'(data[31:16]) != windows_skipped)
            fail($sformatf("DESC_DROP %h, the stream lacks %0d windows", data, windows_skipped));
        finish_run();
    endtask

    // Same-word read and write. While a target's header is held, the design reads a number of its words
    // ahead, which a calibration window counts first. Paced takes then release the remaining reads in
    // bursts of three, one burst for every three takes, because the merger's receiver lets three words in
    // each time its ready rises. Three takes span 385 cycles, so the first read of each burst keeps its age
    // and moves one cycle later in the period. The reads that reach the neighbour's window, which follows
    // the target's, are placed at age 64, so the first word of a burst is written again in the period of
    // its read, and four bursts cross four cycles around the write cycle of that channel. The first take
    // moves by 4 cycles against the write cycle from one target to the next, so that twenty targets,
    // every third channel of groups 1 and 3, cover the whole period whatever the pipeline offsets.
    task automatic wait_for_hold(input int channel);
        hold_channel = channel;
        ready_mode_wave = 3;
        do begin
            @(negedge drive_clk);
            #0.5;
        end while (!(wave_valid && !in_window && int'(wave_data[31:25]) == channel));
        if (verbose) $display("cycle %0d holding header %h", cycle, wave_data);
    endtask

    task automatic test_collision();
        int first;
        int last;
        case_epochs("collision", first, last);
        power_up(first);
        start_epoch(first);

        // calibration: hold the header, then read at ages past 64, so that only the words read ahead are good
        wait_for_hold(60);
        calibration_channel = 60;
        calibration_counting = 1'b1;
        calibration_good = 0;
        wait_until_cycle(period_edge(first, header_bench_start() + 100));
        wait_for_hold(32);
        $display("the design reads %0d words of a window ahead of its header", calibration_good);
        checks++;
        // the longest window has 16 words, and at least one of them must be left to pace
        if (calibration_good == 0 || calibration_good > 15) fail("read-ahead out of range");

        age_64_words = 0;
        for (int k = 0; k < 20; k++) begin
            longint header_time;
            int     words;
            int     lead;
            wait_for_hold(target_channel(k));

            // Reads resume with the third take, once the merger's receiver is below its ready mark. The
            // target's remaining words are read first, then the neighbour's.
            words = header_words_waiting() + 1;
            lead = 2 + words - calibration_good;
            header_time = period_edge(first, header_bench_start() + 64 - 2 * lead) + 8
                          + (2 * ((target_channel(k) + 1) % 32) + 4 * k) % 64;
            if (verbose) $display("target %0d: header start %0d, take at %0d, now %0d", target_channel(k),
                                  header_bench_start(), header_time, cycle);
            if (cycle + 2 >= header_time) begin
                fail($sformatf("target window of channel %0d came too late", target_channel(k)));
                header_time = cycle + 2;
            end
            take_at = header_time;
            takes_left = words + 1;
            hold_channel = k < 19 ? target_channel(k + 1) : -1;
            ready_mode_wave = 4;
            while (ready_mode_wave == 4) @(posedge drive_clk);
        end
        ready_mode_wave = 0;
        $display("%0d words were read at age 64", age_64_words);
        checks++;
        if (age_64_words < 20) fail("too few paced reads at age 64");
        wait_until_cycle(epoch_done(first));
        drain(400);
        settle_windows(design_period_now() - 2);
        apb_expect(ADDR_DESC_DROP, 0);
        finish_run();
    endtask

    function automatic int target_channel(input int k);
        return k < 10 ? 32 + 3 * k : 97 + 3 * (k - 10);
    endfunction

    // Bench period of the start of the header waiting at the output
    function automatic int header_bench_start();
        return int'(wave_data[15:0]) - epoch_offset[drive_epoch];
    endfunction

    function automatic int header_words_waiting();
        return int'(wave_data[24:21]);
    endfunction

    // Group 2 out of step for a while: its flags are masked and the loss is counted. Group 1 stops short
    // in one period, so that the early sof after it costs order errors.
    task automatic test_skew();
        int first;
        int last;
        case_epochs("skew", first, last);
        power_up(first);
        start_epoch(first);
        wait_until_cycle(period_edge(first, 40));
        apb_expect(ADDR_STATUS, 32'h1B);
        wait_until_cycle(period_edge(first, 92));
        apb_expect(ADDR_STEP_LOST, 32'h00010100);
        apb_expect(ADDR_STATUS, 32'h1F);
        apb_expect(ADDR_ORDER_ERR, order_errors_expected);
        wait_until_cycle(epoch_done(first));
        drain(400);
        settle_windows(design_period_now() - 4);
        apb_expect(ADDR_DESC_DROP, 0);
        finish_run();
    endtask

    // Counters read around a core reset must show the old value or zero, never a mix of both
    task automatic read_counters_around_core_reset(input real offset_ns, input logic [31:0] previous);
        logic [31:0] data;
        fork
            begin
                #(offset_ns);
                pulse_core_reset();
            end
            begin
                repeat (10) begin
                    apb_read(ADDR_STEP_LOST, data);
                    checks++;
                    if (data !== previous && data !== 32'h0)
                        fail($sformatf("STEP_LOST read %h around a core reset, expected %h or 0", data, previous));
                end
            end
        join
    endtask

    // rst_n alone: in mid-traffic, at several offsets against the status transfer, with an access right after
    task automatic test_reset_core();
        int first;
        int last;
        bit error;
        case_epochs("reset_before", first, last);
        power_up(first);
        start_epoch(first);
        wait_until_cycle(period_edge(first, 30) + 17);
        settle_prims(1'b0, 200);

        // mid-traffic reset, then a configuration write in the first pclk cycle after it
        pulse_core_reset();
        write_off_epoch(first);
        fork
            begin
                logic [31:0] unused;
                @(negedge pclk);
                apb_transfer(1'b1, ADDR_COINC, 32'h4411, unused, error, 1'b1);
                if (error) fail("COINC write after rst_n gave pslverr");
            end
            begin
                stray_sample = 1'b1;
                core_cycles(2);
                core_in_reset = 1'b0;
            end
        join
        apb_expect(ADDR_COINC, 32'h4411);
        repeat (40) @(posedge pclk);
        apb_expect(ADDR_PRIM_DROP, 0);
        apb_expect(ADDR_STEP_LOST, 0);

        // counter crossing, each offset from a fresh epoch
        for (int i = 0; i < 8; i++) begin
            int e;
            int l;
            case_epochs("reset_after", e, l);
            core_cycles(100);
            start_epoch(e);
            wait_until_cycle(period_edge(e, 17));
            settle_prims(1'b0, 200);
            settle_windows(design_period_now() - 2);
            apb_expect(ADDR_STEP_LOST, 32'h03000102);
            apb_expect(ADDR_ORDER_ERR, 0);
            read_counters_around_core_reset(7.0 + 20.0 * i, 32'h03000102);
            write_off_epoch(e);
            core_cycles(2);
            core_in_reset = 1'b0;
            repeat (60) @(posedge pclk);
            apb_expect(ADDR_STEP_LOST, 0);
        end
        finish_run();
    endtask

    // presetn alone: core traffic goes on; configuration words that cross while it falls must never mix
    task automatic test_reset_apb();
        int first;
        int last;
        bit error;
        case_epochs("reset_apb", first, last);
        power_up(first);
        apb_write(ADDR_IRQ_ENABLE, 32'hF);
        start_epoch(first);

        // mid-traffic presetn at default configuration; then an access in the first pclk cycle after it
        wait_until_cycle(period_edge(first, 12));
        checks++;
        if (!irq) fail("irq low after the step loss and order errors of periods 8 and 9");
        pulse_apb_reset();
        checks++;
        if (irq) fail("irq high after presetn");
        begin
            logic [31:0] read_data;
            @(negedge pclk);
            apb_transfer(1'b0, ADDR_ID, '0, read_data, error, 1'b1);
            checks++;
            if (read_data !== ID_VALUE || error) fail($sformatf("first read after presetn gave %h", read_data));
        end
        apb_expect(ADDR_IRQ_ENABLE, 0);
        apb_expect(ADDR_THRESHOLD, 32'h040);

        // Quiet stretch: 0x780 and the default 0x040 share no bit, so a word mixed from the two could be 0
        // and turn baseline noise into primitives that no case expects.
        for (int i = 0; i < 12; i++) begin
            apb_write(ADDR_THRESHOLD, 32'h780);
            repeat (30 + i) @(posedge pclk);
            #(5.0 + 10.0 * (i % 4));
            pulse_apb_reset();
            repeat (30) @(posedge pclk);
        end
        apb_expect(ADDR_THRESHOLD, 32'h040);
        checks++;
        if (cycle > period_edge(first, 92)) fail("the presetn sweep ran into the second set of hits");
        wait_until_cycle(epoch_done(first));
        drain(400);
        settle_windows(design_period_now() - 4);
        checks++;
        if (unexpected_prims != 0) fail("primitives came that neither threshold allows");
        finish_run();
    endtask

    // Both resets at their minimum length, together and overlapped, from a random start state
    task automatic test_reset_both();
        int first;
        int second;
        int third;
        int last;
        case_epochs("reset_both", first, last);
        power_on();
        rst_n = 1'b0;
        presetn = 1'b0;
        #(120.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        core_cycles(3);
        core_in_reset = 1'b0;
        apb_expect(ADDR_ID, ID_VALUE);
        configure(first);
        core_cycles(80);
        run_epoch(first);
        drain(300);
        settle_windows(design_period_now() - 4);
        settle_prims(1'b0, 200);
        write_off_epoch(first);

        // overlapped, mid-traffic: presetn first, rst_n inside it
        case_epochs("reset_both", second, last);
        start_epoch(second);
        wait_until_cycle(period_edge(second, 20) + 5);
        settle_prims(1'b0, 200);
        fork
            pulse_apb_reset();
            begin
                #(30.0);
                pulse_core_reset();
                write_off_epoch(second);
            end
        join
        core_cycles(3);
        core_in_reset = 1'b0;
        case_epochs("reset_both", third, last);
        configure(third);
        core_cycles(80);
        run_epoch(third);
        drain(300);
        settle_windows(design_period_now() - 4);
        finish_run();
    endtask

    // clk_a to clk_b with samples idle; windows afterwards reach back into the idle periods, which must be lost.
    // clk_sel reversals with a primitive backlog from both clocks and a short run in test mode follow.
    task automatic test_mode_switch();
        int first;
        int last;
        int middle;
        case_epochs("mode_switch", first, last);
        power_up(first);
        run_epoch(first);
        // the idle periods at the end of the first epoch unlock the timer; switch in the middle of them
        clk_sel = 1'b1;
        core_cycles(40);
        use_b = 1'b1;
        core_cycles(150);
        run_epoch(first + 1);
        drain(400);
        settle_windows(design_period_now() - 4);
        checks++;
        if (lost_seen == 0) fail("no window reached into the idle periods");

        // reversals from clk_b, back to clk_a, reversals from clk_a
        middle = first + 2 + (last - first - 1) / 2;
        reversal_epochs(first + 2, middle - 1, 1'b1);
        clk_sel = 1'b0;
        core_cycles(40);
        use_b = 1'b0;
        core_cycles(150);
        reversal_epochs(middle, last, 1'b0);
        $display("%0d reversals, %0d stream output changes in all, shortest gap %0.3f ns", reversals, output_changes,
                 shortest_gap);
        test_mode_run();
        finish_run();
    endtask

    // clk_sel reversals during a switch
    // Each reversal epoch of the mode_switch case queues 16 primitives in every group with prim_ready
    // low, and the samples then stop, as a switch needs. With prim_ready high the backlog leaves one
    // word a cycle while clk_sel leaves the home clock for 16 to 48 ns and returns before that switch
    // has finished. Such a pulse is two switches, one after the other, and the away clock stays on
    // until both sides have seen its on state, so its cycles show as output changes exactly one away
    // period apart.
    localparam realtime WATCH_SPAN = 300.0;
    localparam int MIN_CHANGES = 8;
    localparam int MIN_AWAY_GAPS = 2;

    int reversals = 0;

    task automatic reversal_epochs(input int first, input int last, input bit home_b);
        realtime rise;

        // away clock period as generated
        if (home_b) begin
            @(posedge clk_a);
            rise = $realtime;
            @(posedge clk_a);
        end else begin
            @(posedge clk_b);
            rise = $realtime;
            @(posedge clk_b);
        end
        away_period = $realtime - rise;

        for (int e = first; e <= last; e++) begin
            ready_mode_prim = 1;
            start_epoch(e);
            wait_until_cycle(period_edge(e, 4) + 16);
            reverse_clock(home_b);
            ready_mode_prim = 0;
            wait_until_cycle(epoch_done(e));
        end
        settle_prims(1'b0, 200);
    endtask

    task automatic reverse_clock(input bit home_b);
        realtime home_period;
        realtime offset;
        realtime width;
        longint  changes_start;
        longint  away_start;
        int      waited;
        @(negedge drive_clk);
        follow_valid = prim_valid;
        follow_data = prim_data;
        following = 1'b1;
        repeat (2 + next_random() % 4) @(negedge drive_clk);
        home_period = home_b ? period_b : period_a;
        offset = home_period * real'(next_random() % 1000) / 1000.0;
        width = 16.0 + 32.0 * real'(next_random() % 1000) / 1000.0;
        #(offset);
        checks++;
        if (prim_valid !== 1'b1) fail($sformatf("reversal %0d: no primitive backlog when clk_sel changed", reversals));
        changes_start = output_changes;
        away_start = away_gaps;

        clk_sel = !home_b;
        #(width);
        clk_sel = home_b;
        #(WATCH_SPAN - width);

        if (verbose)
            $display("reversal %0d: %0.3f ns after a falling home edge, %0.3f ns wide, %0d changes, %0d away cycles",
                     reversals, offset, width, output_changes - changes_start, away_gaps - away_start);
        checks++;
        if (output_changes - changes_start < MIN_CHANGES)
            fail($sformatf("reversal %0d: only %0d output changes in %0.0f ns", reversals, output_changes - changes_start,
                           WATCH_SPAN));
        if (away_gaps - away_start < MIN_AWAY_GAPS)
            fail($sformatf("reversal %0d: the away clock showed in %0d output gaps, at least %0d expected", reversals,
                           away_gaps - away_start, MIN_AWAY_GAPS));
        reversals++;

        // rest of the backlog on the home clock
        waited = 0;
        while ((prim_valid !== 1'b0 || follow_valid) && waited < 200) begin
            @(negedge drive_clk);
            waited++;
        end
        if (waited == 200) fail("the primitive backlog did not drain after a reversal");
        repeat (4) @(negedge drive_clk);
        following = 1'b0;
    endtask

    // Test mode with scan_en low: scan_clk drives the core and APB trees and the resets bypass their
    // synchronizers, and the design must work as in either functional mode.
    task automatic test_mode_run();
        int first;
        int last;
        int prims_before;
        settle_prims(1'b0, 200);
        write_off_epoch(drive_epoch);
        case_epochs("reset_both", first, last);
        rst_n = 1'b0;
        presetn = 1'b0;
        core_in_reset = 1'b1;
        driving = 1'b0;
        #(50.0);
        test_mode = 1'b1;
        use_scan = 1'b1;
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
        #(13.0);
        rst_n = 1'b1;
        core_cycles(4);
        core_in_reset = 1'b0;
        apb_expect(ADDR_ID, ID_VALUE);
        configure(first);
        core_cycles(100);
        prims_before = prims_seen;
        run_epoch(first);
        drain(300);
        settle_windows(design_period_now() - 4);
        settle_prims(1'b0, 200);
        checks++;
        if (prims_seen == prims_before) fail("no primitive came in test mode");
    endtask

    // Period count wrap. A quiet stretch of baseline samples takes the count to case period WRAP_PERIOD,
    // where it wraps from 65535 to 0, and wave_ready is held low from the start until after the wrap.
    // The first set of windows fills the merger's order FIFO long before the wrap and is read after it
    // at ages of 64 and more, while its last four windows age out at the head of the queue. The second
    // set waits in the queue across the wrap and must be read as good, and a third set starts before the
    // wrap and closes after it.
    localparam int WRAP_PERIOD = 80;
    localparam int SECOND_SET = 40;

    task automatic test_period_wrap();
        int first;
        int last;
        int wrap_at;
        logic [31:0] data;
        case_epochs("period_wrap", first, last);
        watchdog_ns = 3_000_000.0 + real'(case_quiet) * 64.0 * period_a;
        power_up(first);
        windows_may_drop = 1'b1;
        ready_mode_wave = 1;
        start_quiet(first, case_quiet);

        // The first primitive gives the count's offset. A lock in another period would move the wrap
        // away from the windows, which the case's quiet length must then follow.
        wait_until_cycle(period_edge(first, 8));
        checks++;
        if (epoch_offset[first] == UNKNOWN) begin
            fail("no primitive gave the period count");
        end else begin
            wrap_at = 65536 - epoch_offset[first] - epoch_first[first];
            $display("the period count wraps at case period %0d", wrap_at);
            if (wrap_at < WRAP_PERIOD - 3 || wrap_at > WRAP_PERIOD + 3)
                fail($sformatf("the period count wraps at case period %0d, the case expects %0d", wrap_at, WRAP_PERIOD));
        end

        // still locked and in step after the wrap
        wait_until_cycle(period_edge(first, WRAP_PERIOD + 3));
        apb_expect(ADDR_STATUS, 32'h1F);
        apb_expect(ADDR_STEP_LOST, 0);

        wait_until_cycle(period_edge(first, WRAP_PERIOD + 8));
        ready_mode_wave = 0;
        wait_until_cycle(epoch_done(first));
        drain(600);
        settle_windows(design_period_now() - 4);

        // only windows of the first set may be missing, and each of them must have aged out
        for (int i = 0; i < window_count; i++) begin
            if (window_epoch[i] != first || window_parity[i] != (epoch_offset[first] & 1)) continue;
            if (window_state[i] == 2 && window_start[i] - epoch_first[first] >= SECOND_SET)
                fail($sformatf("window of channel %0d start %0d did not come", window_channel[i],
                               window_start[i] + epoch_offset[first]));
        end
        apb_read(ADDR_DESC_DROP, data);
        checks++;
        $display("DESC_DROP overflow %0d aged %0d; windows missing %0d", data[15:0], data[31:16], windows_skipped);
        $display("after the wrap, %0d good and %0d lost halves of periods before it", wrap_good, wrap_lost);
        if (data[15:0] != 0 || data[31:16] == 0 || int'(data[31:16]) != windows_skipped)
            fail($sformatf("DESC_DROP %h, the stream lacks %0d windows", data, windows_skipped));
        checks++;
        if (wrap_good == 0) fail("no sample of a period before the wrap came out good after it");
        if (wrap_lost == 0) fail("no sample of a period before the wrap came out lost after it");
        apb_expect(ADDR_PRIM_DROP, 0);
        apb_expect(ADDR_ORDER_ERR, 0);
        finish_run();
    endtask

    // Stall across a real wrap. The held case's sixteen windows leave the queue soon after the lock and wait
    // in the order FIFO and the partitions' descriptor buffers while wave_ready stays low for more than 65,536
    // periods. At the release their periods look 1 to 63 periods old again and their slots hold later samples,
    // so every sample read after the release must be lost. The windows of the case after the wrap wait in the
    // queue and must come out good.
    localparam int HELD_RELEASE = 26;

    task automatic test_held_wrap();
        int held;
        int late;
        int last;
        logic [31:0] data;
        case_epochs("held_wrap", held, last);
        case_epochs("held_wrap_after", late, last);
        watchdog_ns = 3_000_000.0 + real'(case_quiet) * 64.0 * period_a;
        power_up(held);
        ready_mode_wave = 1;
        start_epoch(held);
        wait_until_cycle(period_edge(held, 8));
        checks++;
        if (epoch_offset[held] == UNKNOWN) begin
            fail("no primitive gave the period count");
            finish_run();
        end
        continue_quiet(held, late, case_quiet);

        // the release must fall where every held window looks young again on the 16-bit count
        wait_until_cycle(period_edge(late, HELD_RELEASE));
        apb_expect(ADDR_STATUS, 32'h1F);
        apb_expect(ADDR_STEP_LOST, 0);
        @(negedge drive_clk);
        release_period = design_period_now();
        $display("wave_ready rises in design period %0d", release_period);
        for (int i = 0; i < window_count; i++) begin
            int first_period;
            int last_period;
            if (window_epoch[i] != held || window_parity[i] != (epoch_offset[held] & 1)) continue;
            first_period = window_start[i] + epoch_offset[held];
            last_period = first_period + 2 * window_words[i] + 1;
            checks++;
            if (release_period - first_period < 65536 || ((release_period - first_period) & 16'hFFFF) > 63
                || ((release_period - last_period) & 16'hFFFF) < 1)
                fail($sformatf("held window of channel %0d, periods %0d to %0d, does not look young at the release",
                               window_channel[i], first_period, last_period));
        end
        ready_mode_wave = 0;

        wait_until_cycle(epoch_done(late));
        drain(600);
        settle_windows(design_period_now() - 4);
        apb_read(ADDR_DESC_DROP, data);
        checks++;
        if (data != 0) fail($sformatf("DESC_DROP %h, every window should have left the queue in time", data));
        apb_expect(ADDR_PRIM_DROP, 0);
        $display("held windows: %0d good and %0d lost halves, %0d halves read after the release", halves_good[held],
                 halves_lost[held], read_after_release);
        $display("windows after the wrap: %0d good and %0d lost halves", halves_good[late], halves_lost[late]);
        checks++;
        if (read_after_release == 0) fail("no held sample was read after the release");
        if (halves_good[late] == 0 || halves_lost[late] != 0) fail("the windows after the wrap did not come out good");
        finish_run();
    endtask

    // Mask changes
    // Each change starts just after the strobe of its period. A written mask must be in the core before
    // the next strobe, and the core takes it within LANDING_NS of the write's completion (pready).
    localparam realtime LANDING_NS = 80.0;
    localparam int STROBE_PHASE = 16;
    int last_mask_register = 0;

    task automatic run_changes(input int e);
        for (int i = 0; i < change_count; i++) begin
            if (change_epoch[i] != e) continue;
            case (change_kind[i])
                CHANGE_MASK: make_mask_change(i);
                CHANGE_PRESETN: make_presetn_change(i);
                default: make_landing_change(i);
            endcase
        end
    endtask

    function automatic longint change_start(input int i);
        return period_edge(change_epoch[i], change_period[i]) + STROBE_PHASE + 4;
    endfunction

    task automatic make_mask_change(input int i);
        longint strobe;
        strobe = period_edge(change_epoch[i], change_period[i] + 1) + STROBE_PHASE;
        if (cycle > change_start(i)) fail($sformatf("mask change of period %0d started late", change_period[i]));
        wait_until_cycle(change_start(i));
        apb_write(mask_address(change_register[i]), change_word[i]);
        last_mask_register = change_register[i];
        checks++;
        if (apb_done_time + LANDING_NS > edge_time(strobe))
            fail($sformatf("CHANNEL_MASK%0d write of period %0d completed at %0.1f ns, too late for the strobe at %0.1f ns",
                           change_register[i], change_period[i], apb_done_time, edge_time(strobe)));
        apb_expect(mask_address(change_register[i]), change_word[i]);
    endtask

    // presetn alone clears every mask, and the next transfer takes the defaults into the core. The first
    // access after it reads the mask written last.
    task automatic make_presetn_change(input int i);
        logic [31:0] data;
        bit          error;
        wait_until_cycle(change_start(i));
        pulse_apb_reset();
        @(negedge pclk);
        apb_transfer(1'b0, mask_address(last_mask_register), '0, data, error, 1'b1);
        checks++;
        if (error || data !== 0)
            fail($sformatf("CHANNEL_MASK%0d read in the first cycle after presetn gave %h, pslverr %0b", last_mask_register,
                           data, error));
        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), 0);
    endtask

    // A mask write timed to reach the core while the primitives of one group that end in the change's
    // period arrive at the merger, one every few cycles. Those that arrive before it come out and the
    // rest are discarded, which brackets the edge at which the core took the mask. The transfers repeat
    // on their own, and a configuration write completes with the next one, so the write is placed by
    // first counting transfers with writes of the register's present value.
    task automatic make_landing_change(input int i);
        int          e;
        int          g;
        int          candidates [$];
        longint      arrive_first;
        longint      arrive_last;
        logic [31:0] present;
        realtime     done;
        realtime     spacing;
        realtime     aim;
        realtime     write_done;
        int          sent;
        int          cut;
        e = change_epoch[i];
        g = change_register[i];
        for (int k = 0; k < prim_count; k++)
            if (prim_epoch[k] == e && prim_group[k] == g && prim_end_edge[k] / 64 == change_period[i]) candidates.push_back(k);
        if (candidates.size() < 4) stop_run($sformatf("landing change of period %0d: too few primitives to time it", change_period[i]));
        arrive_first = epoch_edge[e] + prim_end_edge[candidates[0]] + 7;
        arrive_last = epoch_edge[e] + prim_end_edge[candidates[candidates.size() - 1]] + 7;

        wait_until_cycle(period_edge(e, change_period[i] - 3));
        apb_read(mask_address(g), present);
        apb_write(mask_address(g), present);
        done = apb_done_time;
        apb_write(mask_address(g), present);
        spacing = apb_done_time - done;
        done = apb_done_time;
        aim = edge_time(arrive_first) + 3.0 * period_a;
        while (done + spacing + LANDING_NS / 2.0 < aim) begin
            apb_write(mask_address(g), present);
            done = apb_done_time;
        end
        apb_write(mask_address(g), change_word[i]);
        write_done = apb_done_time;
        last_mask_register = g;
        wait_until_cycle(arrive_last + 40);

        sent = 0;
        cut = 0;
        for (int k = 0; k < candidates.size(); k++) begin
            int index;
            index = candidates[k];
            if (prim_state[index] == 1) begin
                sent++;
            end else begin
                prim_state[index] = 2;
                cut++;
            end
        end
        checks++;
        if (sent == 0 || cut == 0) begin
            fail($sformatf("CHANNEL_MASK%0d write at %0.1f ns: %0d of group %0d's primitives came and %0d were discarded, so it did not land among them",
                           g, write_done, sent, g, cut));
        end else begin
            realtime earliest;
            realtime latest;
            // the receiver takes a primitive at its arrival edge with the mask of the cycle before it
            earliest = edge_time(epoch_edge[e] + prim_end_edge[candidates[sent - 1]] + 7) - write_done;
            latest = edge_time(epoch_edge[e] + prim_end_edge[candidates[sent]] + 6) - write_done;
            $display("configuration transfers %0.0f ns apart (%0.1f pclk periods); CHANNEL_MASK%0d in use %0.0f to %0.0f ns after its pready (%0d primitives came, %0d discarded)",
                     spacing, spacing / period_p, g, earliest, latest, sent, cut);
            $display("FIGURE mask_in_use_ns %0d", int'(latest));
            if (latest > 10.0 * period_p) fail($sformatf("the mask was in use only %0.0f ns after pready, more than 10 pclk periods", latest));
            if (spacing > 10.0 * period_p) fail($sformatf("configuration round trip of %0.0f ns, more than 10 pclk periods", spacing));
            if (latest > LANDING_NS) fail($sformatf("the mask took %0.0f ns from pready to the core, the bench allows %0.0f", latest, LANDING_NS));
        end
        apb_expect(mask_address(g), change_word[i]);
    endtask

    task automatic run_with_changes(input int e);
        start_epoch(e);
        run_changes(e);
        wait_until_cycle(epoch_done(e));
    endtask

    // A busy channel masked between two strobes and cleared again, with neighbours that meet its flags
    // from before the change: windows and primitives in the model's order.
    task automatic test_mask_track();
        int first;
        int last;
        case_epochs("mask_track", first, last);
        power_up(first);
        exact_latency = 1'b1;
        strict_order = 1'b1;
        run_with_changes(first);
        drain(400);
        settle_windows(design_period_now() - 4);
        apb_expect(ADDR_DESC_DROP, 0);
        apb_expect(ADDR_PRIM_DROP, 0);
        finish_run();
    endtask

    // Masked primitives against the round robin with prim_ready high, then a burst against a held
    // prim_ready that fills the partition FIFOs, with masked channels among those queued and dropped
    task automatic test_mask_burst();
        int first;
        int last;
        logic [31:0] data;
        case_epochs("mask_burst", first, last);
        if (hold_from < 0 || drops_expected <= 0) stop_run("the mask_burst case needs a hold_prims line and drops");
        power_up(first);
        apb_write(ADDR_IRQ_ENABLE, 32'h2);
        exact_latency = 1'b1;
        strict_order = 1'b1;
        ready_mode_prim = 5;
        run_with_changes(first);
        drain(600);
        settle_prims(1'b0, 400);
        apb_read(ADDR_PRIM_DROP, data);
        checks++;
        $display("PRIM_DROP %0d, model %0d", data[15:0], drops_expected);
        if (int'(data[15:0]) != drops_expected) fail($sformatf("PRIM_DROP %0d, the model drops %0d", data[15:0], drops_expected));
        repeat (20) @(posedge pclk);
        checks++;
        if (!irq) fail("irq low after primitive drops with IRQ_ENABLE[1] set");
        settle_windows(design_period_now() - 4);
        apb_expect(ADDR_DESC_DROP, 0);
        finish_run();
    endtask

    // Mask registers on their own: every bit both ways, the unmapped neighbours, and the masks around
    // both resets. Traffic then shows where each mask is in the core.
    task automatic mask_register_checks(input int e);
        logic [31:0] pattern [4];
        logic [31:0] data;
        bit          error;
        for (int g = 0; g < 4; g++) pattern[g] = 32'hA5C3_0F96 ^ (32'h1111_1111 * g);
        for (int pass = 0; pass < 2; pass++) begin
            for (int g = 0; g < 4; g++) apb_write(mask_address(g), pass == 0 ? pattern[g] : ~pattern[g]);
            for (int g = 0; g < 4; g++) apb_expect(mask_address(g), pass == 0 ? pattern[g] : ~pattern[g]);
        end
        for (int k = 0; k < 4; k++) begin
            logic [11:0] address;
            address = k == 0 ? 12'h02C : (k == 1 ? 12'h040 : (k == 2 ? 12'h031 : 12'h03E));
            apb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
            checks++;
            if (!error) fail($sformatf("write to the unmapped address %h gave no pslverr", address));
            apb_transfer(1'b0, address, '0, data, error);
            checks++;
            if (!error || data !== 0) fail($sformatf("read of the unmapped address %h gave %h, pslverr %0b", address, data, error));
        end
        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), ~pattern[g]);
        apb_expect(ADDR_THRESHOLD, epoch_config[e][0]);
        apb_expect(ADDR_FIR, epoch_config[e][1]);
        apb_expect(ADDR_COINC, epoch_config[e][2]);
        apb_expect(ADDR_IRQ_ENABLE, 0);
        for (int g = 0; g < 4; g++) apb_write(mask_address(g), epoch_config[e][3 + g]);
        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), epoch_config[e][3 + g]);
        repeat (40) @(posedge pclk);
    endtask

    localparam realtime RESET_WRITE_AT = 440.0;
    localparam logic [31:0] RESET_MASK0 = 32'h200;

    task automatic test_mask_regs();
        int          first;
        int          after;
        int          held;
        int          last;
        logic [31:0] data;
        bit          error;
        realtime     released;
        case_epochs("mask_regs", first, last);
        power_up(first);
        mask_register_checks(first);
        run_with_changes(first);
        drain(400);
        settle_windows(design_period_now() - 4);
        settle_prims(1'b0, 200);
        apb_expect(ADDR_PRIM_DROP, 0);

        // rst_n alone with a mask write during it. The write starts once the transfer under way when
        // rst_n fell has had a round trip to reach its request, and it must wait until the reset has ended.
        fork
            begin
                pulse_core_reset(RESET_WRITE_AT + 280.0);
                released = $realtime;
            end
            begin
                #(RESET_WRITE_AT);
                apb_write(mask_address(0), RESET_MASK0);
            end
        join
        checks++;
        if (apb_done_time < released)
            fail($sformatf("CHANNEL_MASK0 write completed at %0.1f ns, while rst_n was low until %0.1f ns", apb_done_time,
                           released));
        write_off_epoch(first);
        core_cycles(2);
        core_in_reset = 1'b0;
        case_epochs("mask_regs_after", after, last);
        if (epoch_config[after][3] != RESET_MASK0) stop_run("the mask_regs_after case does not start from the mask written in reset");

        // rst_n alone again, then a read in the first pclk cycle after it
        repeat (20) @(posedge pclk);
        pulse_core_reset();
        fork
            begin
                @(negedge pclk);
                apb_transfer(1'b0, mask_address(0), '0, data, error, 1'b1);
                checks++;
                if (error || data !== epoch_config[after][3])
                    fail($sformatf("CHANNEL_MASK0 read in the first cycle after rst_n gave %h, pslverr %0b", data, error));
            end
            begin
                core_cycles(2);
                core_in_reset = 1'b0;
            end
        join
        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), epoch_config[after][3 + g]);
        apb_expect(ADDR_PRIM_DROP, 0);
        core_cycles(100);
        run_with_changes(after);
        drain(400);
        settle_windows(design_period_now() - 4);
        settle_prims(1'b0, 200);

        // Both resets, with presetn held low while the samples run. No transfer can start, so the core
        // must run on the defaults, although its shadows still hold the mask of the last transfer.
        write_off_epoch(after);
        case_epochs("mask_regs_defaults", held, last);
        presetn = 1'b0;
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        driving = 1'b0;
        #(120.0);
        rst_n = 1'b1;
        core_cycles(3);
        core_in_reset = 1'b0;
        core_cycles(100);
        run_epoch(held);
        drain(400);
        settle_windows(design_period_now() - 4);
        settle_prims(1'b0, 200);
        checks++;
        if (irq) fail("irq high while presetn is low");
        presetn = 1'b1;
        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), 0);
        finish_run();
    endtask

    // Watchdog
    initial begin
        #(3_000_000.0);
        while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
        $display("ERROR watchdog: run %s still going at %0t", test_name, $realtime);
        stop_run("watchdog");
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        lfsr = 32'h9E3779B9 ^ seed;
        for (int g = 0; g < 4; g++) prim_next[g] = 0;
        $display("test %s seed %0d, clk_a %0.3f ns", test_name, seed, period_a);
        case (test_name)
            "workload": test_workload();
            "workload_masked": test_workload("workload_masked");
            "mask_track": test_mask_track();
            "mask_burst": test_mask_burst();
            "mask_regs": test_mask_regs();
            "latency": test_latency();
            "burst": test_burst();
            "random_ready": test_random_ready();
            "age": test_age();
            "skew": test_skew();
            "collision": test_collision();
            "reset_core": test_reset_core();
            "reset_apb": test_reset_apb();
            "reset_both": test_reset_both();
            "mode_switch": test_mode_switch();
            "period_wrap": test_period_wrap();
            "held_wrap": test_held_wrap();
            default: stop_run({"unknown test ", test_name});
        endcase
    end

endmodule
