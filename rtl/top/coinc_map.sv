// Coincidence map and window builder. Each hit strobe shifts the 128 flags of the period that has
// just ended into the map, and a round then judges the column T periods old, channels k and k+64
// in the k-th cycle. A flag is coincident when another channel 1 to R away has a flag within T
// periods. Runs of coincident flags on one channel grow a window of whole period pairs from PRE
// before the first flag to POST after the last, at most 32 periods, and a closing window is sent
// out as a descriptor. Window state lives in one 64-entry ring per lane that turns once per round,
// holding the start and last flag as offsets from the next period to be judged.
module coinc_map #(
    parameter int MAP_DEPTH = 12
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [127:0]     hit_flags,
    input  logic             hit_strobe,
    input  logic [15:0]      period,
    input  logic             locked,
    input  logic [1:0]       cfg_radius,
    input  logic [2:0]       cfg_time,
    input  logic [3:0]       cfg_pre,
    input  logic [3:0]       cfg_post,
    output logic [1:0]       desc_valid,
    output logic [1:0][6:0]  desc_channel,
    output logic [1:0][15:0] desc_start,
    output logic [1:0][3:0]  desc_words
);

    // The newest column is complete when it arrives, so the oldest column the time radius can reach
    // is MAP_DEPTH-2 and the map keeps MAP_DEPTH-1 columns. The column being filled sits in the
    // partitions' flag registers.
    localparam int MAX_TIME = (MAP_DEPTH - 2) / 2;
    localparam int COLUMNS = 2 * MAX_TIME + 1;
    localparam int GROUPS = 8;
    localparam int GROUP_ROWS = 16;
    localparam int LANE = 64;

    logic [2:0]         time_radius;
    logic [COLUMNS-1:0] column_used;
    logic [127:0]       flag_at [COLUMNS];
    logic [127:0]       row_any;
    logic [127:0]       center;
    logic [127:0]       coincident;

    // round control
    logic        pending;
    logic        active;
    logic [5:0]  index;
    logic        round_last;
    logic        round_start;

    // per-round values
    logic [15:0] judged_a;
    logic [15:0] judged_b;
    logic [10:0] judged_up_b;
    logic [15:0] since_first;
    logic        first_seen;
    logic [15:0] first_period;
    logic        far_from_first;
    logic [5:0]  clip;
    logic [3:0]  lead;
    logic [4:0]  open_offset;
    logic [15:0] pend_judged;
    logic [10:0] pend_up;
    logic [4:0]  pend_offset;
    logic [15:0] round_judged;
    logic [10:0] round_up;
    logic [4:0]  round_offset;

    // lanes
    logic [1:0][LANE-1:0] coinc_bits;
    logic [1:0][LANE-1:0] ring_open;
    logic [4:0]           ring_start [2][LANE];
    logic [3:0]           ring_last [2][LANE];
    logic [1:0]           next_open;
    logic [4:0]           next_start [2];
    logic [3:0]           next_last [2];
    logic [1:0]           close;
    logic [15:0]          window_start [2];
    logic [3:0]           window_words [2];

    assign time_radius = (cfg_time > 3'(MAX_TIME)) ? 3'(MAX_TIME) : cfg_time;

    always_comb begin
        for (int a = 0; a < COLUMNS; a++) begin
            column_used[a] = (a <= 2 * int'(time_radius));
        end
    end

    // map, one clock gate per group of 16 rows
    for (genvar g = 0; g < GROUPS; g++) begin : group
        logic             map_clk;
        logic [GROUP_ROWS-1:0] column [COLUMNS];

        clock_gate u_map_gate (
            .clk         (clk),
            .enable      (hit_strobe),
            .test_enable (scan_en),
            .gclk        (map_clk)
        );

        always_ff @(posedge map_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int a = 0; a < COLUMNS; a++) begin
                    column[a] <= '0;
                end
            end else begin
                column[0] <= hit_flags[g*GROUP_ROWS +: GROUP_ROWS];
                for (int a = 1; a < COLUMNS; a++) begin
                    column[a] <= column[a-1];
                end
            end
        end

        for (genvar a = 0; a < COLUMNS; a++) begin : read
            assign flag_at[a][g*GROUP_ROWS +: GROUP_ROWS] = column[a];
        end
    end

    // coincidence of every channel in the judged column
    always_comb begin
        for (int r = 0; r < 128; r++) begin
            row_any[r] = 1'b0;
            for (int a = 0; a < COLUMNS; a++) begin
                row_any[r] = row_any[r] | (flag_at[a][r] & column_used[a]);
            end
            center[r] = 1'b0;
            for (int a = 0; a <= MAX_TIME; a++) begin
                if (time_radius == 3'(a)) begin
                    center[r] = flag_at[a][r];
                end
            end
        end
    end

    for (genvar c = 0; c < 128; c++) begin : neighbour
        logic [2:0] below;
        logic [2:0] above;

        for (genvar d = 1; d <= 3; d++) begin : distance
            if (c - d >= 0) begin : has_below
                assign below[d-1] = row_any[c-d] & (cfg_radius >= 2'(d));
            end else begin : no_below
                assign below[d-1] = 1'b0;
            end
            if (c + d <= 127) begin : has_above
                assign above[d-1] = row_any[c+d] & (cfg_radius >= 2'(d));
            end else begin : no_above
                assign above[d-1] = 1'b0;
            end
        end

        assign coincident[c] = center[c] & (|below | |above);
    end

    // judged period and window lead, prepared ahead of the strobe
    always_ff @(posedge clk) begin
        judged_a <= period - 16'd1 - {13'd0, time_radius};
        judged_b <= judged_a;
        judged_up_b <= judged_a[15:5] - 11'd1;
        since_first <= judged_a - first_period;
    end

    always_ff @(posedge clk) begin
        if (locked && !first_seen) begin
            first_period <= period;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_seen <= 1'b0;
            far_from_first <= 1'b0;
        end else begin
            if (locked) begin
                first_seen <= 1'b1;
            end
            if (first_seen && !since_first[15] && (since_first >= 16'd63)) begin
                far_from_first <= 1'b1;
            end
        end
    end

    always_comb begin
        if (!first_seen || (since_first[15] && !far_from_first)) begin
            clip = 6'd0;
        end else if (far_from_first || (since_first >= 16'd63)) begin
            clip = 6'd63;
        end else begin
            clip = since_first[5:0];
        end
    end

    // a new window starts PRE periods early, clipped to the first period, rounded down to even
    assign lead = ({2'b00, cfg_pre} < clip) ? cfg_pre : clip[3:0];
    assign open_offset = {1'b0, lead} + {4'd0, judged_b[0] ^ lead[0]};

    // rounds
    assign round_last = active && (index == 6'd63);
    assign round_start = pending && (!active || round_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            index <= 6'd0;
        end else begin
            if (hit_strobe) begin
                pending <= 1'b1;
            end else if (round_start) begin
                pending <= 1'b0;
            end
            if (round_start) begin
                active <= 1'b1;
            end else if (round_last) begin
                active <= 1'b0;
            end
            if (round_start) begin
                index <= 6'd0;
            end else if (active) begin
                index <= index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (hit_strobe) begin
            pend_judged <= judged_b;
            pend_up <= judged_up_b;
            pend_offset <= open_offset;
        end
        if (round_start) begin
            round_judged <= pend_judged;
            round_up <= pend_up;
            round_offset <= pend_offset;
        end
    end

    // coincidence bits and window rings, clock gated per group of 16 channels
    for (genvar g = 0; g < GROUPS; g++) begin : lane_group
        localparam int L = g / 4;
        localparam int BASE = (g % 4) * GROUP_ROWS;
        logic bits_clk;
        logic ring_clk;

        clock_gate u_bits_gate (
            .clk         (clk),
            .enable      (round_start || active),
            .test_enable (scan_en),
            .gclk        (bits_clk)
        );

        clock_gate u_ring_gate (
            .clk         (clk),
            .enable      (active),
            .test_enable (scan_en),
            .gclk        (ring_clk)
        );

        logic [GROUP_ROWS-1:0] bits;
        logic [GROUP_ROWS-1:0] open;
        logic [4:0]            start [GROUP_ROWS];
        logic [3:0]            last [GROUP_ROWS];
        logic [GROUP_ROWS-1:0] bits_in;
        logic [GROUP_ROWS-1:0] open_in;
        logic [4:0]            start_in [GROUP_ROWS];
        logic [3:0]            last_in [GROUP_ROWS];

        for (genvar j = 0; j < GROUP_ROWS; j++) begin : entry
            if (BASE + j == LANE - 1) begin : tail
                assign bits_in[j] = 1'b0;
                assign open_in[j] = next_open[L];
                assign start_in[j] = next_start[L];
                assign last_in[j] = next_last[L];
            end else begin : body
                assign bits_in[j] = coinc_bits[L][BASE+j+1];
                assign open_in[j] = ring_open[L][BASE+j+1];
                assign start_in[j] = ring_start[L][BASE+j+1];
                assign last_in[j] = ring_last[L][BASE+j+1];
            end
            assign ring_start[L][BASE+j] = start[j];
            assign ring_last[L][BASE+j] = last[j];
        end

        assign coinc_bits[L][BASE +: GROUP_ROWS] = bits;
        assign ring_open[L][BASE +: GROUP_ROWS] = open;

        always_ff @(posedge bits_clk) begin
            if (round_start) begin
                bits <= coincident[L*LANE + BASE +: GROUP_ROWS];
            end else begin
                bits <= bits_in;
            end
        end

        always_ff @(posedge ring_clk or negedge rst_n) begin
            if (!rst_n) begin
                open <= '0;
            end else begin
                open <= open_in;
            end
        end

        always_ff @(posedge ring_clk) begin
            start <= start_in;
            last <= last_in;
        end
    end

    // judge the ring heads
    for (genvar l = 0; l < 2; l++) begin : judge
        logic       coinc;
        logic       opening;
        logic       is_open;
        logic [4:0] since_start;
        logic [3:0] since_last;
        logic       full;
        logic       ended;
        logic [6:0] extent;
        logic       reopen;
        logic [5:0] start_low;

        assign coinc = coinc_bits[l][0];
        assign opening = coinc && !ring_open[l][0];
        assign is_open = coinc || ring_open[l][0];
        assign since_start = opening ? round_offset : ring_start[l][0];
        assign since_last = coinc ? 4'd0 : ring_last[l][0];
        assign full = (since_start == 5'd31);
        assign ended = (since_last >= cfg_post);
        assign close[l] = is_open && (full || ended);

        // window length in periods minus one, from its start to the last flag plus POST
        assign extent = {2'b00, since_start} + {3'b000, cfg_post} - {3'b000, since_last};
        assign reopen = !extent[6] && (extent >= 7'd32);

        always_comb begin
            if (extent[6]) begin
                window_words[l] = 4'd0;
            end else if (extent >= 7'd32) begin
                window_words[l] = 4'd15;
            end else begin
                window_words[l] = extent[4:1];
            end
        end

        // A full window that has not reached last+POST goes on as a new window 32 periods later.
        assign next_open[l] = is_open && (!close[l] || reopen);
        assign next_start[l] = since_start + 5'd1;
        assign next_last[l] = since_last + 4'd1;

        // start period = judged period - offset
        assign start_low = {1'b0, round_judged[4:0]} - {1'b0, since_start};
        assign window_start[l][4:0] = start_low[4:0];
        assign window_start[l][15:5] = start_low[5] ? round_up : round_judged[15:5];
    end

    // descriptors, channel k before k+64
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 2'b00;
        end else begin
            desc_valid <= close & {2{active}};
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            desc_channel[l] <= {l[0], index};
            desc_start[l] <= window_start[l];
            desc_words[l] <= window_words[l];
        end
    end

endmodule
