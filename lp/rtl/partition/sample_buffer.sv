// Circular sample buffer of 64 periods in two 512x32 SRAMs, channels 0-15 and 16-31.
// A word holds two periods of one channel, and the period's low bit picks the half
// through the bit mask. A taken sample is registered once, which tells the reader
// one cycle ahead which word port A will write, and then goes to the write registers.
// Both register stages are clocked only when they take a sample.
module sample_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sample_valid,
    input  logic [4:0]  sample_channel,
    input  logic [5:0]  sample_period,
    input  logic [11:0] sample_data,

    output logic        next_write_valid,
    output logic        next_write_sram,
    output logic [8:0]  next_write_address,

    input  logic        read_enable0,
    input  logic        read_enable1,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data0,
    output logic [31:0] read_data1
);

    logic [4:0]  stage_channel;
    logic [5:0]  stage_period;
    logic [11:0] stage_data;

    logic        write_enable0;
    logic        write_enable1;
    logic [8:0]  write_address;
    logic [11:0] write_sample;
    logic        write_high;
    logic        write_low;

    logic [31:0] write_data;
    logic [31:0] write_mask;
    logic [31:0] sram_data0;
    logic [31:0] sram_data1;

    logic        stage_clock;
    logic        write_clock;

    // sample stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_write_valid <= 1'b0;
        end else begin
            next_write_valid <= sample_valid;
        end
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_channel <= sample_channel;
        stage_period <= sample_period;
        stage_data <= sample_data;
    end

    assign next_write_sram = stage_channel[4];
    assign next_write_address = {stage_channel[3:0], stage_period[5:1]};

    // write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable0 <= 1'b0;
            write_enable1 <= 1'b0;
        end else begin
            write_enable0 <= next_write_valid && !next_write_sram;
            write_enable1 <= next_write_valid && next_write_sram;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (next_write_valid),
        .test_enable (scan_en),
        .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_address <= next_write_address;
        write_sample <= stage_data;
        write_high <= stage_period[0];
        write_low <= !stage_period[0];
    end

    assign write_data = {4'b0000, write_sample, 4'b0000, write_sample};
    assign write_mask = {{16{write_high}}, {16{write_low}}};

    sram_512x32 u_sram0 (
        .clk           (clk),
        .write_enable  (write_enable0),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable0),
        .read_address  (read_address),
        .read_data     (sram_data0)
    );

    sram_512x32 u_sram1 (
        .clk           (clk),
        .write_enable  (write_enable1),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable1),
        .read_address  (read_address),
        .read_data     (sram_data1)
    );

    // read data registers, nothing between them and the macro pins
    always_ff @(posedge clk) begin
        read_data0 <= sram_data0;
        read_data1 <= sram_data1;
    end

endmodule
