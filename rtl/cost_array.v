module cost_array #(
    parameter        LANES          = 8,
    parameter [23:0] GROUP_LANES    = 24'd0,
    parameter [23:0] GROUP_HISTORY  = 24'd0,
    parameter [1:0]  GROUP_POINTER  = 2'd0,
    parameter [1:0]  GROUP_CONTROL  = 2'd0
) (
    input  wire [3:0]    clk_group,
    input  wire          rst,
    input  wire          test_mode,
    input  wire          enable,
    input  wire          frame_load,
    input  wire [15:0]   near,
    input  wire [15:0]   step,
    input  wire [7:0]    p1,
    input  wire [7:0]    p2,
    input  wire [7:0]    p2_edge,
    input  wire          post_valid,
    output wire          post_ready,
    input  wire [8:0]    post_column,
    input  wire [15:0]   post_z,
    input  wire [7:0]    post_w,
    input  wire          post_edge,
    input  wire          post_tracked,
    input  wire          post_measured,
    output reg  [5:0]    ptr_men,
    output wire [5:0]    ptr_wen,
    output wire [7:0]    ptr_addr,
    output wire [191:0]  ptr_din,
    output wire [191:0]  ptr_bm,
    output reg  [1:0]    obuf_men,
    output wire [1:0]    obuf_wen,
    output wire [7:0]    obuf_addr,
    output wire [31:0]   obuf_din,
    output wire [31:0]   obuf_bm,
    output reg  [6:0]    last_best,
    output reg           array_done,
    output reg  [15:0]   frame_near,
    output reg  [15:0]   frame_step
);

    localparam STEPS  = 96 / LANES;
    localparam PAIRS  = (LANES + 1) / 2;
    localparam QUADS = (PAIRS + 1) / 2;

    wire control_clock;
    wire clear;

    assign control_clock = clk_group[GROUP_CONTROL];
    assign clear = rst | ~enable;

    // step sequencing
    reg         step_valid;
    reg  [3:0]  step_0;
    reg  [22:0] base;
    wire        step_last;
    wire        accept;

    reg  [8:0]  column_q;
    reg  [15:0] z_q;
    reg  [7:0]  w_q;
    reg         edge_q;
    reg         tracked_q;
    reg         measured_q;

    reg  [7:0]  frame_p1;
    reg  [7:0]  frame_p2;
    reg  [7:0]  frame_p2_edge;
    wire [19:0] lane_step;

    assign step_last = step_0 == STEPS - 1;
    assign post_ready = ~clear & (~step_valid | step_last);
    assign accept = post_valid & post_ready;

    always @(posedge control_clock) begin
        if (clear)
            step_valid <= 1'b0;
        else if (accept)
            step_valid <= 1'b1;
        else if (step_last)
            step_valid <= 1'b0;
    end

    always @(posedge control_clock) begin
        if (accept) begin
            step_0 <= 4'd0;
            base <= {7'd0, frame_near};
        end else if (step_valid) begin
            step_0 <= step_0 + 4'd1;
            base <= base + lane_step;
        end
    end

    wire record_clock;
    wire frame_clock;

    clock_gate record_gate (
        .clk       (control_clock),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (record_clock)
    );

    always @(posedge record_clock) begin
        column_q <= post_column;
        z_q <= post_z;
        w_q <= post_w;
        edge_q <= post_edge;
        tracked_q <= post_tracked;
        measured_q <= post_measured;
    end

    // The configuration is copied at the forward start, because the next
    // frame takes its own set during this forward pass.
    clock_gate frame_gate (
        .clk       (control_clock),
        .enable    (frame_load),
        .test_mode (test_mode),
        .gated_clk (frame_clock)
    );

    always @(posedge frame_clock) begin
        frame_near <= near;
        frame_step <= step;
        frame_p1 <= p1;
        frame_p2 <= p2;
        frame_p2_edge <= p2_edge;
    end

    generate
        if ((LANES & (LANES - 1)) == 0) begin : shifted_step
            assign lane_step = frame_step * LANES;
        end else begin : stored_step
            reg [19:0] lane_step_q;

            always @(posedge frame_clock) begin
                lane_step_q <= step * LANES;
            end

            assign lane_step = lane_step_q;
        end
    endgenerate

    // pipeline advance
    reg  [6:1] valid;
    reg  [3:0] step_1;
    reg  [3:0] step_2;
    reg  [3:0] step_3;
    reg  [3:0] step_4;
    reg  [3:0] step_5;
    reg  [3:0] step_6;
    wire       draining;
    wire       advance;
    wire       pipe_clock;

    // The pipeline stands still while stage 0 holds no step, so each lane's history
    // stays exactly one column behind across input gaps. After column 479 it drains.
    assign draining = ~step_valid & (column_q == 9'd479) & (|valid);
    assign advance = step_valid | draining | clear;

    clock_gate pipe_gate (
        .clk       (control_clock),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (pipe_clock)
    );

    always @(posedge pipe_clock) begin
        if (clear)
            valid <= 6'd0;
        else
            valid <= {valid[5:1], step_valid};
    end

    always @(posedge pipe_clock) begin
        step_1 <= step_0;
        step_2 <= step_1;
        step_3 <= step_2;
        step_4 <= step_3;
        step_5 <= step_4;
        step_6 <= step_5;
    end

    // column values, loaded as a column's first step enters each stage
    wire        load_1;
    wire        load_3;
    wire        load_6;
    wire        stage_1_clock;
    wire        stage_3_clock;
    wire        stage_6_clock;
    reg  [15:0] z_1;
    reg  [7:0]  w_1;
    reg  [7:0]  jump_3;
    reg         first_column_3;
    reg  [8:0]  column_6;
    reg  [15:0] z_6;
    reg         tracked_6;
    reg         measured_6;

    assign load_1 = step_valid & (step_0 == 4'd0);
    assign load_3 = advance & valid[2] & (step_2 == 4'd0);
    assign load_6 = advance & valid[5] & (step_5 == 4'd0);

    clock_gate stage_1_gate (
        .clk       (control_clock),
        .enable    (load_1),
        .test_mode (test_mode),
        .gated_clk (stage_1_clock)
    );

    clock_gate stage_3_gate (
        .clk       (control_clock),
        .enable    (load_3),
        .test_mode (test_mode),
        .gated_clk (stage_3_clock)
    );

    clock_gate stage_6_gate (
        .clk       (control_clock),
        .enable    (load_6),
        .test_mode (test_mode),
        .gated_clk (stage_6_clock)
    );

    always @(posedge stage_1_clock) begin
        z_1 <= z_q;
        w_1 <= w_q;
    end

    always @(posedge stage_3_clock) begin
        jump_3 <= edge_q ? frame_p2_edge : frame_p2;
        first_column_3 <= column_q == 9'd0;
    end

    always @(posedge stage_6_clock) begin
        column_6 <= column_q;
        z_6 <= z_q;
        tracked_6 <= tracked_q;
        measured_6 <= measured_q;
    end

    // lanes
    reg  [8:0]          minimum;
    wire [9*LANES-1:0]  same_costs;
    wire [8:0]          early_cost;
    wire [8:0]          late_cost;
    wire [10*LANES-1:0] lane_candidate;
    wire [9*LANES-1:0]  lane_data_jump;
    wire [2*LANES-1:0]  lane_pointer;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam EXTRA = (lane == LANES - 1) ? 1 : 0;

            wire [9*(STEPS-4+EXTRA)-1:0] history;
            wire [8:0]                   left_cost;
            wire [8:0]                   right_cost;
            wire                         left_absent;
            wire                         right_absent;

            assign same_costs[9*lane +: 9] = history[9*(STEPS-5) +: 9];

            if (lane == 0) begin : first
                assign early_cost = history[9*(STEPS-6) +: 9];
                assign left_cost = late_cost;
                assign left_absent = step_2 == 4'd0;
            end else begin : inner_left
                assign left_cost = same_costs[9*(lane-1) +: 9];
                assign left_absent = 1'b0;
            end

            if (lane == LANES - 1) begin : last
                assign late_cost = history[9*(STEPS-4) +: 9];
                assign right_cost = early_cost;
                assign right_absent = step_2 == STEPS - 1;
            end else begin : inner_right
                assign right_cost = same_costs[9*(lane+1) +: 9];
                assign right_absent = 1'b0;
            end

            cost_lane #(
                .LANE          (lane),
                .STEPS         (STEPS),
                .EXTRA         (EXTRA),
                .GROUP_LANE    (GROUP_LANES[2*lane +: 2]),
                .GROUP_HISTORY (GROUP_HISTORY[2*lane +: 2])
            ) unit (
                .clk_group    (clk_group),
                .test_mode    (test_mode),
                .advance      (advance),
                .frame_load   (frame_load),
                .step         (step),
                .frame_step   (frame_step),
                .p1           (frame_p1),
                .base         (base),
                .z            (z_1),
                .w            (w_1),
                .left_absent  (left_absent),
                .right_absent (right_absent),
                .left_cost    (left_cost),
                .right_cost   (right_cost),
                .first_column (first_column_3),
                .jump         (jump_3),
                .minimum      (minimum),
                .candidate    (lane_candidate[10*lane +: 10]),
                .data_jump    (lane_data_jump[9*lane +: 9]),
                .pointer      (lane_pointer[2*lane +: 2]),
                .history      (history)
            );
        end
    endgenerate

    // minimum over the lanes, four at a time
    wire [10*PAIRS-1:0]  pair_candidate;
    wire [4*PAIRS-1:0]   pair_candidate_lane;
    wire [9*PAIRS-1:0]   pair_data;
    wire [4*PAIRS-1:0]   pair_data_lane;
    wire [10*QUADS-1:0] tree_candidate;
    wire [4*QUADS-1:0]  tree_candidate_lane;
    wire [9*QUADS-1:0]  tree_data;
    wire [4*QUADS-1:0]  tree_data_lane;

    genvar pair;
    genvar quad;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
            localparam [3:0] EVEN = 2 * pair;
            localparam [3:0] ODD  = 2 * pair + 1;

            if (2 * pair + 1 < LANES) begin : both
                cost_select #(.WIDTH(10), .INDEX_WIDTH(4)) candidate_select (
                    .first_value  (lane_candidate[20*pair +: 10]),
                    .first_index  (EVEN),
                    .second_value (lane_candidate[20*pair+10 +: 10]),
                    .second_index (ODD),
                    .value        (pair_candidate[10*pair +: 10]),
                    .index        (pair_candidate_lane[4*pair +: 4])
                );

                cost_select #(.WIDTH(9), .INDEX_WIDTH(4)) data_select (
                    .first_value  (lane_data_jump[18*pair +: 9]),
                    .first_index  (EVEN),
                    .second_value (lane_data_jump[18*pair+9 +: 9]),
                    .second_index (ODD),
                    .value        (pair_data[9*pair +: 9]),
                    .index        (pair_data_lane[4*pair +: 4])
                );
            end else begin : single
                assign pair_candidate[10*pair +: 10] = lane_candidate[20*pair +: 10];
                assign pair_candidate_lane[4*pair +: 4] = EVEN;
                assign pair_data[9*pair +: 9] = lane_data_jump[18*pair +: 9];
                assign pair_data_lane[4*pair +: 4] = EVEN;
            end
        end

        for (quad = 0; quad < QUADS; quad = quad + 1) begin : quads
            if (2 * quad + 1 < PAIRS) begin : both
                cost_select #(.WIDTH(10), .INDEX_WIDTH(4)) candidate_select (
                    .first_value  (pair_candidate[20*quad +: 10]),
                    .first_index  (pair_candidate_lane[8*quad +: 4]),
                    .second_value (pair_candidate[20*quad+10 +: 10]),
                    .second_index (pair_candidate_lane[8*quad+4 +: 4]),
                    .value        (tree_candidate[10*quad +: 10]),
                    .index        (tree_candidate_lane[4*quad +: 4])
                );

                cost_select #(.WIDTH(9), .INDEX_WIDTH(4)) data_select (
                    .first_value  (pair_data[18*quad +: 9]),
                    .first_index  (pair_data_lane[8*quad +: 4]),
                    .second_value (pair_data[18*quad+9 +: 9]),
                    .second_index (pair_data_lane[8*quad+4 +: 4]),
                    .value        (tree_data[9*quad +: 9]),
                    .index        (tree_data_lane[4*quad +: 4])
                );
            end else begin : single
                assign tree_candidate[10*quad +: 10] = pair_candidate[20*quad +: 10];
                assign tree_candidate_lane[4*quad +: 4] = pair_candidate_lane[8*quad +: 4];
                assign tree_data[9*quad +: 9] = pair_data[18*quad +: 9];
                assign tree_data_lane[4*quad +: 4] = pair_data_lane[8*quad +: 4];
            end
        end
    endgenerate

    reg [10*QUADS-1:0] quad_candidate;
    reg [4*QUADS-1:0]  quad_candidate_lane;
    reg [9*QUADS-1:0]  quad_data;
    reg [4*QUADS-1:0]  quad_data_lane;

    always @(posedge pipe_clock) begin
        quad_candidate <= tree_candidate;
        quad_candidate_lane <= tree_candidate_lane;
        quad_data <= tree_data;
        quad_data_lane <= tree_data_lane;
    end

    // running minimum over the steps of a column
    // The sum and the quads are compared pairwise at once, and an entry wins
    // when it lies below every earlier entry and not above any later one. The
    // sum comes first because it holds the lower bins, so a tie keeps the lowest
    // bin. The first step of a column leaves the previous column's sum out.
    localparam ENTRIES = QUADS + 1;

    wire [6:0]                    bin_base;
    wire                          opening;
    wire [7*QUADS-1:0]            quad_candidate_bin;
    wire [7*QUADS-1:0]            quad_data_bin;
    reg  [9:0]                    sum_candidate;
    reg  [6:0]                    sum_candidate_bin;
    reg  [8:0]                    sum_data;
    reg  [6:0]                    sum_data_bin;
    wire [10*ENTRIES-1:0]         entry_candidate;
    wire [7*ENTRIES-1:0]          entry_candidate_bin;
    wire [9*ENTRIES-1:0]          entry_data;
    wire [7*ENTRIES-1:0]          entry_data_bin;
    reg  [ENTRIES*ENTRIES-1:0]    candidate_order;
    reg  [ENTRIES*ENTRIES-1:0]    data_order;
    reg  [ENTRIES-1:0]            candidate_wins;
    reg  [ENTRIES-1:0]            data_wins;
    reg  [9:0]                    next_candidate;
    reg  [6:0]                    next_candidate_bin;
    reg  [8:0]                    next_data;
    reg  [6:0]                    next_data_bin;
    integer                       entry;
    integer                       other;

    assign bin_base = step_5 * LANES;
    assign opening = step_5 == 4'd0;

    generate
        for (quad = 0; quad < QUADS; quad = quad + 1) begin : quad_bins
            assign quad_candidate_bin[7*quad +: 7] = bin_base + quad_candidate_lane[4*quad +: 4];
            assign quad_data_bin[7*quad +: 7] = bin_base + quad_data_lane[4*quad +: 4];
        end
    endgenerate

    assign entry_candidate = {quad_candidate, sum_candidate};
    assign entry_candidate_bin = {quad_candidate_bin, sum_candidate_bin};
    assign entry_data = {quad_data, sum_data};
    assign entry_data_bin = {quad_data_bin, sum_data_bin};

    // bit ENTRIES*i + j of an order is entry i not above entry j, for i < j
    always @* begin
        candidate_order = {ENTRIES*ENTRIES{1'b0}};
        data_order = {ENTRIES*ENTRIES{1'b0}};
        for (entry = 0; entry < ENTRIES; entry = entry + 1)
            for (other = entry + 1; other < ENTRIES; other = other + 1) begin
                candidate_order[ENTRIES*entry + other] = entry_candidate[10*entry +: 10] <= entry_candidate[10*other +: 10];
                data_order[ENTRIES*entry + other] = entry_data[9*entry +: 9] <= entry_data[9*other +: 9];
            end

        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            candidate_wins[entry] = (entry != 0) | ~opening;
            data_wins[entry] = (entry != 0) | ~opening;
            for (other = 0; other < entry; other = other + 1) begin
                candidate_wins[entry] = candidate_wins[entry] & (((other == 0) & opening) | ~candidate_order[ENTRIES*other + entry]);
                data_wins[entry] = data_wins[entry] & (((other == 0) & opening) | ~data_order[ENTRIES*other + entry]);
            end
            for (other = entry + 1; other < ENTRIES; other = other + 1) begin
                candidate_wins[entry] = candidate_wins[entry] & candidate_order[ENTRIES*entry + other];
                data_wins[entry] = data_wins[entry] & data_order[ENTRIES*entry + other];
            end
        end

        next_candidate = 10'd0;
        next_candidate_bin = 7'd0;
        next_data = 9'd0;
        next_data_bin = 7'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            next_candidate = next_candidate | ({10{candidate_wins[entry]}} & entry_candidate[10*entry +: 10]);
            next_candidate_bin = next_candidate_bin | ({7{candidate_wins[entry]}} & entry_candidate_bin[7*entry +: 7]);
            next_data = next_data | ({9{data_wins[entry]}} & entry_data[9*entry +: 9]);
            next_data_bin = next_data_bin | ({7{data_wins[entry]}} & entry_data_bin[7*entry +: 7]);
        end
    end

    always @(posedge pipe_clock) begin
        sum_candidate <= next_candidate;
        sum_candidate_bin <= next_candidate_bin;
        sum_data <= next_data;
        sum_data_bin <= next_data_bin;
    end

    // column minimum m(c) = min(A - m(c-1), B + jump) and best(c)
    // A - m(c-1) is taken when A - m(c-1) - B - 1 is negative, and its bin when
    // A - m(c-1) - B - lower is negative, lower being 1 when A has the lower bin.
    // Both tests sum their three terms at once instead of waiting for A - m(c-1).
    wire [9:0]  reduced;
    wire        lower;
    wire [10:0] reduced_margin;
    wire [10:0] best_margin;
    wire [8:0]  minimum_next;
    wire [6:0]  best_next;
    wire        column_end;
    wire        end_clock;
    wire        frame_opening;
    wire        minimum_clock;
    reg  [7:0]  entry_address;
    reg  [15:0] buffer_depth;
    reg         buffer_tracked;
    reg         buffer_measured;

    assign reduced = sum_candidate - {1'b0, minimum};
    assign lower = sum_candidate_bin < sum_data_bin;
    assign reduced_margin = {1'b0, sum_candidate} + {2'b11, ~minimum} + {2'b11, ~sum_data} + 11'd1;
    assign best_margin = {1'b0, sum_candidate} + {2'b11, ~minimum} + {2'b11, ~sum_data} + {10'd0, ~lower} + 11'd1;
    assign minimum_next = reduced_margin[10] ? reduced[8:0] : sum_data;
    assign best_next = best_margin[10] ? sum_candidate_bin : sum_data_bin;
    assign column_end = advance & ~clear & valid[6] & (step_6 == STEPS - 1);

    clock_gate end_gate (
        .clk       (control_clock),
        .enable    (column_end),
        .test_mode (test_mode),
        .gated_clk (end_clock)
    );

    always @(posedge end_clock) begin
        last_best <= best_next;
        entry_address <= column_6[8:1];
        buffer_depth <= z_6;
        buffer_tracked <= tracked_6;
        buffer_measured <= measured_6;
    end

    // m(c-1) as the lanes' last stage sees it, m(-1) = 0 for column 0
    // Column 0 loads the zero as its first step enters the last stage, which
    // takes the place of a select behind the register on the path to every lane.
    assign frame_opening = load_6 & (column_q == 9'd0);

    clock_gate minimum_gate (
        .clk       (control_clock),
        .enable    (column_end | frame_opening),
        .test_mode (test_mode),
        .gated_clk (minimum_clock)
    );

    always @(posedge minimum_clock) begin
        minimum <= frame_opening ? 9'd0 : minimum_next;
    end

    // pointer assembly, one row of 2 * LANES bits per step
    genvar row;

    generate
        for (row = 0; row < STEPS; row = row + 1) begin : rows
            wire                 row_clock;
            reg  [2*LANES-1:0]   row_q;

            clock_gate row_gate (
                .clk       (clk_group[GROUP_POINTER]),
                .enable    (advance & valid[6] & (step_6 == row)),
                .test_mode (test_mode),
                .gated_clk (row_clock)
            );

            always @(posedge row_clock) begin
                row_q <= lane_pointer;
            end

            assign ptr_din[2*LANES*row +: 2*LANES] = row_q;
        end
    endgenerate

    // memory requests, one cycle after the column's last step
    reg final_write;

    always @(posedge control_clock) begin
        if (clear) begin
            ptr_men <= 6'd0;
            obuf_men <= 2'd0;
            final_write <= 1'b0;
            array_done <= 1'b0;
        end else begin
            ptr_men <= column_end ? (column_6[0] ? 6'b111000 : 6'b000111) : 6'd0;
            obuf_men <= column_end ? (column_6[0] ? 2'b10 : 2'b01) : 2'd0;
            final_write <= column_end & (column_6 == 9'd479);
            array_done <= final_write;
        end
    end

    assign ptr_wen = ptr_men;
    assign ptr_addr = entry_address;
    assign ptr_bm = {192{1'b1}};
    assign obuf_wen = obuf_men;
    assign obuf_addr = entry_address;
    assign obuf_din = {buffer_measured, buffer_tracked, 7'd0, last_best, buffer_depth};
    assign obuf_bm = 32'hc07f_ffff;

endmodule
