diff --git a/model/roi_model.py b/model/roi_model.py
index f635927..7fa0a9b 100644
--- a/model/roi_model.py
+++ b/model/roi_model.py
@@ -1,8 +1,9 @@
 #!/usr/bin/env python3
 """Reference model of fraser-roi.
 
-Primitive content and timing are exact to the cycle. Windows are exact as descriptors and in their
-order; which of them a full queue drops, and in which period a word is read, are left to the testbench.
+Primitive content and timing are exact to the cycle, and with a channel mask the primitive path is
+followed cycle by cycle, FIFO drops included. Windows are exact as descriptors and in their order;
+which of them a full queue drops, and in which period a word is read, are left to the testbench.
 Periods count from the one the timer locks on, or from the end of a quiet stretch after that lock; the
 design's own count adds an offset per lock.
 """
@@ -20,6 +21,15 @@ WINDOW_MAX = 32
 QUEUE_ENTRIES = 32
 AGE_LIMIT = 64
 
+# primitive path: FIFO entries in a partition, words a top receiver holds before its ready falls
+PRIM_FIFO = 16
+RECEIVER_MARK = 2
+PRIM_REGISTER = 5     # edges from the capture of the hit-ending sample to the partition's primitive register
+
+# The map takes period q's flags at phase 16 of q + 1, a few edges either way with the pipeline.
+STROBE_PHASE = 16
+STROBE_SPREAD = 3
+
 
 # configuration words as the APB registers hold them
 @dataclass
@@ -27,6 +37,15 @@ class Config:
     threshold: int = 0x040
     fir: int = 0x000040
     coinc: int = 0x4411
+    mask0: int = 0
+    mask1: int = 0
+    mask2: int = 0
+    mask3: int = 0
+
+    @property
+    def mask(self):
+        """Channel c is masked when bit c is set."""
+        return self.mask0 | self.mask1 << 32 | self.mask2 << 64 | self.mask3 << 96
 
     @property
     def coefficients(self):
@@ -74,6 +93,36 @@ class Hit:
     amplitude: int
 
 
+@dataclass
+class MaskChange:
+    """A mask change that the testbench starts just after the strobe of its period, on its own APB thread.
+
+    A mask line writes one CHANNEL_MASK register, which is in the core before the next strobe. presetn
+    clears every register, and the defaults are in the core before the strobe two periods on. A landing
+    line is a mask write that the testbench times to reach the core while the primitives that end in its
+    period arrive at the merger, and it is in the core before the strobe of the period after.
+    """
+    kind: str
+    period: int
+    register: int = 0
+    word: int = 0
+
+    @property
+    def window(self):
+        """First and last edge, from the lock, at which the receivers may see either mask."""
+        start = self.period * PERIOD_CYCLES
+        if self.kind == "landing":
+            return start, start + PERIOD_CYCLES + STROBE_PHASE
+        end = self.period + (2 if self.kind == "presetn" else 1)
+        return start + STROBE_PHASE + STROBE_SPREAD + 1, end * PERIOD_CYCLES + STROBE_PHASE
+
+    def apply(self, mask):
+        if self.kind == "presetn":
+            return 0
+        shift = 32 * self.register
+        return mask & ~(0xFFFFFFFF << shift) | (self.word & 0xFFFFFFFF) << shift
+
+
 @dataclass
 class Case:
     """Stimulus of one epoch: every period is driven in full unless the case says otherwise."""
@@ -87,6 +136,8 @@ class Case:
     cuts: dict = field(default_factory=dict)        # (group, period) -> channels driven
     relocks: list = field(default_factory=list)     # periods at which the timer locks again
     quiet: int = 0                                  # periods at the base levels between the lock and period 0
+    changes: list = field(default_factory=list)     # MaskChange, in the order the testbench makes them
+    prim_hold: list = field(default_factory=list)   # (from edge, to edge): prim_ready low at these edges
 
     def skew(self, group, period):
         cycles = 0
@@ -112,6 +163,8 @@ def parse_case(text, name="case"):
         groups = range(4) if words[1:2] == ["*"] else None
         if key == "config":
             values = [int(word, 16) for word in words[1:]]
+        elif key in ("mask", "landing"):
+            values = [int(word) for word in words[1:3]] + [int(word, 16) for word in words[3:]]
         else:
             values = [0 if word == "*" else int(word) for word in words[1:]]
         if key == "periods":
@@ -135,6 +188,14 @@ def parse_case(text, name="case"):
             case.relocks.append(values[0])
         elif key == "quiet":
             case.quiet = values[0]
+        elif key in ("mask", "landing"):
+            if len(values) != 3 or not 0 <= values[1] <= 3:
+                raise ValueError(f"{name}:{number}: {key} takes a period, a register (0 to 3) and a word")
+            case.changes.append(MaskChange(key, values[0], values[1], values[2]))
+        elif key == "presetn":
+            case.changes.append(MaskChange(key, values[0]))
+        elif key == "hold_prims":
+            case.prim_hold.append((values[0], values[1]))
         elif key in ("run", "reset", "stall", "ready", "ready_low", "apb", "note"):
             pass  # testbench directives
         else:
@@ -368,6 +429,176 @@ def run_map(case, flags, parity, config_at=None):
     return windows
 
 
