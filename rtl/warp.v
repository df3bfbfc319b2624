module warp #(
    parameter GROUP_FETCH = 0,
    parameter GROUP_ARITHMETIC = 0,
    parameter GROUP_SEARCH = 0,
    parameter GROUP_FILL = 0,
    parameter GROUP_MERGE = 0,
    parameter QUEUE_DEPTH = 2
) (
    input  wire [3:0]  clk_group,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        start,
    input  wire [1:0]  tag,
    input  wire [7:0]  source_pairs,
    input  wire        kalman_access,
    input  wire [8:0]  span_cap,
    input  wire [15:0] edge_step,
    input  wire [15:0] ego_cos,
    input  wire [15:0] ego_sin,
    input  wire [15:0] ego_forward,
    input  wire [15:0] ego_lateral,
    output reg         done,

    output reg         src_e_men,
    output wire        src_e_wen,
    output reg  [7:0]  src_e_addr,
    output wire [47:0] src_e_din,
    output wire [47:0] src_e_bm,
    input  wire [47:0] src_e_dout,
    output reg         src_o_men,
    output wire        src_o_wen,
    output reg  [7:0]  src_o_addr,
    output wire [47:0] src_o_din,
    output wire [47:0] src_o_bm,
    input  wire [47:0] src_o_dout,

    output wire        dst_e_men,
    output wire        dst_e_wen,
    output wire [7:0]  dst_e_addr,
    output wire [47:0] dst_e_din,
    output wire [47:0] dst_e_bm,
    input  wire [47:0] dst_e_dout,
    output wire        dst_o_men,
    output wire        dst_o_wen,
    output wire [7:0]  dst_o_addr,
    output wire [47:0] dst_o_din,
    output wire [47:0] dst_o_bm,
    input  wire [47:0] dst_o_dout,

    output reg         bear_e_men,
    output wire        bear_e_wen,
    output reg  [7:0]  bear_e_addr,
    output wire [31:0] bear_e_din,
    output wire [31:0] bear_e_bm,
    input  wire [31:0] bear_e_dout,
    output reg         bear_o_men,
    output wire        bear_o_wen,
    output reg  [7:0]  bear_o_addr,
    output wire [31:0] bear_o_din,
    output wire [31:0] bear_o_bm,
    input  wire [31:0] bear_o_dout
);

    wire        clk_fetch;
    wire        clk_arithmetic;
    wire        clk_search;
    wire        clk_fill;
    wire        clk_merge;
    wire        clk_advance;

    reg         busy;
    reg  [1:0]  frame_tag;
    wire [1:0]  previous_tag;

    wire        fetch_request;
    wire [7:0]  fetch_address;
    wire        search_request;
    wire        search_urgent;
    wire [7:0]  search_even_address;
    wire [7:0]  search_odd_address;
    wire        grant_search;
    wire        grant_fetch;

    wire        stall;
    wire        advance;

    wire        source_valid;
    wire [15:0] source_depth;
    wire [15:0] source_variance;
    wire [15:0] source_bearing;
    wire        source_adjacent;
    wire        source_pop;

    wire        record_valid;
    wire [21:0] record_x;
    wire [21:0] record_y;
    wire [15:0] record_variance;
    wire        record_adjacent;

    wire        result_valid;
    wire [17:0] result_quotient;
    wire        result_exact;
    wire        result_in_range;
    wire [15:0] result_depth;
    wire [15:0] result_variance;
    wire        result_adjacent;

    wire        target_valid;
    wire [8:0]  target_column;
    wire [15:0] target_depth;
    wire [15:0] target_variance;
    wire        target_link;
    wire        target_ready;

    wire        candidate_valid;
    wire [8:0]  candidate_target;
    wire [15:0] candidate_depth;
    wire [15:0] candidate_variance;
    wire        candidate_accept;

    wire        source_idle;
    wire        project_idle;
    wire        divide_idle;
    wire        search_idle;
    wire        fill_idle;
    wire        merge_idle;
    wire        records_pending;

    assign clk_fetch = clk_group[GROUP_FETCH];
    assign clk_arithmetic = clk_group[GROUP_ARITHMETIC];
    assign clk_search = clk_group[GROUP_SEARCH];
    assign clk_fill = clk_group[GROUP_FILL];
    assign clk_merge = clk_group[GROUP_MERGE];

    // The projection and the divider stand still while the search queue
    // cannot take the divider's result, so that no record is ever dropped.
    assign advance = rst | start | ~stall;

    clock_gate advance_gate (
        .clk       (clk_arithmetic),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (clk_advance)
    );

    // sequencing
    always @(posedge clk_fetch) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & ~done & source_idle & project_idle & divide_idle & search_idle & fill_idle & merge_idle;
            if (start) begin
                busy <= 1'b1;
            end else if (done) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk_fetch) begin
        if (start) begin
            frame_tag <= tag;
        end
    end

    assign previous_tag = frame_tag - 2'd1;

    // bearing macros: the search's table loads at start come first, then
    // source fetches, then search probes. A fetch takes at most one cycle in
    // two and 240 in a warp, so the probes never wait long, and the source
    // queue never runs dry behind them. A fetch also reads the source bank,
    // so it waits while the kalman uses that bank.
    assign grant_search = busy & search_request & (search_urgent | ~fetch_request | kalman_access);
    assign grant_fetch = busy & fetch_request & ~grant_search & ~kalman_access;

    always @(posedge clk_fetch) begin
        if (rst) begin
            bear_e_men <= 1'b0;
            bear_o_men <= 1'b0;
            src_e_men <= 1'b0;
            src_o_men <= 1'b0;
        end else begin
            bear_e_men <= grant_search | grant_fetch;
            bear_o_men <= grant_search | grant_fetch;
            src_e_men <= grant_fetch;
            src_o_men <= grant_fetch;
        end
    end

    always @(posedge clk_fetch) begin
        bear_e_addr <= grant_search ? search_even_address : fetch_address;
        bear_o_addr <= grant_search ? search_odd_address : fetch_address;
        src_e_addr <= fetch_address;
        src_o_addr <= fetch_address;
    end

    always @(posedge clk_fetch) begin
        if (~rst) begin
            assert (~(grant_search & grant_fetch));
        end
    end

    assign src_e_wen = 1'b0;
    assign src_e_din = 48'd0;
    assign src_e_bm = 48'd0;
    assign src_o_wen = 1'b0;
    assign src_o_din = 48'd0;
    assign src_o_bm = 48'd0;
    assign bear_e_wen = 1'b0;
    assign bear_e_din = 32'd0;
    assign bear_e_bm = 32'd0;
    assign bear_o_wen = 1'b0;
    assign bear_o_din = 32'd0;
    assign bear_o_bm = 32'd0;
    assign dst_e_bm = {48{1'b1}};
    assign dst_o_bm = {48{1'b1}};

    warp_source source (
        .clk             (clk_fetch),
        .rst             (rst),
        .start           (start),
        .previous_tag    (previous_tag),
        .source_pairs    (source_pairs),
        .fetch_request   (fetch_request),
        .fetch_address   (fetch_address),
        .fetch_presented (src_e_men),
        .even_entry      (src_e_dout),
        .odd_entry       (src_o_dout),
        .even_bearing    (bear_e_dout[31:16]),
        .odd_bearing     (bear_o_dout[31:16]),
        .head_valid      (source_valid),
        .head_depth      (source_depth),
        .head_variance   (source_variance),
        .head_bearing    (source_bearing),
        .head_adjacent   (source_adjacent),
        .pop             (source_pop),
        .idle            (source_idle)
    );

    warp_project project (
        .clk             (clk_advance),
        .rst             (rst),
        .start           (start),
        .advance         (advance),
        .ego_cos         (ego_cos),
        .ego_sin         (ego_sin),
        .ego_forward     (ego_forward),
        .ego_lateral     (ego_lateral),
        .source_valid    (source_valid),
        .source_depth    (source_depth),
        .source_variance (source_variance),
        .source_bearing  (source_bearing),
        .source_adjacent (source_adjacent),
        .source_pop      (source_pop),
        .record_valid    (record_valid),
        .record_x        (record_x),
        .record_y        (record_y),
        .record_variance (record_variance),
        .record_adjacent (record_adjacent),
        .idle            (project_idle)
    );

    warp_divide divide (
        .clk             (clk_advance),
        .rst             (rst),
        .start           (start),
        .record_valid    (record_valid),
        .record_x        (record_x),
        .record_y        (record_y),
        .record_variance (record_variance),
        .record_adjacent (record_adjacent),
        .result_valid    (result_valid),
        .result_quotient (result_quotient),
        .result_exact    (result_exact),
        .result_in_range (result_in_range),
        .result_depth    (result_depth),
        .result_variance (result_variance),
        .result_adjacent (result_adjacent),
        .idle            (divide_idle)
    );

    assign records_pending = ~(source_idle & project_idle & divide_idle);

    warp_search search (
        .clk                  (clk_search),
        .rst                  (rst),
        .start                (start),
        .record_valid         (result_valid),
        .record_quotient      (result_quotient),
        .record_exact         (result_exact),
        .record_in_range      (result_in_range),
        .record_depth         (result_depth),
        .record_variance      (result_variance),
        .record_adjacent      (result_adjacent),
        .records_pending      (records_pending),
        .even_bearing         (bear_e_dout[31:16]),
        .odd_bearing          (bear_o_dout[31:16]),
        .request_valid        (search_request),
        .request_urgent       (search_urgent),
        .request_even_address (search_even_address),
        .request_odd_address  (search_odd_address),
        .grant                (grant_search),
        .stall                (stall),
        .out_valid            (target_valid),
        .out_target           (target_column),
        .out_depth            (target_depth),
        .out_variance         (target_variance),
        .out_link             (target_link),
        .out_ready            (target_ready),
        .idle                 (search_idle)
    );

    warp_fill fill (
        .clk                (clk_fill),
        .rst                (rst),
        .start              (start),
        .span_cap           (span_cap),
        .edge_step          (edge_step),
        .in_valid           (target_valid),
        .in_target          (target_column),
        .in_depth           (target_depth),
        .in_variance        (target_variance),
        .in_link            (target_link),
        .in_ready           (target_ready),
        .candidate_valid    (candidate_valid),
        .candidate_target   (candidate_target),
        .candidate_depth    (candidate_depth),
        .candidate_variance (candidate_variance),
        .candidate_accept   (candidate_accept),
        .idle               (fill_idle)
    );

    warp_merge #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) merge (
        .clk                (clk_merge),
        .rst                (rst),
        .start              (start),
        .tag                (frame_tag),
        .candidate_valid    (candidate_valid),
        .candidate_target   (candidate_target),
        .candidate_depth    (candidate_depth),
        .candidate_variance (candidate_variance),
        .candidate_accept   (candidate_accept),
        .dst_e_men          (dst_e_men),
        .dst_e_wen          (dst_e_wen),
        .dst_e_addr         (dst_e_addr),
        .dst_e_din          (dst_e_din),
        .dst_e_dout         (dst_e_dout),
        .dst_o_men          (dst_o_men),
        .dst_o_wen          (dst_o_wen),
        .dst_o_addr         (dst_o_addr),
        .dst_o_din          (dst_o_din),
        .dst_o_dout         (dst_o_dout),
        .idle               (merge_idle)
    );

endmodule
