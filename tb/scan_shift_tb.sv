// Scan shift through every chain of a routed netlist, partition or top (SHIFT_TOP)
`timescale 1ns / 1ps

module scan_shift_tb;
    // Chains, Length and Name come from the generated chain file
    `include "scan_chains.svh"

    localparam int Marker = 5;
    localparam int PatternLength = Marker + 64;
    localparam int Period = 40;

    logic scan_clk = 1'b0;
    logic [Chains-1:0] scan_in = '0;
    logic [Chains-1:0] scan_out;

    // Shift, resets held inactive
`ifdef SHIFT_TOP
    fraser_roi dut (
        .clk_a(1'b0), .clk_b(1'b0), .pclk(1'b0), .scan_clk(scan_clk), .clk_sel(1'b0),
        .rst_n(1'b1), .presetn(1'b1), .test_mode(1'b1), .scan_en(1'b1),
        .scan_in(scan_in), .scan_out(scan_out),
        .adc0_data('0), .adc1_data('0), .adc2_data('0), .adc3_data('0),
        .adc0_valid(1'b0), .adc1_valid(1'b0), .adc2_valid(1'b0), .adc3_valid(1'b0),
        .adc0_sof(1'b0), .adc1_sof(1'b0), .adc2_sof(1'b0), .adc3_sof(1'b0),
        .prim_data(), .prim_valid(), .prim_ready(1'b0),
        .wave_data(), .wave_valid(), .wave_last(), .wave_ready(1'b0),
        .paddr('0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata('0),
        .prdata(), .pready(), .pslverr(), .irq()
    );
`else
    roi_partition dut (
        .clk(scan_clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
        .scan_in(scan_in), .scan_out(scan_out),
        .adc_data('0), .adc_valid(1'b0), .adc_sof(1'b0),
        .cfg_threshold('0), .cfg_coef0('0), .cfg_coef1('0), .cfg_coef2('0),
        .period_phase('0), .period_count('0),
        .hit_flags(), .hit_strobe(),
        .prim_data(), .prim_valid(), .prim_ready(1'b0),
        .desc_channel('0), .desc_start('0), .desc_words('0), .desc_valid(1'b0), .desc_ready(),
        .wave_data(), .wave_last(), .wave_valid(), .wave_ready(1'b0),
        .stat_sof(), .stat_in_step(), .stat_step_lost(), .stat_prim_drop(), .stat_order_err()
    );
`endif

    // A marker 11101, then 0011 repeated
    function automatic logic pattern(int step);
        if (step < 0 || step >= PatternLength) return 1'b0;
        if (step < Marker) return step != 3;
        return ((step - Marker) % 4) >= 2;
    endfunction

    int longest;
    int failures;
    int first_error [Chains];
    int errors [Chains];
    int marker_seen [Chains];
    logic [Marker-1:0] recent [Chains];

    initial begin
        longest = 0;
        failures = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            longest = Length[chain] > longest ? Length[chain] : longest;
            first_error[chain] = -1;
            errors[chain] = 0;
            marker_seen[chain] = -1;
            recent[chain] = '0;
        end

        // scan_in changes at the falling edge and scan_out is read just before the rising edge,
        // so that cycle t reads the bit shifted in at cycle t - Length.
        for (int cycle = 0; cycle < longest + PatternLength; cycle++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                scan_in[chain] = pattern(cycle);
            end
            #(Period / 2 - 1);
            for (int chain = 0; chain < Chains; chain++) begin
                logic expected;
                recent[chain] = {recent[chain][Marker-2:0], scan_out[chain]};
                if (marker_seen[chain] < 0 && cycle >= Marker - 1 && recent[chain] == 5'b11101)
                    marker_seen[chain] = cycle - (Marker - 1);
                if (cycle >= Length[chain] && cycle < Length[chain] + PatternLength) begin
                    expected = pattern(cycle - Length[chain]);
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (first_error[chain] < 0) first_error[chain] = cycle;
                    end
                end
            end
            #1 scan_clk = 1'b1;
            #(Period / 2) scan_clk = 1'b0;
        end

        // Results
        for (int chain = 0; chain < Chains; chain++) begin
            if (errors[chain] == 0) begin
                $display("chain %2d (%s): %0d flops, pattern out after %0d cycles, unchanged",
                         chain, Name[chain], Length[chain], Length[chain]);
            end else begin
                failures++;
                $display("chain %2d (%s): %0d flops, %0d of %0d bits wrong from cycle %0d, marker %s",
                         chain, Name[chain], Length[chain], errors[chain], PatternLength, first_error[chain],
                         marker_seen[chain] < 0 ? "never seen" : $sformatf("first seen after %0d cycles", marker_seen[chain]));
            end
        end
        if (failures != 0) $display("scan shift: FAIL, %0d of %0d chains", failures, Chains);
        else $display("scan shift: PASS, %0d chains", Chains);
        $finish;
    end
endmodule
