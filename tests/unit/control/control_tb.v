`timescale 1ns/1ps

module control_tb;

    localparam OKAY  = 0;
    localparam ERROR = 1;
    localparam ABORT = 2;
    localparam HANG  = 3;

    localparam CLK_HALF  = 3.636;
    localparam HCLK_HALF = 5.0;
    localparam TEST_HALF = 2.5;
    localparam RESET_NS  = 80.0;

    // ports of the units
    reg         clk;
    reg         hclk;
    reg         test_clk;
    reg         test_mode;
    reg         scan_en;
    reg         rst_n;
    reg         hresetn;
    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        irq;

    wire [3:0]  clk_group;
    wire        hclk_group;
    wire        rst;
    wire        scan_enable;

    wire        bridge_request;
    wire [9:0]  bridge_address;
    wire        bridge_write;
    wire [31:0] bridge_wdata;
    wire        bridge_acknowledge;
    wire [31:0] bridge_rdata;
    wire        bridge_error;
    wire        core_busy;
    wire        irq_level;

    wire        enable;
    wire        ego_pending;
    wire        frame_begin;
    wire        forward_start;
    wire        warp_start;
    wire [1:0]  warp_tag;
    wire [1:0]  warp_destination;
    wire        warp_running;

    assign warp_running = |warp_destination;
    wire [7:0]  source_pairs;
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

    reg         warp_done;
    wire        kalman_pair;
    reg         kalman_done;
    reg         array_done;
    reg         backtrack_done;
    reg         frame_sent;
    reg         order_error;

    wire [1:0]  bear_men;
    wire        bear_wen;
    wire [7:0]  bear_addr;
    wire [31:0] bear_din;
    wire [31:0] bear_dout_even;
    wire [31:0] bear_dout_odd;

    wire [15:0] frame_near;
    wire [15:0] frame_step;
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

    test_clocks #(.AHB_GROUP(3), .RESET_GROUP(0)) clocks (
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

    ahb_slave slave (
        .hclk               (hclk_group),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hreadyout),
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

    regs #(.LANES(8), .GROUP_BRIDGE(0), .GROUP_CONFIG(1), .GROUP_EGO(2)) registers (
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
        .bear_men           (bear_men),
        .bear_wen           (bear_wen),
        .bear_addr          (bear_addr),
        .bear_din           (bear_din),
        .bear_dout_even     (bear_dout_even),
        .bear_dout_odd      (bear_dout_odd),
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

    frame_ctrl #(.GROUP(1)) sequencer (
        .clk_group       (clk_group),
        .rst             (rst),
        .enable          (enable),
        .ego_pending     (ego_pending),
        .warp_done       (warp_done),
        .kalman_pair     (kalman_pair),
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

    // bearing macros, given to regs while disabled
    sram_256x32 bear_0 (
        .clk       (clk_group[0]),
        .test_mode (test_mode),
        .men       (bear_men[0] & ~enable),
        .wen       (bear_wen),
        .addr      (bear_addr),
        .din       (bear_din),
        .bm        (32'hffffffff),
        .dout      (bear_dout_even)
    );

    sram_256x32 bear_1 (
        .clk       (clk_group[0]),
        .test_mode (test_mode),
        .men       (bear_men[1] & ~enable),
        .wen       (bear_wen),
        .addr      (bear_addr),
        .din       (bear_din),
        .bm        (32'hffffffff),
        .dout      (bear_dout_odd)
    );

    // clocks with a random phase
    integer seed;
    integer random_state;
    integer errors;
    real    clk_phase;
    real    hclk_phase;
    reg     test_clk_run;
    reg     stub_enable;
    reg     monitor_on;

    initial begin
        clk = 1'b0;
        hclk = 1'b0;
        test_clk = 1'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = seed;
        clk_phase = ($urandom(random_state) % 7000) / 1000.0;
        hclk_phase = ($urandom(random_state) % 9000) / 1000.0;
        #(clk_phase);
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        #0.1;
        #(hclk_phase);
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    initial begin
        test_clk_run = 1'b1;
        forever begin
            #(TEST_HALF);
            if (test_clk_run)
                test_clk = ~test_clk;
        end
    end

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL %0.3f us: %0s", $realtime / 1000.0, text);
        end
    endtask

    // AHB master, one transfer at a time
    integer wait_cycles;
    reg     start_now;
    integer transfer_count;
    integer wait_total;

    task automatic ahb(input write, input [11:0] addr, input [31:0] data, input [2:0] size,
                       output [31:0] rdata, output integer result);
        reg first_error;
        integer cycles;
        integer busy_cycles;
        begin
            result = -1;
            busy_cycles = 0;
            rdata = 32'hx;
            if (start_now) begin
                start_now = 1'b0;
            end else begin
                @(posedge hclk);
                #1;
            end
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = addr;
            hwrite = write;
            hsize = size;
            @(negedge hclk);
            if (!hresetn || !hreadyout)
                result = ABORT;
            @(posedge hclk);
            #1;
            hsel = 1'b0;
            htrans = 2'b00;
            haddr = $urandom(random_state);
            hwdata = write ? data : $urandom(random_state);
            first_error = 1'b0;
            cycles = 0;
            while (result < 0) begin
                @(negedge hclk);
                if (!hresetn) begin
                    result = ABORT;
                end else if (hreadyout) begin
                    if (hresp & !first_error)
                        fail("error response without its first cycle");
                    result = hresp ? ERROR : OKAY;
                    rdata = hrdata;
                end else begin
                    if (first_error)
                        fail("wait state after an error cycle");
                    first_error = hresp;
                    cycles = cycles + 1;
                    if (slave.busy_synced && !hresp)
                        busy_cycles = busy_cycles + 1;
                    if (busy_cycles > 2)
                        fail("waiting transfer not ended on the busy indication");
                    if (cycles > 400)
                        result = HANG;
                end
                @(posedge hclk);
                #1;
            end
            wait_cycles = cycles;
            if (result == OKAY) begin
                transfer_count = transfer_count + 1;
                wait_total = wait_total + cycles;
            end
            if (result == HANG)
                fail("transfer hangs");
        end
    endtask

    // two transfers with the second address phase in the first data phase
    task automatic ahb_pipelined(input [11:0] first_addr, input [31:0] first_data, input [11:0] second_addr,
                                 output integer first_result, output [31:0] second_rdata, output integer second_result);
        integer cycles;
        begin
            first_result = -1;
            second_result = -1;
            @(posedge hclk);
            #1;
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = first_addr;
            hwrite = 1'b1;
            hsize = 3'd2;
            @(posedge hclk);
            #1;
            haddr = second_addr;
            hwrite = 1'b0;
            hwdata = first_data;
            cycles = 0;
            while (first_result < 0) begin
                @(negedge hclk);
                if (hreadyout)
                    first_result = hresp ? ERROR : OKAY;
                cycles = cycles + 1;
                if (cycles > 400)
                    first_result = HANG;
                @(posedge hclk);
                #1;
            end
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = $urandom(random_state);
            cycles = 0;
            while (second_result < 0) begin
                @(negedge hclk);
                if (hreadyout) begin
                    second_result = hresp ? ERROR : OKAY;
                    second_rdata = hrdata;
                end
                cycles = cycles + 1;
                if (cycles > 400)
                    second_result = HANG;
                @(posedge hclk);
                #1;
            end
        end
    endtask

    task automatic write_expect(input [11:0] addr, input [31:0] data, input integer expected);
        reg [31:0] rdata;
        integer result;
        begin
            ahb(1'b1, addr, data, 3'd2, rdata, result);
            if (result != expected) begin
                $display("  write %h = %h: response %0d, expected %0d", addr, data, result, expected);
                fail("write response");
            end
        end
    endtask

    task automatic read_expect(input [11:0] addr, input [31:0] data, input integer expected);
        reg [31:0] rdata;
        integer result;
        begin
            ahb(1'b0, addr, 32'h0, 3'd2, rdata, result);
            if (result != expected) begin
                $display("  read %h: response %0d, expected %0d", addr, result, expected);
                fail("read response");
            end else if ((result == OKAY) && (rdata !== data)) begin
                $display("  read %h = %h, expected %h", addr, rdata, data);
                fail("read data");
            end
        end
    endtask

    task automatic read_value(input [11:0] addr, output [31:0] rdata, output integer result);
        begin
            ahb(1'b0, addr, 32'h0, 3'd2, rdata, result);
        end
    endtask

    // resets at the minimum length
    task core_reset;
        begin
            rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
        end
    endtask

    task ahb_reset;
        begin
            @(posedge hclk);
            #1;
            hresetn = 1'b0;
            repeat (8) @(posedge hclk);
            #1;
            hresetn = 1'b1;
        end
    endtask

    // waits until the core answers, a read of STATUS being refused while it clears
    task automatic wait_ready;
        reg [31:0] rdata;
        integer result;
        integer tries;
        begin
            result = ERROR;
            tries = 0;
            while (result != OKAY) begin
                read_value(12'h008, rdata, result);
                tries = tries + 1;
                if (tries > 200) begin
                    fail("core never ready");
                    result = OKAY;
                end
            end
        end
    endtask

    // power-up: every flop without a reset takes a random value
    task power_up_state;
        begin
            slave.bridge_request = $urandom(random_state);
            slave.bridge_address = $urandom(random_state);
            slave.bridge_write = $urandom(random_state);
            slave.bridge_wdata = $urandom(random_state);
            slave.access_address = $urandom(random_state);
            slave.access_write = $urandom(random_state);
            slave.hrdata = $urandom(random_state);
            slave.state = $urandom(random_state);
            slave.hreadyout = $urandom(random_state);
            slave.hresp = $urandom(random_state);
            slave.acknowledge_sync.first_stage = $urandom(random_state);
            slave.acknowledge_sync.second_stage = $urandom(random_state);
            slave.core_busy_sync.first_stage = $urandom(random_state);
            slave.core_busy_sync.second_stage = $urandom(random_state);
            slave.irq_sync.first_stage = $urandom(random_state);
            slave.irq_sync.second_stage = $urandom(random_state);
            registers.bridge_acknowledge = $urandom(random_state);
            registers.bridge_rdata = $urandom(random_state);
            registers.bridge_error = $urandom(random_state);
            registers.access = $urandom(random_state);
            registers.accepted = $urandom(random_state);
            registers.bear_request = $urandom(random_state);
            registers.enable = $urandom(random_state);
            registers.ego_pending = $urandom(random_state);
            registers.core_busy = $urandom(random_state);
            registers.irq_level = $urandom(random_state);
            registers.irq_status = $urandom(random_state);
            registers.irq_enable = $urandom(random_state);
            registers.request_sync.first_stage = $urandom(random_state);
            registers.request_sync.second_stage = $urandom(random_state);
            registers.ahb_reset_sync.first_stage = $urandom(random_state);
            registers.ahb_reset_sync.second_stage = $urandom(random_state);
            registers.near = $urandom(random_state);
            registers.step = $urandom(random_state);
            registers.penalty = $urandom(random_state);
            registers.process_noise = $urandom(random_state);
            registers.gate = $urandom(random_state);
            registers.weight = $urandom(random_state);
            registers.edge_step = $urandom(random_state);
            registers.span_cap = $urandom(random_state);
            registers.shadow_cos = $urandom(random_state);
            registers.shadow_sin = $urandom(random_state);
            registers.shadow_forward = $urandom(random_state);
            registers.shadow_lateral = $urandom(random_state);
            sequencer.front = $urandom(random_state);
            sequencer.warp_state = $urandom(random_state);
            sequencer.warp_tag = $urandom(random_state);
            sequencer.pairs_written = $urandom(random_state);
            sequencer.back = $urandom(random_state);
            sequencer.clearing = $urandom(random_state);
            sequencer.clear_addr = $urandom(random_state);
            sequencer.accept = $urandom(random_state);
            sequencer.tag = $urandom(random_state);
            sequencer.first_frame = $urandom(random_state);
            sequencer.outputting = $urandom(random_state);
            clocks.reset_synchronizer.first_stage = $urandom(random_state);
            clocks.reset_synchronizer.second_stage = $urandom(random_state);
        end
    endtask

    // register file as the bench expects it
    reg [31:0] expected [0:20];

    task set_reset_values;
        integer i;
        begin
            for (i = 0; i <= 20; i = i + 1)
                expected[i] = 32'h0;
            expected[0] = 32'h01e0_6008;
            expected[5] = 32'h0000_0200;
            expected[6] = 32'h0000_0080;
            expected[7] = 32'h0040_4008;
            expected[8] = 32'h0000_0040;
            expected[9] = 32'h0000_0090;
            expected[10] = 32'h0000_0040;
            expected[11] = 32'h0000_0200;
            expected[12] = 32'h0000_0006;
            expected[16] = 32'h0000_4000;
        end
    endtask

    function [31:0] field_mask(input integer word);
        begin
            case (word)
                1: field_mask = 32'h0000_0001;
                4: field_mask = 32'h0000_0007;
                5, 6, 8, 11, 16, 17, 18, 19: field_mask = 32'h0000_ffff;
                7: field_mask = 32'h00ff_ffff;
                9, 10: field_mask = 32'h0000_00ff;
                12: field_mask = 32'h0000_01ff;
                default: field_mask = 32'h0;
            endcase
        end
    endfunction

    task check_configuration;
        integer i;
        begin
            for (i = 4; i <= 19; i = i + 1)
                if ((i <= 12) || (i >= 16))
                    read_expect(i * 4, expected[i], OKAY);
        end
    endtask

    task automatic pipelined_case;
        integer first_result;
        integer second_result;
        reg [31:0] rdata;
        integer k;
        reg [31:0] value;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                value = $urandom(random_state) & 32'h0000_ffff;
                ahb_pipelined(12'h02c, value, 12'h02c, first_result, rdata, second_result);
                if ((first_result != OKAY) || (second_result != OKAY) || (rdata !== value))
                    fail("pipelined write and read");
                ahb_pipelined(12'h008, value, 12'h02c, first_result, rdata, second_result);
                if ((first_result != ERROR) || (second_result != OKAY) || (rdata !== value))
                    fail("pipelined read after an error");
            end
            write_expect(12'h02c, expected[11], OKAY);
        end
    endtask

    // registers and errors
    task register_case;
        integer i;
        reg [31:0] value;
        reg [31:0] rdata;
        integer result;
        begin
            read_expect(12'h000, 32'h01e0_6008, OKAY);
            read_expect(12'h008, 32'h0000_0000, OKAY);
            check_configuration;
            for (i = 1; i <= 19; i = i + 1) begin
                if ((field_mask(i) != 0) && (i != 1)) begin
                    value = $urandom(random_state);
                    write_expect(i * 4, value, OKAY);
                    expected[i] = value & field_mask(i);
                end
            end
            check_configuration;
            read_expect(12'h050, 32'h0, OKAY);
            write_expect(12'h000, 32'hffff_ffff, ERROR);
            write_expect(12'h008, 32'hffff_ffff, ERROR);
            read_expect(12'h000, 32'h01e0_6008, OKAY);
            ahb(1'b1, 12'h014, 32'h1234, 3'd0, rdata, result);
            if (result != ERROR)
                fail("byte write accepted");
            ahb(1'b0, 12'h014, 32'h0, 3'd1, rdata, result);
            if (result != ERROR)
                fail("halfword read accepted");
            ahb(1'b1, 12'h014, 32'h1234, 3'd3, rdata, result);
            if (result != ERROR)
                fail("doubleword write accepted");
            write_expect(12'h016, 32'h1234, ERROR);
            read_expect(12'h019, 32'h0, ERROR);
            write_expect(12'h034, 32'h1, ERROR);
            read_expect(12'h03c, 32'h0, ERROR);
            write_expect(12'h054, 32'h1, ERROR);
            read_expect(12'h07c, 32'h0, ERROR);
            write_expect(12'h100, 32'h1, ERROR);
            read_expect(12'h780, 32'h0, ERROR);
            write_expect(12'h7fc, 32'h1, ERROR);
            write_expect(12'hf80, 32'h1, ERROR);
            read_expect(12'hffc, 32'h0, ERROR);
            check_configuration;
        end
    endtask

    reg [31:0] bearing [0:479];

    task bearing_case;
        integer c;
        integer k;
        begin
            for (c = 0; c < 480; c = c + 1) begin
                bearing[c] = $urandom(random_state);
                write_expect(12'h800 + c * 4, bearing[c], OKAY);
            end
            for (k = 0; k < 480; k = k + 1) begin
                c = (k * 97) % 480;
                read_expect(12'h800 + c * 4, bearing[c], OKAY);
            end
        end
    endtask

    // interrupt sources, enables and the level at the port
    task automatic irq_case;
        integer i;
        begin
            write_expect(12'h010, 32'h7, OKAY);
            expected[4] = 32'h7;
            if (irq !== 1'b0)
                fail("irq high with no source");
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b1;
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b0;
            repeat (5) @(posedge hclk);
            if (irq !== 1'b1)
                fail("irq not raised by order");
            read_expect(12'h00c, 32'h2, OKAY);
            write_expect(12'h00c, 32'h5, OKAY);
            read_expect(12'h00c, 32'h2, OKAY);
            write_expect(12'h00c, 32'h2, OKAY);
            i = 0;
            while ((irq !== 1'b0) && (i < 4)) begin
                @(posedge hclk);
                i = i + 1;
            end
            if (irq !== 1'b0)
                fail("irq not cleared within 3 hclk cycles");
            @(posedge clk_group[0]);
            #1;
            frame_sent = 1'b1;
            @(posedge clk_group[0]);
            #1;
            frame_sent = 1'b0;
            read_expect(12'h00c, 32'h1, OKAY);
            write_expect(12'h010, 32'h6, OKAY);
            expected[4] = 32'h6;
            i = 0;
            while ((irq !== 1'b0) && (i < 4)) begin
                @(posedge hclk);
                i = i + 1;
            end
            if (irq !== 1'b0)
                fail("irq not masked within 3 hclk cycles");
            write_expect(12'h00c, 32'h1, OKAY);

            // commits while disabled are ignored
            write_expect(12'h050, 32'h1, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h008, 32'h0, OKAY);
            read_expect(12'h00c, 32'h0, OKAY);
            if (irq !== 1'b0)
                fail("irq raised by commits while disabled");

            // With the stand-ins idle the warp of frame 1 never ends, so the
            // third commit stays pending and the fourth overruns it.
            write_expect(12'h004, 32'h1, OKAY);
            wait_ready;
            read_expect(12'h008, 32'h2, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h008, 32'h6, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h008, 32'h4, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h008, 32'h24, OKAY);
            read_expect(12'h00c, 32'h0, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h00c, 32'h4, OKAY);
            repeat (4) @(posedge hclk);
            if (irq !== 1'b1)
                fail("irq not raised by ego_overrun");
            write_expect(12'h050, 32'h0, OKAY);
            read_expect(12'h00c, 32'h4, OKAY);
            read_expect(12'h008, 32'h24, OKAY);

            // a disable drops the pending set
            write_expect(12'h004, 32'h0, OKAY);
            read_expect(12'h008, 32'h0, OKAY);
            write_expect(12'h00c, 32'h7, OKAY);
            read_expect(12'h00c, 32'h0, OKAY);
            write_expect(12'h010, 32'h0, OKAY);
            expected[4] = 32'h0;
        end
    endtask

    // The reset indication is held off until the cleared request toggle is in
    // the first stage of its synchronizer, which puts the toggle one clk edge
    // ahead of hresetn at the core. The toggle must stand at 1 beforehand, or
    // clearing it changes nothing.
    task toggle_ahead_reset;
        begin
            if (slave.bridge_request !== 1'b1)
                fail("toggle ahead: request toggle not at 1");
            force registers.ahb_reset_request = 1'b0;
            fork
                ahb_reset;
                begin
                    wait (registers.request_sync.first_stage === 1'b0);
                    #1;
                    release registers.ahb_reset_request;
                end
            join
        end
    endtask

    // a read first when the next write would leave the toggle at 0
    task toggle_parity;
        begin
            if (slave.bridge_request !== 1'b0)
                read_expect(12'h000, 32'h01e0_6008, OKAY);
        end
    endtask

    // hresetn after a write, with the toggle seen ahead of the reset
    task automatic toggle_ahead_case;
        reg [63:0] set;
        reg [31:0] rdata;
        integer result;
        begin
            // last write a single commit, pending behind the warp of frame 1,
            // which never ends with the stand-ins idle
            write_expect(12'h004, 32'h0, OKAY);
            write_expect(12'h00c, 32'h7, OKAY);
            write_expect(12'h004, 32'h1, OKAY);
            wait_ready;
            write_expect(12'h050, 32'h1, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
            read_expect(12'h008, 32'h4, OKAY);
            set = {$urandom(random_state), $urandom(random_state)};
            write_expect(12'h040, {16'h0, set[63:48]}, OKAY);
            write_expect(12'h044, {16'h0, set[47:32]}, OKAY);
            write_expect(12'h048, {16'h0, set[31:16]}, OKAY);
            write_expect(12'h04c, {16'h0, set[15:0]}, OKAY);
            toggle_parity;
            write_expect(12'h050, 32'h1, OKAY);
            toggle_ahead_reset;
            read_value(12'h00c, rdata, result);
            if ((result != OKAY) || (rdata[2] !== 1'b0))
                fail("toggle ahead: commit repeated after hresetn, ego_overrun set");
            read_value(12'h008, rdata, result);
            if ((result != OKAY) || (rdata[5] !== 1'b1))
                fail("toggle ahead: ego_pending lost after hresetn");
            write_expect(12'h004, 32'h0, OKAY);
            write_expect(12'h00c, 32'h7, OKAY);

            // last write a W1C, the bit set again before the reset
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b1;
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b0;
            toggle_parity;
            write_expect(12'h00c, 32'h2, OKAY);
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b1;
            @(posedge clk_group[0]);
            #1;
            order_error = 1'b0;
            toggle_ahead_reset;
            read_value(12'h00c, rdata, result);
            if ((result != OKAY) || (rdata !== 32'h2))
                fail("toggle ahead: W1C repeated after hresetn, order bit cleared");
            write_expect(12'h00c, 32'h7, OKAY);
            read_expect(12'h00c, 32'h0, OKAY);
            read_expect(12'h008, 32'h0, OKAY);
        end
    endtask

    // power-up from random flop values, both resets at the minimum length
    task automatic power_up_case(input integer runs);
        integer run;
        integer order;
        begin
            for (run = 0; run < runs; run = run + 1) begin
                @(posedge hclk);
                #3;
                monitor_on = 1'b0;
                power_up_state;
                order = $urandom(random_state) % 4;
                case (order)
                    0: fork
                        core_reset;
                        ahb_reset;
                    join
                    1: begin
                        core_reset;
                        #($urandom(random_state) % 50);
                        ahb_reset;
                    end
                    2: begin
                        ahb_reset;
                        #($urandom(random_state) % 50);
                        core_reset;
                    end
                    default: fork
                        core_reset;
                        begin
                            #($urandom(random_state) % 60);
                            ahb_reset;
                        end
                    join
                endcase
                monitor_on = 1'b1;
                wait_ready;
                set_reset_values;
                read_expect(12'h000, 32'h01e0_6008, OKAY);
                read_expect(12'h008, 32'h0000_0000, OKAY);
                write_expect(12'h02c, 32'h0000_1357, OKAY);
                read_expect(12'h02c, 32'h0000_1357, OKAY);
                write_expect(12'h02c, 32'h0000_0200, OKAY);
                check_configuration;
            end
        end
    endtask

    // request and acknowledge at 0, a write flips the request and a core
    // reset begins before the core half acts on it
    task automatic hang_case;
        integer run;
        reg [31:0] rdata;
        integer result;
        real lag;
        begin
            for (run = 0; run < 16; run = run + 1) begin
                wait_ready;
                @(posedge hclk);
                #1;
                force slave.bridge_request = 1'b0;
                force registers.bridge_acknowledge = 1'b0;
                repeat (4) @(posedge hclk);
                release slave.bridge_request;
                release registers.bridge_acknowledge;
                #1;
                lag = run * 0.45;
                fork
                    ahb(1'b1, 12'h014, 32'h0000_7777, 3'd2, rdata, result);
                    begin
                        @(posedge slave.bridge_request);
                        #(lag);
                        core_reset;
                    end
                join
                if ((result != ERROR) && (result != OKAY))
                    fail("hang case: no response");
                wait_ready;
                set_reset_values;
                read_expect(12'h014, 32'h0000_0200, OKAY);
                write_expect(12'h014, 32'h0000_0300, OKAY);
                read_expect(12'h014, 32'h0000_0300, OKAY);
                write_expect(12'h014, 32'h0000_0200, OKAY);
            end
        end
    endtask

    // resets in every cycle of a transfer: kind 0 rst_n, 1 hresetn, 2 both;
    // operation 0 register write, 1 register read, 2 bearing write, 3 bearing read
    integer sweep_results [0:3];

    task automatic reset_sweep(input integer kind, input integer operation);
        real offset;
        reg [31:0] value;
        reg [31:0] old_value;
        reg [31:0] rdata;
        reg [11:0] address;
        integer result;
        integer outcome;
        integer column;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                sweep_results[i] = 0;
            offset = 0.0;
            while (offset < 150.0) begin
                column = $urandom(random_state) % 480;
                address = (operation >= 2) ? 12'h800 + column * 4 : 12'h01c;
                old_value = (operation >= 2) ? bearing[column] : expected[7];
                value = (operation >= 2) ? $urandom(random_state) : $urandom(random_state) & 32'h00ff_ffff;
                fork
                    ahb(~operation[0], address, value, 3'd2, rdata, result);
                    begin
                        #(offset);
                        if (kind == 0)
                            core_reset;
                        else if (kind == 1)
                            ahb_reset;
                        else
                            fork
                                core_reset;
                                ahb_reset;
                            join
                    end
                join
                outcome = result;
                sweep_results[result] = sweep_results[result] + 1;
                if (result == HANG)
                    offset = 1000.0;
                if ((result == OKAY) && operation[0] && (rdata !== old_value))
                    fail("read completed with wrong data in a reset");

                // the first transfer after hresetn, in the first cycle
                if (kind == 1) begin
                    start_now = 1'b1;
                    read_value(12'h000, rdata, result);
                    if ((result != OKAY) || (rdata !== 32'h01e0_6008))
                        fail("first transfer after hresetn");
                end

                // the first transfer after the core is ready again, in the first cycle
                if (kind != 1) begin
                    if (slave.busy_synced !== 1'b1)
                        @(posedge slave.busy_synced);
                    @(negedge slave.busy_synced);
                    #1;
                    start_now = 1'b1;
                    read_value(12'h000, rdata, result);
                    if ((result != OKAY) || (rdata !== 32'h01e0_6008))
                        fail("first transfer after the core reset");
                    if (operation < 2)
                        set_reset_values;
                end

                // a write is either done or not, a refused write changes nothing
                if (operation >= 2) begin
                    read_value(address, rdata, result);
                    if ((result != OKAY) || ((rdata !== old_value) && (rdata !== value)))
                        fail("bearing entry corrupted");
                    if ((operation == 2) && (outcome == OKAY) && (rdata !== value))
                        fail("bearing write answered OKAY but lost");
                    if ((operation == 2) && (outcome == ERROR) && (rdata !== old_value))
                        fail("bearing write answered ERROR but done");
                    if (operation == 3)
                        rdata = old_value;
                    bearing[column] = rdata;
                end else if (kind == 1) begin
                    read_value(address, rdata, result);
                    if ((rdata !== old_value) && (rdata !== value))
                        fail("register corrupted by hresetn");
                    expected[7] = rdata;
                end
                repeat (30) @(posedge hclk);
                if (operation >= 2)
                    read_expect(address, bearing[column], OKAY);
                else
                    read_expect(12'h01c, expected[7], OKAY);
                offset = offset + 1.37;
            end
            $display("reset sweep kind %0d operation %0d: okay %0d error %0d abort %0d hang %0d",
                     kind, operation, sweep_results[OKAY], sweep_results[ERROR], sweep_results[ABORT], sweep_results[HANG]);
        end
    endtask


    // stand-ins for the units around frame_ctrl
    integer frame_index;
    integer set_index;
    integer ready_index;
    integer start_index;
    integer warp_count;
    integer warp_pairs;
    integer column_count;
    integer column_gap;
    integer kalman_count;
    integer array_count;
    integer backtrack_count;
    integer output_count;
    integer clear_count;
    integer frames_done;
    integer frames_begun;
    integer forwards_started;
    integer warp_frames;
    reg     warp_busy;
    reg     previous_open;
    reg     output_running;
    reg     backtrack_running;
    reg     last_clearing;
    reg     last_enable;
    reg     last_warp_begin;
    reg     last_output_start;
    reg [15:0] pair_delay;

    reg [63:0] committed [0:15];
    reg [63:0] latched;
    reg [63:0] frame_ego;
    reg [47:0] frame_settings [0:3];
    integer    stall_output;

    wire sequencer_clk = clk_group[1];

    // the kalman writes an odd column back 16 cycles after taking it
    assign kalman_pair = pair_delay[15];

    // every reset ends with the acknowledge equal to the request
    reg last_abandon;
    reg last_request;

    always @(posedge clk_group[0]) begin
        last_abandon <= registers.abandon;
        last_request <= registers.request_synced;
        if (monitor_on && last_abandon && !registers.abandon && (registers.bridge_acknowledge !== last_request))
            fail("acknowledge differs from request after a reset");
    end

    reg trace;
    initial trace = $test$plusargs("trace");
    always @(posedge clk_group[0]) begin
        if (trace && (bear_men & ~{2{enable}}) != 0)
            $display("%0.3f us bear men %b wen %b addr %0d din %h rst %b ahb_reset %b access %0d", $realtime / 1000.0, bear_men, bear_wen, bear_addr, bear_din, rst, registers.ahb_reset, registers.access);
        if (trace && clearing && (clear_addr != clear_count[7:0]) && monitor_on && !rst)
            $display("%0.3f us clear addr %0d count %0d front %0d", $realtime / 1000.0, clear_addr, clear_count, sequencer.front);
    end
    always @(posedge clk_group[1]) begin
        if (trace && (frame_begin || forward_start || warp_start || warp_done || kalman_done || array_done || backtrack_start || backtrack_done || output_start || frame_sent))
            $display("%0.3f us frame %0d/%0d begin %b forward %b warp %b/%b kalman %b array %b backtrack %b/%b output %b/%b front %0d warp %0d back %0d tag %0d/%0d", $realtime / 1000.0, frame_index, set_index,
                     frame_begin, forward_start, warp_start, warp_done, kalman_done, array_done, backtrack_start, backtrack_done, output_start, frame_sent,
                     sequencer.front, sequencer.warp_state, sequencer.back, tag, warp_tag);
    end

    always @(posedge hclk) begin
        if (trace && slave.state != 0)
            $display("%0.3f us ahb state %0d req %b acks %b busy %b hresetn %b addr %h write %b", $realtime / 1000.0, slave.state, bridge_request, slave.acknowledge_synced, slave.busy_synced, hresetn, bridge_address, bridge_write);
    end

    // sequencer outputs against a model built from its other outputs
    reg     last_rst;
    reg     last_forward;
    reg     last_warp_done;
    reg     last_take;
    reg     first_set;
    reg     wait_model;
    reg     run_model;
    reg     expected_wait;
    reg     expected_run;
    integer pair_count;

    always @(posedge sequencer_clk) begin
        // a frame waits for its set from the clear or the previous forward start
        expected_wait = !last_rst && last_enable && !frame_begin && (wait_model || forward_start || (last_clearing && !clearing));

        // every frame but the first after the clear warps until warp_done
        expected_run = !last_rst && last_enable && ((frame_begin && !first_set) || (run_model && !last_warp_done));

        if (monitor_on && !rst) begin
            if (ego_wait !== expected_wait)
                fail("ego_wait differs from the frame schedule");
            if (warp_running !== expected_run)
                fail("warp_running differs from the frame schedule");
            if (warp_running && (warp_destination !== (warp_tag[0] ? 2'b10 : 2'b01)))
                fail("warp destination is not the bank of the warp's frame");
            if (frame_begin !== last_take)
                fail("pending set not taken at once");
            if (forward_start !== (forward && !last_forward))
                fail("forward_start not in the first cycle of the forward pass");
            if (accept !== forward)
                fail("accept differs from the forward pass");
            if (source_pairs !== (forward ? pair_count : 240))
                fail("source_pairs differs from the kalman write-backs");
        end

        wait_model <= expected_wait;
        run_model <= expected_run;
        last_rst <= rst;
        last_forward <= forward & ~rst;
        last_warp_done <= warp_done;
        last_take <= ego_wait & ego_pending & enable & ~rst;
        if (rst || clearing)
            first_set <= 1'b1;
        else if (frame_begin)
            first_set <= 1'b0;
        if (!forward)
            pair_count <= 0;
        else if (kalman_pair)
            pair_count <= pair_count + 1;
    end

    always @(posedge sequencer_clk) begin
        // clear: 240 cycles, addresses in order, no frame work
        last_clearing <= clearing & ~rst;
        last_enable <= enable;
        last_output_start <= output_start;
        if (rst) begin
            clear_count <= 0;
        end else if (clearing) begin
            if (monitor_on && (clear_addr != clear_count[7:0]))
                fail("clear address out of order");
            if (monitor_on && (warp_running || warp_start || frame_begin))
                fail("warp during the clear");
            if (monitor_on && accept)
                fail("accept during the clear");
            clear_count <= clear_count + 1;
        end else begin
            if (monitor_on && last_clearing && (clear_count != 240))
                fail("clear not 240 cycles");
            clear_count <= 0;
        end

        if (!stub_enable || !enable || rst || !monitor_on) begin
            warp_done <= 1'b0;
            kalman_done <= 1'b0;
            array_done <= 1'b0;
            backtrack_done <= 1'b0;
            frame_sent <= 1'b0;
            pair_delay <= 16'd0;
            warp_busy <= 1'b0;
            kalman_count <= 0;
            array_count <= 0;
            column_count <= 0;
            column_gap <= 0;
            warp_count <= 0;
            warp_pairs <= 0;
            backtrack_count <= 0;
            backtrack_running <= 1'b0;
            output_count <= 0;
            output_running <= 1'b0;
            previous_open <= 1'b0;
            frame_index <= 0;
            set_index <= 0;
            ready_index <= 0;
            start_index <= 0;
            last_warp_begin <= 1'b0;
            if (monitor_on && !enable && !last_enable && !rst && (accept || forward_start || frame_begin || warp_start || warp_running || ego_wait ||
                                                                  backtrack_start || output_start || outputting))
                fail("activity while disabled");
        end else begin
            warp_done <= 1'b0;
            kalman_done <= 1'b0;
            array_done <= 1'b0;
            backtrack_done <= 1'b0;
            frame_sent <= 1'b0;
            last_warp_begin <= frame_begin;

            // frame_begin takes a pending set, never ahead of the previous forward start
            if (frame_begin) begin
                latched = {registers.committed_cos, registers.committed_sin, registers.committed_forward, registers.committed_lateral};
                if (latched !== committed[set_index % 16])
                    fail("frame took the wrong ego-motion set");
                if (start_index < set_index)
                    fail("frame_begin before the previous frame's forward start");
                if (warp_tag !== set_index[1:0])
                    fail("warp_tag at frame_begin");
                set_index <= set_index + 1;
                if (set_index == 0)
                    ready_index <= 1;
                frames_begun <= frames_begun + 1;
            end
            if (last_warp_begin)
                frame_ego <= {ego_cos, ego_sin, ego_forward, ego_lateral};
            if (last_warp_begin && ({ego_cos, ego_sin, ego_forward, ego_lateral} !== latched))
                fail("frame copy of the ego-motion set");
            if ((warp_busy || warp_start) && !last_warp_begin && ({ego_cos, ego_sin, ego_forward, ego_lateral} !== frame_ego))
                fail("ego-motion set changed during the warp");
            if (last_warp_begin) begin
                if ((frame_near !== expected[5][15:0]) || (frame_p2_edge !== expected[7][23:16]) || (frame_span_cap !== expected[12][8:0]))
                    fail("frame copy of the configuration");
                if ((frame_q !== expected[8][15:0]) || (frame_gate !== expected[9][7:0]) || (frame_weight !== expected[10][7:0]) || (frame_edge_step !== expected[11][15:0]))
                    fail("frame copy of the kalman configuration");
                frame_settings[(set_index - 1) % 4] = {frame_q, frame_gate, frame_weight, frame_edge_step};
            end

            // The warp of frame n+1 reads bank n behind the kalman of frame n
            // and writes bank n+1.
            if (warp_start) begin
                if (!last_warp_begin)
                    fail("warp_start not one cycle after frame_begin");
                if (!warp_running)
                    fail("warp_start outside warp_running");
                if (set_index == 1)
                    fail("warp started in frame 0");
                if ((warp_tag !== set_index[1:0] - 2'd1) || (tag !== set_index[1:0] - 2'd2) || (bank === warp_tag[0]))
                    fail("warp_start tag or bank");
                warp_busy <= 1'b1;
                warp_pairs <= 0;
                warp_count <= 40 + $urandom(random_state) % 400;
                warp_frames <= warp_frames + 1;
            end
            if (warp_busy) begin
                if (!warp_running)
                    fail("warp runs outside warp_running");
                if ((warp_tag !== set_index[1:0] - 2'd1) || (tag !== warp_tag - 2'd1))
                    fail("warp tag during the warp");
                if (forward && (bank === warp_tag[0]))
                    fail("warp writes the kalman's bank");
                if (source_pairs < warp_pairs)
                    fail("source_pairs fell during the warp");
                if (warp_pairs < 240) begin
                    if ((warp_pairs < source_pairs) && $urandom(random_state) % 2)
                        warp_pairs <= warp_pairs + 1;
                end else if (warp_count == 0) begin
                    warp_done <= 1'b1;
                    warp_busy <= 1'b0;
                    ready_index <= ready_index + 1;
                end else begin
                    warp_count <= warp_count - 1;
                end
            end

            // forward start: set taken, warp done, previous output started
            if (forward_start) begin
                if (start_index != frame_index)
                    fail("forward start before the previous forward pass ended");
                if (set_index <= frame_index)
                    fail("forward start before frame_begin");
                if (ready_index <= frame_index)
                    fail("forward start before the warp ended");
                if (previous_open || last_output_start)
                    fail("forward start before the previous output started");
                start_index <= start_index + 1;
                forwards_started <= forwards_started + 1;
            end

            // forward pass: 480 columns, then kalman_done and array_done
            if (accept && !kalman_done && (set_index <= frame_index))
                fail("accept before frame_begin");
            if (accept && !kalman_done && (ready_index <= frame_index))
                fail("accept before the warp ended");
            if (accept && !kalman_done && previous_open)
                fail("accept before the previous output started");
            if (accept && warp_running && (warp_tag[0] === bank))
                fail("kalman's bank given to the warp");
            if (accept && !forward_start && ({forward_q, forward_gate, forward_weight, forward_edge_step} !== frame_settings[frame_index % 4]))
                fail("forward copy of the kalman configuration");
            pair_delay <= {pair_delay[14:0], 1'b0};
            if (accept && !kalman_done && (column_count < 480)) begin
                if ((bank !== frame_index[0]) || (tag !== frame_index[1:0]))
                    fail("forward bank or tag");
                if (column_gap == 0) begin
                    column_count <= column_count + 1;
                    column_gap <= $urandom(random_state) % 3;
                    pair_delay <= {pair_delay[14:0], column_count[0]};
                    if (column_count == 479) begin
                        kalman_count <= 16 + $urandom(random_state) % 12;
                        array_count <= 1 + $urandom(random_state) % 30;
                    end
                end else begin
                    column_gap <= column_gap - 1;
                end
            end
            if (kalman_count > 0) begin
                kalman_count <= kalman_count - 1;
                if (kalman_count == 1)
                    kalman_done <= 1'b1;
            end
            if (kalman_done) begin
                if (pair_count != 240)
                    fail("kalman_done before the last write-back");
                column_count <= 0;
                previous_open <= 1'b1;
                frame_index <= frame_index + 1;
                frames_done <= frames_done + 1;
            end
            if (array_count > 0) begin
                array_count <= array_count - 1;
                if (array_count == 1)
                    array_done <= 1'b1;
            end

            // backtrack and output
            if (backtrack_start) begin
                if (backtrack_running)
                    fail("backtrack started twice");
                backtrack_running <= 1'b1;
                backtrack_count <= 50 + $urandom(random_state) % 200;
            end
            if (backtrack_running) begin
                if (backtrack_count == 0) begin
                    backtrack_done <= 1'b1;
                    backtrack_running <= 1'b0;
                end else begin
                    backtrack_count <= backtrack_count - 1;
                end
            end
            if (output_start) begin
                if (output_running)
                    fail("output started over a running output");
                if (backtrack_running)
                    fail("output started before backtrack_done");
                output_running <= 1'b1;
                previous_open <= 1'b0;
                output_count <= 480 + $urandom(random_state) % stall_output;
            end
            if (output_running) begin
                if (output_count == 0) begin
                    frame_sent <= 1'b1;
                    output_running <= 1'b0;
                end else begin
                    output_count <= output_count - 1;
                end
            end
        end
    end

    // backtrack_start needs both the array and the kalman unit of the frame done
    reg kalman_done_seen;
    reg array_done_seen;

    always @(posedge sequencer_clk) begin
        if (!enable || rst) begin
            kalman_done_seen <= 1'b0;
            array_done_seen <= 1'b0;
        end else begin
            if (kalman_done)
                kalman_done_seen <= 1'b1;
            if (array_done)
                array_done_seen <= 1'b1;
            if (backtrack_start) begin
                if (!(kalman_done_seen || kalman_done) || !(array_done_seen || array_done))
                    fail("backtrack_start before the forward pass drained");
                kalman_done_seen <= kalman_done;
                array_done_seen <= array_done;
            end
        end
    end

    task automatic commit_set(input [63:0] set);
        begin
            write_expect(12'h040, {16'h0, set[63:48]}, OKAY);
            write_expect(12'h044, {16'h0, set[47:32]}, OKAY);
            write_expect(12'h048, {16'h0, set[31:16]}, OKAY);
            write_expect(12'h04c, {16'h0, set[15:0]}, OKAY);
            write_expect(12'h050, 32'h1, OKAY);
        end
    endtask

    // waits until frame n has taken its set, started its forward pass or ended it
    task automatic wait_begun(input integer n);
        begin
            while (frames_begun <= n)
                @(posedge clk);
        end
    endtask

    task automatic wait_forward(input integer n);
        begin
            while (forwards_started <= n)
                @(posedge clk);
        end
    endtask

    task automatic wait_done(input integer n);
        begin
            while (frames_done <= n)
                @(posedge clk);
        end
    endtask

    // A frame copies these at its frame_begin, so they are written only
    // while no set is pending.
    task automatic new_kalman_configuration;
        reg [31:0] value;
        integer i;
        begin
            for (i = 8; i <= 11; i = i + 1) begin
                value = $urandom(random_state) & field_mask(i);
                write_expect(i * 4, value, OKAY);
                expected[i] = value;
            end
        end
    endtask

    task automatic frame_case;
        integer n;
        reg [63:0] set;
        reg [31:0] rdata;
        integer result;
        integer i;
        begin
            frames_done = 0;
            frames_begun = 0;
            forwards_started = 0;
            warp_frames = 0;
            stall_output = 1200;
            stub_enable = 1'b1;
            write_expect(12'h014, 32'h0000_0300, OKAY);
            expected[5] = 32'h0000_0300;
            write_expect(12'h01c, 32'h0033_2211, OKAY);
            expected[7] = 32'h0033_2211;

            // enable: the clear refuses every access until it ends, the
            // transfer right behind the enable write included
            write_expect(12'h004, 32'h1, OKAY);
            start_now = 1'b1;
            read_expect(12'h008, 32'h0, ERROR);
            write_expect(12'h040, 32'h1, ERROR);
            wait_ready;
            read_expect(12'h008, 32'h2, OKAY);
            read_expect(12'h800, bearing[0], ERROR);
            write_expect(12'h804, 32'h0, ERROR);

            // The set of frame n+1 is committed once frame n has its own. It
            // is taken at the forward start of frame n, or at once when the
            // commit comes later.
            committed[0] = {$urandom(random_state), $urandom(random_state)};
            commit_set(committed[0]);
            for (n = 0; n < 6; n = n + 1) begin
                wait_begun(n);
                new_kalman_configuration;
                committed[n + 1] = {$urandom(random_state), $urandom(random_state)};
                if (n == 2) begin
                    // two commits before the frame: the later one counts
                    write_expect(12'h030, 32'h0000_0011, OKAY);
                    expected[12] = 32'h0000_0011;
                    commit_set(~committed[n + 1]);
                    commit_set(committed[n + 1]);
                    read_value(12'h00c, rdata, result);
                    if ((result != OKAY) || (rdata[2] !== 1'b1))
                        fail("ego_overrun not set by two commits");
                    write_expect(12'h00c, 32'h7, OKAY);
                    wait_forward(n);
                end else if (n == 4) begin
                    // a late commit leaves the next frame waiting for its set during this forward pass
                    wait_forward(n);
                    repeat (20) @(posedge clk);
                    read_value(12'h008, rdata, result);
                    if ((result != OKAY) || (rdata[1] !== 1'b1) || (rdata[2] !== 1'b1) || (rdata[5] !== 1'b0) || (rdata[17:16] !== 2'd0))
                        fail("STATUS while waiting for a set");
                    commit_set(committed[n + 1]);
                end else if (n == 5) begin
                    wait_done(n);
                end else begin
                    // the shadow set may change again before the frame takes the committed one
                    commit_set(committed[n + 1]);
                    write_expect(12'h040, ~committed[n + 1][63:48], OKAY);
                    write_expect(12'h04c, ~committed[n + 1][15:0], OKAY);
                    wait_forward(n);
                end
            end
            repeat (20) @(posedge clk);
            read_value(12'h008, rdata, result);
            if ((result != OKAY) || (rdata[1] !== 1'b1) || (rdata[2] !== 1'b0) || (rdata[5] !== 1'b0) || (rdata[17:16] !== 2'd1))
                fail("STATUS while waiting for the set of frame 6");
            if (warp_frames != 5)
                fail("warp count over six frames");

            // Disable in the middle of frame 6. The set of frame 7 is pending
            // until the forward start of frame 6, which the disable may come
            // before or after.
            commit_set(committed[6]);
            committed[7] = {$urandom(random_state), $urandom(random_state)};
            commit_set(committed[7]);
            read_value(12'h008, rdata, result);
            if ((result != OKAY) || (rdata[5] !== 1'b1))
                fail("set of frame 7 not pending during the warp of frame 6");
            repeat (300 + $urandom(random_state) % 800) @(posedge clk);
            write_expect(12'h004, 32'h0, OKAY);
            read_expect(12'h008, 32'h0, OKAY);
            repeat (50) @(posedge clk);
            if (accept || outputting || clearing || warp_running || ego_wait)
                fail("still busy after disable");

            // commits while disabled are ignored
            write_expect(12'h00c, 32'h7, OKAY);
            commit_set({$urandom(random_state), $urandom(random_state)});
            commit_set({$urandom(random_state), $urandom(random_state)});
            read_expect(12'h008, 32'h0, OKAY);
            read_expect(12'h00c, 32'h0, OKAY);

            // enable again: clear, frame 0 waits for a new set and has no warp
            warp_frames = 0;
            frames_begun = 0;
            forwards_started = 0;
            frames_done = 0;
            write_expect(12'h004, 32'h1, OKAY);
            wait_ready;
            read_expect(12'h008, 32'h2, OKAY);
            repeat (50) @(posedge clk);
            if (frames_begun != 0)
                fail("frame took a set committed while disabled");
            committed[0] = {$urandom(random_state), $urandom(random_state)};
            commit_set(committed[0]);
            for (n = 0; n < 2; n = n + 1) begin
                wait_begun(n);
                committed[n + 1] = {$urandom(random_state), $urandom(random_state)};
                commit_set(committed[n + 1]);
                wait_done(n);
            end
            if (warp_frames != 2)
                fail("warp count after enable");

            // core reset in the middle of a frame
            repeat (500) @(posedge clk);
            core_reset;
            if (slave.busy_synced !== 1'b1)
                @(posedge slave.busy_synced);
            @(negedge slave.busy_synced);
            read_expect(12'h004, 32'h0, OKAY);
            read_expect(12'h008, 32'h0, OKAY);
            set_reset_values;
            check_configuration;
            stub_enable = 1'b0;
        end
    endtask

    task run_cases;
        integer kind;
        integer operation;
        begin
            power_up_state;
            fork
                core_reset;
                ahb_reset;
            join
            monitor_on = 1'b1;
            wait_ready;
            set_reset_values;
            power_up_case(24);
            register_case;
            pipelined_case;
            bearing_case;
            irq_case;
            toggle_ahead_case;
            hang_case;
            for (kind = 0; kind < 3; kind = kind + 1)
                for (operation = 0; operation < 4; operation = operation + 1)
                    reset_sweep(kind, operation);
            set_reset_values;
            check_configuration;
            frame_case;
        end
    endtask

    initial begin
        errors = 0;
        transfer_count = 0;
        wait_total = 0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b1;
        hresetn = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'h0;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'h0;
        warp_done = 1'b0;
        kalman_done = 1'b0;
        array_done = 1'b0;
        backtrack_done = 1'b0;
        frame_sent = 1'b0;
        order_error = 1'b0;
        stub_enable = 1'b0;
        monitor_on = 1'b0;
        start_now = 1'b0;

        $display("clock phases: clk %0.3f ns, hclk %0.3f ns", clk_phase, hclk_phase);
        run_cases;

        if (transfer_count > 0)
            $display("OKAY transfers %0d, mean wait states %0.2f", transfer_count, wait_total * 1.0 / transfer_count);
        if (errors == 0)
            $display("PASS control_tb seed %0d", seed);
        else
            $display("FAIL control_tb seed %0d: %0d errors", seed, errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL control_tb: watchdog");
        $finish;
    end

endmodule
