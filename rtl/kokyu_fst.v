module kokyu_fst #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        meas_valid,
    input  wire [47:0] meas_data,
    output wire        meas_ready,
    output wire        bound_valid,
    output wire [47:0] bound_data,
    input  wire        bound_ready,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    output wire        irq,
    input  wire        test_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // scan group of every register bank; lane l of the array is at bits 2l+1:2l
    localparam GROUP_AHB              = 0;
    localparam GROUP_RESET            = 0;
    localparam GROUP_REGS_BRIDGE      = 0;
    localparam GROUP_REGS_CONFIG      = 0;
    localparam GROUP_REGS_EGO         = 0;
    localparam GROUP_FRAME            = 0;
    localparam GROUP_OUTPUT_READ      = 3;
    localparam GROUP_OUTPUT_QUEUE     = 3;
    localparam GROUP_WARP_MERGE       = 0;
    localparam GROUP_MEAS_PORT        = 3;
    localparam GROUP_MEAS_BUFFER      = 3;
    localparam GROUP_WARP_FETCH       = 1;
    localparam GROUP_WARP_ARITHMETIC  = 1;
    localparam GROUP_BEARING_PINS     = 1;
    localparam GROUP_WARP_SEARCH      = 2;
    localparam GROUP_WARP_FILL        = 1;
    localparam GROUP_KALMAN_FRONT     = 2;
    localparam GROUP_KALMAN_DIVIDE    = 1;
    localparam GROUP_KALMAN_BACK      = 2;
    localparam GROUP_STATE_PINS       = 2;
    localparam GROUP_OBUF_PINS        = 0;
    localparam GROUP_ARRAY_POINTER    = 3;
    localparam GROUP_ARRAY_CONTROL    = 3;
    localparam GROUP_BACKTRACK_WALK   = 0;
    localparam GROUP_BACKTRACK_SELECT = 3;
    localparam GROUP_POINTER_PINS     = 3;
    localparam [23:0] GROUP_LANES     = 24'b00_00_00_00_11_11_11_10_10_01_00_00;
    localparam [23:0] GROUP_HISTORY   = 24'b00_00_00_00_11_11_11_11_00_10_00_00;

    // clocks, resets and scan enable
    wire [3:0]  clk_group;
    wire        hclk_group;
    wire        rst;
    (* keep *) wire scan_enable;

    // the chains are stitched after synthesis
    assign scan_out = 16'd0;

    // bridge
    wire        bridge_request;
    wire [9:0]  bridge_address;
    wire        bridge_write;
    wire [31:0] bridge_wdata;
    wire        bridge_acknowledge;
    wire [31:0] bridge_rdata;
    wire        bridge_error;
    wire        core_busy;
    wire        irq_level;

    // registers and frame sequencer
    wire        enable;
    wire        unit_reset;
    wire        ego_pending;
    wire        frame_begin;
    wire        forward_start;
    wire        warp_start;
    wire [1:0]  warp_tag;
    wire [1:0]  warp_destination;
    wire [7:0]  source_pairs;
    wire        warp_bank;
    wire        bank;
    wire [1:0]  tag;
    wire        accept;
    wire        backtrack_start;
    wire        output_start;
    wire        clearing;
    wire [7:0]  clear_addr;
    wire        ego_wait;
    wire        forward;
    wire        backtracking;
    wire        outputting;
    wire        warp_done;
    wire        kalman_done;
    wire        kalman_access;
    wire        array_done;
    wire        backtrack_done;
    wire        frame_sent;
    wire        order_error;
    wire        frame_accepted;

    wire [15:0] frame_near;
    wire [15:0] frame_step;
    wire [15:0] array_near;
    wire [15:0] array_step;
    wire [7:0]  frame_p1;
    wire [7:0]  frame_p2;
    wire [7:0]  frame_p2_edge;
    wire [15:0] frame_q;
    wire [7:0]  frame_gate;
    wire [7:0]  frame_weight;
    wire [15:0] frame_edge_step;
    wire [8:0]  frame_span_cap;
    wire [15:0] forward_q;
    wire [7:0]  forward_gate;
    wire [7:0]  forward_weight;
    wire [15:0] forward_edge_step;
    wire [15:0] ego_cos;
    wire [15:0] ego_sin;
    wire [15:0] ego_forward;
    wire [15:0] ego_lateral;

    // column stream between the units
    wire        column_valid;
    wire [8:0]  column;
    wire [15:0] zm;
    wire [15:0] r;
    wire        present;
    wire        column_ready;
    wire        post_valid;
    wire [8:0]  post_column;
    wire [15:0] post_z;
    wire [7:0]  post_w;
    wire        post_edge;
    wire        post_tracked;
    wire        post_measured;
    wire        post_ready;
    wire [8:0]  read_count;
    wire [6:0]  last_best;

    // state macro requests
    wire        warp_src_men [0:1];
    wire        warp_src_wen [0:1];
    wire [7:0]  warp_src_addr [0:1];
    wire [47:0] warp_src_din [0:1];
    wire [47:0] warp_src_bm [0:1];
    wire        warp_dst_men [0:1];
    wire        warp_dst_wen [0:1];
    wire [7:0]  warp_dst_addr [0:1];
    wire [47:0] warp_dst_din [0:1];
    wire [47:0] warp_dst_bm [0:1];
    wire        kalman_men [0:1];
    wire        kalman_wen [0:1];
    wire [7:0]  kalman_addr [0:1];
    wire [47:0] kalman_din [0:1];
    wire [47:0] kalman_bm [0:1];
    wire [47:0] state_dout [0:3];

    // bearing macro requests
    wire [1:0]  regs_bear_men;
    wire        regs_bear_wen;
    wire [7:0]  regs_bear_addr;
    wire [31:0] regs_bear_din;
    wire        warp_bear_men [0:1];
    wire        warp_bear_wen [0:1];
    wire [7:0]  warp_bear_addr [0:1];
    wire [31:0] warp_bear_din [0:1];
    wire [31:0] warp_bear_bm [0:1];
    wire [31:0] bear_dout [0:1];

    // pointer macro requests
    wire [5:0]   array_ptr_men;
    wire [5:0]   array_ptr_wen;
    wire [7:0]   array_ptr_addr;
    wire [191:0] array_ptr_din;
    wire [191:0] array_ptr_bm;
    wire [5:0]   backtrack_ptr_men;
    wire [7:0]   backtrack_ptr_addr;
    wire [383:0] ptr_dout;

    // output buffer requests
    wire [1:0]  array_obuf_men;
    wire [1:0]  array_obuf_wen;
    wire [7:0]  array_obuf_addr;
    wire [31:0] array_obuf_din;
    wire [31:0] array_obuf_bm;
    wire [1:0]  backtrack_obuf_men;
    wire [1:0]  backtrack_obuf_wen;
    wire [7:0]  backtrack_obuf_addr;
    wire [31:0] backtrack_obuf_din;
    wire [31:0] backtrack_obuf_bm;
    wire [1:0]  output_obuf_men;
    wire [7:0]  output_obuf_addr [0:1];
    wire [1:0]  output_obuf_refused;
    wire [31:0] obuf_dout [0:1];

    test_clocks #(
        .AHB_GROUP   (GROUP_AHB),
        .RESET_GROUP (GROUP_RESET)
    ) test_clocks (
        .clk         (clk),
        .hclk        (hclk),
        .test_clk    (test_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .clk_group   (clk_group),
        .hclk_group  (hclk_group),
        .rst         (rst),
        .scan_enable (scan_enable)
    );

    ahb_slave ahb_slave (
        .hclk               (hclk_group),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .irq                (irq),
        .bridge_request     (bridge_request),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_wdata       (bridge_wdata),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_rdata       (bridge_rdata),
        .bridge_error       (bridge_error),
        .core_busy          (core_busy),
        .core_irq           (irq_level)
    );

    regs #(
        .LANES        (LANES),
        .GROUP_BRIDGE (GROUP_REGS_BRIDGE),
        .GROUP_CONFIG (GROUP_REGS_CONFIG),
        .GROUP_EGO    (GROUP_REGS_EGO)
    ) regs (
        .clk_group          (clk_group),
        .rst                (rst),
        .hresetn            (hresetn),
        .bridge_request     (bridge_request),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_wdata       (bridge_wdata),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_rdata       (bridge_rdata),
        .bridge_error       (bridge_error),
        .core_busy          (core_busy),
        .irq_level          (irq_level),
        .enable             (enable),
        .ego_pending        (ego_pending),
        .frame_begin        (frame_begin),
        .forward_start      (forward_start),
        .clearing           (clearing),
        .ego_wait           (ego_wait),
        .forward            (forward),
        .backtracking       (backtracking),
        .outputting         (outputting),
        .frame_tag          (tag),
        .frame_sent         (frame_sent),
        .order_error        (order_error),
        .bear_men           (regs_bear_men),
        .bear_wen           (regs_bear_wen),
        .bear_addr          (regs_bear_addr),
        .bear_din           (regs_bear_din),
        .bear_dout_even     (bear_dout[0]),
        .bear_dout_odd      (bear_dout[1]),
        .frame_near         (frame_near),
        .frame_step         (frame_step),
        .frame_p1           (frame_p1),
        .frame_p2           (frame_p2),
        .frame_p2_edge      (frame_p2_edge),
        .frame_q            (frame_q),
        .frame_gate         (frame_gate),
        .frame_weight       (frame_weight),
        .frame_edge_step    (frame_edge_step),
        .frame_span_cap     (frame_span_cap),
        .forward_q          (forward_q),
        .forward_gate       (forward_gate),
        .forward_weight     (forward_weight),
        .forward_edge_step  (forward_edge_step),
        .ego_cos            (ego_cos),
        .ego_sin            (ego_sin),
        .ego_forward        (ego_forward),
        .ego_lateral        (ego_lateral)
    );

    frame_ctrl #(
        .GROUP (GROUP_FRAME)
    ) frame_ctrl (
        .clk_group       (clk_group),
        .rst             (rst),
        .enable          (enable),
        .ego_pending     (ego_pending),
        .warp_done       (warp_done),
        .kalman_pair     (kalman_men[1] & kalman_wen[1]),
        .kalman_done     (kalman_done),
        .array_done      (array_done),
        .backtrack_done  (backtrack_done),
        .frame_sent      (frame_sent),
        .frame_begin     (frame_begin),
        .forward_start   (forward_start),
        .warp_start      (warp_start),
        .warp_tag        (warp_tag),
        .warp_destination (warp_destination),
        .source_pairs    (source_pairs),
        .bank            (bank),
        .tag             (tag),
        .accept          (accept),
        .backtrack_start (backtrack_start),
        .output_start    (output_start),
        .clearing        (clearing),
        .clear_addr      (clear_addr),
        .ego_wait        (ego_wait),
        .forward         (forward),
        .backtracking    (backtracking),
        .outputting      (outputting)
    );

    // Units without an enable input are held in reset while the tracker is
    // disabled, so that a disable stops them at once.
    assign unit_reset = rst | ~enable;

    meas_in #(
        .GROUP_PORT   (GROUP_MEAS_PORT),
        .GROUP_BUFFER (GROUP_MEAS_BUFFER)
    ) meas_in (
        .clk_group      (clk_group),
        .rst            (unit_reset),
        .meas_valid     (meas_valid),
        .meas_data      (meas_data),
        .meas_ready     (meas_ready),
        .accept         (accept),
        .read_count     (read_count),
        .frame_accepted (frame_accepted),
        .order_error    (order_error),
        .column_valid   (column_valid),
        .column         (column),
        .zm             (zm),
        .r              (r),
        .present        (present),
        .column_ready   (column_ready)
    );

    warp #(
        .GROUP_FETCH      (GROUP_WARP_FETCH),
        .GROUP_ARITHMETIC (GROUP_WARP_ARITHMETIC),
        .GROUP_SEARCH     (GROUP_WARP_SEARCH),
        .GROUP_FILL       (GROUP_WARP_FILL),
        .GROUP_MERGE      (GROUP_WARP_MERGE)
    ) warp (
        .clk_group   (clk_group),
        .rst         (unit_reset),
        .test_mode   (test_mode),
        .start       (warp_start),
        .tag         (warp_tag),
        .source_pairs (source_pairs),
        .kalman_access (kalman_access),
        .span_cap    (frame_span_cap),
        .edge_step   (frame_edge_step),
        .ego_cos     (ego_cos),
        .ego_sin     (ego_sin),
        .ego_forward (ego_forward),
        .ego_lateral (ego_lateral),
        .done        (warp_done),
        .src_e_men   (warp_src_men[0]),
        .src_e_wen   (warp_src_wen[0]),
        .src_e_addr  (warp_src_addr[0]),
        .src_e_din   (warp_src_din[0]),
        .src_e_bm    (warp_src_bm[0]),
        .src_e_dout  (state_dout[{~warp_bank, 1'b0}]),
        .src_o_men   (warp_src_men[1]),
        .src_o_wen   (warp_src_wen[1]),
        .src_o_addr  (warp_src_addr[1]),
        .src_o_din   (warp_src_din[1]),
        .src_o_bm    (warp_src_bm[1]),
        .src_o_dout  (state_dout[{~warp_bank, 1'b1}]),
        .dst_e_men   (warp_dst_men[0]),
        .dst_e_wen   (warp_dst_wen[0]),
        .dst_e_addr  (warp_dst_addr[0]),
        .dst_e_din   (warp_dst_din[0]),
        .dst_e_bm    (warp_dst_bm[0]),
        .dst_e_dout  (state_dout[{warp_bank, 1'b0}]),
        .dst_o_men   (warp_dst_men[1]),
        .dst_o_wen   (warp_dst_wen[1]),
        .dst_o_addr  (warp_dst_addr[1]),
        .dst_o_din   (warp_dst_din[1]),
        .dst_o_bm    (warp_dst_bm[1]),
        .dst_o_dout  (state_dout[{warp_bank, 1'b1}]),
        .bear_e_men  (warp_bear_men[0]),
        .bear_e_wen  (warp_bear_wen[0]),
        .bear_e_addr (warp_bear_addr[0]),
        .bear_e_din  (warp_bear_din[0]),
        .bear_e_bm   (warp_bear_bm[0]),
        .bear_e_dout (bear_dout[0]),
        .bear_o_men  (warp_bear_men[1]),
        .bear_o_wen  (warp_bear_wen[1]),
        .bear_o_addr (warp_bear_addr[1]),
        .bear_o_din  (warp_bear_din[1]),
        .bear_o_bm   (warp_bear_bm[1]),
        .bear_o_dout (bear_dout[1])
    );

    kalman #(
        .GROUP_FRONT  (GROUP_KALMAN_FRONT),
        .GROUP_DIVIDE (GROUP_KALMAN_DIVIDE),
        .GROUP_BACK   (GROUP_KALMAN_BACK)
    ) kalman (
        .clk_group     (clk_group),
        .rst           (unit_reset),
        .tag           (tag),
        .q             (forward_q),
        .gate          (forward_gate),
        .edge_step     (forward_edge_step),
        .weight        (forward_weight),
        .column_valid  (column_valid),
        .column        (column),
        .zm            (zm),
        .r             (r),
        .present       (present),
        .column_ready  (column_ready),
        .state_e_men   (kalman_men[0]),
        .state_e_wen   (kalman_wen[0]),
        .state_e_addr  (kalman_addr[0]),
        .state_e_din   (kalman_din[0]),
        .state_e_bm    (kalman_bm[0]),
        .state_e_dout  (state_dout[{bank, 1'b0}]),
        .state_o_men   (kalman_men[1]),
        .state_o_wen   (kalman_wen[1]),
        .state_o_addr  (kalman_addr[1]),
        .state_o_din   (kalman_din[1]),
        .state_o_bm    (kalman_bm[1]),
        .state_o_dout  (state_dout[{bank, 1'b1}]),
        .post_valid    (post_valid),
        .post_column   (post_column),
        .post_z        (post_z),
        .post_w        (post_w),
        .post_edge     (post_edge),
        .post_tracked  (post_tracked),
        .post_measured (post_measured),
        .post_ready    (post_ready),
        .access_next   (kalman_access),
        .kalman_done   (kalman_done)
    );

    cost_array #(
        .LANES         (LANES),
        .GROUP_LANES   (GROUP_LANES),
        .GROUP_HISTORY (GROUP_HISTORY),
        .GROUP_POINTER (GROUP_ARRAY_POINTER),
        .GROUP_CONTROL (GROUP_ARRAY_CONTROL)
    ) cost_array (
        .clk_group     (clk_group),
        .rst           (rst),
        .test_mode     (test_mode),
        .enable        (enable),
        .frame_load    (forward_start),
        .near          (frame_near),
        .step          (frame_step),
        .p1            (frame_p1),
        .p2            (frame_p2),
        .p2_edge       (frame_p2_edge),
        .post_valid    (post_valid),
        .post_ready    (post_ready),
        .post_column   (post_column),
        .post_z        (post_z),
        .post_w        (post_w),
        .post_edge     (post_edge),
        .post_tracked  (post_tracked),
        .post_measured (post_measured),
        .ptr_men       (array_ptr_men),
        .ptr_wen       (array_ptr_wen),
        .ptr_addr      (array_ptr_addr),
        .ptr_din       (array_ptr_din),
        .ptr_bm        (array_ptr_bm),
        .obuf_men      (array_obuf_men),
        .obuf_wen      (array_obuf_wen),
        .obuf_addr     (array_obuf_addr),
        .obuf_din      (array_obuf_din),
        .obuf_bm       (array_obuf_bm),
        .last_best     (last_best),
        .array_done    (array_done),
        .frame_near    (array_near),
        .frame_step    (array_step)
    );

    backtrack #(
        .GROUP_WALK   (GROUP_BACKTRACK_WALK),
        .GROUP_SELECT (GROUP_BACKTRACK_SELECT)
    ) backtrack (
        .clk_group (clk_group),
        .rst       (rst),
        .enable    (enable),
        .start     (backtrack_start),
        .last_best (last_best),
        .ptr_men   (backtrack_ptr_men),
        .ptr_addr  (backtrack_ptr_addr),
        .ptr_dout  (ptr_dout),
        .obuf_men  (backtrack_obuf_men),
        .obuf_wen  (backtrack_obuf_wen),
        .obuf_addr (backtrack_obuf_addr),
        .obuf_din  (backtrack_obuf_din),
        .obuf_bm   (backtrack_obuf_bm),
        .obuf_dout ({obuf_dout[1], obuf_dout[0]}),
        .done      (backtrack_done)
    );

    bound_out #(
        .GROUP_READ  (GROUP_OUTPUT_READ),
        .GROUP_QUEUE (GROUP_OUTPUT_QUEUE)
    ) bound_out (
        .clk_group      (clk_group),
        .rst            (unit_reset),
        .near           (array_near),
        .step           (array_step),
        .output_start   (output_start),
        .obuf_e_men     (output_obuf_men[0]),
        .obuf_e_addr    (output_obuf_addr[0]),
        .obuf_e_refused (output_obuf_refused[0]),
        .obuf_e_dout    (obuf_dout[0]),
        .obuf_o_men     (output_obuf_men[1]),
        .obuf_o_addr    (output_obuf_addr[1]),
        .obuf_o_refused (output_obuf_refused[1]),
        .obuf_o_dout    (obuf_dout[1]),
        .read_count     (read_count),
        .frame_sent     (frame_sent),
        .bound_valid    (bound_valid),
        .bound_data     (bound_data),
        .bound_ready    (bound_ready)
    );

    // tracked state: bank B, parity P. The warp of frame n+1 writes bank n+1
    // and reads bank n, which it shares with the kalman of frame n.
    localparam OWNER_CLEAR  = 2'd0;
    localparam OWNER_WARP   = 2'd1;
    localparam OWNER_KALMAN = 2'd2;

    assign warp_bank = warp_tag[0];

    wire        state_0_0_men;
    wire        state_0_0_wen;
    wire [7:0]  state_0_0_addr;
    wire [47:0] state_0_0_din;
    wire [47:0] state_0_0_bm;
    wire        state_0_0_destination;
    wire        state_0_0_source;
    wire [1:0]  state_0_0_owner;

    assign state_0_0_destination = warp_destination[0];
    assign state_0_0_source = warp_bank;
    assign state_0_0_owner = clearing ? OWNER_CLEAR : (state_0_0_destination ? OWNER_WARP : OWNER_KALMAN);

    state_select state_select_0_0 (
        .clk         (clk_group[GROUP_STATE_PINS]),
        .rst         (rst),
        .owner       (state_0_0_owner),
        .clear_men   (clearing),
        .clear_addr  (clear_addr),
        .warp_men    (state_0_0_destination ? warp_dst_men[0] : (state_0_0_source & warp_src_men[0])),
        .warp_wen    (state_0_0_destination ? warp_dst_wen[0] : warp_src_wen[0]),
        .warp_addr   (state_0_0_destination ? warp_dst_addr[0] : warp_src_addr[0]),
        .warp_din    (state_0_0_destination ? warp_dst_din[0] : warp_src_din[0]),
        .warp_bm     (state_0_0_destination ? warp_dst_bm[0] : warp_src_bm[0]),
        .kalman_men  (~bank & kalman_men[0]),
        .kalman_wen  (kalman_wen[0]),
        .kalman_addr (kalman_addr[0]),
        .kalman_din  (kalman_din[0]),
        .kalman_bm   (kalman_bm[0]),
        .men         (state_0_0_men),
        .wen         (state_0_0_wen),
        .addr        (state_0_0_addr),
        .din         (state_0_0_din),
        .bm          (state_0_0_bm)
    );

    sram_256x48 state_0_0 (
        .clk       (clk_group[GROUP_STATE_PINS]),
        .test_mode (test_mode),
        .men       (state_0_0_men),
        .wen       (state_0_0_wen),
        .addr      (state_0_0_addr),
        .din       (state_0_0_din),
        .bm        (state_0_0_bm),
        .dout      (state_dout[0])
    );

    wire        state_0_1_men;
    wire        state_0_1_wen;
    wire [7:0]  state_0_1_addr;
    wire [47:0] state_0_1_din;
    wire [47:0] state_0_1_bm;
    wire        state_0_1_destination;
    wire        state_0_1_source;
    wire [1:0]  state_0_1_owner;

    assign state_0_1_destination = warp_destination[0];
    assign state_0_1_source = warp_bank;
    assign state_0_1_owner = clearing ? OWNER_CLEAR : (state_0_1_destination ? OWNER_WARP : OWNER_KALMAN);

    state_select state_select_0_1 (
        .clk         (clk_group[GROUP_STATE_PINS]),
        .rst         (rst),
        .owner       (state_0_1_owner),
        .clear_men   (clearing),
        .clear_addr  (clear_addr),
        .warp_men    (state_0_1_destination ? warp_dst_men[1] : (state_0_1_source & warp_src_men[1])),
        .warp_wen    (state_0_1_destination ? warp_dst_wen[1] : warp_src_wen[1]),
        .warp_addr   (state_0_1_destination ? warp_dst_addr[1] : warp_src_addr[1]),
        .warp_din    (state_0_1_destination ? warp_dst_din[1] : warp_src_din[1]),
        .warp_bm     (state_0_1_destination ? warp_dst_bm[1] : warp_src_bm[1]),
        .kalman_men  (~bank & kalman_men[1]),
        .kalman_wen  (kalman_wen[1]),
        .kalman_addr (kalman_addr[1]),
        .kalman_din  (kalman_din[1]),
        .kalman_bm   (kalman_bm[1]),
        .men         (state_0_1_men),
        .wen         (state_0_1_wen),
        .addr        (state_0_1_addr),
        .din         (state_0_1_din),
        .bm          (state_0_1_bm)
    );

    sram_256x48 state_0_1 (
        .clk       (clk_group[GROUP_STATE_PINS]),
        .test_mode (test_mode),
        .men       (state_0_1_men),
        .wen       (state_0_1_wen),
        .addr      (state_0_1_addr),
        .din       (state_0_1_din),
        .bm        (state_0_1_bm),
        .dout      (state_dout[1])
    );

    wire        state_1_0_men;
    wire        state_1_0_wen;
    wire [7:0]  state_1_0_addr;
    wire [47:0] state_1_0_din;
    wire [47:0] state_1_0_bm;
    wire        state_1_0_destination;
    wire        state_1_0_source;
    wire [1:0]  state_1_0_owner;

    assign state_1_0_destination = warp_destination[1];
    assign state_1_0_source = ~warp_bank;
    assign state_1_0_owner = clearing ? OWNER_CLEAR : (state_1_0_destination ? OWNER_WARP : OWNER_KALMAN);

    state_select state_select_1_0 (
        .clk         (clk_group[GROUP_STATE_PINS]),
        .rst         (rst),
        .owner       (state_1_0_owner),
        .clear_men   (clearing),
        .clear_addr  (clear_addr),
        .warp_men    (state_1_0_destination ? warp_dst_men[0] : (state_1_0_source & warp_src_men[0])),
        .warp_wen    (state_1_0_destination ? warp_dst_wen[0] : warp_src_wen[0]),
        .warp_addr   (state_1_0_destination ? warp_dst_addr[0] : warp_src_addr[0]),
        .warp_din    (state_1_0_destination ? warp_dst_din[0] : warp_src_din[0]),
        .warp_bm     (state_1_0_destination ? warp_dst_bm[0] : warp_src_bm[0]),
        .kalman_men  (bank & kalman_men[0]),
        .kalman_wen  (kalman_wen[0]),
        .kalman_addr (kalman_addr[0]),
        .kalman_din  (kalman_din[0]),
        .kalman_bm   (kalman_bm[0]),
        .men         (state_1_0_men),
        .wen         (state_1_0_wen),
        .addr        (state_1_0_addr),
        .din         (state_1_0_din),
        .bm          (state_1_0_bm)
    );

    sram_256x48 state_1_0 (
        .clk       (clk_group[GROUP_STATE_PINS]),
        .test_mode (test_mode),
        .men       (state_1_0_men),
        .wen       (state_1_0_wen),
        .addr      (state_1_0_addr),
        .din       (state_1_0_din),
        .bm        (state_1_0_bm),
        .dout      (state_dout[2])
    );

    wire        state_1_1_men;
    wire        state_1_1_wen;
    wire [7:0]  state_1_1_addr;
    wire [47:0] state_1_1_din;
    wire [47:0] state_1_1_bm;
    wire        state_1_1_destination;
    wire        state_1_1_source;
    wire [1:0]  state_1_1_owner;

    assign state_1_1_destination = warp_destination[1];
    assign state_1_1_source = ~warp_bank;
    assign state_1_1_owner = clearing ? OWNER_CLEAR : (state_1_1_destination ? OWNER_WARP : OWNER_KALMAN);

    state_select state_select_1_1 (
        .clk         (clk_group[GROUP_STATE_PINS]),
        .rst         (rst),
        .owner       (state_1_1_owner),
        .clear_men   (clearing),
        .clear_addr  (clear_addr),
        .warp_men    (state_1_1_destination ? warp_dst_men[1] : (state_1_1_source & warp_src_men[1])),
        .warp_wen    (state_1_1_destination ? warp_dst_wen[1] : warp_src_wen[1]),
        .warp_addr   (state_1_1_destination ? warp_dst_addr[1] : warp_src_addr[1]),
        .warp_din    (state_1_1_destination ? warp_dst_din[1] : warp_src_din[1]),
        .warp_bm     (state_1_1_destination ? warp_dst_bm[1] : warp_src_bm[1]),
        .kalman_men  (bank & kalman_men[1]),
        .kalman_wen  (kalman_wen[1]),
        .kalman_addr (kalman_addr[1]),
        .kalman_din  (kalman_din[1]),
        .kalman_bm   (kalman_bm[1]),
        .men         (state_1_1_men),
        .wen         (state_1_1_wen),
        .addr        (state_1_1_addr),
        .din         (state_1_1_din),
        .bm          (state_1_1_bm)
    );

    sram_256x48 state_1_1 (
        .clk       (clk_group[GROUP_STATE_PINS]),
        .test_mode (test_mode),
        .men       (state_1_1_men),
        .wen       (state_1_1_wen),
        .addr      (state_1_1_addr),
        .din       (state_1_1_din),
        .bm        (state_1_1_bm),
        .dout      (state_dout[3])
    );

    // bearing table by column parity
    wire        bear_0_men;
    wire        bear_0_wen;
    wire [7:0]  bear_0_addr;
    wire [31:0] bear_0_din;
    wire [31:0] bear_0_bm;

    bearing_select bearing_select_0 (
        .clk       (clk_group[GROUP_BEARING_PINS]),
        .rst       (rst),
        .enable    (enable),
        .regs_men  (regs_bear_men[0]),
        .regs_wen  (regs_bear_wen),
        .regs_addr (regs_bear_addr),
        .regs_din  (regs_bear_din),
        .warp_men  (warp_bear_men[0]),
        .warp_wen  (warp_bear_wen[0]),
        .warp_addr (warp_bear_addr[0]),
        .warp_din  (warp_bear_din[0]),
        .warp_bm   (warp_bear_bm[0]),
        .men       (bear_0_men),
        .wen       (bear_0_wen),
        .addr      (bear_0_addr),
        .din       (bear_0_din),
        .bm        (bear_0_bm)
    );

    sram_256x32 bear_0 (
        .clk       (clk_group[GROUP_BEARING_PINS]),
        .test_mode (test_mode),
        .men       (bear_0_men),
        .wen       (bear_0_wen),
        .addr      (bear_0_addr),
        .din       (bear_0_din),
        .bm        (bear_0_bm),
        .dout      (bear_dout[0])
    );

    wire        bear_1_men;
    wire        bear_1_wen;
    wire [7:0]  bear_1_addr;
    wire [31:0] bear_1_din;
    wire [31:0] bear_1_bm;

    bearing_select bearing_select_1 (
        .clk       (clk_group[GROUP_BEARING_PINS]),
        .rst       (rst),
        .enable    (enable),
        .regs_men  (regs_bear_men[1]),
        .regs_wen  (regs_bear_wen),
        .regs_addr (regs_bear_addr),
        .regs_din  (regs_bear_din),
        .warp_men  (warp_bear_men[1]),
        .warp_wen  (warp_bear_wen[1]),
        .warp_addr (warp_bear_addr[1]),
        .warp_din  (warp_bear_din[1]),
        .warp_bm   (warp_bear_bm[1]),
        .men       (bear_1_men),
        .wen       (bear_1_wen),
        .addr      (bear_1_addr),
        .din       (bear_1_din),
        .bm        (bear_1_bm)
    );

    sram_256x32 bear_1 (
        .clk       (clk_group[GROUP_BEARING_PINS]),
        .test_mode (test_mode),
        .men       (bear_1_men),
        .wen       (bear_1_wen),
        .addr      (bear_1_addr),
        .din       (bear_1_din),
        .bm        (bear_1_bm),
        .dout      (bear_dout[1])
    );

    // back pointers: macro I = 3p + g holds bins 32g to 32g+31 of parity p
    wire        ptr_0_men;
    wire        ptr_0_wen;
    wire [7:0]  ptr_0_addr;

    pointer_select pointer_select_0 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[0]),
        .array_wen      (array_ptr_wen[0]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[0]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_0_men),
        .wen            (ptr_0_wen),
        .addr           (ptr_0_addr)
    );

    sram_256x64 ptr_0 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_0_men),
        .wen       (ptr_0_wen),
        .addr      (ptr_0_addr),
        .din       (array_ptr_din[63:0]),
        .bm        (array_ptr_bm[63:0]),
        .dout      (ptr_dout[63:0])
    );

    wire        ptr_1_men;
    wire        ptr_1_wen;
    wire [7:0]  ptr_1_addr;

    pointer_select pointer_select_1 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[1]),
        .array_wen      (array_ptr_wen[1]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[1]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_1_men),
        .wen            (ptr_1_wen),
        .addr           (ptr_1_addr)
    );

    sram_256x64 ptr_1 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_1_men),
        .wen       (ptr_1_wen),
        .addr      (ptr_1_addr),
        .din       (array_ptr_din[127:64]),
        .bm        (array_ptr_bm[127:64]),
        .dout      (ptr_dout[127:64])
    );

    wire        ptr_2_men;
    wire        ptr_2_wen;
    wire [7:0]  ptr_2_addr;

    pointer_select pointer_select_2 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[2]),
        .array_wen      (array_ptr_wen[2]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[2]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_2_men),
        .wen            (ptr_2_wen),
        .addr           (ptr_2_addr)
    );

    sram_256x64 ptr_2 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_2_men),
        .wen       (ptr_2_wen),
        .addr      (ptr_2_addr),
        .din       (array_ptr_din[191:128]),
        .bm        (array_ptr_bm[191:128]),
        .dout      (ptr_dout[191:128])
    );

    wire        ptr_3_men;
    wire        ptr_3_wen;
    wire [7:0]  ptr_3_addr;

    pointer_select pointer_select_3 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[3]),
        .array_wen      (array_ptr_wen[3]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[3]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_3_men),
        .wen            (ptr_3_wen),
        .addr           (ptr_3_addr)
    );

    sram_256x64 ptr_3 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_3_men),
        .wen       (ptr_3_wen),
        .addr      (ptr_3_addr),
        .din       (array_ptr_din[63:0]),
        .bm        (array_ptr_bm[63:0]),
        .dout      (ptr_dout[255:192])
    );

    wire        ptr_4_men;
    wire        ptr_4_wen;
    wire [7:0]  ptr_4_addr;

    pointer_select pointer_select_4 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[4]),
        .array_wen      (array_ptr_wen[4]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[4]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_4_men),
        .wen            (ptr_4_wen),
        .addr           (ptr_4_addr)
    );

    sram_256x64 ptr_4 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_4_men),
        .wen       (ptr_4_wen),
        .addr      (ptr_4_addr),
        .din       (array_ptr_din[127:64]),
        .bm        (array_ptr_bm[127:64]),
        .dout      (ptr_dout[319:256])
    );

    wire        ptr_5_men;
    wire        ptr_5_wen;
    wire [7:0]  ptr_5_addr;

    pointer_select pointer_select_5 (
        .clk            (clk_group[GROUP_POINTER_PINS]),
        .rst            (rst),
        .array_men      (array_ptr_men[5]),
        .array_wen      (array_ptr_wen[5]),
        .array_addr     (array_ptr_addr),
        .backtrack_men  (backtrack_ptr_men[5]),
        .backtrack_addr (backtrack_ptr_addr),
        .men            (ptr_5_men),
        .wen            (ptr_5_wen),
        .addr           (ptr_5_addr)
    );

    sram_256x64 ptr_5 (
        .clk       (clk_group[GROUP_POINTER_PINS]),
        .test_mode (test_mode),
        .men       (ptr_5_men),
        .wen       (ptr_5_wen),
        .addr      (ptr_5_addr),
        .din       (array_ptr_din[191:128]),
        .bm        (array_ptr_bm[191:128]),
        .dout      (ptr_dout[383:320])
    );

    // output buffer by column parity
    wire        obuf_0_men;
    wire        obuf_0_wen;
    wire [7:0]  obuf_0_addr;
    wire [31:0] obuf_0_din;
    wire [31:0] obuf_0_bm;

    obuf_select obuf_select_0 (
        .clk            (clk_group[GROUP_OBUF_PINS]),
        .rst            (rst),
        .backtrack_men  (backtrack_obuf_men[0]),
        .backtrack_wen  (backtrack_obuf_wen[0]),
        .backtrack_addr (backtrack_obuf_addr),
        .backtrack_din  (backtrack_obuf_din),
        .backtrack_bm   (backtrack_obuf_bm),
        .array_men      (array_obuf_men[0]),
        .array_wen      (array_obuf_wen[0]),
        .array_addr     (array_obuf_addr),
        .array_din      (array_obuf_din),
        .array_bm       (array_obuf_bm),
        .output_men     (output_obuf_men[0]),
        .output_addr    (output_obuf_addr[0]),
        .output_refused (output_obuf_refused[0]),
        .men            (obuf_0_men),
        .wen            (obuf_0_wen),
        .addr           (obuf_0_addr),
        .din            (obuf_0_din),
        .bm             (obuf_0_bm)
    );

    sram_256x32 obuf_0 (
        .clk       (clk_group[GROUP_OBUF_PINS]),
        .test_mode (test_mode),
        .men       (obuf_0_men),
        .wen       (obuf_0_wen),
        .addr      (obuf_0_addr),
        .din       (obuf_0_din),
        .bm        (obuf_0_bm),
        .dout      (obuf_dout[0])
    );

    wire        obuf_1_men;
    wire        obuf_1_wen;
    wire [7:0]  obuf_1_addr;
    wire [31:0] obuf_1_din;
    wire [31:0] obuf_1_bm;

    obuf_select obuf_select_1 (
        .clk            (clk_group[GROUP_OBUF_PINS]),
        .rst            (rst),
        .backtrack_men  (backtrack_obuf_men[1]),
        .backtrack_wen  (backtrack_obuf_wen[1]),
        .backtrack_addr (backtrack_obuf_addr),
        .backtrack_din  (backtrack_obuf_din),
        .backtrack_bm   (backtrack_obuf_bm),
        .array_men      (array_obuf_men[1]),
        .array_wen      (array_obuf_wen[1]),
        .array_addr     (array_obuf_addr),
        .array_din      (array_obuf_din),
        .array_bm       (array_obuf_bm),
        .output_men     (output_obuf_men[1]),
        .output_addr    (output_obuf_addr[1]),
        .output_refused (output_obuf_refused[1]),
        .men            (obuf_1_men),
        .wen            (obuf_1_wen),
        .addr           (obuf_1_addr),
        .din            (obuf_1_din),
        .bm             (obuf_1_bm)
    );

    sram_256x32 obuf_1 (
        .clk       (clk_group[GROUP_OBUF_PINS]),
        .test_mode (test_mode),
        .men       (obuf_1_men),
        .wen       (obuf_1_wen),
        .addr      (obuf_1_addr),
        .din       (obuf_1_din),
        .bm        (obuf_1_bm),
        .dout      (obuf_dout[1])
    );

endmodule
