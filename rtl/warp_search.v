module warp_search (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        record_valid,
    input  wire [17:0] record_quotient,
    input  wire        record_exact,
    input  wire        record_in_range,
    input  wire [15:0] record_depth,
    input  wire [15:0] record_variance,
    input  wire        record_adjacent,
    input  wire        hint_valid,
    input  wire [8:0]  hint_column,
    input  wire [15:0] even_bearing,
    input  wire [15:0] odd_bearing,
    output reg         request_valid,
    output reg         request_urgent,
    output reg  [7:0]  request_even_address,
    output reg  [7:0]  request_odd_address,
    input  wire        grant,
    output wire        stall,
    output wire        out_valid,
    output wire [8:0]  out_target,
    output wire [15:0] out_depth,
    output wire [15:0] out_variance,
    output wire        out_link,
    input  wire        out_ready,
    output wire        idle
);

    localparam DEPTH = 4;
    localparam FIRST = 2'd0;
    localparam RIGHT = 2'd1;
    localparam LEFT = 2'd2;
    localparam LAST = 2'd3;

    reg                first_pending;
    reg                last_pending;
    reg  signed [17:0] left_edge;
    reg  signed [17:0] right_edge;
    reg  signed [16:0] first_middle;
    reg  signed [16:0] last_middle;
    reg                last_in_view;

    reg  [16:0]        entry_quotient [0:DEPTH-1];
    reg                entry_outer [0:DEPTH-1];
    reg                entry_top [0:DEPTH-1];
    reg  [15:0]        entry_depth [0:DEPTH-1];
    reg  [15:0]        entry_variance [0:DEPTH-1];
    reg                entry_link [0:DEPTH-1];
    reg  [1:0]         read_pointer;
    reg  [1:0]         write_pointer;
    reg  [2:0]         count;

    reg  signed [16:0] window_sum [0:15];
    reg  signed [15:0] window_odd [0:7];
    reg  signed [15:0] below;
    reg  [7:0]         next_right;
    reg  [3:0]         filled;
    reg                full;
    reg                started;
    reg  [1:0]         pending_right;
    reg  [1:0]         pending_left;
    reg  [2:0]         slide_valid;
    reg  [1:0]         slide_kind [0:2];
    reg  [8:0]         last_target;

    wire signed [17:0] quotient;
    wire               above_first;
    wire               below_last;
    wire               at_last;
    wire               below_middle;
    wire               above_middle;
    wire               in_view;
    wire               space;
    wire               write;
    wire [7:0]         hint;

    wire               head_valid;
    wire signed [16:0] head_quotient;
    wire               head_outer;
    wire               head_top;
    wire [7:0]         bottom;
    wire [7:0]         right_address;
    wire [7:0]         left_address;
    wire [7:0]         left_odd_address;
    wire [15:0]        not_above;
    wire signed [16:0] even_value;
    wire signed [16:0] odd_value;
    wire signed [16:0] pair_sum;
    wire signed [16:0] right_sum;
    wire signed [16:0] left_sum;
    wire               resolved;
    wire               pop;
    reg  [3:0]         offset;
    wire               filling;
    wire               need_right;
    wire               need_left;
    wire               right_open;
    wire               left_open;
    wire               prefetch;
    wire [1:0]         request_kind;
    wire               arrival;
    wire [1:0]         arrival_kind;

    integer i;

    // in-view test against the outer edges of columns 0 and 479; a record
    // left of the first midpoint or right of the last one needs no window
    assign quotient = $signed(record_quotient);
    assign above_first = (left_edge <= quotient);
    assign below_last = (quotient < right_edge);
    assign at_last = (quotient == right_edge);
    assign in_view = record_in_range & above_first & (below_last | (at_last & record_exact));
    assign below_middle = (quotient < first_middle);
    assign above_middle = (last_middle <= quotient);
    assign space = (count != DEPTH);
    assign write = record_valid & in_view & space;

    // a record that finds the queue full stays in the divider, whose
    // stages stand still with the projection until the queue has room
    assign stall = record_valid & ~space;

    always @(posedge clk) begin
        if (rst | start) begin
            last_in_view <= 1'b0;
        end else if (record_valid & space) begin
            last_in_view <= in_view;
        end
    end

    // record queue
    always @(posedge clk) begin
        if (rst | start) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'b00, write} - {2'b00, pop};
        end
    end

    always @(posedge clk) begin
        if (write) begin
            entry_quotient[write_pointer] <= record_quotient[16:0];
            entry_outer[write_pointer] <= below_middle | above_middle;
            entry_top[write_pointer] <= above_middle;
            entry_depth[write_pointer] <= record_depth;
            entry_variance[write_pointer] <= record_variance;
            entry_link[write_pointer] <= record_adjacent & last_in_view;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_quotient = $signed(entry_quotient[read_pointer]);
    assign head_outer = entry_outer[read_pointer];
    assign head_top = entry_top[read_pointer];

    // window of eight bearing pairs from column 2*bottom, held as the 16
    // sums T(t-1) + T(t) of its columns; the target is the largest column
    // whose sum does not exceed the quotient
    assign bottom = next_right - 8'd8;

    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : compare
            assign not_above[position] = (window_sum[position] <= head_quotient);
        end
    endgenerate

    always @(*) begin
        offset = 4'd0;
        for (i = 1; i < 15; i = i + 1) begin
            if (not_above[i]) begin
                offset = i;
            end
        end
    end

    assign resolved = head_valid & (head_outer | (full & not_above[0] & ~not_above[15]));
    assign pop = resolved & out_ready;

    assign out_valid = resolved;
    assign out_target = head_outer ? (head_top ? 9'd479 : 9'd0) : ({bottom, 1'b0} + {5'd0, offset});
    assign out_depth = entry_depth[read_pointer];
    assign out_variance = entry_variance[read_pointer];
    assign out_link = entry_link[read_pointer];

    // window slides: urgent for the head record, ahead of time otherwise
    assign filling = started & ~full & ({1'b0, filled} + {3'b000, pending_right} < 5'd9);
    assign need_right = filling | (head_valid & ~head_outer & not_above[15]);
    assign need_left = head_valid & ~head_outer & full & ~not_above[0];
    assign right_address = next_right + {6'd0, pending_right};
    assign left_address = bottom - 8'd1 - {6'd0, pending_left};
    assign left_odd_address = (left_address == 8'd0) ? 8'd0 : (left_address - 8'd1);
    assign right_open = (pending_left == 2'd0) & (pending_right != 2'd3) & (right_address <= 8'd239);
    assign left_open = (pending_right == 2'd0) & (pending_left != 2'd3) & (bottom > {6'd0, pending_left});
    assign prefetch = full & (~head_valid | pop) & ({1'b0, last_target[8:1]} + 9'd4 >= {1'b0, right_address});

    assign request_kind = first_pending ? FIRST : (last_pending ? LAST : (need_left ? LEFT : RIGHT));

    always @(*) begin
        request_valid = 1'b0;
        request_urgent = 1'b1;
        request_even_address = right_address;
        request_odd_address = right_address;
        if (first_pending) begin
            request_valid = 1'b1;
            request_even_address = 8'd0;
            request_odd_address = 8'd0;
        end else if (last_pending) begin
            request_valid = 1'b1;
            request_even_address = 8'd239;
            request_odd_address = 8'd239;
        end else if (need_right) begin
            request_valid = right_open;
        end else if (need_left) begin
            request_valid = left_open;
            request_even_address = left_address;
            request_odd_address = left_odd_address;
        end else begin
            request_valid = prefetch & right_open;
            request_urgent = 1'b0;
        end
    end

    assign arrival = slide_valid[2];
    assign arrival_kind = slide_kind[2];

    always @(posedge clk) begin
        if (rst | start) begin
            first_pending <= ~rst;
            last_pending <= ~rst;
            slide_valid <= 3'b000;
            pending_right <= 2'd0;
            pending_left <= 2'd0;
        end else begin
            if (grant) begin
                first_pending <= 1'b0;
                last_pending <= last_pending & first_pending;
            end
            slide_valid <= {slide_valid[1:0], grant};
            pending_right <= pending_right + {1'b0, grant & (request_kind == RIGHT)} - {1'b0, arrival & (arrival_kind == RIGHT)};
            pending_left <= pending_left + {1'b0, grant & (request_kind == LEFT)} - {1'b0, arrival & (arrival_kind == LEFT)};
        end
    end

    always @(posedge clk) begin
        slide_kind[0] <= request_kind;
        slide_kind[1] <= slide_kind[0];
        slide_kind[2] <= slide_kind[1];
    end

    // the first source issued places the window around its own column, so
    // that the window is loaded before the first record arrives; the fill
    // starts one pair below the window for the odd bearing under its first
    // sum, except at column 0
    assign hint = (hint_column[8:1] < 8'd2) ? 8'd0 : ((hint_column[8:1] > 8'd233) ? 8'd231 : (hint_column[8:1] - 8'd2));

    always @(posedge clk) begin
        if (rst | start) begin
            started <= 1'b0;
            filled <= 4'd0;
            full <= 1'b0;
        end else begin
            if (hint_valid) begin
                started <= 1'b1;
            end
            if (hint_valid & ~started) begin
                filled <= {3'b000, (hint_column[8:1] < 8'd2)};
            end else if (arrival & (arrival_kind == RIGHT) & ~full) begin
                filled <= filled + 4'd1;
                full <= (filled == 4'd8);
            end
        end
    end

    always @(posedge clk) begin
        if (hint_valid & ~started) begin
            next_right <= hint;
        end else if (arrival & (arrival_kind == RIGHT)) begin
            next_right <= next_right + 8'd1;
        end else if (arrival & (arrival_kind == LEFT)) begin
            next_right <= next_right - 8'd1;
        end
    end

    // outer midpoints T(0) + T(1) and T(478) + T(479), outer edges
    // 3*T(0) - T(1) = 4*T(0) - (T(0) + T(1)) and 3*T(479) - T(478)
    assign even_value = $signed(even_bearing);
    assign odd_value = $signed(odd_bearing);
    assign pair_sum = even_value + odd_value;

    always @(posedge clk) begin
        if (arrival & (arrival_kind == FIRST)) begin
            left_edge <= (even_value <<< 2) - pair_sum;
            first_middle <= pair_sum;
        end
        if (arrival & (arrival_kind == LAST)) begin
            right_edge <= (odd_value <<< 2) - pair_sum;
            last_middle <= pair_sum;
        end
    end

    // the odd bearings of the window and the one below it give the sums
    // across a pair boundary, and a left slide reads the odd bearing one
    // pair lower, T(2b-3) with T(2b-2). Column 0 has no sum of its own and
    // holds T(0) + T(1), which every record in the window passes.
    assign right_sum = (next_right == 8'd0) ? pair_sum : (window_odd[7] + even_value);
    assign left_sum = even_value + below;

    always @(posedge clk) begin
        if (arrival & (arrival_kind == RIGHT)) begin
            for (i = 0; i < 14; i = i + 1) begin
                window_sum[i] <= window_sum[i + 2];
            end
            window_sum[14] <= right_sum;
            window_sum[15] <= pair_sum;
            below <= window_odd[0];
            for (i = 0; i < 7; i = i + 1) begin
                window_odd[i] <= window_odd[i + 1];
            end
            window_odd[7] <= odd_bearing;
        end
        if (arrival & (arrival_kind == LEFT)) begin
            for (i = 2; i < 16; i = i + 1) begin
                window_sum[i] <= window_sum[i - 2];
            end
            window_sum[0] <= pair_sum;
            window_sum[1] <= left_sum;
            below <= odd_bearing;
            for (i = 1; i < 8; i = i + 1) begin
                window_odd[i] <= window_odd[i - 1];
            end
            window_odd[0] <= below;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            last_target <= 9'd0;
        end else if (pop) begin
            last_target <= out_target;
        end
    end

    assign idle = ~first_pending & ~last_pending & (count == 3'd0) & (slide_valid == 3'b000);

endmodule