+# Channel mask
+
+def uses_mask(case):
+    return bool(case.changes or case.prim_hold or case.config.mask)
+
+
+def mask_steps(case):
+    """[(change, mask before, mask after)] in the order of the changes. presetn also takes THRESHOLD, FIR
+    and COINC back to their defaults, which this model follows only where they already hold them."""
+    steps = []
+    mask = case.config.mask
+    for change in case.changes:
+        if change.kind == "presetn" and (case.config.threshold, case.config.fir, case.config.coinc) != (
+                Config().threshold, Config().fir, Config().coinc):
+            raise ValueError(f"{case.name}: presetn in a case whose configuration is not the default")
+        after = change.apply(mask)
+        steps.append((change, mask, after))
+        mask = after
+    for (first, _, _), (second, _, _) in zip(steps, steps[1:]):
+        if second.window[0] <= first.window[1]:
+            raise ValueError(f"{case.name}: the mask changes of periods {first.period} and {second.period} overlap")
+    return steps
+
+
+def mask_between(case, low, high):
+    """(mask, bits that may differ, those of them that a landing moves) for an event that the core takes
+    at some edge from low to high."""
+    mask = case.config.mask
+    unsure = 0
+    landing = 0
+    for change, before, after in mask_steps(case):
+        start, end = change.window
+        if high < start:
+            break
+        if low >= end:
+            mask = after
+            continue
+        unsure |= before ^ after
+        if change.kind == "landing":
+            landing |= before ^ after
+    return mask, unsure, landing
+
+
+def mask_flags(case, flags):
+    """The flags as the map stores them. The flag of period q is stored as 0 when its channel is masked
+    at the strobe of period q + 1; flags stored before a change keep their values."""
+    if not case.changes and not case.config.mask:
+        return flags
+    kept = set()
+    for channel, period in sorted(flags):
+        strobe = (period + 1) * PERIOD_CYCLES + STROBE_PHASE
+        mask, unsure, _ = mask_between(case, strobe, strobe + STROBE_SPREAD)
+        # A flag that meets a change only matters where it has a neighbour in reach
+        if unsure >> channel & 1 and lone_flag(case, flags, channel, period):
+            continue
+        if unsure >> channel & 1:
+            raise ValueError(f"{case.name}: the flag of channel {channel} in period {period} meets a mask change")
+        if not mask >> channel & 1:
+            kept.add((channel, period))
+    return kept
+
+
+def lone_flag(case, flags, channel, period):
+    config = case.config
+    return not any((other, moment) in flags
+                   for other in range(channel - config.radius, channel + config.radius + 1) if other != channel
+                   for moment in range(period - config.time_radius, period + config.time_radius + 1))
+
+
+def primitive_path(case, prims):
+    """Primitives as the top sends them, cycle by cycle from each partition's primitive register: the
+    partition FIFO with its bypass and registered ready, the boundary receiver of each group, which
+    discards a masked channel's primitive as it arrives, the round robin and the output stage with its
+    skid. Returns [(primitive, edge at which it is first presented)], the primitives that the partition
+    FIFOs dropped, and those that arrived while a landing mask change may or may not have been in the
+    core (sent in this list, which the testbench judges for itself)."""
+    arriving = {}
+    for prim in prims:
+        arriving[prim.group, prim.end_edge + PRIM_REGISTER + 1] = prim
+    if not arriving:
+        return [], [], []
+    low_edges = [edge for start, end in case.prim_hold for edge in (start, end)]
+    first = min(min(edge for _, edge in arriving), *low_edges) if low_edges else min(edge for _, edge in arriving)
+    last_arrival = max(max(edge for _, edge in arriving), *low_edges) if low_edges else max(edge for _, edge in arriving)
+
+    queue = [[] for _ in range(4)]
+    ready_copy = [True] * 4
+    boundary = [None] * 4          # partition output flop
+    held = [[] for _ in range(4)]  # top receiver
+    held_ready = [True] * 4
+    last_grant = 3
+    output = None
+    skid = None
+    sent = []
+    dropped = []
+    uncertain = []
+    edge = first
+    while edge <= last_arrival or any(queue) or any(held) or any(word is not None for word in boundary) \
+            or output is not None or skid is not None:
+        if edge > last_arrival + 100000:
+            raise ValueError(f"{case.name}: primitives never leave, prim_ready held low")
+        prim_ready = not any(start <= edge < end for start, end in case.prim_hold)
+
+        # round robin over the receivers
+        pick = None
+        for step in range(1, 5):
+            group = (last_grant + step) % 4
+            if held[group]:
+                pick = group
+                break
+        take = pick is not None and skid is None
+
+        # receivers
+        new_held = [list(words) for words in held]
+        if take:
+            word = new_held[pick].pop(0)
+        for group in range(4):
+            prim = boundary[group]
+            if prim is None:
+                continue
+            mask, unsure, landing = mask_between(case, edge, edge)
+            if unsure >> prim.channel & 1:
+                if not landing >> prim.channel & 1:
+                    raise ValueError(f"{case.name}: the primitive of channel {prim.channel} meets a mask change")
+                uncertain.append(prim)
+            elif mask >> prim.channel & 1:
+                continue
+            new_held[group].append(prim)
+            if len(new_held[group]) > 4:
+                raise ValueError(f"{case.name}: receiver {group} overruns")
+
+        # partition FIFOs
+        new_boundary = [None] * 4
+        for group in range(4):
+            prim = arriving.get((group, edge))
+            pop = ready_copy[group] and bool(queue[group])
+            bypass = ready_copy[group] and not queue[group] and prim is not None
+            if pop:
+                new_boundary[group] = queue[group].pop(0)
+            elif bypass:
+                new_boundary[group] = prim
+            if prim is not None and not bypass:
+                if len(queue[group]) < PRIM_FIFO or pop:
+                    queue[group].append(prim)
+                else:
+                    dropped.append(prim)
+
+        # output stage
+        if output is None or prim_ready:
+            if skid is not None:
+                output, skid = skid, None
+            elif take:
+                output = word
+            else:
+                output = None
+            if output is not None and (not sent or sent[-1][0] is not output):
+                sent.append((output, edge))
+        elif take:
+            skid = word
+        if take:
+            last_grant = pick
+
+        ready_copy = list(held_ready)
+        held_ready = [len(words) < RECEIVER_MARK for words in new_held]
+        held = new_held
+        boundary = new_boundary
+        edge += 1
+    return sent, dropped, uncertain
+
+
 # Rounding on the design's count, which is the relative period plus an offset of the given parity
 def even_below(period, parity):
     return ((period + parity) & ~1) - parity
