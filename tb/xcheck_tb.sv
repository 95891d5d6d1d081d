// Unknown-state check of the control outputs after reset, from an all-unknown start
`timescale 1ns/1ps

module xcheck_tb;

    // Clocks
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;

    always #(8.333 / 2.0) clk_a = ~clk_a;
    always #(10.416 / 2.0) clk_b = ~clk_b;
    always #20.0 pclk = ~pclk;
    always #20.0 scan_clk = ~scan_clk;

    // Design ports, idle apart from the resets and the APB master
    logic        rst_n;
    logic        presetn;
    logic        clk_sel = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = '0;
    wire  [19:0] scan_out;
    logic [11:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        adc_sof = 1'b0;
    wire  [63:0] prim_data;
    wire         prim_valid;
    logic        prim_ready = 1'b1;
    wire  [31:0] wave_data;
    wire         wave_valid;
    wire         wave_last;
    logic        wave_ready = 1'b1;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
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
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .adc0_data  (adc_data),
        .adc1_data  (adc_data),
        .adc2_data  (adc_data),
        .adc3_data  (adc_data),
        .adc0_valid (adc_valid),
        .adc1_valid (adc_valid),
        .adc2_valid (adc_valid),
        .adc3_valid (adc_valid),
        .adc0_sof   (adc_sof),
        .adc1_sof   (adc_sof),
        .adc2_sof   (adc_sof),
        .adc3_sof   (adc_sof),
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

    // Control outputs, one bit each
    localparam int PART_BITS = 9;

    wire [5:0] top_controls = {prim_valid, wave_valid, wave_last, pready, pslverr, irq};

    function automatic logic [PART_BITS-1:0] part_controls(input int g);
        case (g)
            0: return {dut.u_part0.hit_strobe, dut.u_part0.prim_valid, dut.u_part0.desc_ready, dut.u_part0.wave_valid,
                       dut.u_part0.stat_sof, dut.u_part0.stat_in_step, dut.u_part0.stat_step_lost,
                       dut.u_part0.stat_prim_drop, dut.u_part0.stat_order_err};
            1: return {dut.u_part1.hit_strobe, dut.u_part1.prim_valid, dut.u_part1.desc_ready, dut.u_part1.wave_valid,
                       dut.u_part1.stat_sof, dut.u_part1.stat_in_step, dut.u_part1.stat_step_lost,
                       dut.u_part1.stat_prim_drop, dut.u_part1.stat_order_err};
            2: return {dut.u_part2.hit_strobe, dut.u_part2.prim_valid, dut.u_part2.desc_ready, dut.u_part2.wave_valid,
                       dut.u_part2.stat_sof, dut.u_part2.stat_in_step, dut.u_part2.stat_step_lost,
                       dut.u_part2.stat_prim_drop, dut.u_part2.stat_order_err};
            default: return {dut.u_part3.hit_strobe, dut.u_part3.prim_valid, dut.u_part3.desc_ready,
                             dut.u_part3.wave_valid, dut.u_part3.stat_sof, dut.u_part3.stat_in_step,
                             dut.u_part3.stat_step_lost, dut.u_part3.stat_prim_drop, dut.u_part3.stat_order_err};
        endcase
    endfunction

    localparam string TOP_NAMES [6] = '{"prim_valid", "wave_valid", "wave_last", "pready", "pslverr", "irq"};
    localparam string PART_NAMES [PART_BITS] = '{"hit_strobe", "prim_valid", "desc_ready", "wave_valid", "stat_sof",
                                                 "stat_in_step", "stat_step_lost", "stat_prim_drop", "stat_order_err"};

    // Checking, from the first edge on which both synchronized resets are high
    bit     checking = 1'b0;
    int     errors = 0;
    longint samples = 0;

    task automatic report(input string name, input logic value);
        errors++;
        if (errors <= 20) $display("ERROR t=%0t: %s is %b after reset", $realtime, name, value);
    endtask

    task automatic check_outputs();
        logic [PART_BITS-1:0] bits;
        samples++;
        for (int i = 0; i < 6; i++)
            if ($isunknown(top_controls[5 - i])) report(TOP_NAMES[i], top_controls[5 - i]);
        for (int i = 0; i < 20; i++)
            if ($isunknown(scan_out[i])) report($sformatf("scan_out[%0d]", i), scan_out[i]);
        for (int g = 0; g < 4; g++) begin
            bits = part_controls(g);
            for (int i = 0; i < PART_BITS; i++)
                if ($isunknown(bits[PART_BITS - 1 - i]))
                    report($sformatf("u_part%0d.%s", g, PART_NAMES[i]), bits[PART_BITS - 1 - i]);
        end
    endtask

    always @(negedge clk_a) if (checking) check_outputs();
    always @(negedge pclk) if (checking) check_outputs();

    // APB master
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited;
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        while (pready !== 1'b1 && waited < 200) begin
            @(negedge pclk);
            waited++;
        end
        if (pready !== 1'b1) begin
            errors++;
            $display("ERROR APB %s of %h never completed", write ? "write" : "read", address);
        end
        read_data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
        logic [31:0] data;
        logic        error;
        apb_transfer(1'b0, address, '0, data, error);
        if (data !== expected || error !== expected_error) begin
            errors++;
            $display("ERROR APB read of %h gave %h (pslverr %b), expected %h (pslverr %b)", address, data, error,
                     expected, expected_error);
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            errors++;
            $display("ERROR APB write of %h gave pslverr %b", address, error);
        end
    endtask

    // Run
    initial begin
        // every register starts unknown; the resets are low for their minimum length
        rst_n = 1'b0;
        presetn = 1'b0;
        #120.0;
        rst_n = 1'b1;
        presetn = 1'b1;

        wait (dut.core_rst_n === 1'b1 && dut.apb_rst_n === 1'b1);
        @(posedge clk_a);
        checking = 1'b1;

        repeat (100) @(posedge clk_a);
        apb_expect(12'h000, 32'h524F4931, 1'b0);
        apb_write(12'h004, 32'h0000_0123);
        apb_write(12'h028, 32'h0000_000F);
        apb_expect(12'h004, 32'h0000_0123, 1'b0);
        apb_expect(12'h100, 32'h0, 1'b1);
        apb_write(12'h024, 32'h0000_000F);
        apb_expect(12'h024, 32'h0, 1'b0);
        repeat (300) @(posedge clk_a);
        apb_expect(12'h010, 32'h0, 1'b0);
        repeat (100) @(posedge clk_a);

        $display("%0d samples of %0d control outputs", samples, 6 + 20 + 4 * PART_BITS);
        if (samples == 0) begin
            errors++;
            $display("ERROR nothing was checked");
        end
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d errors", errors);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200_000.0;
        $display("XCHECK FAIL watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
