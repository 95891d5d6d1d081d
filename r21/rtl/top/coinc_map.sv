// Coincidence map and window builder. Each hit strobe shifts the flags of the period just ended
// into the map, and in the next cycle a round loads the coincidence bits of the column T periods
// old and judges channels k and k+64 in its k-th cycle. Runs of coincident flags on one channel grow
// a window of whole period pairs, from PRE before the first flag to POST after the last and at most
// 32 periods, which is sent out as a descriptor when it closes. At a relock, where a round is cut
// short or a strobe never comes, later rounds judge the entries that missed a period twice, so that
// every period is judged once for every channel.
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

    // Between two judgements of an entry the judged period moves by -4 to +6 (a change of T). An
    // open window's start then lies 6 periods after to 37 before the judged period and its last
    // flag 5 after to 22 before, so 7 low bits compared as signed differences place both.
    localparam int PW = 7;

    typedef struct packed {
        logic          open;
        logic [PW-1:1] start;
        logic [PW-1:0] last;
    } entry_t;

    typedef struct packed {
        entry_t        state;
        logic          issue;
        logic [15:0]   start;
        logic [3:0]    words;
    } judgement_t;

    logic [2:0]         time_live;
    logic [2:0]         time_radius;
    logic [1:0]         radius;
    logic [3:0]         pre;
    logic [COLUMNS-1:0] column_used;
    logic [127:0]       flag_at [COLUMNS];
    logic [127:0]       row_any;
    logic [127:0]       center;
    logic [127:0]       coincident;

    // skipped strobes
    logic        count_stepped;
    logic        strobe_seen;
    logic        skip_shift;
    logic        skip_load;
    logic        map_shift;

    // round control
    logic        pending;
    logic        active;
    logic [5:0]  index;
    logic        round_last;
    logic        round_start;
    logic        mid_round;
    logic        cutting;
    logic        load;
    logic        hold;
    logic        load_bank;

    // rounds judged twice
    logic        skip_waiting;
    logic        twice;
    logic [5:0]  twice_from;
    logic        twice_here;
    logic        both_lost;
    logic        tail_behind;
    logic [5:0]  tail_from;
    logic        tail_waiting;
    logic        in_tail;
    logic [1:0]  tail_slot;
    logic [1:0][2:0] tail_bits;

    // COINC of the last load
    logic [2:0]  held_time;
    logic [1:0]  held_radius;
    logic [3:0]  held_pre;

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

    // Values of the periods that a round judges: the running round's own, the earlier one that it
    // catches up, and the period of a round cut short at the same relock
    logic [15:0]   round_judged;
    logic [PW-1:1] round_open;
    logic          round_bank;
    logic [15:0]   earlier_judged;
    logic [PW-1:1] earlier_open;
    logic          earlier_bank;
    logic [15:0]   cut_judged;
    logic [PW-1:1] cut_open;
    logic [15:0]   source_judged [3];
    logic [PW-1:1] source_open [3];

    // per-cycle values of each period, shared by both lanes
    logic [PW-1:0] judged_low [3];
    logic [PW-1:0] open_low [3];
    logic [PW-1:0] full_bound [3];
    logic [PW-1:0] end_bound [3];
    logic [PW-1:0] judged_post [3];
    logic [2:0]    end_at_judged;
    logic [PW-1:0] open_extent [3];
    logic [8:0]    judged_up [3];
    logic [8:0]    judged_up_dec [3];
    logic [8:0]    judged_up_inc [3];

    // lanes
    logic [1:0][LANE-1:0] bank_bits [2];
    logic [1:0][LANE-1:0] held_open;
    logic [PW-1:1]        held_start [2][LANE];
    logic [PW-1:0]        held_last [2][LANE];
    logic [1:0]           next_open;
    logic [PW-1:1]        next_start [2];
    logic [PW-1:0]        next_last [2];
    logic [1:0]           issue;
    logic [15:0]          window_start [2];
    logic [3:0]           window_words [2];

    // COINC: R, T and PRE are held at a load that catches up a lost round, so that its two periods
    // follow each other
    assign time_live = (cfg_time > 3'(MAX_TIME)) ? 3'(MAX_TIME) : cfg_time;
    assign time_radius = hold ? held_time : time_live;
    assign radius = hold ? held_radius : cfg_radius;
    assign pre = hold ? held_pre : cfg_pre;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_time <= 3'd0;
            held_radius <= 2'd0;
            held_pre <= 4'd0;
        end else if (load) begin
            held_time <= time_radius;
            held_radius <= radius;
            held_pre <= pre;
        end
    end

    always_comb begin
        for (int a = 0; a < COLUMNS; a++) begin
            column_used[a] = (a <= 2 * int'(time_radius));
        end
    end

    // Skipped strobes. A realign before phase 16 leaves a period without its strobe. Two cycles after
    // each step of the count, when the strobe of a realign at phase 15 or 16 has come, a period whose
    // strobe has not come gets a column of zeros, since such a period is never complete.
    assign count_stepped = lsb_seen[1] ^ lsb_seen[2];
    assign skip_shift = count_stepped && !strobe_seen && !hit_strobe;
    assign map_shift = hit_strobe || skip_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_seen <= 1'b0;
            skip_load <= 1'b0;
        end else begin
            strobe_seen <= hit_strobe || (strobe_seen && !count_stepped);
            skip_load <= skip_shift;
        end
    end

    // map, one clock gate per group of 16 rows
    for (genvar g = 0; g < GROUPS; g++) begin : group
        logic             map_clk;
        logic [GROUP_ROWS-1:0] column [COLUMNS];

        clock_gate u_map_gate (
            .clk         (clk),
            .enable      (map_shift),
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
                column[0] <= hit_flags[g*GROUP_ROWS +: GROUP_ROWS] & ~(cfg_mask[g*GROUP_ROWS +: GROUP_ROWS] & {GROUP_ROWS{cfg_mask_on}})
                             & {GROUP_ROWS{!skip_shift}};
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
                assign below[d-1] = row_any[c-d] & (radius >= 2'(d));
            end else begin : no_below
                assign below[d-1] = 1'b0;
            end
            if (c + d <= 127) begin : has_above
                assign above[d-1] = row_any[c+d] & (radius >= 2'(d));
            end else begin : no_above
                assign above[d-1] = 1'b0;
            end
        end

        assign coincident[c] = center[c] & (|below | |above);
    end

    // Rounds. A round starts in the cycle after its strobe, also while the last one still runs,
    // which happens only at a relock. Whether a round is running and before its last cycle is kept in
    // a flop of its own, so that the choice of COINC at a round start does not wait for the index.
    assign round_start = pending;
    assign round_last = active && (index == 6'd63);
    assign cutting = round_start && mid_round;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            index <= 6'd0;
            mid_round <= 1'b0;
        end else begin
            pending <= hit_strobe;
            mid_round <= round_start || (active && (index < 6'd62));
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

    // Loads of the coincidence bits. A skipped strobe's column is loaded into the free bank while
    // the last round still runs, as the earlier of the next round's two periods.
    assign load = round_start || skip_load;
    assign hold = skip_load || cutting || (round_start && (skip_waiting || tail_waiting));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_bank <= 1'b0;
        end else if (load) begin
            load_bank <= !load_bank;
        end
    end

    // Rounds judged twice. A cut round leaves its period to the entries from the one it was judging
    // on, a skipped strobe its period to all entries. A realign in the first three cycles of a
    // period does both, and cuts the round only after entry 60. The next round then judges the cut
    // round's last entries for the cut round's and the skipped strobe's periods, and the round
    // after it catches up those entries' remaining period.
    assign both_lost = cutting && skip_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_waiting <= 1'b0;
            twice <= 1'b0;
            twice_from <= 6'd0;
            tail_behind <= 1'b0;
            tail_from <= 6'd0;
            tail_waiting <= 1'b0;
        end else begin
            if (skip_load) begin
                skip_waiting <= 1'b1;
            end else if (round_start) begin
                skip_waiting <= 1'b0;
            end
            if (round_start) begin
                twice <= cutting || skip_waiting || tail_waiting;
                tail_behind <= both_lost;
                tail_waiting <= both_lost;
            end else if (round_last) begin
                twice <= 1'b0;
                tail_behind <= 1'b0;
            end
            if (both_lost) begin
                twice_from <= 6'd0;
                tail_from <= index + 6'd1;
            end else if (cutting) begin
                twice_from <= index + 6'd1;
            end else if (round_start) begin
                twice_from <= tail_waiting ? tail_from : 6'd0;
            end
        end
    end

    assign twice_here = twice && (index >= twice_from);
    assign in_tail = tail_behind && (index >= tail_from);
    assign tail_slot = index[1:0] - 2'd1;

    // round bookkeeping
    always @(posedge clk) begin
        if (rst_n && !scan_en) begin
            mid_round_kept: assert (mid_round == (active && (index != 6'd63)));
            loads_apart: assert (!(round_start && skip_load));
            tail_in_reach: assert (!both_lost || (index >= 6'd60));
            one_loss_a_round: assert (!(round_start && tail_waiting && (cutting || skip_waiting)));
        end
    end

    // The strobe's flags belong to the period before the one the count showed three cycles before
    // the round start. Only a realign can step the count in those cycles, and it steps it once, so
    // the low bit of the count then tells whether it has stepped. A skipped strobe's column is one
    // period older.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lsb_seen <= 3'd0;
        end else begin
            lsb_seen <= {lsb_seen[1:0], period[0]};
        end
    end

    assign stepped = period[0] ^ lsb_seen[2];
    assign lead = 4'd1 + {3'd0, stepped} + {3'd0, skip_load} + {1'b0, time_radius};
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
    assign lead_pre = {1'b0, lead} + {1'b0, pre};
    assign pre_start = period[PW-1:1] - {2'd0, lead_pre[4:1]} - {5'd0, lead_pre[0] && !period[0]};
    assign period_from_first = period[PW-1:0] - {first_period, 1'b0};
    assign judged_from_first = period_from_first - {3'd0, lead};
    assign before_first = judged_from_first[PW-1] || (judged_from_first[PW-2:0] < {2'd0, pre});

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
            if (load && first_seen && !judged_from_first[PW-1] && (judged_from_first[5:4] == 2'b11)) begin
                far_from_first <= 1'b1;
            end
        end
    end

    // R, T and PRE of a round are those of its start, taken with the judged period
    always_ff @(posedge clk) begin
        if (round_start) begin
            round_judged <= judged_next;
            round_open <= open_next;
            round_bank <= load_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (skip_load) begin
            earlier_judged <= judged_next;
            earlier_open <= open_next;
            earlier_bank <= load_bank;
        end else if ((cutting && !skip_waiting) || (round_start && tail_waiting)) begin
            earlier_judged <= round_judged;
            earlier_open <= round_open;
            earlier_bank <= round_bank;
        end
    end

    // The cut round's period, and its coincidence bits of entries 61 to 63, before the new round's
    // load takes their bank
    always_ff @(posedge clk) begin
        if (both_lost) begin
            cut_judged <= round_judged;
            cut_open <= round_open;
            for (int l = 0; l < 2; l++) begin
                tail_bits[l] <= round_bank ? bank_bits[1][l][63:61] : bank_bits[0][l][63:61];
            end
        end
    end

    assign source_judged[0] = cut_judged;
    assign source_open[0] = cut_open;
    assign source_judged[1] = earlier_judged;
    assign source_open[1] = earlier_open;
    assign source_judged[2] = round_judged;
    assign source_open[2] = round_open;

    // bounds of each period j, against which the entries are compared
    for (genvar s = 0; s < 3; s++) begin : bounds
        assign judged_low[s] = source_judged[s][PW-1:0];
        assign open_low[s] = {source_open[s], 1'b0};
        assign full_bound[s] = judged_low[s] - PW'(31);
        assign judged_post[s] = judged_low[s] + {{(PW-4){1'b0}}, cfg_post};
        // j >= (last + POST) | 1 holds when last <= j - POST - 1 for even j, j - POST for odd j
        assign end_bound[s] = judged_low[s] - {{(PW-4){1'b0}}, cfg_post} - {{(PW-1){1'b0}}, !judged_low[s][0]};
        assign end_at_judged[s] = (cfg_post == 4'd0) && judged_low[s][0];
        assign open_extent[s] = judged_post[s] - open_low[s];
        assign judged_up[s] = source_judged[s][15:PW];
        assign judged_up_dec[s] = judged_up[s] - 9'd1;
        assign judged_up_inc[s] = judged_up[s] + 9'd1;
    end

    // Coincidence bits in two banks, clock gated per group of 16 channels. They are loaded at the
    // round start and then only read, because the map may shift before the last entry of the round
    // is judged.
    for (genvar b = 0; b < 2; b++) begin : bank
        for (genvar g = 0; g < GROUPS; g++) begin : bits_group
            localparam int L = g / 4;
            localparam int BASE = (g % 4) * GROUP_ROWS;
            logic                  bits_clk;
            logic [GROUP_ROWS-1:0] bits;

            clock_gate u_bits_gate (
                .clk         (clk),
                .enable      (load && (load_bank == 1'(b))),
                .test_enable (scan_en),
                .gclk        (bits_clk)
            );

            always_ff @(posedge bits_clk) begin
                bits <= coincident[L*LANE + BASE +: GROUP_ROWS];
            end

            assign bank_bits[b][L][BASE +: GROUP_ROWS] = bits;
        end
    end

    // window entries, one clock gate per entry index for both lanes
    for (genvar k = 0; k < LANE; k++) begin : entry
        logic          entry_clk;
        logic [1:0]    open;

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

        // Each lane's window fields are plain vectors, not an array, so that their flip-flops
        // carry the same names in the netlist as in the RTL.
        for (genvar l = 0; l < 2; l++) begin : lane
            logic [PW-1:1] start;
            logic [PW-1:0] last;

            always_ff @(posedge entry_clk) begin
                start <= next_start[l];
                last <= next_last[l];
            end

            assign held_open[l][k] = open[l];
            assign held_start[l][k] = start;
            assign held_last[l][k] = last;
        end
    end

    // Judge entry k of each lane, selected by the registered index, in two steps. Step 0 judges the
    // earlier period where this round judges twice, and passes the state on unchanged elsewhere;
    // step 1 judges the round's own period, or in a tail left behind the earlier one. Both periods
    // follow each other and windows close only on odd periods, so at most one step closes a window.
    // After a change of T the earlier period can close one on an even period, and step 1 then keeps
    // open a window that it would close, until its next judgement.
    function automatic judgement_t judge_entry(input logic [1:0] s, input logic coinc, input entry_t was, input logic keep_open);
        judgement_t    result;
        logic          opening;
        logic          is_open;
        logic [PW-1:0] was_start;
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

        was_start = {was.start, 1'b0};
        opening = coinc && !was.open;
        is_open = coinc || was.open;

        // signed distances from the entry's periods
        since_last = judged_low[s] - was.last;
        to_full = full_bound[s] - was_start;
        to_end = end_bound[s] - was.last;

        // A flag judged at or after the last one becomes the last; one before it, after T has
        // grown, leaves it.
        take_last = coinc && !(was.open && since_last[PW-1]);

        // full at j >= start + 31, ended at j >= (last + POST) | 1
        full = was.open && !to_full[PW-1];
        ended = take_last ? end_at_judged[s] : !to_end[PW-1];
        close = is_open && (full || ended) && !keep_open;

        // window length in periods minus one, from its start to the last flag plus POST
        extent_flag = judged_post[s] - was_start;
        extent_held = was.last + {{(PW-4){1'b0}}, cfg_post} - was_start;
        extent = opening ? open_extent[s] : (take_last ? extent_flag : extent_held);
        reopen = !extent[PW-1] && extent[5];

        // A window that would end before its start is dropped without a descriptor: one from a
        // flag in the odd first period with POST = 0, or one reopened before POST fell.
        result.issue = close && !extent[PW-1];
        result.words = reopen ? 4'd15 : extent[4:1];

        // A full window that has not reached last+POST goes on as a new window 32 periods later.
        result.state.open = is_open && (!close || reopen);
        result.state.start = opening ? source_open[s] : (was.start + {1'b0, full, 4'd0});
        result.state.last = take_last ? judged_low[s] : was.last;

        // Start period. A start lies from 37 periods below j to 6 above, so its quarter of the
        // 128-period block is at most two below j's and one above, which tells whether it sits
        // in the block below j's, j's own or the one above.
        start_low = opening ? open_low[s] : was_start;
        start_below = ((judged_low[s][6:5] == 2'd0) && start_low[6])
                   || ((judged_low[s][6:5] == 2'd1) && (start_low[6:5] == 2'd3));
        start_above = (judged_low[s][6:5] == 2'd3) && (start_low[6:5] == 2'd0);
        result.start[PW-1:0] = start_low;
        result.start[15:PW] = start_below ? judged_up_dec[s] : (start_above ? judged_up_inc[s] : judged_up[s]);
        return result;
    endfunction

    for (genvar l = 0; l < 2; l++) begin : judge
        entry_t     held;
        logic       coinc_earlier;
        logic       coinc_running;
        judgement_t earlier;
        judgement_t running;
        logic       issue_earlier;

        logic       coinc_round;
        logic       coinc_before;

        assign held.open = held_open[l][index];
        assign held.start = held_start[l][index];
        assign held.last = held_last[l][index];
        assign coinc_round = round_bank ? bank_bits[1][l][index] : bank_bits[0][l][index];
        assign coinc_before = earlier_bank ? bank_bits[1][l][index] : bank_bits[0][l][index];
        assign coinc_earlier = in_tail ? tail_bits[l][tail_slot] : coinc_before;
        assign coinc_running = in_tail ? coinc_before : coinc_round;

        always_comb begin
            earlier = judge_entry(in_tail ? 2'd0 : 2'd1, coinc_earlier, held, 1'b0);
            issue_earlier = twice_here && earlier.issue;
            running = judge_entry(in_tail ? 2'd1 : 2'd2, coinc_running, twice_here ? earlier.state : held, issue_earlier);
        end

        assign next_open[l] = running.state.open;
        assign next_start[l] = running.state.start;
        assign next_last[l] = running.state.last;
        assign issue[l] = issue_earlier || running.issue;
        assign window_start[l] = issue_earlier ? earlier.start : running.start;
        assign window_words[l] = issue_earlier ? earlier.words : running.words;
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