@@ -382,8 +613,9 @@ def odd_end(period, parity):
 
 
 def run_case(case):
+    mask_steps(case)
     results = [run_partition(case, group) for group in range(4)]
-    flags = flags_of(case, results)
+    flags = mask_flags(case, flags_of(case, results))
     prims = [prim for result in results for prim in result[0]]
     windows = {parity: run_map(case, flags, parity) for parity in (0, 1)}
     complete = [complete_periods(case, group, result[2]) for group, result in enumerate(results)]
@@ -433,13 +665,20 @@ def expected_lines(case, source):
     prims, windows, complete, flags = run_case(case)
     lines = [f"# generated by model/roi_model.py from {source}; regenerate with: python3 model/roi_model.py {source}"]
     lines.append(f"periods {case.periods}")
-    for prim, at in merge_order(prims):
+    dropped = None
+    if uses_mask(case):
+        order, dropped, _ = primitive_path(case, prims)
+    else:
+        order = merge_order(prims)
+    for prim, at in order:
         lines.append(f"prim {prim.group} {prim.local} {prim.start} {prim.tot} {prim.peak} {prim.total} "
                      f"{prim.end_edge} {prim.epoch} {at - prim.end_edge}")
     for parity in (0, 1):
         for window in windows[parity]:
             lines.append(f"win {parity} {window.channel} {window.start} {window.words} {window.push} {window.epoch}")
     lines.append(f"order {order_errors(case)}")
+    if dropped is not None:
+        lines.append(f"drops {len(dropped)}")
     lines.append("end")
     return lines
 
diff --git a/model/test_roi_model.py b/model/test_roi_model.py
index af1a07f..03f8147 100644
--- a/model/test_roi_model.py
+++ b/model/test_roi_model.py
@@ -348,6 +348,79 @@ class MergerTest(unittest.TestCase):
         self.assertEqual(max(at - prim.end_edge for prim, at in order), 8 + 64 + 1)
 
 
+class MaskTest(unittest.TestCase):
+
+    def windows(self, text, parity=0):
+        _, windows, _, _ = model.run_case(case_of(text))
+        return [(window.channel, window.start, window.end) for window in windows[parity]]
+
+    def test_config_line_takes_four_masks(self):
+        config = case_of("periods 4\nconfig 040 000040 4411 1 80000000 0 10").config
+        self.assertEqual(config.mask, 1 | 1 << 63 | 1 << 100)
+        self.assertEqual(case_of("periods 4").config.mask, 0)
+
+    def test_mask_register_replaces_one_word(self):
+        change = model.MaskChange("mask", 5, 2, 0xF0)
+        self.assertEqual(change.apply(1 << 64 | 1 << 3), 0xF0 << 64 | 1 << 3)
+        self.assertEqual(model.MaskChange("presetn", 5).apply(-1 & (1 << 128) - 1), 0)
+
+    def test_flag_stored_before_the_mask_still_opens_a_window(self):
+        # Channel 40 in every period, 41 in period 21 alone, and 40's mask in the core from the strobe
+        # of period 21's flags: the stored flag of 20 opens 40's window and makes 41 coincident.
+        text = "periods 40\nconfig 040 000040 4411\nhit 40 10 20 300\nhit 41 21 1 300\nmask 21 1 100"
+        self.assertEqual(self.windows(text), [(40, 16, 25), (41, 16, 25)])
+
+    def test_masked_channel_alone_meets_nothing(self):
+        text = "periods 40\nconfig 040 000040 4411\nhit 40 10 20 300\nhit 41 25 1 300\nmask 21 1 100"
+        self.assertEqual(self.windows(text), [])
+
+    def test_cleared_mask_lets_new_flags_meet_old_ones(self):
+        text = ("periods 40\nconfig 040 000040 4421 00000000 00000100\nhit 40 10 20 300\nhit 41 18 1 300\n"
+                "mask 20 1 0")
+        self.assertEqual(self.windows(text), [(41, 14, 23), (40, 16, 25)])
+
+    def test_masked_primitive_is_discarded_and_takes_no_slot(self):
+        # group 3 first; then 35 (masked) alone, and groups 0 and 2 together two cycles later
+        text = ("periods 20\nconfig 040 000040 4410 0 8 0 0\nhit 100 2 2 300\nhit 35 6 2 300\n"
+                "hit 4 6 2 300\nhit 68 6 2 300")
+        case = case_of(text)
+        prims, _, _, _ = model.run_case(case)
+        sent, dropped, _ = model.primitive_path(case, prims)
+        self.assertEqual([prim.channel for prim, _ in sent], [100, 4, 68])
+        self.assertEqual(dropped, [])
+        self.assertEqual([at - prim.end_edge for prim, at in sent], [8, 8, 9])
+
+    def test_masked_primitive_dropped_by_a_full_fifo_is_counted(self):
+        lines = ["periods 30", "config 040 000040 4410 80000000 0 0 0", "hold_prims 640 1600"]
+        lines += [f"hit {channel} 12 2 300" for channel in range(32)]
+        case = case_of("\n".join(lines))
+        prims, _, _, _ = model.run_case(case)
+        sent, dropped, _ = model.primitive_path(case, prims)
+        self.assertIn(31, [prim.channel for prim in dropped])
+        self.assertNotIn(31, [prim.channel for prim, _ in sent])
+        self.assertEqual(len(sent) + len(dropped), 31 + 1)
+        self.assertIn("drops " + str(len(dropped)), model.expected_lines(case, "x.case"))
+
+    def test_flag_that_meets_a_change_is_refused(self):
+        text = "periods 40\nconfig 040 000040 4411 0 100 0 0\nhit 40 10 20 300\nhit 41 10 20 300\npresetn 15"
+        with self.assertRaises(ValueError):
+            model.run_case(case_of(text))
+
+    def test_primitive_that_meets_a_change_is_refused(self):
+        # the hit of channel 3 ends in period 16 and reaches the merger while its mask changes
+        text = "periods 40\nhit 3 12 4 300\nmask 15 0 8"
+        with self.assertRaises(ValueError):
+            model.expected_lines(case_of(text), "x.case")
+
+    def test_presetn_needs_the_default_configuration(self):
+        with self.assertRaises(ValueError):
+            model.run_case(case_of("periods 30\nconfig 050 000040 4411\nhit 3 4 1 300\npresetn 10"))
+
+    def test_unmasked_case_keeps_the_release_format(self):
+        lines = model.expected_lines(case_of("periods 10\nhit 3 2 1 300"), "x.case")
+        self.assertFalse(any(line.startswith("drops") for line in lines))
+
+
 class CaseFileTest(unittest.TestCase):
 
     def test_expected_file_names_its_source(self):
