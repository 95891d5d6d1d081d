// APB3 register block with the two clock-domain transfers. Configuration registers are copied into
// a transfer word whenever the previous transfer is done, and the core copies that word into its
// shadows under a four-phase request and acknowledge. A write to a configuration register waits
// for that point, so the transfer that starts with it carries the new value. Status and counters
// come back the same way into snapshot registers. Only request and acknowledge flops are reset on
// either side of a crossing, so a reset of one side never changes data the other side is copying.
module apb_regs (
    input  logic            pclk,
    input  logic            presetn,
    input  logic [11:0]     paddr,
    input  logic            psel,
    input  logic            penable,
    input  logic            pwrite,
    input  logic [31:0]     pwdata,
    output logic [31:0]     prdata,
    output logic            pready,
    output logic            pslverr,
    output logic            irq,
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic [3:0]      in_step,
    input  logic            locked,
    input  logic [3:0][7:0] step_lost_count,
    input  logic [15:0]     prim_drop_count,
    input  logic [15:0]     order_err_count,
    input  logic [15:0]     desc_overflow_count,
    input  logic [15:0]     desc_aged_count,
    output logic [11:0]     cfg_threshold,
    output logic [7:0]      cfg_coef0,
    output logic [7:0]      cfg_coef1,
    output logic [7:0]      cfg_coef2,
    output logic [1:0]      cfg_radius,
    output logic [2:0]      cfg_time,
    output logic [3:0]      cfg_pre,
    output logic [3:0]      cfg_post,
    output logic [127:0]    cfg_mask,
    output logic            cfg_mask_on
);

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
    localparam logic [11:0] ADDR_MASK1 = 12'h034;
    localparam logic [11:0] ADDR_MASK2 = 12'h038;
    localparam logic [11:0] ADDR_MASK3 = 12'h03C;
    localparam logic [31:0] ID_VALUE = 32'h524F_4931;

    // configuration word {mask3, mask2, mask1, mask0, post, pre, time, radius, c2, c1, c0, threshold}
    localparam int CFG_WIDTH = 177;
    localparam logic [CFG_WIDTH-1:0] CFG_DEFAULT = {128'd0, 4'd4, 4'd4, 3'd1, 2'd1, 8'h00, 8'h00, 8'h40, 12'h040};

    // status word {aged, overflow, order, prim, step lost, locked, in step}
    localparam int STATUS_WIDTH = 101;

    logic [CFG_WIDTH-1:0]    staging;
    logic [CFG_WIDTH-1:0]    staging_next;
    logic [CFG_WIDTH-1:0]    transfer;
    logic                    transfer_clk;
    // the mask bits of the gated word, and the other fields of the raw one, go unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CFG_WIDTH-1:0]    shadow_config;
    logic [CFG_WIDTH-1:0]    shadow_raw;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                    cfg_req;
    logic                    cfg_ack;
    logic                    cfg_ack_sync;
    logic                    cfg_idle;
    logic                    running;

    logic [STATUS_WIDTH-1:0] status_core;
    logic [STATUS_WIDTH-1:0] status_hold;
    logic [STATUS_WIDTH-1:0] snapshot;
    logic                    snapshot_clk;
    logic                    status_req;
    logic                    status_req_sync;
    logic                    status_ack;
    logic                    status_take;
    logic [3:0]              status_changed;

    logic                    waiting;
    logic                    is_cfg_reg;
    logic                    mapped;
    logic                    hold_off;
    logic                    respond;
    logic                    write_now;
    logic [31:0]             read_value;
    logic [3:0]              irq_status;
    logic [3:0]              irq_enable;
    logic [3:0]              irq_clear;

    // bus
    always_comb begin
        mapped = 1'b1;
        read_value = 32'd0;
        case (paddr)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_THRESHOLD: read_value = {20'd0, staging[11:0]};
            ADDR_FIR: read_value = {8'd0, staging[35:12]};
            ADDR_COINC: read_value = {16'd0, staging[48:45], staging[44:41], 1'd0, staging[40:38], 2'd0, staging[37:36]};
            ADDR_STATUS: read_value = {27'd0, snapshot[4:0]};
            ADDR_STEP_LOST: read_value = snapshot[36:5];
            ADDR_PRIM_DROP: read_value = {16'd0, snapshot[52:37]};
            ADDR_DESC_DROP: read_value = {snapshot[100:85], snapshot[84:69]};
            ADDR_ORDER_ERR: read_value = {16'd0, snapshot[68:53]};
            ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
            ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
            ADDR_MASK0: read_value = staging[80:49];
            ADDR_MASK1: read_value = staging[112:81];
            ADDR_MASK2: read_value = staging[144:113];
            ADDR_MASK3: read_value = staging[176:145];
            default: mapped = 1'b0;
        endcase
    end

    assign is_cfg_reg = (paddr == ADDR_THRESHOLD) || (paddr == ADDR_FIR) || (paddr == ADDR_COINC) ||
                        (paddr == ADDR_MASK0) || (paddr == ADDR_MASK1) || (paddr == ADDR_MASK2) ||
                        (paddr == ADDR_MASK3);
    assign waiting = psel && (!penable || !pready);
    assign hold_off = pwrite && is_cfg_reg && !cfg_idle;
    assign respond = waiting && !hold_off;
    assign write_now = respond && pwrite;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= respond;
            pslverr <= respond && !mapped;
            if (respond) begin
                prdata <= pwrite ? 32'd0 : read_value;
            end
        end
    end

    // configuration registers
    always_comb begin
        staging_next = staging;
        if (write_now && (paddr == ADDR_THRESHOLD)) begin
            staging_next[11:0] = pwdata[11:0];
        end
        if (write_now && (paddr == ADDR_FIR)) begin
            staging_next[35:12] = pwdata[23:0];
        end
        if (write_now && (paddr == ADDR_COINC)) begin
            staging_next[37:36] = pwdata[1:0];
            staging_next[40:38] = pwdata[6:4];
            staging_next[44:41] = pwdata[11:8];
            staging_next[48:45] = pwdata[15:12];
        end
        if (write_now && (paddr == ADDR_MASK0)) begin
            staging_next[80:49] = pwdata;
        end
        if (write_now && (paddr == ADDR_MASK1)) begin
            staging_next[112:81] = pwdata;
        end
        if (write_now && (paddr == ADDR_MASK2)) begin
            staging_next[144:113] = pwdata;
        end
        if (write_now && (paddr == ADDR_MASK3)) begin
            staging_next[176:145] = pwdata;
        end
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            staging <= CFG_DEFAULT;
        end else begin
            staging <= staging_next;
        end
    end

    // configuration transfer, restarted as soon as the previous one is done
    sync_2ff u_cfg_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    assign cfg_idle = running && !cfg_req && !cfg_ack_sync;

    // The transfer word must stay put while presetn is low, because the core may still be
    // copying it under a request that the reset has only just withdrawn.
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            cfg_req <= 1'b0;
        end else if (cfg_idle) begin
            cfg_req <= 1'b1;
        end else if (cfg_ack_sync) begin
            cfg_req <= 1'b0;
        end
    end

    clock_gate u_transfer_gate (
        .clk         (pclk),
        .enable      (cfg_idle),
        .test_enable (scan_en),
        .gclk        (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
        transfer <= staging_next;
    end

    cfg_handshake #(
        .WIDTH   (CFG_WIDTH),
        .DEFAULT (CFG_DEFAULT)
    ) u_cfg (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req        (cfg_req),
        .data       (transfer),
        .ack        (cfg_ack),
        .config_out (shadow_config),
        .loaded     (cfg_mask_on),
        .shadow_out (shadow_raw)
    );

    assign cfg_threshold = shadow_config[11:0];
    assign cfg_coef0 = shadow_config[19:12];
    assign cfg_coef1 = shadow_config[27:20];
    assign cfg_coef2 = shadow_config[35:28];
    assign cfg_radius = shadow_config[37:36];
    assign cfg_time = shadow_config[40:38];
    assign cfg_pre = shadow_config[44:41];
    assign cfg_post = shadow_config[48:45];
    // The mask leaves as the shadows themselves, with the flag that they hold a transfer. Each user
    // applies the flag after its own selection, which keeps it off 128 wide paths.
    assign cfg_mask = shadow_raw[176:49];

    // status transfer
    assign status_core = {desc_aged_count, desc_overflow_count, order_err_count, prim_drop_count, step_lost_count, locked, in_step};

    status_handshake #(
        .WIDTH (STATUS_WIDTH)
    ) u_status (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .status  (status_core),
        .ack     (status_ack),
        .req     (status_req),
        .hold    (status_hold)
    );

    sync_2ff u_status_req_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (status_req),
        .q     (status_req_sync)
    );

    assign status_take = status_req_sync && !status_ack;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            status_ack <= 1'b0;
        end else if (status_take) begin
            status_ack <= 1'b1;
        end else if (!status_req_sync) begin
            status_ack <= 1'b0;
        end
    end

    clock_gate u_snapshot_gate (
        .clk         (pclk),
        .enable      (status_take),
        .test_enable (scan_en),
        .gclk        (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge presetn) begin
        if (!presetn) begin
            snapshot <= '0;
        end else begin
            snapshot <= status_hold;
        end
    end

    // interrupts: a counter whose snapshot changed
    // The core loads the hold registers as it raises each request, so every take compares real
    // counters. The first take after presetn compares them with the cleared snapshot and sets the
    // bits of those that are not zero, which after both resets are none.
    assign status_changed[0] = (status_hold[36:5] != snapshot[36:5]);
    assign status_changed[1] = (status_hold[52:37] != snapshot[52:37]);
    assign status_changed[2] = (status_hold[100:69] != snapshot[100:69]);
    assign status_changed[3] = (status_hold[68:53] != snapshot[68:53]);
    assign irq_clear = (write_now && (paddr == ADDR_IRQ_STATUS)) ? pwdata[3:0] : 4'd0;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | (status_changed & {4{status_take}});
            if (write_now && (paddr == ADDR_IRQ_ENABLE)) begin
                irq_enable <= pwdata[3:0];
            end
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
