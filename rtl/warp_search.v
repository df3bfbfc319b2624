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
    input  wire        records_pending,
    input  wire [15:0] even_bearing,
    input  wire [15:0] odd_bearing,
    output wire        request_valid,
    output wire        request_urgent,
    output wire [7:0]  request_even_address,
    output wire [7:0]  request_odd_address,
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
    localparam LOADS = 4'd9;
    localparam PAIRS = 8;
    localparam WIDTH = 2 * PAIRS;
    localparam LEAD = 9'd4;
    localparam REACH = 9'd2;
    localparam LOWEST = 9'd2;
    localparam HIGHEST = 9'd480 - WIDTH;

    reg  [3:0]         load_issue;
    reg  [3:0]         load_arrival;
    reg  signed [17:0] left_edge;
    reg  signed [17:0] right_edge;
    reg  signed [16:0] first_middle;
    reg  signed [16:0] last_middle;
    reg  signed [16:0] cached_middle [0:6];
    reg                last_in_view;

    reg  [16:0]        entry_quotient [0:DEPTH-1];
    reg  [15:0]        entry_depth [0:DEPTH-1];
    reg  [15:0]        entry_variance [0:DEPTH-1];
    reg                entry_link [0:DEPTH-1];
    reg  [8:0]         entry_target [0:DEPTH-1];
    reg  [2:0]         entry_level [0:DEPTH-1];
    reg  [DEPTH-1:0]   searching;
    reg  [1:0]         read_pointer;
    reg  [1:0]         write_pointer;
    reg  [2:0]         count;

    reg  [2:0]         read_valid;
    reg  [2:0]         read_load;
    reg  [1:0]         read_slot [0:2];

    wire               loading;
    reg                stage_valid;
    reg  [17:0]        stage_quotient;
    reg                stage_in_view;
    reg                stage_below_middle;
    reg                stage_above_middle;
    reg  [2:1]         stage_coarse;
    wire signed [17:0] arriving_quotient;
    wire               take;
    wire               leave;
    wire               hold;
    reg                held;
    wire signed [17:0] quotient;
    wire               above_first;
    wire               below_last;
    wire               at_last;
    wire               below_middle;
    wire               above_middle;
    wire               in_view;
    wire               space;
    wire               write;
    wire [2:0]         coarse;
    wire [8:0]         entry_start;

    wire signed [16:0] even_value;
    wire signed [16:0] odd_value;
    wire signed [16:0] pair_sum;
    wire               arriving;
    wire               probe_arrival;
    wire [1:0]         arrival_slot;
    wire signed [16:0] arrival_quotient;
    wire [2:0]         arrival_level;
    wire [8:0]         arrival_bit;
    wire               not_above;
    wire [8:0]         arrival_target;
    wire               arrival_more;

    wire [DEPTH-1:0]   wants;
    reg  [1:0]         selected;
    reg  [1:0]         slot;
    wire               selected_arrives;
    wire [2:0]         next_level;
    wire [7:0]         arrival_even_address;
    wire [7:0]         arrival_odd_address;
    wire [7:0]         slot_even_address;
    wire [7:0]         slot_odd_address;
    reg  [7:0]         load_even_address;
    reg  [7:0]         load_odd_address;

    wire               head_valid;
    wire               pop;

    reg  signed [16:0] window [0:WIDTH-1];
    reg  signed [15:0] window_top;
    reg  [7:0]         next_pair;
    reg  [3:0]         filled;
    reg                full;
    reg  [1:0]         pending;
    reg  [8:0]         aim;
    reg  [2:0]         read_window;
    reg                aimed;
    reg                close;
    reg  [DEPTH-1:0]   hit_since;
    wire               searching_write;
    reg  [2:0]         credit;
    wire               found;
    wire [8:0]         found_target;
    wire [8:0]         step;
    wire               window_first;
    wire               context_granted;
    reg                filling;
    wire [8:0]         reload_base;
    wire [7:0]         reload_pair;
    wire               window_first_below;
    wire               window_last_below;
    wire [16:0]        head_sum [1:3];
    wire [1:0]         arriving_group;
    reg  [1:0]         stage_group;
    wire [1:0]         window_group;
    wire [3:1]         window_inside;
    wire [3:0]         window_offset;
    wire [2:0]         middle_below;
    wire [8:0]         window_base;
    wire [8:0]         window_last;
    wire               hit;
    wire [8:0]         hit_target;
    reg  signed [18:0] window_limit;
    reg                found_late;
    reg  [8:0]         found_late_target;
    wire               near;
    wire               outer;
    wire               window_active;
    wire               window_far;
    wire               window_reload;
    wire               window_slide;
    wire               window_request;
    wire               window_granted;
    wire               window_arrival;
    wire [7:0]         window_pair;
    wire [8:0]         resolved_target;
    wire               resolved;
    wire               context_request;

    integer i;

    // address offsets of the probe m = target + 2^level. An even m has T(m)
    // at even address m/2 and T(m-1) at odd address m/2 - 1, an odd m has
    // both at (m-1)/2.
    function [7:0] even_step;
        input [2:0] level;
        begin
            case (level)
                3'd5: even_step = 8'd16;
                3'd4: even_step = 8'd8;
                3'd3: even_step = 8'd4;
                3'd2: even_step = 8'd2;
                3'd1: even_step = 8'd1;
                default: even_step = 8'd0;
            endcase
        end
    endfunction

    function [7:0] odd_step;
        input [2:0] level;
        begin
            case (level)
                3'd5: odd_step = 8'd15;
                3'd4: odd_step = 8'd7;
                3'd3: odd_step = 8'd3;
                3'd2: odd_step = 8'd1;
                default: odd_step = 8'd0;
            endcase
        end
    endfunction

    // A record from the divider is tested against the edges and the cached
    // midpoints as it arrives, and is taken into the free queue entry. It
    // then waits one cycle in the stage register, where its quotient is
    // tested against the window, and the entry is kept if it is in view. Records come at most every second
    // cycle, so the stage is free again for the next one unless its record
    // waits for the window. While the stage is busy or the queue is full
    // the divider stands still, with the projection.
    assign take = record_valid & ~stage_valid & space;
    assign stall = record_valid & (stage_valid | ~space);
    assign leave = stage_valid & ~hold;

    always @(posedge clk) begin
        if (rst | start) begin
            stage_valid <= 1'b0;
        end else if (take) begin
            stage_valid <= 1'b1;
        end else if (leave) begin
            stage_valid <= 1'b0;
        end
    end

    // in-view test against the outer edges of columns 0 and 479; a record
    // left of the first midpoint or right of the last one needs no search
    assign arriving_quotient = $signed(record_quotient);
    assign above_first = (left_edge <= arriving_quotient);
    assign below_last = (arriving_quotient < right_edge);
    assign at_last = (arriving_quotient == right_edge);
    assign in_view = record_in_range & above_first & (below_last | (at_last & record_exact));
    assign below_middle = (arriving_quotient < first_middle);
    assign above_middle = (last_middle <= arriving_quotient);

    // first three steps on the cached midpoints M(256), M(128), M(384),
    // M(64), M(192), M(320) and M(448): the first two from the first three
    // at once as the record arrives, the third in the stage against the one
    // of the last four below them
    genvar place;
    generate
        for (place = 0; place < 3; place = place + 1) begin : middles
            assign middle_below[place] = (cached_middle[place] <= arriving_quotient);
        end
    endgenerate

    assign coarse[2] = middle_below[0];
    assign coarse[1] = coarse[2] ? middle_below[2] : middle_below[1];

    always @(posedge clk) begin
        if (take) begin
            stage_quotient <= record_quotient;
            stage_in_view <= in_view;
            stage_below_middle <= below_middle;
            stage_above_middle <= above_middle;
            stage_coarse <= coarse[2:1];
            stage_group <= arriving_group;
        end
    end

    assign quotient = $signed(stage_quotient);
    assign outer = stage_below_middle | stage_above_middle;
    assign searching_write = ~(outer | hit);
    assign space = (count != DEPTH);
    assign write = leave & stage_in_view;

    always @(posedge clk) begin
        if (rst | start) begin
            last_in_view <= 1'b0;
        end else if (leave) begin
            last_in_view <= stage_in_view;
        end
    end

    // window of sums M(b) to M(b+15) from an even column b, from the
    // bearing pairs b/2 to b/2+7; T(b+15) is kept for the next pair's sum
    assign window_base = {next_pair, 1'b0} - WIDTH;
    assign window_last = window_base + WIDTH - 9'd1;

    // Position in the window in two steps: the group of four sums from
    // M(b+4), M(b+8) and M(b+12) as the record arrives, against the window
    // as it will stand in the stage cycle, then the three sums inside the
    // group in the stage. A held record lay above the window before its
    // last slide, so it can only fall into the top group (the table
    // increases strictly with the column).
    generate
        for (place = 1; place < 4; place = place + 1) begin : heads
            assign head_sum[place] = window_arrival ? window[4 * place + 2] : window[4 * place];
        end
    endgenerate

    assign arriving_group = ($signed(head_sum[3]) <= arriving_quotient) ? 2'd3
                          : (($signed(head_sum[2]) <= arriving_quotient) ? 2'd2
                          : (($signed(head_sum[1]) <= arriving_quotient) ? 2'd1 : 2'd0));
    assign window_group = held ? 2'd3 : stage_group;

    generate
        for (place = 1; place < 4; place = place + 1) begin : grouped
            assign window_inside[place] = (window[{window_group, 2'b00} + place] <= quotient);
        end
    endgenerate

    assign window_offset = {window_group, window_inside[3] ? 2'd3 : (window_inside[2] ? 2'd2 : (window_inside[1] ? 2'd1 : 2'd0))};
    assign window_first_below = (window[0] <= quotient);
    assign window_last_below = (window[WIDTH-1] <= quotient);
    assign hit = full & stage_in_view & ~outer & window_first_below & ~window_last_below;
    assign hit_target = window_base + {5'd0, window_offset};

    // A record less than half a window above the window, judged by the
    // slope across the window, is held in the stage if no search is under
    // way, and waits there for the window rather than search. The window
    // then only slides up, so the record finds its target there; it is
    // searched only if the window passes it.
    assign near = (quotient < window_limit);
    assign hold = stage_valid & full & (held | ~(|searching)) & (next_pair != 8'd240) & stage_in_view & ~outer & window_last_below & near;

    always @(posedge clk) begin
        if (rst | start) begin
            held <= 1'b0;
        end else begin
            held <= hold;
        end
    end

    // third step of the bisection on the cached midpoints
    assign coarse[0] = (cached_middle[{1'b0, stage_coarse} + 3'd3] <= quotient);
    assign entry_start = stage_below_middle ? 9'd0 : (stage_above_middle ? 9'd479 : {stage_coarse, coarse[0], 6'd0});

    // record queue, every entry a search context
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
        if (take) begin
            entry_quotient[write_pointer] <= record_quotient[16:0];
            entry_depth[write_pointer] <= record_depth;
            entry_variance[write_pointer] <= record_variance;
            entry_link[write_pointer] <= record_adjacent & last_in_view;
        end
    end

    // Column 480 does not exist, so a record at or above M(448) starts one
    // level lower.
    always @(posedge clk) begin
        if (write) begin
            entry_target[write_pointer] <= hit ? hit_target : entry_start;
            entry_level[write_pointer] <= ({stage_coarse, coarse[0]} == 3'b111) ? 3'd4 : 3'd5;
        end
        if (probe_arrival) begin
            entry_target[arrival_slot] <= arrival_target;
            entry_level[arrival_slot] <= next_level;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            searching <= {DEPTH{1'b0}};
        end else begin
            if (write) begin
                searching[write_pointer] <= searching_write;
            end
            if (probe_arrival & ~arrival_more) begin
                searching[arrival_slot] <= 1'b0;
            end
        end
    end

    // probe result
    assign even_value = $signed(even_bearing);
    assign odd_value = $signed(odd_bearing);
    assign pair_sum = even_value + odd_value;

    assign arriving = read_valid[2];
    assign probe_arrival = arriving & ~read_load[2] & ~read_window[2];
    assign arrival_slot = read_slot[2];
    assign arrival_quotient = $signed(entry_quotient[arrival_slot]);
    assign arrival_level = entry_level[arrival_slot];
    assign arrival_bit = 9'd1 << arrival_level;
    assign not_above = (pair_sum <= arrival_quotient);
    assign arrival_target = entry_target[arrival_slot] | (not_above ? arrival_bit : 9'd0);
    assign arrival_more = (arrival_level != 3'd0);
    assign next_level = arrival_level - 3'd1;

    // Contexts ask for the port oldest first. A context whose probe arrives
    // asks again in the same cycle with its next address, so that one
    // context probes every third cycle.
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : contexts
            wire in_flight;
            assign in_flight = (read_valid[0] & ~read_load[0] & ~read_window[0] & (read_slot[0] == index))
                             | (read_valid[1] & ~read_load[1] & ~read_window[1] & (read_slot[1] == index));
            assign wants[index] = searching[index] & ~in_flight & (~probe_arrival | (arrival_slot != index) | arrival_more);
        end
    endgenerate

    always @(*) begin
        selected = read_pointer;
        for (i = DEPTH - 1; i >= 0; i = i - 1) begin
            slot = read_pointer + i[1:0];
            if (wants[slot]) begin
                selected = slot;
            end
        end
    end

    assign selected_arrives = probe_arrival & (selected == arrival_slot);
    assign arrival_even_address = arrival_target[8:1] | even_step(next_level);
    assign arrival_odd_address = arrival_target[8:1] | odd_step(next_level);
    assign slot_even_address = entry_target[selected][8:1] | even_step(entry_level[selected]);
    assign slot_odd_address = entry_target[selected][8:1] | odd_step(entry_level[selected]);

    // table loads, cached midpoints first
    always @(*) begin
        case (load_issue)
            4'd0: {load_even_address, load_odd_address} = {8'd128, 8'd127};
            4'd1: {load_even_address, load_odd_address} = {8'd64, 8'd63};
            4'd2: {load_even_address, load_odd_address} = {8'd192, 8'd191};
            4'd3: {load_even_address, load_odd_address} = {8'd32, 8'd31};
            4'd4: {load_even_address, load_odd_address} = {8'd96, 8'd95};
            4'd5: {load_even_address, load_odd_address} = {8'd160, 8'd159};
            4'd6: {load_even_address, load_odd_address} = {8'd224, 8'd223};
            4'd7: {load_even_address, load_odd_address} = {8'd0, 8'd0};
            default: {load_even_address, load_odd_address} = {8'd239, 8'd239};
        endcase
    end

    assign loading = (load_issue != LOADS);
    assign context_request = |wants;
    assign request_valid = loading | context_request | window_request;
    assign request_urgent = loading;
    assign context_granted = context_request & ~window_first;
    assign request_even_address = loading ? load_even_address : (context_granted ? (selected_arrives ? arrival_even_address : slot_even_address) : window_pair);
    assign request_odd_address = loading ? load_odd_address : (context_granted ? (selected_arrives ? arrival_odd_address : slot_odd_address) : window_pair);

    // Window upkeep. The window is filled around the last target found
    // once two targets in a row lie close, at most once in eight records,
    // and then follows the targets upwards a pair a read. A fill goes ahead
    // of the searches, slides take only cycles that nothing else wants. It
    // reads only while records remain, so that the search goes idle with
    // the rest of the warp.
    assign resolved = probe_arrival & ~arrival_more;
    assign resolved_target = arrival_target;
    assign window_active = record_valid | stage_valid | (count != 3'd0) | records_pending;
    assign window_far = (aim < window_base) | (aim > window_last + REACH);
    assign window_reload = aimed & close & (credit == 3'd7) & ~filling & (~full | window_far) & (pending == 2'd0) & ~held;
    assign window_slide = full & (pending != 2'd3) & (next_pair + {6'd0, pending} <= 8'd239)
                        & (held | (~window_far & (aim > {next_pair + {6'd0, pending}, 1'b0} - WIDTH + LEAD)));
    assign window_request = window_active & ~loading & (filling ? ({1'b0, filled} + {3'd0, pending} <= PAIRS) & (pending != 2'd3) : window_slide);
    assign window_first = window_request & filling;
    assign window_granted = grant & ~loading & ~context_granted & window_request;
    assign window_pair = next_pair + {6'd0, pending};
    assign window_arrival = arriving & read_window[2];

    // The window aims at the newest target found, from a search only when
    // no later record has hit the window.
    // A frame starts with the window at column 2, since the sources come in
    // column order from column 0.
    assign found = (write & hit) | (resolved & ~hit_since[arrival_slot]);
    assign found_target = (write & hit) ? hit_target : resolved_target;
    assign step = (found_late_target > aim) ? (found_late_target - aim) : (aim - found_late_target);

    always @(posedge clk) begin
        if (rst | start) begin
            found_late <= 1'b0;
        end else begin
            found_late <= found;
        end
        found_late_target <= found_target;
    end

    always @(posedge clk) begin
        if (rst) begin
            aimed <= 1'b0;
        end else if (start) begin
            aimed <= 1'b1;
            close <= 1'b1;
            aim <= 9'd0;
        end else if (found_late) begin
            aim <= found_late_target;
            close <= (step <= 9'd8);
        end
    end

    always @(posedge clk) begin
        if (write & hit) begin
            hit_since <= {DEPTH{1'b1}};
        end else if (write) begin
            hit_since[write_pointer] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst | (window_reload & window_active)) begin
            credit <= 3'd0;
        end else if (start) begin
            credit <= 3'd7;
        end else if (write & (credit != 3'd7)) begin
            credit <= credit + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            full <= 1'b0;
            filling <= 1'b0;
            pending <= 2'd0;
        end else begin
            pending <= pending + {1'b0, window_granted} - {1'b0, window_arrival};
            if (window_reload & window_active) begin
                full <= 1'b0;
                filling <= 1'b1;
                filled <= 4'd0;
                next_pair <= reload_pair;
            end else if (window_arrival) begin
                next_pair <= next_pair + 8'd1;
                if (filling) begin
                    filled <= filled + 4'd1;
                    if (filled == PAIRS) begin
                        filling <= 1'b0;
                        full <= 1'b1;
                    end
                end
            end
        end
    end

    // the first pair of a fill only brings T(b-1)
    assign reload_base = (aim < 9'd4) ? LOWEST : ({aim[8:1], 1'b0} - 9'd2);
    assign reload_pair = ((reload_base > HIGHEST) ? HIGHEST[8:1] : reload_base[8:1]) - 8'd1;

    always @(posedge clk) begin
        if (window_arrival) begin
            for (i = 0; i < WIDTH - 2; i = i + 1) begin
                window[i] <= window[i + 2];
            end
            window[WIDTH-2] <= window_top + even_value;
            window[WIDTH-1] <= pair_sum;
            window_top <= odd_bearing;
            window_limit <= pair_sum + ((pair_sum - window[2]) >>> 1);
        end
    end

    // read pipeline: grant, macro port, macro, pin register
    always @(posedge clk) begin
        if (rst | start) begin
            read_valid <= 3'b000;
            read_window <= 3'b000;
            load_issue <= rst ? LOADS : 4'd0;
            load_arrival <= 4'd0;
        end else begin
            read_valid <= {read_valid[1:0], grant};
            read_window <= {read_window[1:0], window_granted};
            if (grant & loading) begin
                load_issue <= load_issue + 4'd1;
            end
            if (arriving & read_load[2]) begin
                load_arrival <= load_arrival + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        read_load <= {read_load[1:0], loading};
        read_slot[0] <= selected;
        read_slot[1] <= read_slot[0];
        read_slot[2] <= read_slot[1];
    end

    // outer midpoints T(0) + T(1) and T(478) + T(479), outer edges
    // 3*T(0) - T(1) = 4*T(0) - (T(0) + T(1)) and 3*T(479) - T(478)
    always @(posedge clk) begin
        if (arriving & read_load[2]) begin
            if (load_arrival == 4'd7) begin
                left_edge <= (even_value <<< 2) - pair_sum;
                first_middle <= pair_sum;
            end else if (load_arrival == 4'd8) begin
                right_edge <= (odd_value <<< 2) - pair_sum;
                last_middle <= pair_sum;
            end else begin
                cached_middle[load_arrival[2:0]] <= pair_sum;
            end
        end
    end

    always @(posedge clk) begin
        if (~rst) begin
            assert (~(record_valid & loading));
        end
    end

    // retire in order
    assign head_valid = (count != 3'd0);
    assign out_valid = head_valid & ~searching[read_pointer];
    assign pop = out_valid & out_ready;
    assign out_target = entry_target[read_pointer];
    assign out_depth = entry_depth[read_pointer];
    assign out_variance = entry_variance[read_pointer];
    assign out_link = entry_link[read_pointer];

    assign idle = ~loading & ~stage_valid & (count == 3'd0) & (read_valid == 3'b000);

endmodule