diff --git a/tb/fraser_roi_tb.sv b/tb/fraser_roi_tb.sv
index cf24018..384b07c 100644
--- a/tb/fraser_roi_tb.sv
+++ b/tb/fraser_roi_tb.sv
@@ -9,6 +9,7 @@ module fraser_roi_tb;
     localparam int MAX_WINDOWS = 4096;
     localparam int MAX_EPOCHS = 64;
     localparam int MAX_HITS = 2048;
+    localparam int MAX_CHANGES = 16;
     localparam int UNKNOWN = -100000;
 
     localparam logic [11:0] ADDR_ID = 12'h000;
@@ -22,6 +23,7 @@ module fraser_roi_tb;
     localparam logic [11:0] ADDR_ORDER_ERR = 12'h020;
     localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
     localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
+    localparam logic [11:0] ADDR_MASK0 = 12'h030;
     localparam logic [31:0] ID_VALUE = 32'h524F4931;
 
     // Clocks
@@ -48,7 +50,17 @@ module fraser_roi_tb;
     wire  drive_clk = use_scan ? scan_clk : (use_b ? clk_b : clk_a);
     longint cycle = 0;
 
-    always @(posedge drive_clk) cycle <= cycle + 1;
+    realtime edge_at = 0.0;
+
+    always @(posedge drive_clk) begin
+        cycle <= cycle + 1;
+        edge_at <= $realtime;
+    end
+
+    // Time of an edge of the core clock, past or coming, at the present period
+    function automatic realtime edge_time(input longint at_edge);
+        return edge_at + real'(at_edge - cycle) * (use_scan ? period_p : (use_b ? period_b : period_a));
+    endfunction
 
     // Design ports
     logic        clk_sel = 1'b0;
@@ -140,11 +152,10 @@ module fraser_roi_tb;
         if (errors <= 20) $display("ERROR t=%0t cycle=%0d: %s", $realtime, cycle, text);
     endtask
 
-    // The simulator ends the run only when this process next waits, so hold it here after $finish
+    // A failed run exits with a non-zero status, which $finish alone would not give
     task automatic stop_run(input string text);
         $display("BENCH FAIL %s", text);
-        $finish;
-        forever #1000;
+        $fatal(1, "bench failed");
     endtask
 
     // Own generator for ready patterns, so that a seed gives the same run in every simulator
@@ -173,7 +184,23 @@ module fraser_roi_tb;
     int     epoch_end [MAX_EPOCHS];       // one past the last bench period
     int     epoch_offset [MAX_EPOCHS];    // design period minus bench period, once learned
     longint epoch_edge [MAX_EPOCHS];      // lock edge: capture edge of the first sample
-    int     epoch_config [MAX_EPOCHS][3];
+    logic [31:0] epoch_config [MAX_EPOCHS][7];  // THRESHOLD, FIR, COINC, CHANNEL_MASK0 to 3
+
+    // Mask changes of the cases, made just after the strobe of their period
+    localparam byte CHANGE_MASK = 0;
+    localparam byte CHANGE_PRESETN = 1;
+    localparam byte CHANGE_LANDING = 2;
+    int          change_count = 0;
+    byte         change_kind [MAX_CHANGES];
+    int          change_epoch [MAX_CHANGES];
+    int          change_period [MAX_CHANGES];  // of the case
+    int          change_register [MAX_CHANGES];
+    logic [31:0] change_word [MAX_CHANGES];
+
+    // prim_ready low at these edges from the lock of the last loaded case
+    longint hold_from = -1;
+    longint hold_until = -1;
+    int     drops_expected = -1;
 
     // Expected primitives, in the model's merge order
     int     prim_count = 0;
@@ -205,6 +232,7 @@ module fraser_roi_tb;
     bit  prims_may_drop = 1'b0;
     bit  windows_may_drop = 1'b0;
     bit  exact_latency = 1'b0;
+    bit  strict_order = 1'b0;            // primitives of all groups in the model's order
     int  prims_seen = 0;
     int  prims_skipped = 0;
     int  windows_seen = 0;
@@ -247,6 +275,20 @@ module fraser_roi_tb;
 
     // Case files
 
+    function automatic int words_in(input string line);
+        int  count;
+        bit  in_word;
+        count = 0;
+        in_word = 1'b0;
+        for (int i = 0; i < line.len(); i++) begin
+            bit space;
+            space = line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
+            if (!space && !in_word) count++;
+            in_word = !space;
+        end
+        return count;
+    endfunction
+
     task automatic load_case(input string name, output int first_epoch);
         int    fd;
         int    count;
@@ -257,11 +299,12 @@ module fraser_roi_tb;
         int    periods;
         int    relock [$];
         int    quiet;
-        int    config_words [3];
+        logic [31:0] config_words [7];
         string path;
+        int    number;
 
         base = bench_periods;
-        config_words = '{32'h040, 32'h000040, 32'h4411};
+        config_words = '{32'h040, 32'h000040, 32'h4411, 0, 0, 0, 0};
         path = {"tests/cases/", name, ".case"};
         fd = $fopen(path, "r");
         if (fd == 0) begin
