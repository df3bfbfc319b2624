`timescale 1ns/1ps

module reset_tb;

    reg         clk;
    reg         rst_n;
    reg         meas_valid;
    reg  [47:0] meas_data;
    reg         bound_ready;
    reg         hclk;
    reg         hresetn;
    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    reg         hready;
    reg         test_clk;
    reg         test_mode;
    reg         scan_en;
    reg  [15:0] scan_in;

    wire        meas_ready;
    wire        bound_valid;
    wire [47:0] bound_data;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        irq;
    wire [15:0] scan_out;

    kokyu_fst dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .meas_valid  (meas_valid),
        .meas_data   (meas_data),
        .meas_ready  (meas_ready),
        .bound_valid (bound_valid),
        .bound_data  (bound_data),
        .bound_ready (bound_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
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

    // The kit's flop models have no clock-to-Q delay, so a flop behind a
    // deeper clock path would take its neighbour's new value. Every flop is
    // given 100 ps from its clock to Q through SDF.
    initial begin
`include "flop_delays.vh"
    end

    // clocks, started at 2 ns
    reg running;

    initial begin
        clk = 1'bx;
        #2;
        clk = 1'b0;
        forever begin
            #3.636;
            clk = ~clk;
        end
    end

    initial begin
        hclk = 1'bx;
        #2;
        hclk = 1'b0;
        #3.1;
        forever begin
            #5.0;
            hclk = ~hclk;
        end
    end

    integer clk_edges;
    integer hclk_edges;

    always @(posedge clk)
        clk_edges = clk_edges + 1;

    always @(posedge hclk)
        hclk_edges = hclk_edges + 1;

    // control outputs
    localparam OUTPUTS = 6;

    reg [8*12-1:0] output_name [0:OUTPUTS-1];
    reg [OUTPUTS-1:0] unknown;

    initial begin
        output_name[0] = "meas_ready";
        output_name[1] = "bound_valid";
        output_name[2] = "hreadyout";
        output_name[3] = "hresp";
        output_name[4] = "irq";
        output_name[5] = "scan_out";
    end

    always @(*) begin
        unknown[0] = ^meas_ready === 1'bx;
        unknown[1] = ^bound_valid === 1'bx;
        unknown[2] = ^hreadyout === 1'bx;
        unknown[3] = ^hresp === 1'bx;
        unknown[4] = ^irq === 1'bx;
        unknown[5] = ^scan_out === 1'bx;
    end

    integer reset_cycles;
    integer check_cycles;
    integer samples;
    integer unknown_samples [0:OUTPUTS-1];
    real    first_unknown [0:OUTPUTS-1];
    real    released;
    integer failures;
    integer k;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 8;
        if (!$value$plusargs("check_cycles=%d", check_cycles))
            check_cycles = 400;
        samples = 0;
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            unknown_samples[k] = 0;
            first_unknown[k] = -1.0;
        end

        // Every flop, latch and memory starts unknown. Data and address
        // inputs stay unknown, as they may be while nothing is transferred.
        #2;
        test_clk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        meas_valid = 1'b0;
        bound_ready = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        hready = 1'b1;
        rst_n = 1'b0;
        hresetn = 1'b0;

        // both resets at the minimum length of the Interface document (Resets)
        clk_edges = 0;
        hclk_edges = 0;
        wait ((clk_edges >= reset_cycles) && (hclk_edges >= reset_cycles));
        @(posedge hclk);
        #1;
        rst_n = 1'b1;
        hresetn = 1'b1;
        released = $realtime;
        $display("resets released at %0.3f ns after %0d clk and %0d hclk edges", released, clk_edges, hclk_edges);

        // sampled at the release and at every falling edge of either clock
        clk_edges = 0;
        while (clk_edges < check_cycles) begin
            samples = samples + 1;
            for (k = 0; k < OUTPUTS; k = k + 1) begin
                if (unknown[k]) begin
                    if (first_unknown[k] < 0.0)
                        first_unknown[k] = $realtime - released;
                    unknown_samples[k] = unknown_samples[k] + 1;
                end
            end
            @(negedge clk or negedge hclk);
        end

        failures = 0;
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            if (unknown_samples[k] == 0) begin
                $display("%-12s known", output_name[k]);
            end else begin
                $display("%-12s unknown in %0d samples, first at %0.3f ns after the release", output_name[k], unknown_samples[k], first_unknown[k]);
                failures = failures + 1;
            end
        end
        if ((failures == 0) && (samples > check_cycles))
            $display("PASS reset: control outputs known in %0d samples over %0d clk cycles after the resets", samples, check_cycles);
        else
            $display("FAIL reset: %0d control outputs unknown after the resets", failures);
        $finish;
    end

endmodule
