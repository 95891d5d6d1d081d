// Coincidence map and window builder. Each hit strobe shifts the flags of the period just ended
// into the map, and in the next cycle a round loads the coincidence bits of the column T periods
// old and judges channels k and k+64 in its k-th cycle. Runs of coincident flags on one channel grow
// a window of whole period pairs, from PRE before the first flag to POST after the last and at most
// 32 periods, which is sent out as a descriptor when it closes. Each lane keeps its 64 window states
// in addressed entries that hold the start and the last flag as low bits of their periods.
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

    // Between two judgements of an entry the judged period moves by -4 to +7 (a change of T, a
    // strobe skipped at a relock, a round cut short). An open window's start then lies 6 periods
    // after to 37 before the judged period and its last flag 5 after to 22 before, so 7 low bits
    // compared as signed differences place both.
    localparam int PW = 7;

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

    // round set-up
    logic [2:0]    lsb_seen;
    logic          stepped;
    logic [3:0]    lead;
    logic [4:0]    lead_pre;
    logic [15:0]   judged_next;
    logic [PW-1:1] pre_start;
    logic [PW-1:0] period_from_first;
    logic [PW-1:0] judged_from_first;
    logic          before_first;
    logic [PW-1:1] open_next;
    logic          first_seen;
    logic          far_from_first;
    logic [PW-1:1] first_period;

    // per-round values
    logic [15:0]   round_judged;
    logic [PW-1:1] round_open;

    // per-cycle values of the round, shared by both lanes
    logic [PW-1:0] judged_low;
    logic [PW-1:0] open_low;
    logic [PW-1:0] full_bound;
    logic [PW-1:0] end_bound;
    logic [PW-1:0] judged_post;
    logic          end_at_judged;
    logic [PW-1:0] open_extent;
    logic [8:0]    judged_up;
    logic [8:0]    judged_up_dec;
    logic [8:0]    judged_up_inc;

    // lanes
    logic [1:0][LANE-1:0] coinc_bits;
    logic [1:0][LANE-1:0] held_open;
    logic [PW-1:1]        held_start [2][LANE];
    logic [PW-1:0]        held_last [2][LANE];
    logic [1:0]           next_open;
    logic [PW-1:1]        next_start [2];
    logic [PW-1:0]        next_last [2];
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

    // Rounds. A round starts in the cycle after its strobe, also while the last one still runs;
    // the entries that the cut round has not reached are judged in the new one, against its period.
    assign round_start = pending;
    assign round_last = active && (index == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            index <= 6'd0;
        end else begin
            pending <= hit_strobe;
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

    // The strobe's flags belong to the period before the one the count showed three cycles before
    // the round start. Only a realign can step the count in those cycles, and it steps it once, so
    // the low bit of the count then tells whether it has stepped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lsb_seen <= 3'd0;
        end else begin
            lsb_seen <= {lsb_seen[1:0], period[0]};
        end
    end

    assign stepped = period[0] ^ lsb_seen[2];
    assign lead = 4'd1 + {3'd0, stepped} + {1'b0, time_radius};
    assign judged_next = period - {12'd0, lead};

    // F, the lock period after reset rounded up to even
    always_ff @(posedge clk) begin
        if (locked && !first_seen) begin
            first_period <= period[PW-1:1] + {{(PW-2){1'b0}}, period[0]};
        end
    end

    // A new window starts at j - PRE rounded down to even (here in units of two periods), but not
    // before F, which holds while j - F < PRE. Far from F the clip is off for good, so that the
    // count's wrap cannot bring it back. Both are taken from the count itself, not from j, to keep
    // the path from T short.
    assign lead_pre = {1'b0, lead} + {1'b0, cfg_pre};
    assign pre_start = period[PW-1:1] - {2'd0, lead_pre[4:1]} - {5'd0, lead_pre[0] && !period[0]};
    assign period_from_first = period[PW-1:0] - {first_period, 1'b0};
    assign judged_from_first = period_from_first - {3'd0, lead};
    assign before_first = judged_from_first[PW-1] || (judged_from_first[PW-2:0] < {2'd0, cfg_pre});

    always_comb begin
        if (first_seen && !far_from_first && before_first) begin
            open_next = first_period;
        end else begin
            open_next = pre_start;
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
            // 48 to 63 periods after F, a band that no step of the judged period jumps over
            if (round_start && first_seen && !judged_from_first[PW-1] && (judged_from_first[5:4] == 2'b11)) begin
                far_from_first <= 1'b1;
            end
        end
    end

    // R, T and PRE of a round are those of its start, taken with the judged period
    always_ff @(posedge clk) begin
        if (round_start) begin
            round_judged <= judged_next;
            round_open <= open_next;
        end
    end

    // bounds of the judged period j, against which the entries are compared
    assign judged_low = round_judged[PW-1:0];
    assign open_low = {round_open, 1'b0};
    assign full_bound = judged_low - PW'(31);
    assign judged_post = judged_low + {{(PW-4){1'b0}}, cfg_post};
    // j >= (last + POST) | 1 holds when last <= j - POST - 1 for even j, j - POST for odd j
    assign end_bound = judged_low - {{(PW-4){1'b0}}, cfg_post} - {{(PW-1){1'b0}}, !judged_low[0]};
    assign end_at_judged = (cfg_post == 4'd0) && judged_low[0];
    assign open_extent = judged_post - open_low;
    assign judged_up = round_judged[15:PW];
    assign judged_up_dec = judged_up - 9'd1;
    assign judged_up_inc = judged_up + 9'd1;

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
        logic          entry_clk;
        logic [1:0]    open;
        logic [PW-1:1] start [2];
        logic [PW-1:0] last [2];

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
        logic          coinc;
        logic          was_open;
        logic [PW-1:0] was_start;
        logic [PW-1:0] was_last;
        logic          opening;
        logic          is_open;
        logic [PW-1:0] since_last;
        logic [PW-1:0] to_full;
        logic [PW-1:0] to_end;
        logic          take_last;
        logic          full;
        logic          ended;
        logic          close;
        logic [PW-1:0] extent_flag;
        logic [PW-1:0] extent_held;
        logic [PW-1:0] extent;
        logic          reopen;
        logic [PW-1:0] start_low;
        logic          start_below;
        logic          start_above;

        assign coinc = coinc_bits[l][index];
        assign was_open = held_open[l][index];
        assign was_start = {held_start[l][index], 1'b0};
        assign was_last = held_last[l][index];

        assign opening = coinc && !was_open;
        assign is_open = coinc || was_open;

        // signed distances from the entry's periods
        assign since_last = judged_low - was_last;
        assign to_full = full_bound - was_start;
        assign to_end = end_bound - was_last;

        // A flag judged at or after the last one becomes the last; one before it, after T has
        // grown, leaves it.
        assign take_last = coinc && !(was_open && since_last[PW-1]);

        // full at j >= start + 31, ended at j >= (last + POST) | 1
        assign full = was_open && !to_full[PW-1];
        assign ended = take_last ? end_at_judged : !to_end[PW-1];
        assign close = is_open && (full || ended);

        // window length in periods minus one, from its start to the last flag plus POST
        assign extent_flag = judged_post - was_start;
        assign extent_held = was_last + {{(PW-4){1'b0}}, cfg_post} - was_start;
        assign extent = opening ? open_extent : (take_last ? extent_flag : extent_held);
        assign reopen = !extent[PW-1] && extent[5];

        // A window that would end before its start is dropped without a descriptor: one from a
        // flag in the odd first period with POST = 0, or one reopened before POST fell.
        assign issue[l] = close && !extent[PW-1];

        assign window_words[l] = reopen ? 4'd15 : extent[4:1];

        // A full window that has not reached last+POST goes on as a new window 32 periods later.
        assign next_open[l] = is_open && (!close || reopen);
        assign next_start[l] = opening ? round_open : (held_start[l][index] + {1'b0, full, 4'd0});
        assign next_last[l] = take_last ? judged_low : was_last;

        // Start period. A start lies from 37 periods below j to 6 above, so its quarter of the
        // 128-period block is at most two below j's and one above, which tells whether it sits in
        // the block below j's, j's own or the one above.
        assign start_low = opening ? open_low : was_start;
        assign start_below = ((judged_low[6:5] == 2'd0) && start_low[6])
                          || ((judged_low[6:5] == 2'd1) && (start_low[6:5] == 2'd3));
        assign start_above = (judged_low[6:5] == 2'd3) && (start_low[6:5] == 2'd0);
        assign window_start[l][PW-1:0] = start_low;
        assign window_start[l][15:PW] = start_below ? judged_up_dec : (start_above ? judged_up_inc : judged_up);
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