@@ -272,12 +315,18 @@ module fraser_roi_tb;
         quiet = 0;
         ready_low_from = UNKNOWN;
         ready_low_until = UNKNOWN;
+        hold_from = -1;
+        hold_until = -1;
+        number = 0;
         while (!$feof(fd)) begin
             count = $fgets(line, fd);
             if (count <= 0) break;
+            number++;
             key = "";
             void'($sscanf(line, "%s", key));
-            if (key == "periods") begin
+            if (key == "" || key.substr(0, 0) == "#") begin
+                continue;
+            end else if (key == "periods") begin
                 void'($sscanf(line, "%s %d", key, periods));
                 if (base + periods + 2 > MAX_PERIODS) begin
                     stop_run($sformatf("case %s too long for the tables", name));
@@ -295,8 +344,13 @@ module fraser_roi_tb;
                     end
                 end
             end else if (key == "config") begin
-                void'($sscanf(line, "%s %h %h %h", key, v[0], v[1], v[2]));
-                config_words = '{v[0], v[1], v[2]};
+                logic [31:0] word [7];
+                count = words_in(line);
+                if (count == 4) void'($sscanf(line, "%s %h %h %h", key, word[0], word[1], word[2]));
+                else if (count == 8) void'($sscanf(line, "%s %h %h %h %h %h %h %h", key, word[0], word[1], word[2], word[3], word[4],
+                                                   word[5], word[6]));
+                else stop_run($sformatf("case %s line %0d: a config line has 3 or 7 words", name, number));
+                for (int i = 0; i < 7; i++) config_words[i] = i < count - 1 ? word[i] : 32'h0;
             end else if (key == "hit") begin
                 void'($sscanf(line, "%s %d %d %d %d", key, v[0], v[1], v[2], v[3]));
                 for (int p = v[1]; p < v[1] + v[2] && p < periods; p++) amplitude[v[0]][base + p] += v[3];
@@ -328,6 +382,25 @@ module fraser_roi_tb;
                     || ready_low_from < 0 || ready_low_until <= ready_low_from || ready_low_until > periods) begin
                     stop_run($sformatf("case %s: cannot read its ready_low line", name));
                 end
+            end else if (key == "mask" || key == "landing" || key == "presetn") begin
+                logic [31:0] word;
+                word = 0;
+                v[1] = 0;
+                count = (key == "presetn") ? $sscanf(line, "%s %d", key, v[0]) : $sscanf(line, "%s %d %d %h", key, v[0], v[1], word);
+                if (count != (key == "presetn" ? 2 : 4) || v[1] < 0 || v[1] > 3 || v[0] < 1 || v[0] >= periods
+                    || change_count == MAX_CHANGES)
+                    stop_run($sformatf("case %s line %0d: cannot read its %s line", name, number, key));
+                change_kind[change_count] = key == "mask" ? CHANGE_MASK : (key == "presetn" ? CHANGE_PRESETN : CHANGE_LANDING);
+                change_epoch[change_count] = epoch_count;
+                change_period[change_count] = v[0];
+                change_register[change_count] = v[1];
+                change_word[change_count] = word;
+                change_count++;
+            end else if (key == "hold_prims") begin
+                if ($sscanf(line, "%s %d %d", key, hold_from, hold_until) != 3 || hold_from < 0 || hold_until <= hold_from)
+                    stop_run($sformatf("case %s line %0d: cannot read its hold_prims line", name, number));
+            end else begin
+                stop_run($sformatf("case %s line %0d: unknown key %s", name, number, key));
             end
         end
         $fclose(fd);
@@ -371,12 +444,17 @@ module fraser_roi_tb;
             fail({"cannot read ", path});
             stop_run("missing expected file");
         end
+        drops_expected = -1;
+        number = 0;
         while (!$feof(fd)) begin
             count = $fgets(line, fd);
             if (count <= 0) break;
+            number++;
             key = "";
             void'($sscanf(line, "%s", key));
-            if (key == "prim") begin
+            if (key == "" || key.substr(0, 0) == "#" || key == "periods" || key == "end") begin
+                continue;
+            end else if (key == "prim") begin
                 void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d", key, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8]));
                 prim_group[prim_count] = v[0];
                 prim_local[prim_count] = v[1];
@@ -402,6 +480,10 @@ module fraser_roi_tb;
             end else if (key == "order") begin
                 void'($sscanf(line, "%s %d", key, v[0]));
                 order_errors_expected += v[0];
+            end else if (key == "drops") begin
+                void'($sscanf(line, "%s %d", key, drops_expected));
+            end else begin
+                stop_run($sformatf("expected file %s line %0d: unknown key %s", name, number, key));
             end
         end
         $fclose(fd);
@@ -560,6 +642,13 @@ module fraser_roi_tb;
                 prim_state[i] = 2;
                 prims_skipped++;
             end
+        if (strict_order)
+            for (int i = 0; i < index; i++)
+                if (prim_state[i] == 0 && epoch_edge[prim_epoch[i]] >= 0) begin
+                    fail($sformatf("primitive of channel %0d came before that of channel %0d, which the model sends first",
+                                   32 * g + local_channel, 32 * prim_group[i] + prim_local[i]));
+                    prim_state[i] = 2;
+                end
         prim_state[index] = 1;
         prim_next[g] = index + 1;
         checks++;
@@ -958,11 +1047,16 @@ module fraser_roi_tb;
         case (mode)
             0: return 1'b1;
             1: return 1'b0;
+            5: return !(epoch_edge[drive_epoch] >= 0 && cycle + 1 - epoch_edge[drive_epoch] >= hold_from
+                        && cycle + 1 - epoch_edge[drive_epoch] < hold_until);
             default: return (next_random() % 100) < ready_duty;
         endcase
     endfunction
 
