module bound_out #(
    parameter GROUP_READ  = 0,
    parameter GROUP_QUEUE = 0
) (
    input  wire [3:0]  clk_group,
    input  wire        rst,

    input  wire [15:0] near,
    input  wire [15:0] step,
    input  wire        output_start,

    output reg         obuf_e_men,
    output wire [7:0]  obuf_e_addr,
    input  wire        obuf_e_refused,
    input  wire [31:0] obuf_e_dout,

    output reg         obuf_o_men,
    output wire [7:0]  obuf_o_addr,
    input  wire        obuf_o_refused,
    input  wire [31:0] obuf_o_dout,

    output wire [8:0]  read_count,
    output reg         frame_sent,

    output wire        bound_valid,
    output wire [47:0] bound_data,
    input  wire        bound_ready
);

    // the queue has one entry for every read that can be in flight between
    // the request and the word leaving, so the stream runs at one word a
    // cycle without backpressure
    localparam QUEUE_DEPTH = 5;
    localparam ENTRY = 25;

    wire clk_read;
    wire clk_queue;

    assign clk_read = clk_group[GROUP_READ];
    assign clk_queue = clk_group[GROUP_QUEUE];

    // read requests, one column after the other
    reg  [8:0]  count;
    reg  [2:0]  credits;
    reg         flight_1;
    reg         flight_1_odd;
    reg         flight_2;
    reg         flight_2_odd;

    wire        taken_even;
    wire        taken_odd;
    wire        taken;
    wire        pop;
    wire [8:0]  count_next;
    wire [2:0]  credits_next;
    wire        request;

    assign taken_even = obuf_e_men & ~obuf_e_refused;
    assign taken_odd = obuf_o_men & ~obuf_o_refused;
    assign taken = taken_even | taken_odd;
    assign count_next = output_start ? 9'd0 : count + {8'd0, taken};
    assign credits_next = credits - {2'b00, taken} + {2'b00, pop};
    assign request = (count_next != 9'd480) & (credits_next != 3'd0);

    always @(posedge clk_read) begin
        if (rst) begin
            count <= 9'd480;
            credits <= QUEUE_DEPTH;
            obuf_e_men <= 1'b0;
            obuf_o_men <= 1'b0;
            flight_1 <= 1'b0;
            flight_2 <= 1'b0;
        end else begin
            count <= count_next;
            credits <= credits_next;
            obuf_e_men <= request & ~count_next[0];
            obuf_o_men <= request & count_next[0];
            flight_1 <= taken;
            flight_2 <= flight_1;
        end
    end

    always @(posedge clk_read) begin
        flight_1_odd <= taken_odd;
        flight_2_odd <= flight_1_odd;
    end

    assign obuf_e_addr = count[8:1];
    assign obuf_o_addr = count[8:1];

    // the count falls to 0 in the cycle of output_start, so that the input
    // interlock never sees the idle value of the finished frame again
    assign read_count = output_start ? 9'd0 : count;

    // near and step come from the array's copy of this frame, which the
    // next frame reloads at its forward start while this output still runs
    reg  [15:0] frame_near;
    reg  [15:0] frame_step;

    always @(posedge clk_read) begin
        if (output_start) begin
            frame_near <= near;
            frame_step <= step;
        end
    end

    // entry decode and bin centre product in carry-save form
    function [45:0] compress;
        input [22:0] x;
        input [22:0] y;
        input [22:0] z;
        begin
            compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    wire [31:0] entry;
    wire [6:0]  smoothed;
    wire [22:0] row [0:6];
    wire [22:0] level_1 [0:4];
    wire [22:0] level_2 [0:3];
    wire [22:0] level_3 [0:2];
    wire [22:0] level_4 [0:1];

    assign entry = flight_2_odd ? obuf_o_dout : obuf_e_dout;
    assign smoothed = entry[29:23];

    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : partial
            assign row[i] = smoothed[i] ? ({7'd0, frame_step} << i) : 23'd0;
        end
    endgenerate

    assign {level_1[1], level_1[0]} = compress(row[0], row[1], row[2]);
    assign {level_1[3], level_1[2]} = compress(row[3], row[4], row[5]);
    assign level_1[4] = row[6];
    assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    assign level_2[2] = level_1[3];
    assign level_2[3] = level_1[4];
    assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];
    assign {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);

    reg         word_valid;
    reg  [15:0] word_depth;
    reg  [6:0]  word_bin;
    reg         word_keep;
    reg         word_tracked;
    reg         word_measured;
    reg  [22:0] word_sum;
    reg  [22:0] word_carry;

    always @(posedge clk_read) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= flight_2;
        end
    end

    always @(posedge clk_read) begin
        word_depth <= entry[15:0];
        word_bin <= smoothed;
        word_keep <= entry[30] & (smoothed == entry[22:16]);
        word_tracked <= entry[30];
        word_measured <= entry[31];
        word_sum <= level_4[0];
        word_carry <= level_4[1];
    end

    // boundary depth
    wire [23:0] centre;
    wire [15:0] depth;
    wire [ENTRY-1:0] queue_in;

    assign centre = {8'd0, frame_near} + {1'b0, word_sum} + {1'b0, word_carry};
    assign depth = word_keep ? word_depth : ((centre[23:16] != 8'd0) ? 16'hffff : centre[15:0]);
    assign queue_in = {word_measured, word_tracked, word_bin, depth};

    // output queue: a head register and four entries written in turn. a
    // word is written into the entries even when it goes straight to the
    // head, so that bound_ready only selects the head's input and moves the
    // read pointer.
    reg              head_valid;
    reg  [ENTRY-1:0] head;
    reg  [ENTRY*4-1:0] store;
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [2:0]       store_count;

    wire             push;
    wire             head_load;
    wire             store_empty;
    wire             head_fill;
    wire [ENTRY-1:0] store_head;

    integer position;

    assign push = word_valid;
    assign pop = head_valid & bound_ready;
    assign head_load = ~head_valid | pop;
    assign store_empty = store_count == 3'd0;
    assign head_fill = head_load & (~store_empty | push);
    assign store_head = store[ENTRY*read_pointer +: ENTRY];

    always @(posedge clk_queue) begin
        for (position = 0; position < 4; position = position + 1) begin
            if (push && write_pointer == position[1:0]) begin
                store[ENTRY*position +: ENTRY] <= queue_in;
            end
        end
        if (head_load) begin
            head <= store_empty ? queue_in : store_head;
        end
    end

    // words leave in column order, so the column is counted at the output
    reg  [8:0]  out_column;
    reg         out_first;
    reg         out_last;

    wire [8:0]  out_column_next;

    assign out_column_next = out_last ? 9'd0 : out_column + 9'd1;

    always @(posedge clk_queue) begin
        if (rst) begin
            head_valid <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            store_count <= 3'd0;
            out_column <= 9'd0;
            out_first <= 1'b1;
            out_last <= 1'b0;
            frame_sent <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= ~store_empty | push;
            end
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (head_fill) begin
                read_pointer <= read_pointer + 2'd1;
            end
            store_count <= store_count + {2'b00, push} - {2'b00, head_fill};
            if (pop) begin
                out_column <= out_column_next;
                out_first <= out_last;
                out_last <= out_column_next == 9'd479;
            end
            frame_sent <= pop & out_last;
        end
    end

    assign bound_valid = head_valid;
    assign bound_data = {3'b000, out_last, out_first, head[24:23], out_column, 9'd0, head[22:0]};

endmodule
