`timescale 1ns/1ps

module scan_tb;

    localparam CHAINS = 16;
    localparam MAX_PERIODS = 32768;
    localparam OFFSETS = 40;

    reg         clk;
    reg         hclk;
    reg         test_clk;
    reg         test_mode;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    wire        meas_ready;
    wire        bound_valid;
    wire [47:0] bound_data;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        irq;

    kokyu_fst dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .meas_valid  (1'b0),
        .meas_data   (48'd0),
        .meas_ready  (meas_ready),
        .bound_valid (bound_valid),
        .bound_data  (bound_data),
        .bound_ready (1'b0),
        .hclk        (hclk),
        .hresetn     (1'b1),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd0),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .irq         (irq),
        .test_clk    (test_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    string test;
    string out_path;

    // scan flop outputs, numbered by tests/scan/probes.tcl
    `include "flop_probes.vh"

    // chain lengths and flop order from the chain description
    localparam MAX_LENGTH = 2048;
    integer length [0:CHAINS-1];
    integer probe [0:CHAINS-1][0:MAX_LENGTH-1];
    integer inverted [0:CHAINS-1];
    integer longest;

    task read_chains;
        string  path;
        string  line;
        integer stream;
        integer chain;
        integer group;
        integer chain_length;
        integer chain_inverted;
        begin
            if (!$value$plusargs("chains=%s", path)) begin
                $display("FAIL scan: no +chains file");
                $finish;
            end
            stream = $fopen(path, "r");
            if (stream == 0) begin
                $display("FAIL scan: cannot open %0s", path);
                $finish;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                length[chain] = -1;
            while ($fgets(line, stream) > 0) begin
                if ((line.len() > 0) && (line[0] != "#")
                        && ($sscanf(line, "%d %d %d %d", chain, group, chain_length, chain_inverted) == 4)
                        && (chain >= 0) && (chain < CHAINS)) begin
                    length[chain] = chain_length;
                    inverted[chain] = chain_inverted;
                end
            end
            $fclose(stream);
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 1) begin
                    $display("FAIL scan: chain %0d missing in %0s", chain, path);
                    $finish;
                end
                if (length[chain] > MAX_LENGTH) begin
                    $display("FAIL scan: chain %0d longer than %0d flops", chain, MAX_LENGTH);
                    $finish;
                end
                if (length[chain] > longest)
                    longest = length[chain];
            end
        end
    endtask

    // flop of every chain position, as an index into flop_state
    task read_positions;
        string  path;
        string  line;
        integer stream;
        integer chain;
        integer position;
        integer index;
        begin
            if (!$value$plusargs("positions=%s", path)) begin
                $display("FAIL scan: no +positions file");
                $finish;
            end
            stream = $fopen(path, "r");
            if (stream == 0) begin
                $display("FAIL scan: cannot open %0s", path);
                $finish;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                for (position = 0; position < MAX_LENGTH; position = position + 1)
                    probe[chain][position] = -1;
            while ($fgets(line, stream) > 0) begin
                if ((line.len() > 0) && (line[0] != "#")) begin
                    if (($sscanf(line, "%d %d %d", chain, position, index) != 3)
                            || (chain < 0) || (chain >= CHAINS) || (position < 0) || (position >= length[chain])
                            || (index < 0) || (index >= FLOPS)) begin
                        $display("FAIL scan: line not understood in %0s: %0s", path, line);
                        $finish;
                    end
                    probe[chain][position] = index;
                end
            end
            $fclose(stream);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                for (position = 0; position < length[chain]; position = position + 1)
                    if (probe[chain][position] < 0) begin
                        $display("FAIL scan: chain %0d position %0d missing in %0s", chain, position, path);
                        $finish;
                    end
        end
    endtask

    // tester clock, counted from test_mode rising
    reg     tester_clock;
    integer edges;

    initial begin
        test_clk = 1'b0;
        forever begin
            #2.5;
            test_clk = tester_clock ? ~test_clk : 1'b0;
        end
    end

    always @(posedge test_clk)
        edges = edges + 1;

    // Group k takes its shift pulse at the rising edge that ends count k, so
    // its chains are sampled and driven at the falling edge inside count k.
    // Every period records one bit out of and one bit into every chain.
    //
    // While checking is on, flop j of every chain in the group must hold the
    // bit that went into scan_in j + 1 periods before, so a flop out of its
    // described place fails even where the chain length is right.
    reg     streaming;
    integer period;
    reg     bits_in [0:CHAINS-1][0:MAX_PERIODS-1];
    reg     bits_out [0:CHAINS-1][0:MAX_PERIODS-1];
    integer random_state;
    integer group_now;
    integer c;
    integer j;
    reg     checking;
    integer check_from;
    integer misplaced [0:CHAINS-1];
    integer first_misplaced [0:CHAINS-1];

    always @(negedge test_clk) begin
        if (streaming && (period < MAX_PERIODS)) begin
            group_now = edges % 4;
            for (c = 4 * group_now; c < 4 * group_now + 4; c = c + 1) begin
                if (checking)
                    for (j = 0; (j < length[c]) && (period - 1 - j >= check_from); j = j + 1)
                        if (flop_state[probe[c][j]] !== (bits_in[c][period - 1 - j] ^ inverted[c][0])) begin
                            if (misplaced[c] == 0)
                                first_misplaced[c] = j;
                            misplaced[c] = misplaced[c] + 1;
                        end
                bits_out[c][period] = scan_out[c];
                bits_in[c][period] = $random(random_state);
                scan_in[c] = bits_in[c][period];
            end
            if (group_now == 3)
                period = period + 1;
        end
    end

    // The scan_en test keeps to a grid of falling edges in count 2, 2.5 ns
    // ahead of the sampling edge. scan_en moves OFFSET after the sampling
    // edge and the task returns two periods after the grid point, so the
    // pulses of every later period fall in the same place whatever the offset.
    task align;
        begin
            @(negedge test_clk);
            while (edges % 4 != 2)
                @(negedge test_clk);
        end
    endtask

    task automatic move_scan_en(input value, input real offset);
        begin
            #(2.5 + offset);
            scan_en = value;
            #(37.5 - offset);
        end
    endtask

    task wait_periods(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(negedge test_clk);
                while (edges % 4 != 0)
                    @(negedge test_clk);
            end
        end
    endtask

    // delay of each chain over the periods first to last
    integer chain;
    integer delay;
    integer measured;
    integer agrees;
    integer t;
    integer failures;

    task measure(input integer chain, input integer first, input integer last);
        begin
            measured = -1;
            for (delay = 1; delay < last - first - 50; delay = delay + 1) begin
                agrees = 1;
                for (t = first + delay; (t <= last) && agrees; t = t + 1)
                    if (bits_out[chain][t] !== (bits_in[chain][t - delay] ^ inverted[chain][0]))
                        agrees = 0;
                if (agrees && (measured < 0))
                    measured = delay;
                else if (agrees)
                    measured = -2;
            end
        end
    endtask

    // shift test
    task shift_test;
        integer first;
        integer last;
        begin
            scan_en = 1'b1;
            wait_periods(10);
            first = period;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                misplaced[chain] = 0;
            check_from = first;
            checking = 1'b1;
            wait_periods(2 * longest + 100);
            checking = 1'b0;
            last = period - 1;

            failures = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                measure(chain, first, last);
                if ((measured == length[chain]) && (misplaced[chain] == 0)) begin
                    $display("chain %2d  group %0d  length %4d  shift %4d  flops in place  pass", chain, chain / 4, length[chain], measured);
                end else if (measured == length[chain]) begin
                    $display("chain %2d  group %0d  length %4d  shift %4d  %0d flop values out of place, first at position %0d  FAIL",
                             chain, chain / 4, length[chain], measured, misplaced[chain], first_misplaced[chain]);
                    failures = failures + 1;
                end else begin
                    if (measured == -1)
                        $display("chain %2d  group %0d  length %4d  shift none  FAIL", chain, chain / 4, length[chain]);
                    else if (measured == -2)
                        $display("chain %2d  group %0d  length %4d  shift ambiguous  FAIL", chain, chain / 4, length[chain]);
                    else
                        $display("chain %2d  group %0d  length %4d  shift %4d  FAIL", chain, chain / 4, length[chain], measured);
                    failures = failures + 1;
                end
            end
            if (failures == 0)
                $display("PASS scan shift: 16 chains, %0d bits each, every flop in its described place", last - first + 1);
            else
                $display("FAIL scan shift: %0d of 16 chains", failures);
        end
    endtask

    // Shift and capture sequences, with scan_en moved at OFFSETS times 0.5 ns
    // plus 0.25 ns after the sampling edge, which covers every test_clk phase
    // in all four counts. A run with +fixed moves it 10.25 ns after the edge
    // every time. The controller must give both runs the same pulses, so their
    // scan_out streams, captured bits included, must be equal bit for bit. In
    // every shift sequence the chains must also return scan_in after their
    // own length.
    task scan_en_test;
        integer step;
        integer record;
        integer rise;
        integer fall;
        real    offset;
        begin
            failures = 0;
            scan_en = 1'b1;
            wait_periods(longest + 70);
            align;
            rise = 0;
            for (step = 0; step < OFFSETS; step = step + 1) begin
                offset = $test$plusargs("fixed") ? 10.25 : 0.5 * step + 0.25;

                fall = period;
                move_scan_en(1'b0, offset);
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    for (t = rise + length[chain] + 4; t < fall - 1; t = t + 1)
                        if (bits_out[chain][t] !== (bits_in[chain][t - length[chain]] ^ inverted[chain][0])) begin
                            if (failures < 10)
                                $display("offset %0.2f ns: chain %0d lost its shifted data in period %0d", offset, chain, t);
                            failures = failures + 1;
                        end

                #(20.0);
                move_scan_en(1'b1, offset);
                rise = period + 2;
                #(20.0 * (longest + 70));
            end
            move_scan_en(1'b0, 10.25);
            #(60.0);

            record = $fopen(out_path, "w");
            for (t = 0; t < period; t = t + 1) begin
                for (chain = CHAINS - 1; chain >= 0; chain = chain - 1)
                    $fwrite(record, "%b", bits_out[chain][t]);
                $fwrite(record, "\n");
            end
            $fclose(record);
            $display("scan_en moved %0d times in each direction, %0d periods recorded", OFFSETS, period);
            if (failures == 0)
                $display("PASS scan_en: every shift sequence returned scan_in after the chain lengths");
            else
                $display("FAIL scan_en: %0d bits lost in shift sequences", failures);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", random_state))
            random_state = 1;
        if (!$value$plusargs("test=%s", test))
            test = "shift";
        if (!$value$plusargs("out=%s", out_path))
            out_path = "scan_out.txt";
        read_chains;
        read_positions;
        if (2 * longest + 200 + OFFSETS * (longest + 80) > MAX_PERIODS) begin
            $display("FAIL scan %0s: chains too long for the bench", test);
            $finish;
        end

        clk = 1'b0;
        hclk = 1'b0;
        tester_clock = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        streaming = 1'b0;
        checking = 1'b0;
        period = 0;
        edges = 0;

        // test mode with every clock stopped, then the tester clock
        #10;
        test_mode = 1'b1;
        #10;
        tester_clock = 1'b1;
        wait_periods(1);
        streaming = 1'b1;

        if (test == "shift")
            shift_test;
        else if (test == "scan_en")
            scan_en_test;
        else
            $display("FAIL scan: unknown test %0s", test);

        streaming = 1'b0;
        tester_clock = 1'b0;
        $finish;
    end

endmodule
