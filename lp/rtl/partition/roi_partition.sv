// One 32-channel ADC group: capture, filter, hit finding, sample buffer and window read-back.
module roi_partition (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [11:0] adc_data,
    input  logic        adc_valid,
    input  logic        adc_sof,

    input  logic [11:0] cfg_threshold,
    input  logic [7:0]  cfg_coef0,
    input  logic [7:0]  cfg_coef1,
    input  logic [7:0]  cfg_coef2,

    input  logic [5:0]  period_phase,
    input  logic [15:0] period_count,

    output logic [31:0] hit_flags,
    output logic        hit_strobe,

    output logic [61:0] prim_data,
    output logic        prim_valid,
    input  logic        prim_ready,

    input  logic [4:0]  desc_channel,
    input  logic [15:0] desc_start,
    input  logic [3:0]  desc_words,
    input  logic        desc_valid,
    output logic        desc_ready,

    output logic [31:0] wave_data,
    output logic        wave_last,
    output logic        wave_valid,
    input  logic        wave_ready,

    output logic        stat_sof,
    output logic        stat_in_step,
    output logic        stat_step_lost,
    output logic        stat_prim_drop,
    output logic        stat_order_err
);

    logic [5:0]         phase;
    logic [15:0]        period;
    logic               sample_valid;
    logic [4:0]         sample_channel;
    logic [11:0]        sample_data;
    logic               period_end;
    logic               period_complete;
    logic [63:0]        slots;

    logic               filter_ready;
    logic               filtered_valid;
    logic [4:0]         filtered_channel;
    logic [15:0]        filtered_period;
    logic signed [15:0] filtered_value;

    logic               hit_valid;
    logic [61:0]        hit_data;

    logic               next_write_valid;
    logic               next_write_sram;
    logic [8:0]         next_write_address;
    logic               read_enable0;
    logic               read_enable1;
    logic [8:0]         read_address;
    logic [31:0]        read_data0;
    logic [31:0]        read_data1;

    // Scan chains are stitched in layout, so test_mode and scan_in have no RTL function.
    /* verilator lint_off UNUSEDSIGNAL */
    logic               unused_test;
    assign unused_test = test_mode ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */
    assign scan_out = 4'b0000;

    adc_capture u_capture (
        .clk             (clk),
        .rst_n           (rst_n),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .adc_sof         (adc_sof),
        .period_phase    (period_phase),
        .period_count    (period_count),
        .filter_ready    (filter_ready),
        .phase           (phase),
        .period          (period),
        .sample_valid    (sample_valid),
        .sample_channel  (sample_channel),
        .sample_data     (sample_data),
        .period_end      (period_end),
        .period_complete (period_complete),
        .stat_sof        (stat_sof),
        .stat_in_step    (stat_in_step),
        .stat_step_lost  (stat_step_lost)
    );

    slot_valid u_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .phase           (phase),
        .period          (period[5:0]),
        .period_end      (period_end),
        .period_complete (period_complete),
        .valid           (slots)
    );

    ped_filter u_filter (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_coef0        (cfg_coef0),
        .cfg_coef1        (cfg_coef1),
        .cfg_coef2        (cfg_coef2),
        .sample_valid     (sample_valid),
        .sample_channel   (sample_channel),
        .sample_data      (sample_data),
        .sample_period    (period),
        .ready            (filter_ready),
        .stat_order_err   (stat_order_err),
        .filtered_valid   (filtered_valid),
        .filtered_channel (filtered_channel),
        .filtered_period  (filtered_period),
        .filtered_value   (filtered_value)
    );

    hit_finder u_hits (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_threshold    (cfg_threshold),
        .phase            (phase),
        .period_odd       (period[0]),
        .in_step          (stat_in_step),
        .filtered_valid   (filtered_valid),
        .filtered_channel (filtered_channel),
        .filtered_period  (filtered_period),
        .filtered_value   (filtered_value),
        .prim_valid       (hit_valid),
        .prim_data        (hit_data),
        .hit_flags        (hit_flags),
        .hit_strobe       (hit_strobe)
    );

    prim_fifo u_prim (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (hit_valid),
        .in_data   (hit_data),
        .out_valid (prim_valid),
        .out_data  (prim_data),
        .out_ready (prim_ready),
        .stat_drop (stat_prim_drop)
    );

    sample_buffer u_buffer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .sample_channel     (sample_channel),
        .sample_period      (period[5:0]),
        .sample_data        (sample_data),
        .next_write_valid   (next_write_valid),
        .next_write_sram    (next_write_sram),
        .next_write_address (next_write_address),
        .read_enable0       (read_enable0),
        .read_enable1       (read_enable1),
        .read_address       (read_address),
        .read_data0         (read_data0),
        .read_data1         (read_data1)
    );

    retrieval u_retrieval (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .desc_channel       (desc_channel),
        .desc_start         (desc_start),
        .desc_words         (desc_words),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .period             (period),
        .slot_valid         (slots),
        .next_write_valid   (next_write_valid),
        .next_write_sram    (next_write_sram),
        .next_write_address (next_write_address),
        .read_enable0       (read_enable0),
        .read_enable1       (read_enable1),
        .read_address       (read_address),
        .read_data0         (read_data0),
        .read_data1         (read_data1),
        .wave_data          (wave_data),
        .wave_last          (wave_last),
        .wave_valid         (wave_valid),
        .wave_ready         (wave_ready)
    );

endmodule
