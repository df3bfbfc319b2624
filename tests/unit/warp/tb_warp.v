`timescale 1ns/1ps

module tb_warp;

    reg          clk;
    reg          rst;
    reg          start;
    reg  [15:0]  config_word [0:6];
    reg  [47:0]  expect_even [0:239];
    reg  [47:0]  expect_odd [0:239];
    reg  [1023:0] scene;
    reg  [1023:0] directory;
    reg  [2047:0] path;

    wire         done;
    wire         src_e_men;
    wire         src_e_wen;
    wire [7:0]   src_e_addr;
    wire [47:0]  src_e_din;
    wire [47:0]  src_e_bm;
    wire [47:0]  src_e_dout;
    wire         src_o_men;
    wire         src_o_wen;
    wire [7:0]   src_o_addr;
    wire [47:0]  src_o_din;
    wire [47:0]  src_o_bm;
    wire [47:0]  src_o_dout;
    wire         dst_e_men;
    wire         dst_e_wen;
    wire [7:0]   dst_e_addr;
    wire [47:0]  dst_e_din;
    wire [47:0]  dst_e_bm;
    wire [47:0]  dst_e_dout;
    wire         dst_o_men;
    wire         dst_o_wen;
    wire [7:0]   dst_o_addr;
    wire [47:0]  dst_o_din;
    wire [47:0]  dst_o_bm;
    wire [47:0]  dst_o_dout;
    wire         bear_e_men;
    wire         bear_e_wen;
    wire [7:0]   bear_e_addr;
    wire [31:0]  bear_e_din;
    wire [31:0]  bear_e_bm;
    wire [31:0]  bear_e_dout;
    wire         bear_o_men;
    wire         bear_o_wen;
    wire [7:0]   bear_o_addr;
    wire [31:0]  bear_o_din;
    wire [31:0]  bear_o_bm;
    wire [31:0]  bear_o_dout;

    integer      cycle;
    integer      started_at;
    integer      finished_at;
    integer      errors;
    integer      accesses_after_done;
    integer      done_pulses;
    integer      pass;
    integer      column;
    integer      issued;
    integer      stalled;
    integer      starved;
    integer      fetches;
    integer      slides;
    integer      candidates;
    reg          running;

    warp dut (
        .clk_group   ({4{clk}}),
        .rst         (rst),
        .test_mode   (1'b0),
        .start       (start),
        .tag         (config_word[0][1:0]),
        .source_pairs (8'd240),
        .kalman_access (1'b0),
        .span_cap    (config_word[1][8:0]),
        .edge_step   (config_word[2]),
        .ego_cos     (config_word[3]),
        .ego_sin     (config_word[4]),
        .ego_forward (config_word[5]),
        .ego_lateral (config_word[6]),
        .done        (done),
        .src_e_men   (src_e_men),
        .src_e_wen   (src_e_wen),
        .src_e_addr  (src_e_addr),
        .src_e_din   (src_e_din),
        .src_e_bm    (src_e_bm),
        .src_e_dout  (src_e_dout),
        .src_o_men   (src_o_men),
        .src_o_wen   (src_o_wen),
        .src_o_addr  (src_o_addr),
        .src_o_din   (src_o_din),
        .src_o_bm    (src_o_bm),
        .src_o_dout  (src_o_dout),
        .dst_e_men   (dst_e_men),
        .dst_e_wen   (dst_e_wen),
        .dst_e_addr  (dst_e_addr),
        .dst_e_din   (dst_e_din),
        .dst_e_bm    (dst_e_bm),
        .dst_e_dout  (dst_e_dout),
        .dst_o_men   (dst_o_men),
        .dst_o_wen   (dst_o_wen),
        .dst_o_addr  (dst_o_addr),
        .dst_o_din   (dst_o_din),
        .dst_o_bm    (dst_o_bm),
        .dst_o_dout  (dst_o_dout),
        .bear_e_men  (bear_e_men),
        .bear_e_wen  (bear_e_wen),
        .bear_e_addr (bear_e_addr),
        .bear_e_din  (bear_e_din),
        .bear_e_bm   (bear_e_bm),
        .bear_e_dout (bear_e_dout),
        .bear_o_men  (bear_o_men),
        .bear_o_wen  (bear_o_wen),
        .bear_o_addr (bear_o_addr),
        .bear_o_din  (bear_o_din),
        .bear_o_bm   (bear_o_bm),
        .bear_o_dout (bear_o_dout)
    );

    sram_256x48 source_even (.clk(clk), .test_mode(1'b0), .men(src_e_men), .wen(src_e_wen), .addr(src_e_addr), .din(src_e_din), .bm(src_e_bm), .dout(src_e_dout));
    sram_256x48 source_odd (.clk(clk), .test_mode(1'b0), .men(src_o_men), .wen(src_o_wen), .addr(src_o_addr), .din(src_o_din), .bm(src_o_bm), .dout(src_o_dout));
    sram_256x48 destination_even (.clk(clk), .test_mode(1'b0), .men(dst_e_men), .wen(dst_e_wen), .addr(dst_e_addr), .din(dst_e_din), .bm(dst_e_bm), .dout(dst_e_dout));
    sram_256x48 destination_odd (.clk(clk), .test_mode(1'b0), .men(dst_o_men), .wen(dst_o_wen), .addr(dst_o_addr), .din(dst_o_din), .bm(dst_o_bm), .dout(dst_o_dout));
    sram_256x32 bearing_even (.clk(clk), .test_mode(1'b0), .men(bear_e_men), .wen(bear_e_wen), .addr(bear_e_addr), .din(bear_e_din), .bm(bear_e_bm), .dout(bear_e_dout));
    sram_256x32 bearing_odd (.clk(clk), .test_mode(1'b0), .men(bear_o_men), .wen(bear_o_wen), .addr(bear_o_addr), .din(bear_o_din), .bm(bear_o_bm), .dout(bear_o_dout));

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // the unit owns no macro outside a warp, and never writes the source
    // bank or the bearing table
    always @(posedge clk) begin
        if (!rst) begin
            if (!running && (src_e_men || src_o_men || dst_e_men || dst_o_men || bear_e_men || bear_o_men)) begin
                accesses_after_done = accesses_after_done + 1;
            end
            if ((src_e_men && src_e_wen) || (src_o_men && src_o_wen) || (bear_e_men && bear_e_wen) || (bear_o_men && bear_o_wen)) begin
                $display("ERROR write to a read-only macro in cycle %0d", cycle);
                errors = errors + 1;
            end
            if ((dst_e_men && dst_e_addr > 8'd239) || (dst_o_men && dst_o_addr > 8'd239) || (bear_e_men && bear_e_addr > 8'd239) || (bear_o_men && bear_o_addr > 8'd239) || (src_e_men && src_e_addr > 8'd239) || (src_o_men && src_o_addr > 8'd239)) begin
                $display("ERROR address beyond column 479 in cycle %0d", cycle);
                errors = errors + 1;
            end
            if (done) begin
                done_pulses = done_pulses + 1;
            end
            if (^{done, src_e_men, src_o_men, dst_e_men, dst_o_men, dst_e_wen, dst_o_wen, bear_e_men, bear_o_men} === 1'bx) begin
                $display("ERROR unknown control output in cycle %0d", cycle);
                errors = errors + 1;
            end
            if (running) begin
                issued = issued + dut.source_pop;
                stalled = stalled + dut.stall;
                starved = starved + (!dut.source_valid && !dut.project.odd && !dut.source.idle);
                fetches = fetches + dut.grant_fetch;
                slides = slides + dut.grant_search;
                candidates = candidates + dut.candidate_accept;
            end
        end
    end

    task load_scene;
        begin
            $sformat(path, "%0s/%0s.src_e.hex", directory, scene);
            $readmemh(path, source_even.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.src_o.hex", directory, scene);
            $readmemh(path, source_odd.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.dst_e.hex", directory, scene);
            $readmemh(path, destination_even.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.dst_o.hex", directory, scene);
            $readmemh(path, destination_odd.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.bear_e.hex", directory, scene);
            $readmemh(path, bearing_even.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.bear_o.hex", directory, scene);
            $readmemh(path, bearing_odd.macro.i_SRAM_1P_behavioral_bm_bist.memory);
            $sformat(path, "%0s/%0s.expect_e.hex", directory, scene);
            $readmemh(path, expect_even);
            $sformat(path, "%0s/%0s.expect_o.hex", directory, scene);
            $readmemh(path, expect_odd);
            $sformat(path, "%0s/%0s.config.hex", directory, scene);
            $readmemh(path, config_word);
        end
    endtask

    task run_warp;
        input integer pass_number;
        begin
            issued = 0;
            stalled = 0;
            starved = 0;
            fetches = 0;
            slides = 0;
            candidates = 0;
            @(negedge clk);
            start = 1'b1;
            running = 1'b1;
            started_at = cycle;
            @(negedge clk);
            start = 1'b0;
            while (!done && cycle - started_at < 20000) begin
                @(negedge clk);
            end
            finished_at = cycle;
            @(negedge clk);
            running = 1'b0;
            if (!done && finished_at - started_at >= 20000) begin
                $display("ERROR warp of scene %0s did not finish", scene);
                errors = errors + 1;
            end
            $display("scene %0s pass %0d cycles %0d", scene, pass_number, finished_at - started_at);
            $display("  sources %0d, stalled %0d, issue starved %0d, fetches %0d, bearing reads %0d, candidates %0d", issued, stalled, starved, fetches, slides, candidates);

            // nine table loads, a window fill at the start and at most one
            // in eight records, at most six probes a source, and window
            // slides, at most 232 pairs upwards after each fill
            if (slides > 9 + (9 + 232) * (1 + issued / 8) + 6 * issued) begin
                $display("ERROR %0d search reads for %0d sources", slides, issued);
                errors = errors + 1;
            end
            repeat (20) @(negedge clk);
        end
    endtask

    task check_banks;
        begin
            for (column = 0; column < 480; column = column + 1) begin
                if (column % 2 == 0) begin
                    if (destination_even.macro.i_SRAM_1P_behavioral_bm_bist.memory[column / 2] !== expect_even[column / 2]) begin
                        if (errors < 20) begin
                            $display("ERROR column %0d holds %h, expected %h", column, destination_even.macro.i_SRAM_1P_behavioral_bm_bist.memory[column / 2], expect_even[column / 2]);
                        end
                        errors = errors + 1;
                    end
                end else begin
                    if (destination_odd.macro.i_SRAM_1P_behavioral_bm_bist.memory[column / 2] !== expect_odd[column / 2]) begin
                        if (errors < 20) begin
                            $display("ERROR column %0d holds %h, expected %h", column, destination_odd.macro.i_SRAM_1P_behavioral_bm_bist.memory[column / 2], expect_odd[column / 2]);
                        end
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    initial begin
        clk = 1'b0;
        rst = 1'b1;
        start = 1'b0;
        cycle = 0;
        errors = 0;
        accesses_after_done = 0;
        done_pulses = 0;
        running = 1'b0;
        if (!$value$plusargs("scene=%s", scene)) begin
            $display("ERROR no +scene given");
            $finish;
        end
        if (!$value$plusargs("dir=%s", directory)) begin
            directory = ".";
        end
        load_scene;
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_warp.vcd");
            $dumpvars(0, tb_warp);
        end
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // the second warp over its own result must change nothing, every
        // written entry already being the least candidate of its column
        for (pass = 1; pass <= 2; pass = pass + 1) begin
            run_warp(pass);
            check_banks;
        end

        // a reset in the middle of a warp, and a new warp in the first cycle
        // after it; the entries the aborted warp wrote are never below the
        // least candidate, so the result is the same
        @(negedge clk);
        start = 1'b1;
        running = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (150 + (cycle % 300)) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        running = 1'b0;
        run_warp(3);
        check_banks;

        if (done_pulses != 3) begin
            $display("ERROR %0d done pulses for three warps", done_pulses);
            errors = errors + 1;
        end
        if (accesses_after_done != 0) begin
            $display("ERROR %0d macro accesses outside a warp", accesses_after_done);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS scene %0s", scene);
        end else begin
            $display("FAIL scene %0s with %0d errors", scene, errors);
        end
        $finish;
    end

endmodule
