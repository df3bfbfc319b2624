module warp_project (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        advance,
    input  wire [15:0] ego_cos,
    input  wire [15:0] ego_sin,
    input  wire [15:0] ego_forward,
    input  wire [15:0] ego_lateral,
    input  wire        source_valid,
    input  wire [15:0] source_depth,
    input  wire [15:0] source_variance,
    input  wire [15:0] source_bearing,
    input  wire        source_adjacent,
    output wire        source_pop,
    output reg         record_valid,
    output wire [21:0] record_x,
    output wire [21:0] record_y,
    output reg  [15:0] record_variance,
    output reg         record_adjacent,
    output wire        idle
);

    reg                odd;
    wire               even;

    reg  signed [16:0] first_multiplicand;
    reg  signed [18:0] first_multiplier;
    reg  signed [16:0] second_multiplicand;
    reg  signed [18:0] second_multiplier;
    wire signed [35:0] first_product;
    wire signed [35:0] second_product;

    wire signed [16:0] cos;
    wire signed [16:0] sin;
    wire signed [16:0] cos_minus_sin;
    wire signed [18:0] bearing;
    wire signed [18:0] forward_depth;
    wire signed [18:0] lateral_position;
    wire signed [18:0] difference;
    wire signed [18:0] sum;

    reg  signed [35:0] rotated;
    reg  signed [35:0] sum_x;
    reg  signed [35:0] sum_y;

    reg                slot0_valid;
    reg  [15:0]        slot0_depth;
    reg  [15:0]        slot0_variance;
    reg                slot0_adjacent;
    reg                slot1_valid;
    reg  [15:0]        slot1_depth;
    reg  [15:0]        slot1_variance;
    reg                slot1_adjacent;
    reg                slot2_valid;
    reg  [15:0]        slot2_variance;
    reg                slot2_adjacent;

    // schedule: a source issues on an even cycle, and both multipliers take
    // one product of a new source on even cycles and one of the source
    // issued three cycles before on odd cycles
    assign even = start | ~odd;
    assign source_pop = advance & ~odd & ~start & source_valid;

    assign cos = $signed(ego_cos);
    assign sin = $signed(ego_sin);
    assign cos_minus_sin = cos - sin;
    assign bearing = $signed(source_bearing);

    // x1 = z - F, y1 = y - Lat with y = (z * T + 2^13) >>> 14; the rotation
    // takes three products: x1*(C-S), C*(y1-x1) and S*(x1+y1)
    assign forward_depth = $signed({3'b000, slot0_depth}) - $signed(ego_forward);
    assign lateral_position = $signed(first_product[31:14]) + $signed({18'd0, first_product[13]});
    assign difference = lateral_position - $signed({3'b000, slot1_depth}) + $signed(ego_forward) - $signed(ego_lateral);
    assign sum = lateral_position + $signed({3'b000, slot1_depth}) - $signed(ego_forward) - $signed(ego_lateral);

    always @(posedge clk) begin
        if (rst | start) begin
            odd <= 1'b1;
        end else begin
            odd <= ~odd;
        end
    end

    // operand selection
    always @(posedge clk) begin
        if (even) begin
            first_multiplicand <= $signed({1'b0, source_depth});
            first_multiplier <= bearing;
            second_multiplicand <= cos_minus_sin;
            second_multiplier <= forward_depth;
        end else begin
            first_multiplicand <= cos;
            first_multiplier <= difference;
            second_multiplicand <= sin;
            second_multiplier <= sum;
        end
    end

    warp_multiplier first_unit (
        .clk          (clk),
        .multiplicand (first_multiplicand),
        .multiplier   (first_multiplier),
        .product      (first_product)
    );

    warp_multiplier second_unit (
        .clk          (clk),
        .multiplicand (second_multiplicand),
        .multiplier   (second_multiplier),
        .product      (second_product)
    );

    // X*2^14 = x1*(C-S) + S*(x1+y1), Y*2^14 = x1*(C-S) + C*(y1-x1); the
    // shared product carries the rounding of both
    always @(posedge clk) begin
        if (odd) begin
            rotated <= second_product + 36'sd8192;
        end
        if (even) begin
            sum_x <= rotated + second_product;
            sum_y <= rotated + first_product;
        end
    end

    assign record_x = sum_x[35:14];
    assign record_y = sum_y[35:14];

    // source slots, advanced every even cycle
    always @(posedge clk) begin
        if (rst | start) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
            slot2_valid <= 1'b0;
            record_valid <= 1'b0;
        end else if (even) begin
            slot0_valid <= source_pop;
            slot1_valid <= slot0_valid;
            slot2_valid <= slot1_valid;
            record_valid <= slot2_valid;
        end else begin
            record_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (even) begin
            slot0_depth <= source_depth;
            slot0_variance <= source_variance;
            slot0_adjacent <= source_adjacent;
            slot1_depth <= slot0_depth;
            slot1_variance <= slot0_variance;
            slot1_adjacent <= slot0_adjacent;
            slot2_variance <= slot1_variance;
            slot2_adjacent <= slot1_adjacent;
            record_variance <= slot2_variance;
            record_adjacent <= slot2_adjacent;
        end
    end

    assign idle = ~(slot0_valid | slot1_valid | slot2_valid | record_valid);

endmodule