-    // APB master
+    // APB master. The edge at which the last transfer completed, and the time of that edge.
+    longint  apb_done_cycle = 0;
+    realtime apb_done_time = 0.0;
+
     task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                 output bit error, input bit first_cycle = 1'b0);
         int waited;
@@ -985,6 +1079,8 @@ module fraser_roi_tb;
         end
         read_data = prdata;
         error = pslverr;
+        apb_done_cycle = cycle;
+        apb_done_time = $realtime - period_p / 2.0;
         @(posedge pclk);
         #1;
         psel = 1'b0;
@@ -1017,13 +1113,21 @@ module fraser_roi_tb;
         apb_write(ADDR_THRESHOLD, epoch_config[e][0]);
         apb_write(ADDR_FIR, epoch_config[e][1]);
         apb_write(ADDR_COINC, epoch_config[e][2]);
+        for (int g = 0; g < 4; g++)
+            if (epoch_config[e][3 + g] != 0) apb_write(mask_address(g), epoch_config[e][3 + g]);
         apb_expect(ADDR_THRESHOLD, epoch_config[e][0]);
         apb_expect(ADDR_FIR, epoch_config[e][1]);
         apb_expect(ADDR_COINC, epoch_config[e][2]);
+        for (int g = 0; g < 4; g++)
+            if (epoch_config[e][3 + g] != 0) apb_expect(mask_address(g), epoch_config[e][3 + g]);
         // one more round trip so that the core holds the new values
         repeat (40) @(posedge pclk);
     endtask
 
+    function automatic logic [11:0] mask_address(input int g);
+        return ADDR_MASK0 + 12'(4 * g);
+    endfunction
+
     // Core clock waits
     task automatic core_cycles(input int count);
         repeat (count) @(posedge drive_clk);
@@ -1148,8 +1252,8 @@ module fraser_roi_tb;
             $display("%0d windows checked against the dispatch bound, the oldest %0d periods at its bound", dispatch_checks,
                      dispatch_oldest);
         if (errors == 0 && checks == 0) fail("the run checked nothing");
-        if (errors == 0) $display("BENCH PASS");
-        else $display("BENCH FAIL %0d errors", errors);
+        if (errors != 0) stop_run($sformatf("%0d errors", errors));
+        $display("BENCH PASS");
         $finish;
     endtask
 
@@ -1164,13 +1268,13 @@ module fraser_roi_tb;
     endfunction
 
     // All channels busy with coincident hits and long windows, both streams ready
-    task automatic test_workload();
+    task automatic test_workload(input string name = "workload");
         int first;
         int last;
         longint measure_start;
         longint words_start;
         logic [31:0] drops;
