// Saturating event counters of the core, fed by registered event pulses
module event_counters (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      step_lost,
    input  logic [3:0]      prim_drop,
    input  logic [3:0]      order_err,
    input  logic [1:0]      desc_overflow,
    input  logic            desc_aged,
    output logic [3:0][7:0] step_lost_count,
    output logic [15:0]     prim_drop_count,
    output logic [15:0]     order_err_count,
    output logic [15:0]     desc_overflow_count,
    output logic [15:0]     desc_aged_count
);

    logic [3:0] step_lost_q;
    logic [3:0] prim_drop_q;
    logic [3:0] order_err_q;
    logic [1:0] desc_overflow_q;
    logic       desc_aged_q;
    logic [2:0] prim_drop_events;
    logic [2:0] order_err_events;
    logic [1:0] overflow_events;
    logic [16:0] prim_drop_sum;
    logic [16:0] order_err_sum;
    logic [16:0] overflow_sum;

    // event registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_lost_q <= 4'd0;
            prim_drop_q <= 4'd0;
            order_err_q <= 4'd0;
            desc_overflow_q <= 2'd0;
            desc_aged_q <= 1'b0;
        end else begin
            step_lost_q <= step_lost;
            prim_drop_q <= prim_drop;
            order_err_q <= order_err;
            desc_overflow_q <= desc_overflow;
            desc_aged_q <= desc_aged;
        end
    end

    assign prim_drop_events = {2'd0, prim_drop_q[0]} + {2'd0, prim_drop_q[1]} + {2'd0, prim_drop_q[2]} + {2'd0, prim_drop_q[3]};
    assign order_err_events = {2'd0, order_err_q[0]} + {2'd0, order_err_q[1]} + {2'd0, order_err_q[2]} + {2'd0, order_err_q[3]};
    assign overflow_events = {1'b0, desc_overflow_q[0]} + {1'b0, desc_overflow_q[1]};

    assign prim_drop_sum = {1'b0, prim_drop_count} + {14'd0, prim_drop_events};
    assign order_err_sum = {1'b0, order_err_count} + {14'd0, order_err_events};
    assign overflow_sum = {1'b0, desc_overflow_count} + {15'd0, overflow_events};

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_lost_count <= '0;
            prim_drop_count <= 16'd0;
            order_err_count <= 16'd0;
            desc_overflow_count <= 16'd0;
            desc_aged_count <= 16'd0;
        end else begin
            for (int g = 0; g < 4; g++) begin
                if (step_lost_q[g] && (step_lost_count[g] != 8'hFF)) begin
                    step_lost_count[g] <= step_lost_count[g] + 8'd1;
                end
            end
            prim_drop_count <= prim_drop_sum[16] ? 16'hFFFF : prim_drop_sum[15:0];
            order_err_count <= order_err_sum[16] ? 16'hFFFF : order_err_sum[15:0];
            desc_overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
            if (desc_aged_q && (desc_aged_count != 16'hFFFF)) begin
                desc_aged_count <= desc_aged_count + 16'd1;
            end
        end
    end

endmodule
