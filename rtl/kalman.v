module kalman #(
    parameter GROUP_FRONT  = 0,
    parameter GROUP_DIVIDE = 0,
    parameter GROUP_BACK   = 0
) (
    input  wire [3:0]  clk_group,
    input  wire        rst,

    input  wire [1:0]  tag,
    input  wire [15:0] q,
    input  wire [7:0]  gate,
    input  wire [15:0] edge_step,
    input  wire [7:0]  weight,

    input  wire        column_valid,
    input  wire [8:0]  column,
    input  wire [15:0] zm,
    input  wire [15:0] r,
    input  wire        present,
    output reg         column_ready,

    output reg         state_e_men,
    output reg         state_e_wen,
    output reg  [7:0]  state_e_addr,
    output wire [47:0] state_e_din,
    output wire [47:0] state_e_bm,
    input  wire [47:0] state_e_dout,

    output reg         state_o_men,
    output reg         state_o_wen,
    output reg  [7:0]  state_o_addr,
    output wire [47:0] state_o_din,
    output wire [47:0] state_o_bm,
    input  wire [47:0] state_o_dout,

    output wire        post_valid,
    output wire [8:0]  post_column,
    output wire [15:0] post_z,
    output wire [7:0]  post_w,
    output wire        post_edge,
    output wire        post_tracked,
    output wire        post_measured,
    input  wire        post_ready,

    output wire        access_next,
    output reg         kalman_done
);

    localparam QUEUE_DEPTH = 3;

    wire clk_front;
    wire clk_divide;
    wire clk_back;

    assign clk_front = clk_group[GROUP_FRONT];
    assign clk_divide = clk_group[GROUP_DIVIDE];
    assign clk_back = clk_group[GROUP_BACK];

    // a column passes the stages below in cycle k after it was taken.
    // columns are taken at least 8 cycles apart, so a register loaded in
    // cycle k of a column keeps its value up to cycle k+8, and the divider,
    // the multiplier and the state macros never serve two columns in one
    // cycle. the write-back in cycle 15 therefore never meets the read of the
    // next column of the same parity, which comes in cycle 16 or later.
    reg  [15:0] stage;
    reg  [2:0]  spacing;
    reg  [1:0]  credits;

    wire        take;
    wire        pop;
    wire [1:0]  credits_next;

    assign take = column_valid & column_ready;
    assign credits_next = credits - {1'b0, take} + {1'b0, pop};

    always @(posedge clk_front) begin
        if (rst) begin
            stage <= 16'd0;
            spacing <= 3'd0;
            credits <= QUEUE_DEPTH;
            column_ready <= 1'b0;
        end else begin
            stage <= {stage[14:0], take};
            if (take) begin
                spacing <= 3'd7;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
            credits <= credits_next;
            column_ready <= ~take & (spacing <= 3'd1) & (credits_next != 2'd0);
        end
    end

    // cycle 0: measurement in, read request out
    reg  [8:0]  in_column;
    reg  [15:0] in_zm;
    reg  [15:0] in_r;
    reg         in_present;

    always @(posedge clk_front) begin
        if (take) begin
            in_column <= column;
            in_zm <= zm;
            in_r <= r;
            in_present <= present;
        end
    end

    // cycle 2: prior, predicted variance, residual
    wire [47:0] entry;
    wire        prior;
    wire [16:0] variance_sum;
    wire [15:0] variance_predicted;
    wire [16:0] residual;

    assign entry = in_column[0] ? state_o_dout : state_e_dout;
    assign prior = entry[34] & (entry[33:32] == tag);
    assign variance_sum = {1'b0, entry[31:16]} + {1'b0, q};
    assign variance_predicted = variance_sum[16] ? 16'hffff : variance_sum[15:0];
    assign residual = {1'b0, in_zm} - {1'b0, entry[15:0]};

    reg  [8:0]  a_column;
    reg  [15:0] a_depth;
    reg  [15:0] a_variance;
    reg  [16:0] a_residual;
    reg         a_prior;
    reg         a_present;

    // without a prior the fallback is the measurement itself
    always @(posedge clk_front) begin
        if (stage[2]) begin
            a_column <= in_column;
            a_depth <= prior ? entry[15:0] : in_zm;
            a_variance <= prior ? variance_predicted : in_r;
            a_residual <= residual;
            a_prior <= prior;
            a_present <= in_present;
        end
    end

    // cycle 3: edge flag against the previous column
    reg         previous_prior;
    reg  [16:0] previous_high;
    reg  [15:0] previous_low;
    reg         previous_low_valid;
    reg         a_edge;

    wire [16:0] depth_high;
    wire [16:0] depth_low;
    wire        step_up;
    wire        step_down;

    assign depth_high = {1'b0, a_depth} + {1'b0, edge_step};
    assign depth_low = {1'b0, a_depth} - {1'b0, edge_step};
    assign step_up = {1'b0, a_depth} > previous_high;
    assign step_down = previous_low_valid & (a_depth < previous_low);

    always @(posedge clk_front) begin
        if (stage[3]) begin
            a_edge <= (a_column != 9'd0) & a_prior & previous_prior & (step_up | step_down);
            previous_prior <= a_prior;
            previous_high <= depth_high;
            previous_low <= depth_low[15:0];
            previous_low_valid <= ~depth_low[16];
        end
    end

    // cycles 4 to 11: gain division, the last digit is used unregistered.
    // with R = 0 the remainder stays at S and every digit is 3, which gives
    // the saturated gain 65535 without a special case. with S = 0 the gain
    // only ever multiplies zero.
    wire [16:0] innovation;
    wire [15:0] gain;

    kalman_divider #(
        .GROUP (GROUP_DIVIDE)
    ) divider (
        .clk_group     (clk_group),
        .load          (stage[3]),
        .step          (|stage[11:4]),
        .numerator     (a_variance),
        .noise         (in_r),
        .divisor       (innovation),
        .quotient_next (gain)
    );

    reg  [8:0]  b_column;
    reg  [15:0] b_depth;
    reg  [15:0] b_variance;
    reg         b_update;
    reg         b_tracked;
    reg         b_measured;
    reg         b_edge;
    reg         b_negative;

    // one multiplier for GATE*S in cycle 6, |d|*|d| in 7, K*|d| in 12,
    // K*Pp in 13, each used in the cycle after
    reg  [16:0] multiplicand;
    reg  [15:0] multiplier;
    reg  [24:0] gate_scaled;

    wire [15:0] magnitude;
    wire [31:0] product_sum;
    wire [31:0] product_carry;
    wire [24:0] product_low;

    assign magnitude = a_residual[16] ? (16'd0 - a_residual[15:0]) : a_residual[15:0];

    always @(posedge clk_divide) begin
        if (stage[5]) begin
            multiplicand <= innovation;
            multiplier <= {8'd0, gate};
        end
        if (stage[6]) begin
            multiplicand <= {1'b0, magnitude};
            multiplier <= magnitude;
        end
        if (stage[11]) begin
            multiplier <= gain;
        end
        if (stage[12]) begin
            multiplicand <= {1'b0, b_variance};
        end
        if (stage[7]) begin
            gate_scaled <= product_low;
        end
    end

    kalman_multiplier #(
        .GROUP (GROUP_DIVIDE)
    ) product_unit (
        .clk_group    (clk_group),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    // the product stays in carry-save form, and each use adds it with one
    // carry-propagate adder of its own
    assign product_low = product_sum[24:0] + product_carry[24:0];

    // cycle 8: gate test, d*d > (GATE*S) << 4 from the sign of d*d - (GATE*S << 4) - 1
    wire [32:0] gate_margin;
    wire        gated;

    assign gate_margin = {1'b0, product_sum} + {1'b0, product_carry} + {4'b0111, ~gate_scaled, 4'b1111};
    assign gated = gate_margin[32];

    always @(posedge clk_back) begin
        if (stage[8]) begin
            b_column <= a_column;
            b_depth <= a_depth;
            b_variance <= a_variance;
            b_update <= a_prior & a_present & ~gated;
            b_tracked <= a_prior | a_present;
            b_measured <= a_present & ~(a_prior & gated);
            b_edge <= a_edge;
            b_negative <= a_residual[16];
        end
    end

    // cycle 13: corrected depth from (z << 16) + K*d, where K*d for a
    // negative d is the inverted product plus 2. the gain is below 1, so the
    // depth lies between the prior and the measurement and never saturates.
    wire [31:0] depth_full;
    reg  [15:0] depth_updated;

    assign depth_full = {b_depth, 14'd0, b_negative, 1'b0} + (product_sum ^ {32{b_negative}}) + (product_carry ^ {32{b_negative}});

    always @(posedge clk_back) begin
        if (stage[13]) begin
            depth_updated <= depth_full[31:16];
        end
    end

    // cycle 14: posterior from K*Pp and the table of cases
    // P = Pp - (K*Pp >> 16) = ((Pp << 16) + 0xffff - K*Pp) >> 16, formed as
    // the inverse of (~Pp << 16) + K*Pp
    wire [31:0] variance_complement;
    wire [15:0] variance_updated;

    assign variance_complement = {~b_variance, 16'h0000} + product_sum + product_carry;
    assign variance_updated = ~variance_complement[31:16];

    reg  [8:0]  final_column;
    reg  [15:0] final_depth;
    reg  [15:0] final_variance;
    reg         final_tracked;
    reg         final_measured;
    reg         final_edge;

    always @(posedge clk_back) begin
        if (stage[14]) begin
            final_column <= b_column;
            final_depth <= b_update ? depth_updated : (b_tracked ? b_depth : 16'd0);
            final_variance <= b_update ? variance_updated : (b_tracked ? b_variance : 16'd0);
            final_tracked <= b_tracked;
            final_measured <= b_measured;
            final_edge <= b_edge;
        end
    end

    // write-back requests in cycle 15, reads in cycle 0
    wire write_even;
    wire write_odd;
    wire read_even;
    wire read_odd;

    assign write_even = stage[14] & ~b_column[0];
    assign write_odd = stage[14] & b_column[0];
    assign read_even = take & ~column[0];
    assign read_odd = take & column[0];

    // the warp's source reads of this bank use the cycles left free
    assign access_next = write_even | read_even | write_odd | read_odd;

    always @(posedge clk_front) begin
        if (rst) begin
            state_e_men <= 1'b0;
            state_e_wen <= 1'b0;
            state_o_men <= 1'b0;
            state_o_wen <= 1'b0;
        end else begin
            state_e_men <= write_even | read_even;
            state_e_wen <= write_even;
            state_o_men <= write_odd | read_odd;
            state_o_wen <= write_odd;
        end
    end

    always @(posedge clk_front) begin
        if (write_even) begin
            state_e_addr <= b_column[8:1];
        end else if (read_even) begin
            state_e_addr <= column[8:1];
        end
        if (write_odd) begin
            state_o_addr <= b_column[8:1];
        end else if (read_odd) begin
            state_o_addr <= column[8:1];
        end
    end

    assign state_e_din = {13'd0, final_tracked, tag, final_variance, final_depth};
    assign state_o_din = state_e_din;
    assign state_e_bm = {48{1'b1}};
    assign state_o_bm = {48{1'b1}};

    // cycle 15: data-cost weight
    wire [7:0] variance_high;
    wire [2:0] weight_shift;
    wire [7:0] column_weight;

    assign variance_high = final_variance[15:8];
    assign weight_shift = (variance_high[7] | variance_high[6]) ? 3'd7 :
                          variance_high[5] ? 3'd6 :
                          variance_high[4] ? 3'd5 :
                          variance_high[3] ? 3'd4 :
                          variance_high[2] ? 3'd3 :
                          variance_high[1] ? 3'd2 :
                          variance_high[0] ? 3'd1 :
                                             3'd0;
    assign column_weight = final_tracked ? (weight >> weight_shift) : 8'd0;

    always @(posedge clk_back) begin
        if (rst) begin
            kalman_done <= 1'b0;
        end else begin
            kalman_done <= stage[15] & (final_column == 9'd479);
        end
    end

    // output queue, head in entry 0
    localparam ENTRY = 27;

    wire [ENTRY-1:0] queue_in;
    wire             push;

    reg  [QUEUE_DEPTH-1:0]       queue_valid;
    reg  [ENTRY*QUEUE_DEPTH-1:0] queue;

    wire [QUEUE_DEPTH-1:0]       valid_above;
    wire [QUEUE_DEPTH-1:0]       valid_below;
    wire [QUEUE_DEPTH-1:0]       free_slot;
    wire [QUEUE_DEPTH-1:0]       last_slot;
    wire [ENTRY*QUEUE_DEPTH-1:0] shifted;

    integer position;

    assign push = stage[15];
    assign queue_in = {final_depth, column_weight, final_edge, final_tracked, final_measured};
    assign pop = queue_valid[0] & post_ready;

    // the write position comes from the valid bits alone, so that the
    // ready input only selects between the popped and the held queue
    assign valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
    assign valid_below = {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
    assign free_slot = ~queue_valid & valid_below;
    assign last_slot = queue_valid & ~valid_above;
    assign shifted = {{ENTRY{1'b0}}, queue[ENTRY*QUEUE_DEPTH-1:ENTRY]};

    // columns leave in order, so the column is counted at the output
    reg  [8:0] out_column;

    always @(posedge clk_back) begin
        if (rst) begin
            queue_valid <= {QUEUE_DEPTH{1'b0}};
            out_column <= 9'd0;
        end else begin
            queue_valid <= pop ? (valid_above | ({QUEUE_DEPTH{push}} & last_slot)) : (queue_valid | ({QUEUE_DEPTH{push}} & free_slot));
            if (pop) begin
                out_column <= (out_column == 9'd479) ? 9'd0 : out_column + 9'd1;
            end
        end
    end

    always @(posedge clk_back) begin
        for (position = 0; position < QUEUE_DEPTH; position = position + 1) begin
            if (pop) begin
                if (push & last_slot[position]) begin
                    queue[ENTRY*position +: ENTRY] <= queue_in;
                end else begin
                    queue[ENTRY*position +: ENTRY] <= shifted[ENTRY*position +: ENTRY];
                end
            end else if (push & free_slot[position]) begin
                queue[ENTRY*position +: ENTRY] <= queue_in;
            end
        end
    end

    assign post_valid = queue_valid[0];
    assign post_column = out_column;
    assign post_z = queue[26:11];
    assign post_w = queue[10:3];
    assign post_edge = queue[2];
    assign post_tracked = queue[1];
    assign post_measured = queue[0];

endmodule
