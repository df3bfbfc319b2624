module warp_divider_engine (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        load,
    input  wire [15:0] load_remainder,
    input  wire [1:0]  load_dividend,
    input  wire [15:0] load_divisor,
    input  wire [17:0] load_triple,
    input  wire        load_negative,
    input  wire        load_overflow,
    input  wire        load_in_range,
    input  wire [15:0] load_variance,
    input  wire        load_adjacent,
    output reg         busy,
    output wire        finishing,
    output wire [15:0] final_remainder,
    output wire [15:0] final_quotient,
    output reg  [15:0] divisor,
    output reg         negative,
    output reg         overflow,
    output reg         in_range,
    output reg  [15:0] variance,
    output reg         adjacent
);

    reg  [2:0]  step;
    reg  [15:0] remainder;
    reg  [15:0] quotient;
    reg  [17:0] triple;

    wire [17:0] partial;
    wire [18:0] less_one;
    wire [18:0] less_two;
    wire [18:0] less_three;
    reg  [1:0]  digit;
    reg  [15:0] next_remainder;

    // one radix-4 step a cycle: the partial remainder against X, 2X and 3X
    // in parallel; the quotient register starts with the two remaining
    // dividend bits and takes the quotient digits from below
    assign partial = {remainder, quotient[15:14]};
    assign less_one = {1'b0, partial} - {3'b000, divisor};
    assign less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, triple};

    always @(*) begin
        if (~less_three[18]) begin
            digit = 2'd3;
            next_remainder = less_three[15:0];
        end else if (~less_two[18]) begin
            digit = 2'd2;
            next_remainder = less_two[15:0];
        end else if (~less_one[18]) begin
            digit = 2'd1;
            next_remainder = less_one[15:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial[15:0];
        end
    end

    // the last step goes straight to the finish register of the divider,
    // so the engine can take a new record at the same edge
    assign finishing = busy & (step == 3'd7);
    assign final_remainder = next_remainder;
    assign final_quotient = {quotient[13:0], digit};

    always @(posedge clk) begin
        if (rst | clear) begin
            busy <= 1'b0;
        end else if (load) begin
            busy <= 1'b1;
        end else if (finishing) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            step <= 3'd0;
            remainder <= load_remainder;
            quotient <= {load_dividend, 14'd0};
            divisor <= load_divisor;
            triple <= load_triple;
            negative <= load_negative;
            overflow <= load_overflow;
            in_range <= load_in_range;
            variance <= load_variance;
            adjacent <= load_adjacent;
        end else if (busy) begin
            step <= step + 3'd1;
            remainder <= next_remainder;
            quotient <= {quotient[13:0], digit};
        end
    end

endmodule
