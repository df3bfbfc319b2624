`timescale 1ns/1ps

module kalman_tb;

    reg clk = 1'b0;
    always #3.636 clk = ~clk;

    wire [3:0] clk_group;
    assign clk_group = {4{clk}};

    reg        rst;
    reg [1:0]  tag;
    reg [15:0] q;
    reg [7:0]  gate;
    reg [15:0] edge_step;
    reg [7:0]  weight;

    reg        column_valid;
    reg [8:0]  column;
    reg [15:0] zm;
    reg [15:0] r;
    reg        present;
    wire       column_ready;

    wire        k_e_men;
    wire        k_e_wen;
    wire [7:0]  k_e_addr;
    wire [47:0] k_e_din;
    wire [47:0] k_e_bm;
    wire        k_o_men;
    wire        k_o_wen;
    wire [7:0]  k_o_addr;
    wire [47:0] k_o_din;
    wire [47:0] k_o_bm;
    wire [47:0] e_dout;
    wire [47:0] o_dout;

    wire        post_valid;
    wire [8:0]  post_column;
    wire [15:0] post_z;
    wire [7:0]  post_w;
    wire        post_edge;
    wire        post_tracked;
    wire        post_measured;
    reg         post_ready;
    wire        access_next;
    wire        kalman_done;

    kalman #(
        .GROUP_FRONT  (0),
        .GROUP_DIVIDE (1),
        .GROUP_BACK   (2)
    ) dut (
        .clk_group     (clk_group),
        .rst           (rst),
        .tag           (tag),
        .q             (q),
        .gate          (gate),
        .edge_step     (edge_step),
        .weight        (weight),
        .column_valid  (column_valid),
        .column        (column),
        .zm            (zm),
        .r             (r),
        .present       (present),
        .column_ready  (column_ready),
        .state_e_men   (k_e_men),
        .state_e_wen   (k_e_wen),
        .state_e_addr  (k_e_addr),
        .state_e_din   (k_e_din),
        .state_e_bm    (k_e_bm),
        .state_e_dout  (e_dout),
        .state_o_men   (k_o_men),
        .state_o_wen   (k_o_wen),
        .state_o_addr  (k_o_addr),
        .state_o_din   (k_o_din),
        .state_o_bm    (k_o_bm),
        .state_o_dout  (o_dout),
        .post_valid    (post_valid),
        .post_column   (post_column),
        .post_z        (post_z),
        .post_w        (post_w),
        .post_edge     (post_edge),
        .post_tracked  (post_tracked),
        .post_measured (post_measured),
        .post_ready    (post_ready),
        .access_next   (access_next),
        .kalman_done   (kalman_done)
    );

    // state macros, owned by the bench for preload and read-back
    reg         bench_owns;
    reg         bench_men;
    reg         bench_wen;
    reg  [7:0]  bench_addr;
    reg  [47:0] bench_din_e;
    reg  [47:0] bench_din_o;

    sram_256x48 even (
        .clk       (clk),
        .test_mode (1'b0),
        .men       (bench_owns ? bench_men : k_e_men),
        .wen       (bench_owns ? bench_wen : k_e_wen),
        .addr      (bench_owns ? bench_addr : k_e_addr),
        .din       (bench_owns ? bench_din_e : k_e_din),
        .bm        (bench_owns ? {48{1'b1}} : k_e_bm),
        .dout      (e_dout)
    );

    sram_256x48 odd (
        .clk       (clk),
        .test_mode (1'b0),
        .men       (bench_owns ? bench_men : k_o_men),
        .wen       (bench_owns ? bench_wen : k_o_wen),
        .addr      (bench_owns ? bench_addr : k_o_addr),
        .din       (bench_owns ? bench_din_o : k_o_din),
        .bm        (bench_owns ? {48{1'b1}} : k_o_bm),
        .dout      (o_dout)
    );

    // frame data and expected results
    reg [47:0] entry_mem [0:479];
    reg [15:0] meas_zm [0:479];
    reg [15:0] meas_r [0:479];
    reg        meas_present [0:479];
    reg [35:0] expected_post [0:479];
    reg [47:0] expected_entry [0:479];

    integer seed;
    integer errors;
    integer cycle;
    integer gated_count;
    integer update_count;
    integer edge_count;
    integer fixed_gain_count;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function [3:0] bit_length8;
        input [7:0] value;
        integer b;
        begin
            bit_length8 = 0;
            for (b = 0; b < 8; b = b + 1) begin
                if (value[b]) begin
                    bit_length8 = b + 1;
                end
            end
        end
    endfunction

    // direct computation of the update section, one column after the other
    reg               ref_previous_prior;
    reg signed [63:0] ref_previous_depth;

    task reference;
        input integer c;
        reg        [47:0] e;
        reg               prior;
        reg signed [63:0] zprior;
        reg signed [63:0] pprior;
        reg signed [63:0] pp;
        reg signed [63:0] s;
        reg signed [63:0] d;
        reg signed [63:0] k;
        reg signed [63:0] kd;
        reg signed [63:0] z_new;
        reg signed [63:0] p_new;
        reg signed [63:0] z_post;
        reg signed [63:0] p_post;
        reg signed [63:0] diff;
        reg               gated_now;
        reg               tracked;
        reg               measured;
        reg               edge_flag;
        reg        [3:0]  shift;
        reg        [7:0]  w;
        begin
            e = entry_mem[c];
            prior = e[34] && (e[33:32] == tag);
            zprior = e[15:0];
            pprior = e[31:16];
            pp = pprior + q;
            if (pp > 65535) begin
                pp = 65535;
            end
            s = pp + meas_r[c];
            d = meas_zm[c];
            d = d - zprior;
            gated_now = (d * d) > ((gate * s) * 16);
            if (s == 0) begin
                k = 0;
            end else begin
                k = (pp * 65536) / s;
                if (k > 65535) begin
                    k = 65535;
                end
            end
            kd = k * d;
            z_new = zprior + (kd >>> 16);
            if (z_new < 0) begin
                z_new = 0;
            end
            if (z_new > 65535) begin
                z_new = 65535;
            end
            p_new = pp - ((k * pp) >>> 16);

            if (prior && meas_present[c] && !gated_now) begin
                z_post = z_new;
                p_post = p_new;
                tracked = 1;
                measured = 1;
                update_count = update_count + 1;
                if (meas_r[c] == 0) begin
                    fixed_gain_count = fixed_gain_count + 1;
                end
            end else if (prior) begin
                z_post = zprior;
                p_post = pp;
                tracked = 1;
                measured = 0;
                if (meas_present[c]) begin
                    gated_count = gated_count + 1;
                end
            end else if (meas_present[c]) begin
                z_post = meas_zm[c];
                p_post = meas_r[c];
                tracked = 1;
                measured = 1;
            end else begin
                z_post = 0;
                p_post = 0;
                tracked = 0;
                measured = 0;
            end

            diff = zprior - ref_previous_depth;
            if (diff < 0) begin
                diff = -diff;
            end
            edge_flag = (c > 0) && prior && ref_previous_prior && (diff > edge_step);
            if (edge_flag) begin
                edge_count = edge_count + 1;
            end
            ref_previous_prior = prior;
            ref_previous_depth = zprior;

            shift = bit_length8(p_post[15:8]);
            if (shift > 7) begin
                shift = 7;
            end
            w = tracked ? (weight >> shift) : 8'd0;

            expected_post[c] = {c[8:0], z_post[15:0], w, edge_flag, tracked, measured};
            expected_entry[c] = {13'd0, tracked, tag, p_post[15:0], z_post[15:0]};
        end
    endtask

    function [31:0] random_below;
        input integer limit;
        begin
            random_below = $unsigned($random(seed)) % limit;
        end
    endfunction

    // entry with a prior of this frame
    function [47:0] prior_entry;
        input [15:0] depth;
        input [15:0] variance;
        begin
            prior_entry = {13'd0, 1'b1, tag, variance, depth};
        end
    endfunction

    task set_column;
        input integer c;
        input [47:0] e;
        input [15:0] depth;
        input [15:0] variance;
        input        is_present;
        begin
            entry_mem[c] = e;
            meas_zm[c] = depth;
            meas_r[c] = variance;
            meas_present[c] = is_present;
        end
    endtask

    task make_random_frame;
        integer c;
        reg [15:0] depth;
        reg [15:0] variance;
        reg [1:0]  entry_tag;
        reg        valid;
        reg [15:0] measured_depth;
        reg [15:0] measured_variance;
        reg signed [31:0] step;
        begin
            depth = random_below(65536);
            for (c = 0; c < 480; c = c + 1) begin
                case (random_below(8))
                    0: depth = random_below(65536);
                    1: depth = depth + edge_step + random_below(3) - 1;
                    2: depth = depth - edge_step + random_below(3) - 1;
                    default: depth = depth + random_below(512) - 256;
                endcase
                variance = random_below(65536) >> random_below(16);
                valid = random_below(4) != 0;
                entry_tag = (random_below(4) != 0) ? tag : random_below(4);
                entry_mem[c] = {13'd0, valid, entry_tag, variance, depth};
                if (random_below(16) == 0) begin
                    entry_mem[c][47:35] = random_below(8192);
                end
                case (random_below(4))
                    0: measured_depth = random_below(65536);
                    default: begin
                        step = $signed(random_below(4096)) - 2048;
                        step = step >>> random_below(8);
                        measured_depth = depth + step[15:0];
                    end
                endcase
                measured_variance = random_below(65536) >> random_below(16);
                if (random_below(20) == 0) begin
                    measured_variance = 0;
                end
                set_column(c, entry_mem[c], measured_depth, measured_variance, random_below(5) != 0);
            end
        end
    endtask

    task make_corner_frame;
        integer c;
        integer index;
        reg [15:0] previous_depth;
        reg [15:0] variance;
        reg [15:0] depth;
        begin
            previous_depth = 0;
            for (c = 0; c < 480; c = c + 1) begin
                index = c / 24;
                depth = 1000 + 97 * index;
                case (c % 24)
                    0: set_column(c, prior_entry(depth, 16'd0), depth + 16'd5, 16'd0, 1'b1);
                    1: set_column(c, prior_entry(depth, 16'd0), depth, 16'd0, 1'b1);
                    2: set_column(c, prior_entry(depth, 16'd5000 + index), depth + 16'd3, 16'd0, 1'b1);
                    3: set_column(c, prior_entry(16'd0, 16'hffff), 16'hffff, 16'hffff, 1'b1);
                    4: set_column(c, prior_entry(16'hffff, 16'hffff), 16'd0, 16'hffff, 1'b1);
                    5: set_column(c, prior_entry(16'd20000, 16'hffff), 16'd37000, 16'hffff, 1'b1);
                    6: set_column(c, prior_entry(16'd37000, 16'hffff), 16'd20000, 16'hffff, 1'b1);
                    7: set_column(c, prior_entry(depth, 16'd60), depth + 16'd480, 16'd40, 1'b1);
                    8: set_column(c, prior_entry(depth, 16'd60), depth - 16'd480, 16'd40, 1'b1);
                    9: set_column(c, prior_entry(depth, 16'd60), depth + 16'd481, 16'd40, 1'b1);
                    10: set_column(c, prior_entry(depth, 16'd59), depth + 16'd480, 16'd40, 1'b1);
                    11: set_column(c, {13'd0, 1'b0, tag, 16'd300, depth}, depth + 16'd7000, 16'd77, 1'b1);
                    12: set_column(c, {13'd0, 1'b1, tag + 2'd1, 16'd300, depth}, depth, 16'd77, 1'b0);
                    13: set_column(c, prior_entry(depth, 16'd1234), depth, 16'd77, 1'b0);
                    14: begin
                        case (index % 19)
                            0: variance = 16'd0;
                            1: variance = 16'd1;
                            2: variance = 16'd255;
                            3: variance = 16'd256;
                            4: variance = 16'd511;
                            5: variance = 16'd512;
                            6: variance = 16'd1023;
                            7: variance = 16'd1024;
                            8: variance = 16'd2047;
                            9: variance = 16'd2048;
                            10: variance = 16'd4095;
                            11: variance = 16'd4096;
                            12: variance = 16'd8191;
                            13: variance = 16'd8192;
                            14: variance = 16'd16383;
                            15: variance = 16'd16384;
                            16: variance = 16'd32767;
                            17: variance = 16'd32768;
                            default: variance = 16'd65535;
                        endcase
                        set_column(c, prior_entry(16'd30000, variance), 16'd0, 16'd0, 1'b0);
                        previous_depth = 16'd30000;
                    end
                    15: begin
                        previous_depth = previous_depth + edge_step;
                        set_column(c, prior_entry(previous_depth, 16'd100), previous_depth, 16'd100, 1'b0);
                    end
                    16: begin
                        previous_depth = previous_depth + edge_step + 16'd1;
                        set_column(c, prior_entry(previous_depth, 16'd100), previous_depth, 16'd100, 1'b0);
                    end
                    17: begin
                        previous_depth = previous_depth - edge_step;
                        set_column(c, prior_entry(previous_depth, 16'd100), previous_depth, 16'd100, 1'b0);
                    end
                    18: begin
                        previous_depth = previous_depth - edge_step - 16'd1;
                        set_column(c, prior_entry(previous_depth, 16'd100), previous_depth, 16'd100, 1'b0);
                    end
                    19: set_column(c, {13'd0, 1'b0, tag, 16'd100, 16'd100}, 16'd50000, 16'd100, 1'b1);
                    20: set_column(c, prior_entry(16'd60000, 16'd100), 16'd60000, 16'd100, 1'b1);
                    21: set_column(c, prior_entry(depth, 16'd900 + index), depth + 16'd200 - index, 16'd400 + index, 1'b1);
                    22: set_column(c, prior_entry(depth, 16'hffff), depth + 16'd11, 16'hffff, 1'b1);
                    // d*d one above (GATE*S) << 4 at the default gate
                    default: begin
                        if (index % 2 == 0) begin
                            set_column(c, prior_entry(depth, 16'd0), depth + 16'd1, 16'd0, 1'b1);
                        end else begin
                            set_column(c, prior_entry(depth, 16'd2000), depth + 16'd2303, 16'd302, 1'b1);
                        end
                    end
                endcase
            end
        end
    endtask

    // preload and read-back through the bench port
    task preload;
        integer a;
        begin
            @(posedge clk);
            bench_owns <= 1'b1;
            for (a = 0; a < 240; a = a + 1) begin
                bench_men <= 1'b1;
                bench_wen <= 1'b1;
                bench_addr <= a;
                bench_din_e <= entry_mem[2 * a];
                bench_din_o <= entry_mem[2 * a + 1];
                @(posedge clk);
            end
            bench_men <= 1'b0;
            bench_wen <= 1'b0;
            @(posedge clk);
            bench_owns <= 1'b0;
        end
    endtask

    task read_back;
        integer a;
        begin
            @(posedge clk);
            bench_owns <= 1'b1;
            for (a = 0; a < 242; a = a + 1) begin
                bench_men <= a < 240;
                bench_wen <= 1'b0;
                bench_addr <= a;
                @(posedge clk);
                if (a >= 2) begin
                    check_entry(2 * (a - 2), e_dout);
                    check_entry(2 * (a - 2) + 1, o_dout);
                end
            end
            bench_men <= 1'b0;
            @(posedge clk);
            bench_owns <= 1'b0;
        end
    endtask

    task check_entry;
        input integer c;
        input [47:0] value;
        begin
            if (value !== expected_entry[c]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR write-back column %0d: %h, expected %h (prior %h zm %h r %h present %b)", c, value, expected_entry[c], entry_mem[c], meas_zm[c], meas_r[c], meas_present[c]);
                end
            end
        end
    endtask

    // column source in the manner of meas_in
    reg     feeding;
    integer next_column;
    integer valid_percent;

    always @(posedge clk) begin
        if (rst) begin
            column_valid <= 1'b0;
        end else begin
            if (column_valid && column_ready) begin
                next_column = next_column + 1;
            end
            if (!column_valid || column_ready) begin
                if (feeding && next_column < 480 && random_below(100) < valid_percent) begin
                    column_valid <= 1'b1;
                    column <= next_column;
                    zm <= meas_zm[next_column];
                    r <= meas_r[next_column];
                    present <= meas_present[next_column];
                end else begin
                    column_valid <= 1'b0;
                end
            end
        end
    end

    // cost_array model: ready mode 0 always, 1 one column each ready_period cycles, 2 random
    integer ready_mode;
    integer ready_period;
    integer ready_wait;

    always @(posedge clk) begin
        if (rst) begin
            post_ready <= 1'b0;
            ready_wait = 0;
        end else begin
            case (ready_mode)
                0: post_ready <= 1'b1;
                1: begin
                    if (post_valid && post_ready) begin
                        ready_wait = ready_period - 1;
                    end else if (ready_wait > 0) begin
                        ready_wait = ready_wait - 1;
                    end
                    post_ready <= ready_wait == 0;
                end
                default: post_ready <= random_below(100) < 30;
            endcase
        end
    end

    // output monitor
    integer post_count;
    integer done_count;
    integer write_count;
    integer even_count;
    integer odd_count;
    integer first_take;
    integer last_post;
    integer take_cycle;
    integer latency_min;
    integer latency_max;
    integer take_times [0:479];
    integer takes;

    always @(posedge clk) begin
        if (!rst) begin
            if (column_valid && column_ready) begin
                if (takes == 0) begin
                    first_take = cycle;
                end
                take_times[takes] = cycle;
                takes = takes + 1;
            end
            if ((k_e_men && k_e_wen) || (k_o_men && k_o_wen)) begin
                write_count = write_count + 1;
            end
            if (k_e_men && k_e_wen && k_o_men && k_o_wen) begin
                errors = errors + 1;
                $display("ERROR two write-backs in one cycle");
            end

            // The warp reads a column pair once its odd write-back has been
            // requested, so both halves must be written in column order.
            if (k_e_men && k_e_wen) begin
                if (k_e_addr != even_count) begin
                    errors = errors + 1;
                    $display("ERROR even write-back of pair %0d, expected pair %0d", k_e_addr, even_count);
                end
                even_count = even_count + 1;
            end
            if (k_o_men && k_o_wen) begin
                if ((k_o_addr != odd_count) || (even_count <= odd_count)) begin
                    errors = errors + 1;
                    $display("ERROR odd write-back of pair %0d after %0d odd and %0d even write-backs", k_o_addr, odd_count, even_count);
                end
                odd_count = odd_count + 1;
            end
            if (post_valid && post_ready) begin
                if (post_count >= 480) begin
                    errors = errors + 1;
                    $display("ERROR extra column out");
                end else begin
                    if ({post_column, post_z, post_w, post_edge, post_tracked, post_measured} !== expected_post[post_count]) begin
                        errors = errors + 1;
                        if (errors < 20) begin
                            $display("ERROR column %0d out: col %0d z %h w %h edge %b tracked %b measured %b, expected %h (prior %h zm %h r %h present %b)",
                                     post_count, post_column, post_z, post_w, post_edge, post_tracked, post_measured, expected_post[post_count],
                                     entry_mem[post_count], meas_zm[post_count], meas_r[post_count], meas_present[post_count]);
                        end
                    end
                    if (cycle - take_times[post_count] < latency_min) begin
                        latency_min = cycle - take_times[post_count];
                    end
                    if (cycle - take_times[post_count] > latency_max) begin
                        latency_max = cycle - take_times[post_count];
                    end
                end
                post_count = post_count + 1;
                last_post = cycle;
            end
            if (kalman_done) begin
                done_count = done_count + 1;
                if (write_count != 480) begin
                    errors = errors + 1;
                    $display("ERROR kalman_done after %0d write-backs", write_count);
                end
            end
        end
    end

    // access_next announces every state macro request one cycle ahead
    reg access_last;

    always @(posedge clk) begin
        if (rst) begin
            access_last <= 1'b0;
        end else begin
            if ((k_e_men || k_o_men) !== access_last) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: state macro request %b/%b, access_next a cycle before %b", cycle, k_e_men, k_o_men, access_last);
                end
            end
            access_last <= access_next;
        end
    end

    task run_frame;
        input integer feed_percent;
        input integer mode;
        input integer period;
        integer c;
        integer timeout;
        begin
            ref_previous_prior = 0;
            ref_previous_depth = 0;
            for (c = 0; c < 480; c = c + 1) begin
                reference(c);
            end
            preload;
            post_count = 0;
            done_count = 0;
            write_count = 0;
            even_count = 0;
            odd_count = 0;
            takes = 0;
            latency_min = 1000000;
            latency_max = 0;
            next_column = 0;
            valid_percent = feed_percent;
            ready_mode = mode;
            ready_period = period;
            feeding = 1'b1;
            timeout = 0;
            while ((post_count < 480 || done_count == 0) && timeout < 100000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            feeding = 1'b0;
            repeat (20) @(posedge clk);
            if (post_count != 480 || done_count != 1 || write_count != 480) begin
                errors = errors + 1;
                $display("ERROR frame ended with %0d columns out, %0d write-backs and %0d done pulses", post_count, write_count, done_count);
            end
            read_back;
            if (feed_percent == 100 && mode < 2 && period <= 8 && last_post - first_take > 480 * 8 + 16) begin
                errors = errors + 1;
                $display("ERROR %0d cycles for 480 columns, more than 8 a column", last_post - first_take);
            end
            $display("frame tag %0d q %0d gate %0d edge_step %0d weight %0d feed %0d%% ready mode %0d/%0d: %0d cycles for 480 columns (%0d.%02d a column), latency %0d to %0d",
                     tag, q, gate, edge_step, weight, feed_percent, mode, period, last_post - first_take,
                     (last_post - first_take) / 480, ((last_post - first_take) % 480) * 100 / 480, latency_min, latency_max);
        end
    endtask

    task random_config;
        begin
            tag = random_below(4);
            q = random_below(65536) >> random_below(16);
            if (random_below(4) == 0) begin
                q = 16'hf000 + random_below(4096);
            end
            gate = random_below(255) + 1;
            edge_step = random_below(4096);
            weight = random_below(256);
        end
    endtask

    integer frame;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors = 0;
        cycle = 0;
        gated_count = 0;
        update_count = 0;
        edge_count = 0;
        fixed_gain_count = 0;
        rst = 1'b1;
        feeding = 1'b0;
        bench_owns = 1'b1;
        bench_men = 1'b0;
        bench_wen = 1'b0;
        ready_mode = 0;
        ready_period = 1;
        valid_percent = 100;
        takes = 0;
        tag = 0;
        q = 0;
        gate = 144;
        edge_step = 512;
        weight = 64;
        repeat (10) @(posedge clk);
        rst <= 1'b0;

        // corner values, defaults of the registers except Q
        tag = 1;
        q = 0;
        gate = 144;
        edge_step = 512;
        weight = 255;
        make_corner_frame;
        run_frame(100, 0, 1);

        // sustained rate against an array of 12 lanes and of 8 lanes
        random_config;
        make_random_frame;
        run_frame(100, 1, 8);
        random_config;
        make_random_frame;
        run_frame(100, 1, 12);

        // random stalls on both sides
        for (frame = 0; frame < 4; frame = frame + 1) begin
            random_config;
            make_random_frame;
            run_frame(40 + random_below(60), 2, 1);
        end

        // saturated prediction, no edge margin, widest gate
        random_config;
        q = 16'hffff;
        gate = 255;
        edge_step = 0;
        weight = 255;
        make_random_frame;
        run_frame(100, 0, 1);

        random_config;
        tag = 2;
        make_corner_frame;
        run_frame(70, 2, 1);

        $display("updates %0d, gated %0d, fixed gain %0d, edges %0d", update_count, gated_count, fixed_gain_count, edge_count);
        if (errors == 0) begin
            $display("PASS kalman");
        end else begin
            $display("FAIL kalman: %0d errors", errors);
        end
        $finish;
    end

endmodule
