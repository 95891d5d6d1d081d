// Coincidence map and window builder. Each hit strobe shifts the 128 flags of the period that has
// just ended into the map, and a round then judges the column T periods old, channels k and k+64
// in the k-th cycle. A flag is coincident when another channel 1 to R away has a flag within T
// periods. Runs of coincident flags on one channel grow a window of whole period pairs from PRE
// before the first flag to POST after the last, at most 32 periods, and a closing window is sent
// out as a descriptor. Window state lives in 64 addressed entries per lane, holding the start and
// last flag as offsets from the next period to be judged: the k-th cycle of a round reads entry k
// and writes it back, so each entry is clocked once a round.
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
    input  logic [127:0]     cfg_mask,
    input  logic             cfg_mask_on,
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
    logic        first_ready;
    logic [15:0] first_period;
    logic        far_from_first;
    logic [4:0]  pre_even;
    logic        near_first;
    logic [5:0]  open_offset;
    logic [15:0] pend_judged;
    logic [10:0] pend_up;
    logic [5:0]  pend_offset;
    logic [15:0] round_judged;
    logic [10:0] round_up;
    logic [5:0]  round_offset;

    // lanes
    logic [1:0][LANE-1:0] coinc_bits;
    logic [1:0][LANE-1:0] held_open;
    logic [4:0]           held_start [2][LANE];
    logic [4:0]           held_last [2][LANE];
    logic [1:0]           next_open;
    logic [4:0]           next_start [2];
    logic [4:0]           next_last [2];
    logic [1:0]           close;
    logic [1:0]           issue;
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
                // a masked channel's flag is stored as 0
                column[0] <= hit_flags[g*GROUP_ROWS +: GROUP_ROWS] & ~(cfg_mask[g*GROUP_ROWS +: GROUP_ROWS] & {GROUP_ROWS{cfg_mask_on}});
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

    // first period after the lock, rounded up to even
    always_ff @(posedge clk) begin
        if (locked && !first_seen) begin
            first_period[15:1] <= period[15:1] + {14'd0, period[0]};
            first_period[0] <= 1'b0;
        end
    end

    // The first period has no reset, so since_first is only used from the second cycle after it
    // is loaded (first_ready). One cycle earlier it still holds a stale value, which could set the
    // sticky far_from_first and turn the clip off.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_seen <= 1'b0;
            first_ready <= 1'b0;
            far_from_first <= 1'b0;
        end else begin
            if (locked) begin
                first_seen <= 1'b1;
            end
            first_ready <= first_seen;
            if (first_ready && !since_first[15] && (since_first >= 16'd63)) begin
                far_from_first <= 1'b1;
            end
        end
    end

    // A new window starts at j - PRE rounded down to even, but not before the first period. The
    // offset is j minus the start. It is -1 for a flag in the odd first period itself, whose
    // window starts one period later.
    assign pre_even = {1'b0, cfg_pre} + {4'd0, judged_b[0] ^ cfg_pre[0]};
    assign near_first = !far_from_first && (since_first < 16'd16);

    always_comb begin
        if (!first_ready) begin
            open_offset = {5'd0, judged_b[0]};
        end else if (since_first[15] && !far_from_first) begin
            open_offset = {6{judged_b[0]}};
        end else if (near_first && (since_first[4:0] < pre_even)) begin
            open_offset = {1'b0, since_first[4:0]};
        end else begin
            open_offset = {1'b0, pre_even};
        end
    end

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

    // Coincidence bits, clock gated per group of 16 channels. They are loaded at the round start
    // and then only read, because the map may shift before the last entry of the round is judged.
    for (genvar g = 0; g < GROUPS; g++) begin : bits_group
        localparam int L = g / 4;
        localparam int BASE = (g % 4) * GROUP_ROWS;
        logic                  bits_clk;
        logic [GROUP_ROWS-1:0] bits;

        clock_gate u_bits_gate (
            .clk         (clk),
            .enable      (round_start),
            .test_enable (scan_en),
            .gclk        (bits_clk)
        );

        always_ff @(posedge bits_clk) begin
            bits <= coincident[L*LANE + BASE +: GROUP_ROWS];
        end

        assign coinc_bits[L][BASE +: GROUP_ROWS] = bits;
    end

    // window entries, one clock gate per entry index for both lanes
    for (genvar k = 0; k < LANE; k++) begin : entry
        logic       entry_clk;
        logic [1:0] open;
        logic [4:0] start [2];
        logic [4:0] last [2];

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (active && (index == 6'(k))),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                open <= '0;
            end else begin
                open <= next_open;
            end
        end

        always_ff @(posedge entry_clk) begin
            start <= next_start;
            last <= next_last;
        end

        for (genvar l = 0; l < 2; l++) begin : lane
            assign held_open[l][k] = open[l];
            assign held_start[l][k] = start[l];
            assign held_last[l][k] = last[l];
        end
    end

    // judge entry k of each lane, selected by the registered index
    for (genvar l = 0; l < 2; l++) begin : judge
        logic       coinc;
        logic       was_open;
        logic [4:0] was_start;
        logic [4:0] was_last;
        logic       opening;
        logic       is_open;
        logic [5:0] since_start;
        logic [4:0] since_last;
        logic       full;
        logic       odd_end;
        logic       ended;
        logic [6:0] extent;
        logic       reopen;
        logic [5:0] start_low;

        assign coinc = coinc_bits[l][index];
        assign was_open = held_open[l][index];
        assign was_start = held_start[l][index];
        assign was_last = held_last[l][index];

        assign opening = coinc && !was_open;
        assign is_open = coinc || was_open;
        assign since_start = opening ? round_offset : {1'b0, was_start};
        assign since_last = coinc ? 5'd0 : was_last;
        assign full = (since_start == 6'd31);

        // Close once j >= (last + POST) | 1, so the last sample is written before the window is
        // issued. At j = last + POST that holds only for odd j.
        assign odd_end = (since_last == {1'b0, cfg_post}) && round_judged[0];
        assign ended = (since_last > {1'b0, cfg_post}) || odd_end;
        assign close[l] = is_open && (full || ended);

        // window length in periods minus one, from its start to the last flag plus POST
        assign extent = {since_start[5], since_start} + {3'b000, cfg_post} - {2'b00, since_last};
        assign reopen = !extent[6] && (extent >= 7'd32);

        // A window that would end before its start, from a flag in the odd first period with
        // POST = 0, is dropped without a descriptor.
        assign issue[l] = close[l] && !extent[6];

        assign window_words[l] = reopen ? 4'd15 : extent[4:1];

        // A full window that has not reached last+POST goes on as a new window 32 periods later.
        assign next_open[l] = is_open && (!close[l] || reopen);
        assign next_start[l] = since_start[4:0] + 5'd1;
        assign next_last[l] = since_last + 5'd1;

        // start period = judged period - offset
        assign start_low = {1'b0, round_judged[4:0]} - {1'b0, since_start[4:0]};
        assign window_start[l][4:0] = start_low[4:0];
        assign window_start[l][15:5] = start_low[5] ? round_up : round_judged[15:5];
    end

    // descriptors, channel k before k+64
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 2'b00;
        end else begin
            desc_valid <= issue & {2{active}};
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
