module warp_divide (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        record_valid,
    input  wire [21:0] record_x,
    input  wire [21:0] record_y,
    input  wire [15:0] record_variance,
    input  wire        record_adjacent,
    output reg         result_valid,
    output reg  [17:0] result_quotient,
    output reg         result_exact,
    output reg         result_in_range,
    output reg  [15:0] result_depth,
    output reg  [15:0] result_variance,
    output reg         result_adjacent,
    output wire        idle
);

    localparam ENGINES = 4;

    reg         pre_valid;
    reg  [21:0] pre_magnitude;
    reg         pre_negative;
    reg         pre_in_range;
    reg  [15:0] pre_depth;
    reg  [17:0] pre_triple;
    reg  [15:0] pre_variance;
    reg         pre_adjacent;
    reg  [2:0]  load_pointer;

    wire        overflow;

    wire [ENGINES-1:0] engine_busy;
    wire [ENGINES-1:0] engine_finishing;
    wire [15:0] engine_remainder [0:ENGINES-1];
    wire [15:0] engine_quotient [0:ENGINES-1];
    wire [15:0] engine_divisor [0:ENGINES-1];
    wire [ENGINES-1:0] engine_negative;
    wire [ENGINES-1:0] engine_overflow;
    wire [ENGINES-1:0] engine_in_range;
    wire [15:0] engine_variance [0:ENGINES-1];
    wire [ENGINES-1:0] engine_adjacent;

    reg  [15:0] final_remainder;
    reg  [15:0] final_quotient;
    reg  [15:0] final_divisor;
    reg         final_negative;
    reg         final_overflow;
    reg         final_in_range;
    reg  [15:0] final_variance;
    reg         final_adjacent;

    reg         finished_valid;
    reg  [15:0] finished_remainder;
    reg  [15:0] finished_quotient;
    reg  [15:0] finished_divisor;
    reg         finished_negative;
    reg         finished_overflow;
    reg         finished_in_range;
    reg  [15:0] finished_variance;
    reg         finished_adjacent;
    wire        exact;
    wire [16:0] quotient;
    wire        last_digit;
    wire        half_exact;
    wire        rounded_exact;
    wire        low_bit;

    integer i;

    // |Y| and the depth range check
    always @(posedge clk) begin
        if (rst | start) begin
            pre_valid <= 1'b0;
        end else begin
            pre_valid <= record_valid;
        end
    end

    always @(posedge clk) begin
        pre_magnitude <= record_y[21] ? (22'd0 - record_y) : record_y;
        pre_negative <= record_y[21];
        pre_in_range <= (record_x[21:16] == 6'd0) & (record_x[15:0] != 16'd0);
        pre_depth <= record_x[15:0];
        pre_triple <= {2'b00, record_x[15:0]} + {1'b0, record_x[15:0], 1'b0};
        pre_variance <= record_variance;
        pre_adjacent <= record_adjacent;
    end

    // the quotients Y*2^14 / X and Y*2^15 / X need 16 and 17 bits unless
    // |Y| >= 4X
    assign overflow = (pre_magnitude[21:18] != 4'd0) | (pre_magnitude[17:2] >= pre_depth);

    always @(posedge clk) begin
        if (rst | start) begin
            load_pointer <= 3'd0;
        end else if (pre_valid) begin
            if (load_pointer == ENGINES - 1) begin
                load_pointer <= 3'd0;
            end else begin
                load_pointer <= load_pointer + 3'd1;
            end
        end
    end

    // records come at most every second cycle and an engine is busy for
    // eight, so four engines in turn always have one free
    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engines
            warp_divider_engine unit (
                .clk            (clk),
                .rst            (rst),
                .clear          (start),
                .load           (pre_valid & (load_pointer == engine)),
                .load_remainder (pre_magnitude[17:2]),
                .load_dividend  (pre_magnitude[1:0]),
                .load_divisor   (pre_depth),
                .load_triple    (pre_triple),
                .load_negative  (pre_negative),
                .load_overflow  (overflow),
                .load_in_range  (pre_in_range),
                .load_variance  (pre_variance),
                .load_adjacent  (pre_adjacent),
                .busy           (engine_busy[engine]),
                .finishing      (engine_finishing[engine]),
                .final_remainder (engine_remainder[engine]),
                .final_quotient (engine_quotient[engine]),
                .divisor        (engine_divisor[engine]),
                .negative       (engine_negative[engine]),
                .overflow       (engine_overflow[engine]),
                .in_range       (engine_in_range[engine]),
                .variance       (engine_variance[engine]),
                .adjacent       (engine_adjacent[engine])
            );
        end
    endgenerate

    // at most one engine finishes in a cycle
    always @(*) begin
        final_remainder = 16'd0;
        final_quotient = 16'd0;
        final_divisor = 16'd0;
        final_negative = 1'b0;
        final_overflow = 1'b0;
        final_in_range = 1'b0;
        final_variance = 16'd0;
        final_adjacent = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            final_remainder = final_remainder | ({16{engine_finishing[i]}} & engine_remainder[i]);
            final_quotient = final_quotient | ({16{engine_finishing[i]}} & engine_quotient[i]);
            final_divisor = final_divisor | ({16{engine_finishing[i]}} & engine_divisor[i]);
            final_negative = final_negative | (engine_finishing[i] & engine_negative[i]);
            final_overflow = final_overflow | (engine_finishing[i] & engine_overflow[i]);
            final_in_range = final_in_range | (engine_finishing[i] & engine_in_range[i]);
            final_variance = final_variance | ({16{engine_finishing[i]}} & engine_variance[i]);
            final_adjacent = final_adjacent | (engine_finishing[i] & engine_adjacent[i]);
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            finished_valid <= 1'b0;
        end else begin
            finished_valid <= |engine_finishing;
        end
    end

    always @(posedge clk) begin
        finished_remainder <= final_remainder;
        finished_quotient <= final_quotient;
        finished_divisor <= final_divisor;
        finished_negative <= final_negative;
        finished_overflow <= final_overflow;
        finished_in_range <= final_in_range;
        finished_variance <= final_variance;
        finished_adjacent <= final_adjacent;
    end

    // floor(Y*2^15 / X) in 18 bits, saturated on overflow. The engines give
    // q and r of |Y|*2^14 / X, and 2r against X gives the last bit. For
    // Y < 0 the result is ~q unless the division is exact.
    assign exact = (finished_remainder == 16'd0);
    assign last_digit = ({finished_remainder, 1'b0} >= {1'b0, finished_divisor});
    assign half_exact = ({finished_remainder, 1'b0} == {1'b0, finished_divisor});
    assign rounded_exact = last_digit ? half_exact : exact;
    assign quotient = finished_negative ? (~{1'b0, finished_quotient} + {16'd0, exact}) : {1'b0, finished_quotient};
    assign low_bit = finished_negative ? (last_digit ? half_exact : ~exact) : last_digit;

    always @(posedge clk) begin
        if (rst | start) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= finished_valid;
        end
    end

    always @(posedge clk) begin
        result_quotient <= finished_overflow ? {finished_negative, {17{~finished_negative}}} : {quotient, low_bit};
        result_exact <= rounded_exact;
        result_in_range <= finished_in_range;
        result_depth <= finished_divisor;
        result_variance <= finished_variance;
        result_adjacent <= finished_adjacent;
    end

    assign idle = ~pre_valid & ~(|engine_busy) & ~finished_valid & ~result_valid;

endmodule
