diff --git a/rtl/common/stream_rx.sv b/rtl/common/stream_rx.sv
index 9f126ea..45b417c 100644
--- a/rtl/common/stream_rx.sv
+++ b/rtl/common/stream_rx.sv
@@ -12,6 +12,7 @@ module stream_rx #(
 
     input  logic             in_valid,
     input  logic [WIDTH-1:0] in_data,
+    input  logic             in_drop,
     output logic             in_ready,
 
     output logic             out_valid,
@@ -26,17 +27,26 @@ module stream_rx #(
     logic [POINTER-1:0] read_ptr;
     logic [POINTER-1:0] write_ptr;
     logic [COUNT-1:0]   count;
+    logic               write;
     logic               push;
     logic               pop;
+    logic [COUNT-1:0]   count_kept;
+    logic [COUNT-1:0]   count_more;
     logic [COUNT-1:0]   count_next;
 
-    assign push = in_valid;
+    // A word that arrives with in_drop is written to the free slot but not counted, so the next
+    // word overwrites it. The drop thus stays off the storage's wide write enables.
+    assign write = in_valid;
+    assign push = in_valid && !in_drop;
     assign pop = out_valid && out_ready;
-    assign count_next = count + COUNT'(push) - COUNT'(pop);
+    // push, which a drop makes late, only selects between results prepared without it
+    assign count_kept = count - COUNT'(pop);
+    assign count_more = count_kept + 1'b1;
+    assign count_next = push ? count_more : count_kept;
 
     // storage
     always_ff @(posedge clk) begin
-        if (push) begin
+        if (write) begin
             entry[write_ptr] <= in_data;
         end
     end
