`timescale 1ns/1ps

module tb_array;

    parameter LANES = 8;
    parameter MAX_FRAMES = 16;

    localparam STEPS = 96 / LANES;

    reg clk = 1'b0;
    always #3.636 clk = ~clk;

    wire [3:0] clk_group = {4{clk}};
    reg        rst = 1'b1;
    reg        enable = 1'b0;

    // configuration and posterior stream
    reg         frame_load = 1'b0;
    reg  [15:0] near = 16'd0;
    reg  [15:0] step = 16'd0;
    reg  [7:0]  p1 = 8'd0;
    reg  [7:0]  p2 = 8'd0;
    reg  [7:0]  p2_edge = 8'd0;
    reg         post_valid = 1'b0;
    wire        post_ready;
    reg  [8:0]  column = 9'd0;
    reg  [15:0] z = 16'd0;
    reg  [7:0]  w = 8'd0;
    reg         edge_flag = 1'b0;
    reg         tracked = 1'b0;
    reg         measured = 1'b0;

    wire [5:0]   array_ptr_men;
    wire [5:0]   array_ptr_wen;
    wire [7:0]   array_ptr_addr;
    wire [191:0] array_ptr_din;
    wire [191:0] array_ptr_bm;
    wire [1:0]   array_obuf_men;
    wire [1:0]   array_obuf_wen;
    wire [7:0]   array_obuf_addr;
    wire [31:0]  array_obuf_din;
    wire [31:0]  array_obuf_bm;
    wire [6:0]   last_best;
    wire         array_done;
    wire [15:0]  array_near;
    wire [15:0]  array_step;

    reg          start = 1'b0;
    wire [5:0]   walk_ptr_men;
    wire [7:0]   walk_ptr_addr;
    wire [383:0] ptr_dout;
    wire [1:0]   walk_obuf_men;
    wire [1:0]   walk_obuf_wen;
    wire [7:0]   walk_obuf_addr;
    wire [31:0]  walk_obuf_din;
    wire [31:0]  walk_obuf_bm;
    wire [63:0]  obuf_dout;
    wire         walk_done;

    // bench read port, used after the backtrack like bound_out
    reg  [5:0]   bench_ptr_men = 6'd0;
    reg  [1:0]   bench_obuf_men = 2'd0;
    reg  [7:0]   bench_addr = 8'd0;

    cost_array #(.LANES(LANES)) array (
        .clk_group  (clk_group),
        .rst        (rst),
        .test_mode  (1'b0),
        .enable     (enable),
        .frame_load (frame_load),
        .near       (near),
        .step       (step),
        .p1         (p1),
        .p2         (p2),
        .p2_edge    (p2_edge),
        .post_valid (post_valid),
        .post_ready (post_ready),
        .post_column   (column),
        .post_z        (z),
        .post_w        (w),
        .post_edge     (edge_flag),
        .post_tracked  (tracked),
        .post_measured (measured),
        .ptr_men    (array_ptr_men),
        .ptr_wen    (array_ptr_wen),
        .ptr_addr   (array_ptr_addr),
        .ptr_din    (array_ptr_din),
        .ptr_bm     (array_ptr_bm),
        .obuf_men   (array_obuf_men),
        .obuf_wen   (array_obuf_wen),
        .obuf_addr  (array_obuf_addr),
        .obuf_din   (array_obuf_din),
        .obuf_bm    (array_obuf_bm),
        .last_best  (last_best),
        .array_done (array_done),
        .frame_near (array_near),
        .frame_step (array_step)
    );

    backtrack walk (
        .clk_group (clk_group),
        .rst       (rst),
        .enable    (enable),
        .start     (start),
        .last_best (last_best),
        .ptr_men   (walk_ptr_men),
        .ptr_addr  (walk_ptr_addr),
        .ptr_dout  (ptr_dout),
        .obuf_men  (walk_obuf_men),
        .obuf_wen  (walk_obuf_wen),
        .obuf_addr (walk_obuf_addr),
        .obuf_din  (walk_obuf_din),
        .obuf_bm   (walk_obuf_bm),
        .obuf_dout (obuf_dout),
        .done      (walk_done)
    );

    // pointer macros: the array's write, else the backtrack's read
    genvar i;

    generate
        for (i = 0; i < 6; i = i + 1) begin : pointer_bank
            wire       men = array_ptr_men[i] | walk_ptr_men[i] | bench_ptr_men[i];
            wire [7:0] addr = array_ptr_men[i] ? array_ptr_addr : (walk_ptr_men[i] ? walk_ptr_addr : bench_addr);

            sram_256x64 memory (
                .clk       (clk),
                .test_mode (1'b0),
                .men       (men),
                .wen       (array_ptr_wen[i]),
                .addr      (addr),
                .din       (array_ptr_din[64*(i%3) +: 64]),
                .bm        (array_ptr_bm[64*(i%3) +: 64]),
                .dout      (ptr_dout[64*i +: 64])
            );
        end

        // output buffer: backtrack, then the array, then the bench
        for (i = 0; i < 2; i = i + 1) begin : buffer_bank
            wire        men = walk_obuf_men[i] | array_obuf_men[i] | bench_obuf_men[i];
            wire        wen = walk_obuf_men[i] ? walk_obuf_wen[i] : (array_obuf_men[i] & array_obuf_wen[i]);
            wire [7:0]  addr = walk_obuf_men[i] ? walk_obuf_addr : (array_obuf_men[i] ? array_obuf_addr : bench_addr);
            wire [31:0] din = walk_obuf_men[i] ? walk_obuf_din : array_obuf_din;
            wire [31:0] bm = walk_obuf_men[i] ? walk_obuf_bm : array_obuf_bm;

            sram_256x32 memory (
                .clk       (clk),
                .test_mode (1'b0),
                .men       (men),
                .wen       (wen),
                .addr      (addr),
                .din       (din),
                .bm        (bm),
                .dout      (obuf_dout[32*i +: 32])
            );
        end
    endgenerate

    // vectors
    reg [63:0] config_words [0:MAX_FRAMES-1];
    reg [26:0] column_words [0:480*MAX_FRAMES-1];
    reg [63:0] pointer_words [0:1440*MAX_FRAMES-1];
    reg [31:0] buffer_words [0:480*MAX_FRAMES-1];

    integer frames = 0;
    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // column feeder: holds valid until accepted, optional random gaps
    reg     feeding = 1'b0;
    reg     gaps = 1'b0;
    integer frame = 0;
    integer limit = 480;
    integer sent = 0;
    integer next_sent;
    integer pause = 0;
    integer last_accept = 0;
    integer interval_min = 0;
    integer interval_max = 0;
    integer final_accept = 0;
    reg [26:0] word;

    always @(posedge clk) begin
        next_sent = sent;
        if (post_valid && post_ready) begin
            next_sent = sent + 1;
            if (sent > 0) begin
                if (interval_min == 0 || cycle - last_accept < interval_min)
                    interval_min = cycle - last_accept;
                if (cycle - last_accept > interval_max)
                    interval_max = cycle - last_accept;
            end
            last_accept = cycle;
            if (sent == 479)
                final_accept = cycle;
        end
        sent <= next_sent;
        // a gap of up to three column times after one column in four
        if (post_valid && post_ready && gaps && ($random & 3) == 0)
            pause = {$random} % (3 * STEPS);
        else if (pause > 0)
            pause = pause - 1;
        if (!feeding) begin
            post_valid <= 1'b0;
        end else if (post_valid && !post_ready) begin
            post_valid <= 1'b1;
        end else if (next_sent < limit && pause == 0) begin
            word = column_words[480*frame + next_sent];
            post_valid <= 1'b1;
            column <= next_sent;
            z <= word[15:0];
            w <= word[23:16];
            edge_flag <= word[24];
            tracked <= word[25];
            measured <= word[26];
        end else begin
            post_valid <= 1'b0;
        end
    end

    // unit-level rules
    integer done_count = 0;
    integer done_cycle = 0;
    integer start_cycle = 0;
    integer walk_done_cycle = 0;

    always @(posedge clk) begin
        if (array_ptr_men != 6'd0 && walk_ptr_men != 6'd0) begin
            $display("ERROR cycle %0d: array and backtrack use the pointer macros together", cycle);
            errors = errors + 1;
        end
        if ((array_obuf_men & walk_obuf_men) != 2'd0) begin
            $display("ERROR cycle %0d: array and backtrack use one output-buffer macro together", cycle);
            errors = errors + 1;
        end
        // the walk reads the three macros of one parity, whatever the pointer
        if (walk_ptr_men != 6'd0 && walk_ptr_men != 6'b000111 && walk_ptr_men != 6'b111000) begin
            $display("ERROR cycle %0d: backtrack pointer enables %b", cycle, walk_ptr_men);
            errors = errors + 1;
        end
        if (walk.active && (array_ptr_men != 6'd0 || array_obuf_men != 2'd0)) begin
            $display("ERROR cycle %0d: array writes during the backtrack", cycle);
            errors = errors + 1;
        end
        if (array_done) begin
            done_count = done_count + 1;
            done_cycle = cycle;
        end
        if (start)
            start_cycle = cycle;
        if (walk_done)
            walk_done_cycle = cycle;
    end

    // compare the macros with the expected words through the read ports
    task check_frame;
        integer c;
        integer g;
        reg [63:0] got;
        reg [31:0] entry;
        begin
            for (c = 0; c < 480; c = c + 1) begin
                for (g = 0; g < 3; g = g + 1) begin
                    @(negedge clk);
                    bench_ptr_men <= 6'd1 << (3 * (c % 2) + g);
                    bench_addr <= c >> 1;
                    @(negedge clk);
                    bench_ptr_men <= 6'd0;
                    @(negedge clk);
                    got = ptr_dout[64*(3*(c%2)+g) +: 64];
                    if (got !== pointer_words[1440*frame + 3*c + g]) begin
                        if (errors < 20)
                            $display("ERROR frame %0d column %0d word %0d: pointers %h, expected %h", frame, c, g, got, pointer_words[1440*frame + 3*c + g]);
                        errors = errors + 1;
                    end
                end
                @(negedge clk);
                bench_obuf_men <= 2'd1 << (c % 2);
                bench_addr <= c >> 1;
                @(negedge clk);
                bench_obuf_men <= 2'd0;
                @(negedge clk);
                entry = obuf_dout[32*(c%2) +: 32];
                if (entry !== buffer_words[480*frame + c]) begin
                    if (errors < 20)
                        $display("ERROR frame %0d column %0d: entry %h, expected %h (best %0d/%0d, smoothed %0d/%0d)", frame, c, entry, buffer_words[480*frame + c], entry[22:16], buffer_words[480*frame + c][22:16], entry[29:23], buffer_words[480*frame + c][29:23]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task set_config;
        input [63:0] value;
        begin
            near <= value[15:0];
            step <= value[31:16];
            p1 <= value[39:32];
            p2 <= value[47:40];
            p2_edge <= value[55:48];
            gaps <= value[56];
        end
    endtask

    // the next frame takes its set while this forward pass runs
    task next_config;
        begin
            near <= $random;
            step <= $random;
            p1 <= $random;
            p2 <= $random;
            p2_edge <= $random;
        end
    endtask

    // watchdog
    always @(posedge clk) begin
        if (cycle > 400000) begin
            $display("ARRAY FAIL: time-out at cycle %0d (frame %0d, %0d columns sent, array_done %0d, start %0d, done %0d)", cycle, frame, sent, done_count, start_cycle, walk_done_cycle);
            $finish;
        end
    end

    reg [1023:0] directory;
    integer walk_cycles;
    integer slowest_walk = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("ARRAY FAIL: +vectors=DIR missing");
            $finish;
        end
        if (!$value$plusargs("frames=%d", frames)) begin
            $display("ARRAY FAIL: +frames=N missing");
            $finish;
        end
        if (frames < 1 || frames > MAX_FRAMES) begin
            $display("ARRAY FAIL: %0d frames, the bench holds 1 to %0d", frames, MAX_FRAMES);
            $finish;
        end
        $readmemh({directory, "/config.hex"}, config_words, 0, frames - 1);
        $readmemh({directory, "/columns.hex"}, column_words, 0, 480 * frames - 1);
        $readmemh({directory, "/pointers.hex"}, pointer_words, 0, 1440 * frames - 1);
        $readmemh({directory, "/buffer.hex"}, buffer_words, 0, 480 * frames - 1);

        repeat (8) @(negedge clk);
        rst <= 1'b0;
        @(negedge clk);
        enable <= 1'b1;

        for (frame = 0; frame < frames; frame = frame + 1) begin
            // an abandoned frame first: 150 columns, then enable drops
            if (frame == 4) begin
                @(negedge clk);
                set_config(config_words[frame]);
                frame_load <= 1'b1;
                limit = 150;
                @(negedge clk);
                frame_load <= 1'b0;
                next_config;
                sent <= 0;
                feeding <= 1'b1;
                @(negedge clk);
                wait (sent == 150);
                @(negedge clk);
                feeding <= 1'b0;
                enable <= 1'b0;
                repeat (3) @(negedge clk);
                enable <= 1'b1;
                repeat (2) @(negedge clk);
            end

            // the forward start copies the configuration ahead of column 0
            @(negedge clk);
            set_config(config_words[frame]);
            frame_load <= 1'b1;
            limit = 480;
            interval_min = 0;
            interval_max = 0;
            done_count = 0;
            @(negedge clk);
            frame_load <= 1'b0;
            next_config;
            sent <= 0;
            feeding <= 1'b1;
            @(negedge clk);
            wait (sent == 480);
            @(negedge clk);
            feeding <= 1'b0;

            // and it may change again while this one drains
            near <= ~config_words[frame][15:0];
            step <= ~config_words[frame][31:16];
            p1 <= ~config_words[frame][39:32];
            p2 <= ~config_words[frame][47:40];
            p2_edge <= ~config_words[frame][55:48];

            wait (done_count == 1);
            repeat (2) @(negedge clk);
            start <= 1'b1;
            @(negedge clk);
            start <= 1'b0;
            wait (walk_done_cycle > start_cycle);
            walk_cycles = walk_done_cycle - start_cycle;
            repeat (4) @(negedge clk);
            if (done_count != 1) begin
                $display("ERROR frame %0d: %0d array_done pulses", frame, done_count);
                errors = errors + 1;
            end
            check_frame;
            $display("frame %0d (%0s): cycles per column %0d to %0d, last column to array_done %0d, backtrack cycles %0d",
                     frame, gaps ? "random gaps" : "full rate", interval_min, interval_max, done_cycle - final_accept, walk_cycles);
            if (!gaps && (interval_min != STEPS || interval_max != STEPS)) begin
                $display("ERROR frame %0d: full-rate columns every %0d to %0d cycles, expected %0d", frame, interval_min, interval_max, STEPS);
                errors = errors + 1;
            end
            if (done_cycle - final_accept != STEPS + 8) begin
                $display("ERROR frame %0d: array_done %0d cycles after the last column, expected %0d", frame, done_cycle - final_accept, STEPS + 8);
                errors = errors + 1;
            end
            if (walk_cycles != 960) begin
                $display("ERROR frame %0d: backtrack took %0d cycles", frame, walk_cycles);
                errors = errors + 1;
            end

            // bound_out takes NEAR and STEP of its frame from the array
            if ((array_near !== config_words[frame][15:0]) || (array_step !== config_words[frame][31:16])) begin
                $display("ERROR frame %0d: array copy of NEAR %h and STEP %h, expected %h and %h", frame, array_near, array_step, config_words[frame][15:0], config_words[frame][31:16]);
                errors = errors + 1;
            end
        end

        if (errors == 0 && frames > 0)
            $display("ARRAY PASS lanes %0d frames %0d", LANES, frames);
        else
            $display("ARRAY FAIL lanes %0d: %0d errors", LANES, errors);
        $finish;
    end

endmodule
