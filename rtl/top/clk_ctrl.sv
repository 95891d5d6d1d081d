// Glitch-free switch between clk_a and clk_b, the test clock muxes and the reset synchronizers.
// Each side's gate opens only after the other side's on state has crossed two flops into its
// domain, and the on state is taken one edge after the gate enable, once the gate's latch holds it.
// A new clk_sel value is accepted on clk_a only after the previous switch has finished and both
// sides have seen the resulting on states, so however often clk_sel toggles the two gated clocks
// never overlap and the output only ever carries whole phases of one pad clock.
module clk_ctrl (
    input  logic clk_a,
    input  logic clk_b,
    input  logic pclk,
    input  logic scan_clk,
    input  logic clk_sel,
    input  logic rst_n,
    input  logic presetn,
    input  logic test_mode,
    input  logic scan_en,
    output logic core_clk,
    output logic apb_clk,
    output logic core_rst_n,
    output logic apb_rst_n
);

    logic rst_a_n;
    logic rst_b_n;
    logic sel_req;
    logic sel_cur;
    logic started;
    logic switch_done;
    logic enable_a;
    logic enable_b;
    logic a_on;
    logic b_on;
    logic b_on_at_a;
    logic a_on_at_b;
    logic a_on_echo;
    logic sel_at_b;
    logic gclk_a;
    logic gclk_b;
    logic mux_clk;

    // control resets, one per pad clock
    reset_sync u_reset_a (
        .clk        (clk_a),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_a_n)
    );

    reset_sync u_reset_b (
        .clk        (clk_b),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_b_n)
    );

    // side A
    // The clk_sel synchronizer has no reset, so it has settled by the time the control reset ends
    // and sel_cur can start from the requested clock without a switch.
    sync_2ff u_sel_sync (
        .clk   (clk_a),
        .rst_n (1'b1),
        .d     (clk_sel),
        .q     (sel_req)
    );

    sync_2ff u_b_on_sync (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (b_on),
        .q     (b_on_at_a)
    );

    sync_2ff u_a_echo_sync (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (a_on_at_b),
        .q     (a_on_echo)
    );

    assign switch_done = sel_cur ? (b_on_at_a && !a_on) : (a_on && !b_on_at_a && a_on_echo);

    always_ff @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            started <= 1'b0;
            sel_cur <= 1'b0;
            enable_a <= 1'b0;
            a_on <= 1'b0;
        end else begin
            started <= 1'b1;
            if (!started || switch_done) begin
                sel_cur <= sel_req;
            end
            enable_a <= started && !sel_cur && !b_on_at_a;
            a_on <= enable_a;
        end
    end

    clock_gate u_gate_a (
        .clk         (clk_a),
        .enable      (enable_a),
        .test_enable (scan_en),
        .gclk        (gclk_a)
    );

    // side B
    sync_2ff u_sel_b_sync (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (sel_cur),
        .q     (sel_at_b)
    );

    sync_2ff u_a_on_sync (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (a_on),
        .q     (a_on_at_b)
    );

    always_ff @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            enable_b <= 1'b0;
            b_on <= 1'b0;
        end else begin
            enable_b <= sel_at_b && !a_on_at_b;
            b_on <= enable_b;
        end
    end

    clock_gate u_gate_b (
        .clk         (clk_b),
        .enable      (enable_b),
        .test_enable (scan_en),
        .gclk        (gclk_b)
    );

    // merge and test muxes
    clock_or u_or (
        .clk0 (gclk_a),
        .clk1 (gclk_b),
        .clk  (mux_clk)
    );

    clock_mux u_core_mux (
        .clk0   (mux_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (core_clk)
    );

    clock_mux u_apb_mux (
        .clk0   (pclk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (apb_clk)
    );

    // domain resets
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk        (apb_clk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

endmodule