-        case_epochs("workload", first, last);
+        case_epochs(name, first, last);
         power_up(first);
         windows_may_drop = 1'b1;
         apb_write(ADDR_IRQ_ENABLE, 32'h4);
@@ -1946,13 +2050,311 @@ module fraser_roi_tb;
         finish_run();
     endtask
 
+    // Mask changes
+    // Each change starts just after the strobe of its period. A written mask must be in the core before
+    // the next strobe, and the core takes it within LANDING_NS of the write's completion (pready).
+    localparam realtime LANDING_NS = 80.0;
+    localparam int STROBE_PHASE = 16;
+    int last_mask_register = 0;
+
+    task automatic run_changes(input int e);
+        for (int i = 0; i < change_count; i++) begin
+            if (change_epoch[i] != e) continue;
+            case (change_kind[i])
+                CHANGE_MASK: make_mask_change(i);
+                CHANGE_PRESETN: make_presetn_change(i);
+                default: make_landing_change(i);
+            endcase
+        end
+    endtask
+
+    function automatic longint change_start(input int i);
+        return period_edge(change_epoch[i], change_period[i]) + STROBE_PHASE + 4;
+    endfunction
+
+    task automatic make_mask_change(input int i);
+        longint strobe;
+        strobe = period_edge(change_epoch[i], change_period[i] + 1) + STROBE_PHASE;
+        if (cycle > change_start(i)) fail($sformatf("mask change of period %0d started late", change_period[i]));
+        wait_until_cycle(change_start(i));
+        apb_write(mask_address(change_register[i]), change_word[i]);
+        last_mask_register = change_register[i];
+        checks++;
+        if (apb_done_time + LANDING_NS > edge_time(strobe))
+            fail($sformatf("CHANNEL_MASK%0d write of period %0d completed at %0.1f ns, too late for the strobe at %0.1f ns",
+                           change_register[i], change_period[i], apb_done_time, edge_time(strobe)));
+        apb_expect(mask_address(change_register[i]), change_word[i]);
+    endtask
+
+    // presetn alone clears every mask, and the next transfer takes the defaults into the core. The first
+    // access after it reads the mask written last.
+    task automatic make_presetn_change(input int i);
+        logic [31:0] data;
+        bit          error;
+        wait_until_cycle(change_start(i));
+        pulse_apb_reset();
+        @(negedge pclk);
+        apb_transfer(1'b0, mask_address(last_mask_register), '0, data, error, 1'b1);
+        checks++;
+        if (error || data !== 0)
+            fail($sformatf("CHANNEL_MASK%0d read in the first cycle after presetn gave %h, pslverr %0b", last_mask_register,
+                           data, error));
+        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), 0);
+    endtask
+
+    // A mask write timed to reach the core while the primitives of one group that end in the change's
+    // period arrive at the merger, one every few cycles. Those that arrive before it come out and the
+    // rest are discarded, which brackets the edge at which the core took the mask. The transfers repeat
+    // on their own, and a configuration write completes with the next one, so the write is placed by
+    // first counting transfers with writes of the register's present value.
+    task automatic make_landing_change(input int i);
+        int          e;
+        int          g;
+        int          candidates [$];
+        longint      arrive_first;
+        longint      arrive_last;
+        logic [31:0] present;
+        realtime     done;
+        realtime     spacing;
+        realtime     aim;
+        realtime     write_done;
+        int          sent;
+        int          cut;
+        e = change_epoch[i];
+        g = change_register[i];
+        for (int k = 0; k < prim_count; k++)
+            if (prim_epoch[k] == e && prim_group[k] == g && prim_end_edge[k] / 64 == change_period[i]) candidates.push_back(k);
+        if (candidates.size() < 4) stop_run($sformatf("landing change of period %0d: too few primitives to time it", change_period[i]));
+        arrive_first = epoch_edge[e] + prim_end_edge[candidates[0]] + 7;
+        arrive_last = epoch_edge[e] + prim_end_edge[candidates[candidates.size() - 1]] + 7;
+
+        wait_until_cycle(period_edge(e, change_period[i] - 3));
+        apb_read(mask_address(g), present);
+        apb_write(mask_address(g), present);
+        done = apb_done_time;
+        apb_write(mask_address(g), present);
+        spacing = apb_done_time - done;
+        done = apb_done_time;
+        aim = edge_time(arrive_first) + 3.0 * period_a;
+        while (done + spacing + LANDING_NS / 2.0 < aim) begin
+            apb_write(mask_address(g), present);
+            done = apb_done_time;
+        end
+        apb_write(mask_address(g), change_word[i]);
+        write_done = apb_done_time;
+        last_mask_register = g;
+        wait_until_cycle(arrive_last + 40);
+
+        sent = 0;
+        cut = 0;
+        for (int k = 0; k < candidates.size(); k++) begin
+            int index;
+            index = candidates[k];
+            if (prim_state[index] == 1) begin
+                sent++;
+            end else begin
+                prim_state[index] = 2;
+                cut++;
+            end
+        end
+        checks++;
+        if (sent == 0 || cut == 0) begin
+            fail($sformatf("CHANNEL_MASK%0d write at %0.1f ns: %0d of group %0d's primitives came and %0d were discarded, so it did not land among them",
+                           g, write_done, sent, g, cut));
+        end else begin
+            realtime earliest;
+            realtime latest;
+            // the receiver takes a primitive at its arrival edge with the mask of the cycle before it
+            earliest = edge_time(epoch_edge[e] + prim_end_edge[candidates[sent - 1]] + 7) - write_done;
+            latest = edge_time(epoch_edge[e] + prim_end_edge[candidates[sent]] + 6) - write_done;
+            $display("configuration transfers %0.0f ns apart (%0.1f pclk periods); CHANNEL_MASK%0d in use %0.0f to %0.0f ns after its pready (%0d primitives came, %0d discarded)",
+                     spacing, spacing / period_p, g, earliest, latest, sent, cut);
+            $display("FIGURE mask_in_use_ns %0d", int'(latest));
+            if (latest > 10.0 * period_p) fail($sformatf("the mask was in use only %0.0f ns after pready, more than 10 pclk periods", latest));
+            if (spacing > 10.0 * period_p) fail($sformatf("configuration round trip of %0.0f ns, more than 10 pclk periods", spacing));
+            if (latest > LANDING_NS) fail($sformatf("the mask took %0.0f ns from pready to the core, the bench allows %0.0f", latest, LANDING_NS));
+        end
+        apb_expect(mask_address(g), change_word[i]);
+    endtask
+
+    task automatic run_with_changes(input int e);
+        start_epoch(e);
+        run_changes(e);
+        wait_until_cycle(epoch_done(e));
+    endtask
+
+    // A busy channel masked between two strobes and cleared again, with neighbours that meet its flags
+    // from before the change: windows and primitives in the model's order.
+    task automatic test_mask_track();
+        int first;
+        int last;
+        case_epochs("mask_track", first, last);
+        power_up(first);
+        exact_latency = 1'b1;
+        strict_order = 1'b1;
+        run_with_changes(first);
+        drain(400);
+        settle_windows(design_period_now() - 4);
+        apb_expect(ADDR_DESC_DROP, 0);
+        apb_expect(ADDR_PRIM_DROP, 0);
+        finish_run();
+    endtask
+
+    // Masked primitives against the round robin with prim_ready high, then a burst against a held
+    // prim_ready that fills the partition FIFOs, with masked channels among those queued and dropped
+    task automatic test_mask_burst();
+        int first;
+        int last;
+        logic [31:0] data;
+        case_epochs("mask_burst", first, last);
+        if (hold_from < 0 || drops_expected <= 0) stop_run("the mask_burst case needs a hold_prims line and drops");
+        power_up(first);
+        apb_write(ADDR_IRQ_ENABLE, 32'h2);
+        exact_latency = 1'b1;
+        strict_order = 1'b1;
+        ready_mode_prim = 5;
+        run_with_changes(first);
+        drain(600);
+        settle_prims(1'b0, 400);
+        apb_read(ADDR_PRIM_DROP, data);
+        checks++;
+        $display("PRIM_DROP %0d, model %0d", data[15:0], drops_expected);
+        if (int'(data[15:0]) != drops_expected) fail($sformatf("PRIM_DROP %0d, the model drops %0d", data[15:0], drops_expected));
+        repeat (20) @(posedge pclk);
+        checks++;
+        if (!irq) fail("irq low after primitive drops with IRQ_ENABLE[1] set");
+        settle_windows(design_period_now() - 4);
+        apb_expect(ADDR_DESC_DROP, 0);
+        finish_run();
+    endtask
+
+    // Mask registers on their own: every bit both ways, the unmapped neighbours, and the masks around
+    // both resets. Traffic then shows where each mask is in the core.
+    task automatic mask_register_checks(input int e);
+        logic [31:0] pattern [4];
+        logic [31:0] data;
+        bit          error;
+        for (int g = 0; g < 4; g++) pattern[g] = 32'hA5C3_0F96 ^ (32'h1111_1111 * g);
+        for (int pass = 0; pass < 2; pass++) begin
+            for (int g = 0; g < 4; g++) apb_write(mask_address(g), pass == 0 ? pattern[g] : ~pattern[g]);
+            for (int g = 0; g < 4; g++) apb_expect(mask_address(g), pass == 0 ? pattern[g] : ~pattern[g]);
+        end
+        for (int k = 0; k < 4; k++) begin
+            logic [11:0] address;
+            address = k == 0 ? 12'h02C : (k == 1 ? 12'h040 : (k == 2 ? 12'h031 : 12'h03E));
+            apb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
+            checks++;
+            if (!error) fail($sformatf("write to the unmapped address %h gave no pslverr", address));
+            apb_transfer(1'b0, address, '0, data, error);
+            checks++;
+            if (!error || data !== 0) fail($sformatf("read of the unmapped address %h gave %h, pslverr %0b", address, data, error));
+        end
+        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), ~pattern[g]);
+        apb_expect(ADDR_THRESHOLD, epoch_config[e][0]);
+        apb_expect(ADDR_FIR, epoch_config[e][1]);
+        apb_expect(ADDR_COINC, epoch_config[e][2]);
+        apb_expect(ADDR_IRQ_ENABLE, 0);
+        for (int g = 0; g < 4; g++) apb_write(mask_address(g), epoch_config[e][3 + g]);
+        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), epoch_config[e][3 + g]);
+        repeat (40) @(posedge pclk);
+    endtask
+
+    localparam realtime RESET_WRITE_AT = 440.0;
+    localparam logic [31:0] RESET_MASK0 = 32'h200;
+
+    task automatic test_mask_regs();
+        int          first;
+        int          after;
+        int          held;
+        int          last;
+        logic [31:0] data;
+        bit          error;
+        realtime     released;
+        case_epochs("mask_regs", first, last);
+        power_up(first);
+        mask_register_checks(first);
+        run_with_changes(first);
+        drain(400);
+        settle_windows(design_period_now() - 4);
+        settle_prims(1'b0, 200);
+        apb_expect(ADDR_PRIM_DROP, 0);
+
+        // rst_n alone with a mask write during it. The write starts once the transfer under way when
+        // rst_n fell has had a round trip to reach its request, and it must wait until the reset has ended.
+        fork
+            begin
+                pulse_core_reset(RESET_WRITE_AT + 280.0);
+                released = $realtime;
+            end
+            begin
+                #(RESET_WRITE_AT);
+                apb_write(mask_address(0), RESET_MASK0);
+            end
+        join
+        checks++;
+        if (apb_done_time < released)
+            fail($sformatf("CHANNEL_MASK0 write completed at %0.1f ns, while rst_n was low until %0.1f ns", apb_done_time,
+                           released));
+        write_off_epoch(first);
+        core_cycles(2);
+        core_in_reset = 1'b0;
+        case_epochs("mask_regs_after", after, last);
+        if (epoch_config[after][3] != RESET_MASK0) stop_run("the mask_regs_after case does not start from the mask written in reset");
+
+        // rst_n alone again, then a read in the first pclk cycle after it
+        repeat (20) @(posedge pclk);
+        pulse_core_reset();
+        fork
+            begin
+                @(negedge pclk);
+                apb_transfer(1'b0, mask_address(0), '0, data, error, 1'b1);
+                checks++;
+                if (error || data !== epoch_config[after][3])
+                    fail($sformatf("CHANNEL_MASK0 read in the first cycle after rst_n gave %h, pslverr %0b", data, error));
+            end
+            begin
+                core_cycles(2);
+                core_in_reset = 1'b0;
+            end
+        join
+        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), epoch_config[after][3 + g]);
+        apb_expect(ADDR_PRIM_DROP, 0);
+        core_cycles(100);
+        run_with_changes(after);
+        drain(400);
+        settle_windows(design_period_now() - 4);
+        settle_prims(1'b0, 200);
+
+        // Both resets, with presetn held low while the samples run. No transfer can start, so the core
+        // must run on the defaults, although its shadows still hold the mask of the last transfer.
+        write_off_epoch(after);
+        case_epochs("mask_regs_defaults", held, last);
+        presetn = 1'b0;
+        rst_n = 1'b0;
+        core_in_reset = 1'b1;
+        driving = 1'b0;
+        #(120.0);
+        rst_n = 1'b1;
+        core_cycles(3);
+        core_in_reset = 1'b0;
+        core_cycles(100);
+        run_epoch(held);
+        drain(400);
+        settle_windows(design_period_now() - 4);
+        settle_prims(1'b0, 200);
+        checks++;
+        if (irq) fail("irq high while presetn is low");
+        presetn = 1'b1;
+        for (int g = 0; g < 4; g++) apb_expect(mask_address(g), 0);
+        finish_run();
+    endtask
+
     // Watchdog
     initial begin
         #(3_000_000.0);
         while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
         $display("ERROR watchdog: run %s still going at %0t", test_name, $realtime);
-        $display("BENCH FAIL watchdog");
-        $finish;
+        stop_run("watchdog");
     end
 
     initial begin
@@ -1964,6 +2366,10 @@ module fraser_roi_tb;
         $display("test %s seed %0d, clk_a %0.3f ns", test_name, seed, period_a);
         case (test_name)
             "workload": test_workload();
+            "workload_masked": test_workload("workload_masked");
+            "mask_track": test_mask_track();
+            "mask_burst": test_mask_burst();
+            "mask_regs": test_mask_regs();
             "latency": test_latency();
             "burst": test_burst();
             "random_ready": test_random_ready();
@@ -1976,10 +2382,7 @@ module fraser_roi_tb;
             "mode_switch": test_mode_switch();
             "period_wrap": test_period_wrap();
             "held_wrap": test_held_wrap();
-            default: begin
-                $display("BENCH FAIL unknown test %s", test_name);
-                $finish;
-            end
+            default: stop_run({"unknown test ", test_name});
         endcase
     end
 