@@ -59,7 +69,7 @@ module stream_rx #(
                 read_ptr <= (read_ptr == POINTER'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
             end
             count <= count_next;
-            in_ready <= (count_next < COUNT'(DEPTH - 2));
+            in_ready <= push ? (count_more < COUNT'(DEPTH - 2)) : (count_kept < COUNT'(DEPTH - 2));
         end
     end
 
diff --git a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
index b01a5b5..c621ec0 100644
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -11,9 +11,7 @@ module apb_regs (
     input  logic            psel,
     input  logic            penable,
     input  logic            pwrite,
-    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [31:0]     pwdata,
-    /* verilator lint_on UNUSEDSIGNAL */
     output logic [31:0]     prdata,
     output logic            pready,
     output logic            pslverr,
@@ -35,7 +33,9 @@ module apb_regs (
     output logic [1:0]      cfg_radius,
     output logic [2:0]      cfg_time,
     output logic [3:0]      cfg_pre,
-    output logic [3:0]      cfg_post
+    output logic [3:0]      cfg_post,
+    output logic [127:0]    cfg_mask,
+    output logic            cfg_mask_on
 );
 
     localparam logic [11:0] ADDR_ID = 12'h000;
@@ -49,11 +49,15 @@ module apb_regs (
     localparam logic [11:0] ADDR_ORDER_ERR = 12'h020;
     localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
     localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
+    localparam logic [11:0] ADDR_MASK0 = 12'h030;
+    localparam logic [11:0] ADDR_MASK1 = 12'h034;
+    localparam logic [11:0] ADDR_MASK2 = 12'h038;
+    localparam logic [11:0] ADDR_MASK3 = 12'h03C;
     localparam logic [31:0] ID_VALUE = 32'h524F_4931;
 
-    // configuration word {post, pre, time, radius, c2, c1, c0, threshold}
-    localparam int CFG_WIDTH = 49;
-    localparam logic [CFG_WIDTH-1:0] CFG_DEFAULT = {4'd4, 4'd4, 3'd1, 2'd1, 8'h00, 8'h00, 8'h40, 12'h040};
+    // configuration word {mask3, mask2, mask1, mask0, post, pre, time, radius, c2, c1, c0, threshold}
+    localparam int CFG_WIDTH = 177;
+    localparam logic [CFG_WIDTH-1:0] CFG_DEFAULT = {128'd0, 4'd4, 4'd4, 3'd1, 2'd1, 8'h00, 8'h00, 8'h40, 12'h040};
 
     // status word {aged, overflow, order, prim, step lost, locked, in step}
     localparam int STATUS_WIDTH = 101;
@@ -62,7 +66,11 @@ module apb_regs (
     logic [CFG_WIDTH-1:0]    staging_next;
     logic [CFG_WIDTH-1:0]    transfer;
     logic                    transfer_clk;
+    // the mask bits of the gated word, and the other fields of the raw one, go unread
+    /* verilator lint_off UNUSEDSIGNAL */
     logic [CFG_WIDTH-1:0]    shadow_config;
+    logic [CFG_WIDTH-1:0]    shadow_raw;
+    /* verilator lint_on UNUSEDSIGNAL */
     logic                    cfg_req;
     logic                    cfg_ack;
     logic                    cfg_ack_sync;
@@ -107,11 +115,17 @@ module apb_regs (
             ADDR_ORDER_ERR: read_value = {16'd0, snapshot[68:53]};
             ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
             ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+            ADDR_MASK0: read_value = staging[80:49];
+            ADDR_MASK1: read_value = staging[112:81];
+            ADDR_MASK2: read_value = staging[144:113];
+            ADDR_MASK3: read_value = staging[176:145];
             default: mapped = 1'b0;
         endcase
     end
 
-    assign is_cfg_reg = (paddr == ADDR_THRESHOLD) || (paddr == ADDR_FIR) || (paddr == ADDR_COINC);
+    assign is_cfg_reg = (paddr == ADDR_THRESHOLD) || (paddr == ADDR_FIR) || (paddr == ADDR_COINC) ||
+                        (paddr == ADDR_MASK0) || (paddr == ADDR_MASK1) || (paddr == ADDR_MASK2) ||
+                        (paddr == ADDR_MASK3);
     assign waiting = psel && (!penable || !pready);
     assign hold_off = pwrite && is_cfg_reg && !cfg_idle;
     assign respond = waiting && !hold_off;
@@ -146,6 +160,18 @@ module apb_regs (
             staging_next[44:41] = pwdata[11:8];
             staging_next[48:45] = pwdata[15:12];
         end
+        if (write_now && (paddr == ADDR_MASK0)) begin
+            staging_next[80:49] = pwdata;
+        end
+        if (write_now && (paddr == ADDR_MASK1)) begin
+            staging_next[112:81] = pwdata;
+        end
+        if (write_now && (paddr == ADDR_MASK2)) begin
+            staging_next[144:113] = pwdata;
+        end
+        if (write_now && (paddr == ADDR_MASK3)) begin
+            staging_next[176:145] = pwdata;
+        end
     end
 
     always_ff @(posedge pclk or negedge presetn) begin
@@ -207,7 +233,9 @@ module apb_regs (
         .req        (cfg_req),
         .data       (transfer),
         .ack        (cfg_ack),
-        .config_out (shadow_config)
+        .config_out (shadow_config),
+        .loaded     (cfg_mask_on),
+        .shadow_out (shadow_raw)
     );
 
     assign cfg_threshold = shadow_config[11:0];
@@ -218,6 +246,9 @@ module apb_regs (
     assign cfg_time = shadow_config[40:38];
     assign cfg_pre = shadow_config[44:41];
     assign cfg_post = shadow_config[48:45];
+    // The mask leaves as the shadows themselves, with the flag that they hold a transfer. Each user
+    // applies the flag after its own selection, which keeps it off 128 wide paths.
+    assign cfg_mask = shadow_raw[176:49];
 
     // status transfer
     assign status_core = {desc_aged_count, desc_overflow_count, order_err_count, prim_drop_count, step_lost_count, locked, in_step};
diff --git a/rtl/top/cfg_handshake.sv b/rtl/top/cfg_handshake.sv
index d2c1b4f..86350da 100644
--- a/rtl/top/cfg_handshake.sv
+++ b/rtl/top/cfg_handshake.sv
@@ -12,7 +12,9 @@ module cfg_handshake #(
     input  logic             req,
     input  logic [WIDTH-1:0] data,
     output logic             ack,
-    output logic [WIDTH-1:0] config_out
+    output logic [WIDTH-1:0] config_out,
+    output logic             loaded,
+    output logic [WIDTH-1:0] shadow_out
 );
 
     logic             req_sync;
@@ -56,5 +58,7 @@ module cfg_handshake #(
     end
 
     assign config_out = configured ? shadow : DEFAULT;
+    assign loaded = configured;
+    assign shadow_out = shadow;
 
 endmodule
diff --git a/rtl/top/coinc_map.sv b/rtl/top/coinc_map.sv
index 6b13535..06b5acb 100644
--- a/rtl/top/coinc_map.sv
+++ b/rtl/top/coinc_map.sv
@@ -19,6 +19,8 @@ module coinc_map #(
     input  logic [2:0]       cfg_time,
     input  logic [3:0]       cfg_pre,
     input  logic [3:0]       cfg_post,
+    input  logic [127:0]     cfg_mask,
+    input  logic             cfg_mask_on,
     output logic [1:0]       desc_valid,
     output logic [1:0][6:0]  desc_channel,
     output logic [1:0][15:0] desc_start,
@@ -106,7 +108,8 @@ module coinc_map #(
                     column[a] <= '0;
                 end
             end else begin
-                column[0] <= hit_flags[g*GROUP_ROWS +: GROUP_ROWS];
+                // a masked channel's flag is stored as 0
+                column[0] <= hit_flags[g*GROUP_ROWS +: GROUP_ROWS] & ~(cfg_mask[g*GROUP_ROWS +: GROUP_ROWS] & {GROUP_ROWS{cfg_mask_on}});
                 for (int a = 1; a < COLUMNS; a++) begin
                     column[a] <= column[a-1];
                 end
diff --git a/rtl/top/fraser_roi.sv b/rtl/top/fraser_roi.sv
index 066086d..ffc37ed 100644
--- a/rtl/top/fraser_roi.sv
+++ b/rtl/top/fraser_roi.sv
@@ -61,6 +61,8 @@ module fraser_roi #(
     logic [2:0]  cfg_time;
     logic [3:0]  cfg_pre;
     logic [3:0]  cfg_post;
+    logic [127:0] cfg_mask;
+    logic         cfg_mask_on;
 
     // timer
     logic [5:0]  period_phase;
@@ -308,6 +310,8 @@ module fraser_roi #(
         .cfg_time     (cfg_time),
         .cfg_pre      (cfg_pre),
         .cfg_post     (cfg_post),
+        .cfg_mask     (cfg_mask),
+        .cfg_mask_on  (cfg_mask_on),
         .desc_valid   (map_valid),
         .desc_channel (map_channel),
         .desc_start   (map_start),
@@ -342,6 +346,8 @@ module fraser_roi #(
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .scan_en         (scan_en),
+        .cfg_mask        (cfg_mask),
+        .cfg_mask_on     (cfg_mask_on),
         .part_prim_valid (part_prim_valid),
         .part_prim_data  (part_prim_data),
         .part_prim_ready (part_prim_ready),
@@ -407,7 +413,9 @@ module fraser_roi #(
         .cfg_radius          (cfg_radius),
         .cfg_time            (cfg_time),
         .cfg_pre             (cfg_pre),
-        .cfg_post            (cfg_post)
+        .cfg_post            (cfg_post),
+        .cfg_mask            (cfg_mask),
+        .cfg_mask_on         (cfg_mask_on)
     );
 
 endmodule
diff --git a/rtl/top/readout_merger.sv b/rtl/top/readout_merger.sv
index 74c3e03..de19fed 100644
--- a/rtl/top/readout_merger.sv
+++ b/rtl/top/readout_merger.sv
@@ -7,6 +7,8 @@ module readout_merger (
     input  logic             clk,
     input  logic             rst_n,
     input  logic             scan_en,
+    input  logic [127:0]     cfg_mask,
+    input  logic             cfg_mask_on,
     input  logic [3:0]       part_prim_valid,
     input  logic [3:0][61:0] part_prim_data,
     output logic [3:0]       part_prim_ready,
@@ -39,6 +41,14 @@ module readout_merger (
     logic [1:0]       prim_pick;
     logic             prim_up_ready;
     logic [63:0]      prim_up_data;
+    logic [3:0]       prim_masked;
+
+    // A masked channel's primitive is discarded as it enters, by the mask of that cycle: it is
+    // not kept, so it takes no round-robin slot and is neither sent nor counted. The local
+    // channel is in bits [61:57] of the partition's primitive.
+    for (genvar g = 0; g < 4; g++) begin : prim_mask
+        assign prim_masked[g] = cfg_mask_on && cfg_mask[32*g + int'(part_prim_data[g][61:57])];
+    end
 
     for (genvar g = 0; g < 4; g++) begin : prim_rx
         stream_rx #(
@@ -48,6 +58,7 @@ module readout_merger (
             .rst_n     (rst_n),
             .in_valid  (part_prim_valid[g]),
             .in_data   (part_prim_data[g]),
+            .in_drop   (prim_masked[g]),
             .in_ready  (part_prim_ready[g]),
             .out_valid (prim_head_valid[g]),
             .out_data  (prim_head[g]),
@@ -169,6 +180,7 @@ module readout_merger (
             .rst_n     (rst_n),
             .in_valid  (part_wave_valid[g]),
             .in_data   ({part_wave_last[g], part_wave_data[g]}),
+            .in_drop   (1'b0),
             .in_ready  (part_wave_ready[g]),
             .out_valid (wave_head_valid[g]),
             .out_data  (wave_head[g]),
