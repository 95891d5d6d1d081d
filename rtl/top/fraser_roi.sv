// fraser-roi top: four partitions, one per 32-channel ADC group, west to east, with the shared
// period timer, coincidence map, descriptor queue, readout merger, APB registers and clock control.
module fraser_roi #(
    parameter int MAP_DEPTH = 12
) (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        pclk,
    input  logic        scan_clk,
    input  logic        clk_sel,
    input  logic        rst_n,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    // scan_in[19:16] feed the top's own chains, which are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out,
    input  logic [11:0] adc0_data,
    input  logic [11:0] adc1_data,
    input  logic [11:0] adc2_data,
    input  logic [11:0] adc3_data,
    input  logic        adc0_valid,
    input  logic        adc1_valid,
    input  logic        adc2_valid,
    input  logic        adc3_valid,
    input  logic        adc0_sof,
    input  logic        adc1_sof,
    input  logic        adc2_sof,
    input  logic        adc3_sof,
    output logic [63:0] prim_data,
    output logic        prim_valid,
    input  logic        prim_ready,
    output logic [31:0] wave_data,
    output logic        wave_valid,
    output logic        wave_last,
    input  logic        wave_ready,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq
);

    logic core_clk;
    logic apb_clk;
    logic core_rst_n;
    logic apb_rst_n;

    // configuration
    logic [11:0] cfg_threshold;
    logic [7:0]  cfg_coef0;
    logic [7:0]  cfg_coef1;
    logic [7:0]  cfg_coef2;
    logic [1:0]  cfg_radius;
    logic [2:0]  cfg_time;
    logic [3:0]  cfg_pre;
    logic [3:0]  cfg_post;

    // timer
    logic [5:0]  period_phase;
    logic [15:0] period_count;
    logic        period_tick;
    logic        locked;

    // partition side
    logic [127:0]     hit_flags;
    logic [3:0]       hit_strobe;
    logic [3:0][61:0] part_prim_data;
    logic [3:0]       part_prim_valid;
    logic [3:0]       part_prim_ready;
    logic [3:0]       part_desc_valid;
    logic [3:0]       part_desc_ready;
    logic [4:0]       desc_channel;
    logic [15:0]      desc_start;
    logic [3:0]       desc_words;
    logic [3:0][31:0] part_wave_data;
    logic [3:0]       part_wave_last;
    logic [3:0]       part_wave_valid;
    logic [3:0]       part_wave_ready;
    logic [3:0]       stat_sof;
    logic [3:0]       stat_in_step;
    logic [3:0]       stat_step_lost;
    logic [3:0]       stat_prim_drop;
    logic [3:0]       stat_order_err;

    // map to queue to merger
    logic [1:0]       map_valid;
    logic [1:0][6:0]  map_channel;
    logic [1:0][15:0] map_start;
    logic [1:0][3:0]  map_words;
    logic             order_push;
    logic [6:0]       order_channel;
    logic [15:0]      order_start;
    logic [3:0]       order_words;
    logic             order_full;
    logic [1:0]       overflow_drop;
    logic             aged_drop;

    // counters
    logic [3:0][7:0]  step_lost_count;
    logic [15:0]      prim_drop_count;
    logic [15:0]      order_err_count;
    logic [15:0]      desc_overflow_count;
    logic [15:0]      desc_aged_count;

    clk_ctrl u_clk_ctrl (
        .clk_a      (clk_a),
        .clk_b      (clk_b),
        .pclk       (pclk),
        .scan_clk   (scan_clk),
        .clk_sel    (clk_sel),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .core_clk   (core_clk),
        .apb_clk    (apb_clk),
        .core_rst_n (core_rst_n),
        .apb_rst_n  (apb_rst_n)
    );

    period_timer u_timer (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .stat_sof    (stat_sof),
        .phase       (period_phase),
        .period      (period_count),
        .period_tick (period_tick),
        .locked      (locked)
    );

    // partitions, west to east
    roi_partition u_part0 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .adc_data       (adc0_data),
        .adc_valid      (adc0_valid),
        .adc_sof        (adc0_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (hit_flags[31:0]),
        .hit_strobe     (hit_strobe[0]),
        .prim_data      (part_prim_data[0]),
        .prim_valid     (part_prim_valid[0]),
        .prim_ready     (part_prim_ready[0]),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (part_desc_valid[0]),
        .desc_ready     (part_desc_ready[0]),
        .wave_data      (part_wave_data[0]),
        .wave_last      (part_wave_last[0]),
        .wave_valid     (part_wave_valid[0]),
        .wave_ready     (part_wave_ready[0]),
        .stat_sof       (stat_sof[0]),
        .stat_in_step   (stat_in_step[0]),
        .stat_step_lost (stat_step_lost[0]),
        .stat_prim_drop (stat_prim_drop[0]),
        .stat_order_err (stat_order_err[0])
    );

    roi_partition u_part1 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .adc_data       (adc1_data),
        .adc_valid      (adc1_valid),
        .adc_sof        (adc1_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (hit_flags[63:32]),
        .hit_strobe     (hit_strobe[1]),
        .prim_data      (part_prim_data[1]),
        .prim_valid     (part_prim_valid[1]),
        .prim_ready     (part_prim_ready[1]),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (part_desc_valid[1]),
        .desc_ready     (part_desc_ready[1]),
        .wave_data      (part_wave_data[1]),
        .wave_last      (part_wave_last[1]),
        .wave_valid     (part_wave_valid[1]),
        .wave_ready     (part_wave_ready[1]),
        .stat_sof       (stat_sof[1]),
        .stat_in_step   (stat_in_step[1]),
        .stat_step_lost (stat_step_lost[1]),
        .stat_prim_drop (stat_prim_drop[1]),
        .stat_order_err (stat_order_err[1])
    );

    roi_partition u_part2 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .adc_data       (adc2_data),
        .adc_valid      (adc2_valid),
        .adc_sof        (adc2_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (hit_flags[95:64]),
        .hit_strobe     (hit_strobe[2]),
        .prim_data      (part_prim_data[2]),
        .prim_valid     (part_prim_valid[2]),
        .prim_ready     (part_prim_ready[2]),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (part_desc_valid[2]),
        .desc_ready     (part_desc_ready[2]),
        .wave_data      (part_wave_data[2]),
        .wave_last      (part_wave_last[2]),
        .wave_valid     (part_wave_valid[2]),
        .wave_ready     (part_wave_ready[2]),
        .stat_sof       (stat_sof[2]),
        .stat_in_step   (stat_in_step[2]),
        .stat_step_lost (stat_step_lost[2]),
        .stat_prim_drop (stat_prim_drop[2]),
        .stat_order_err (stat_order_err[2])
    );

    roi_partition u_part3 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .adc_data       (adc3_data),
        .adc_valid      (adc3_valid),
        .adc_sof        (adc3_sof),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef0      (cfg_coef0),
        .cfg_coef1      (cfg_coef1),
        .cfg_coef2      (cfg_coef2),
        .period_phase   (period_phase),
        .period_count   (period_count),
        .hit_flags      (hit_flags[127:96]),
        .hit_strobe     (hit_strobe[3]),
        .prim_data      (part_prim_data[3]),
        .prim_valid     (part_prim_valid[3]),
        .prim_ready     (part_prim_ready[3]),
        .desc_channel   (desc_channel),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .desc_valid     (part_desc_valid[3]),
        .desc_ready     (part_desc_ready[3]),
        .wave_data      (part_wave_data[3]),
        .wave_last      (part_wave_last[3]),
        .wave_valid     (part_wave_valid[3]),
        .wave_ready     (part_wave_ready[3]),
        .stat_sof       (stat_sof[3]),
        .stat_in_step   (stat_in_step[3]),
        .stat_step_lost (stat_step_lost[3]),
        .stat_prim_drop (stat_prim_drop[3]),
        .stat_order_err (stat_order_err[3])
    );

    // top scan chains are stitched after placement
    assign scan_out[19:16] = 4'd0;

    // every partition strobes in the same cycle; u_part0's strobe serves the map
    always @(posedge core_clk) begin
        if (core_rst_n && !test_mode) begin
            strobes_agree: assert (hit_strobe == {4{hit_strobe[0]}});
        end
    end

    coinc_map #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_map (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .hit_flags    (hit_flags),
        .hit_strobe   (hit_strobe[0]),
        .period       (period_count),
        .locked       (locked),
        .cfg_radius   (cfg_radius),
        .cfg_time     (cfg_time),
        .cfg_pre      (cfg_pre),
        .cfg_post     (cfg_post),
        .desc_valid   (map_valid),
        .desc_channel (map_channel),
        .desc_start   (map_start),
        .desc_words   (map_words)
    );

    desc_queue u_queue (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .period        (period_count),
        .period_tick   (period_tick),
        .push_valid    (map_valid),
        .push_channel  (map_channel),
        .push_start    (map_start),
        .push_words    (map_words),
        .desc_valid    (part_desc_valid),
        .desc_channel  (desc_channel),
        .desc_start    (desc_start),
        .desc_words    (desc_words),
        .desc_ready    (part_desc_ready),
        .order_push    (order_push),
        .order_channel (order_channel),
        .order_start   (order_start),
        .order_words   (order_words),
        .order_full    (order_full),
        .overflow_drop (overflow_drop),
        .aged_drop     (aged_drop)
    );

    readout_merger u_merger (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .part_prim_valid (part_prim_valid),
        .part_prim_data  (part_prim_data),
        .part_prim_ready (part_prim_ready),
        .part_wave_valid (part_wave_valid),
        .part_wave_data  (part_wave_data),
        .part_wave_last  (part_wave_last),
        .part_wave_ready (part_wave_ready),
        .order_push      (order_push),
        .order_channel   (order_channel),
        .order_start     (order_start),
        .order_words     (order_words),
        .order_full      (order_full),
        .prim_valid      (prim_valid),
        .prim_data       (prim_data),
        .prim_ready      (prim_ready),
        .wave_valid      (wave_valid),
        .wave_data       (wave_data),
        .wave_last       (wave_last),
        .wave_ready      (wave_ready)
    );

    event_counters u_counters (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .step_lost           (stat_step_lost),
        .prim_drop           (stat_prim_drop),
        .order_err           (stat_order_err),
        .desc_overflow       (overflow_drop),
        .desc_aged           (aged_drop),
        .step_lost_count     (step_lost_count),
        .prim_drop_count     (prim_drop_count),
        .order_err_count     (order_err_count),
        .desc_overflow_count (desc_overflow_count),
        .desc_aged_count     (desc_aged_count)
    );

    apb_regs u_apb (
        .pclk                (apb_clk),
        .presetn             (apb_rst_n),
        .paddr               (paddr),
        .psel                (psel),
        .penable             (penable),
        .pwrite              (pwrite),
        .pwdata              (pwdata),
        .prdata              (prdata),
        .pready              (pready),
        .pslverr             (pslverr),
        .irq                 (irq),
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .in_step             (stat_in_step),
        .locked              (locked),
        .step_lost_count     (step_lost_count),
        .prim_drop_count     (prim_drop_count),
        .order_err_count     (order_err_count),
        .desc_overflow_count (desc_overflow_count),
        .desc_aged_count     (desc_aged_count),
        .cfg_threshold       (cfg_threshold),
        .cfg_coef0           (cfg_coef0),
        .cfg_coef1           (cfg_coef1),
        .cfg_coef2           (cfg_coef2),
        .cfg_radius          (cfg_radius),
        .cfg_time            (cfg_time),
        .cfg_pre             (cfg_pre),
        .cfg_post            (cfg_post)
    );

endmodule
