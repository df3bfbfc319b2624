module frame_ctrl #(
    parameter GROUP = 0
) (
    input  wire [3:0] clk_group,
    input  wire       rst,
    input  wire       enable,
    input  wire       ego_pending,
    input  wire       warp_done,
    input  wire       kalman_pair,
    input  wire       kalman_done,
    input  wire       array_done,
    input  wire       backtrack_done,
    input  wire       frame_sent,
    output reg        frame_begin,
    output reg        forward_start,
    output reg        warp_start,
    output reg  [1:0] warp_tag,
    output reg  [1:0] warp_destination,
    output wire [7:0] source_pairs,
    output wire       bank,
    output reg  [1:0] tag,
    output reg        accept,
    output reg        backtrack_start,
    output reg        output_start,
    output reg        clearing,
    output reg  [7:0] clear_addr,
    output wire       ego_wait,
    output wire       forward,
    output wire       backtracking,
    output reg        outputting
);

    localparam CLEAR   = 2'd0;
    localparam IDLE    = 2'd1;
    localparam WAIT    = 2'd2;
    localparam FORWARD = 2'd3;

    localparam WARP_IDLE  = 2'd0;
    localparam WARP_EGO   = 2'd1;
    localparam WARP_RUN   = 2'd2;
    localparam WARP_READY = 2'd3;

    localparam BACK_IDLE   = 2'd0;
    localparam DRAIN       = 2'd1;
    localparam BACKTRACK   = 2'd2;
    localparam OUTPUT_WAIT = 2'd3;

    wire clk = clk_group[GROUP];

    reg [1:0] front;
    reg [1:0] next_front;
    reg [1:0] warp_state;
    reg [1:0] back;
    reg       first_frame;
    reg       array_finished;
    reg [7:0] pairs_written;

    wire      stop;
    wire      clear_last;
    wire      start_forward;

    assign stop = ~enable & (front != CLEAR);
    assign clear_last = clear_addr == 8'd239;

    // The next frame takes its set and runs its warp while this frame's
    // forward pass is still under way, so it may start only once this
    // frame's copies are taken at its forward start.
    assign start_forward = (front == WAIT) & (warp_state == WARP_READY) & (back == BACK_IDLE) & ~output_start;

    // forward pass: one frame after the other
    always @(*) begin
        next_front = front;
        case (front)
            CLEAR:   next_front = clear_last ? (enable ? WAIT : IDLE) : CLEAR;
            IDLE:    next_front = enable ? CLEAR : IDLE;
            WAIT:    next_front = start_forward ? FORWARD : WAIT;
            default: next_front = kalman_done ? WAIT : FORWARD;
        endcase
        if (stop)
            next_front = IDLE;
    end

    always @(posedge clk) begin
        if (rst) begin
            front <= CLEAR;
            clearing <= 1'b1;
            clear_addr <= 8'd0;
            accept <= 1'b0;
            forward_start <= 1'b0;
            tag <= 2'd0;
        end else begin
            front <= next_front;
            clearing <= next_front == CLEAR;
            accept <= next_front == FORWARD;
            forward_start <= ~stop & start_forward;

            if (front == CLEAR)
                clear_addr <= clear_addr + 8'd1;
            else
                clear_addr <= 8'd0;

            // frame n works in bank n mod 2 with tag n mod 4
            if ((front == CLEAR) | stop)
                tag <= 2'd0;
            else if (start_forward)
                tag <= warp_tag;
        end
    end

    assign bank = tag[0];
    assign forward = front == FORWARD;

    // The warp of frame n+1 reads bank n behind the kalman write-backs of
    // frame n, one column pair at a time.
    always @(posedge clk) begin
        if (rst | start_forward) begin
            pairs_written <= 8'd0;
        end else if (kalman_pair) begin
            pairs_written <= pairs_written + 8'd1;
        end
    end

    assign source_pairs = (front == FORWARD) ? pairs_written : 8'd240;

    // ego-motion set and warp of the next frame
    always @(posedge clk) begin
        if (rst) begin
            warp_state <= WARP_IDLE;
            warp_destination <= 2'b00;
            first_frame <= 1'b1;
            warp_tag <= 2'd0;
            frame_begin <= 1'b0;
            warp_start <= 1'b0;
        end else begin
            frame_begin <= 1'b0;
            warp_start <= 1'b0;

            case (warp_state)
                WARP_EGO: begin
                    if (ego_pending) begin
                        frame_begin <= 1'b1;
                        warp_state <= first_frame ? WARP_READY : WARP_RUN;
                        // the running warp owns the state macros of its destination bank
                        if (~first_frame) begin
                            warp_tag <= tag + 2'd1;
                            warp_destination <= tag[0] ? 2'b01 : 2'b10;
                        end
                    end
                end
                WARP_RUN: begin
                    // the warp starts a cycle after frame_begin, once the frame copy holds
                    warp_start <= frame_begin;
                    if (warp_done) begin
                        warp_state <= WARP_READY;
                        warp_destination <= 2'b00;
                    end
                end
                WARP_READY: begin
                    if (start_forward)
                        warp_state <= WARP_EGO;
                end
                default: begin
                    if ((front == CLEAR) & clear_last & enable)
                        warp_state <= WARP_EGO;
                end
            endcase

            if (front == CLEAR)
                first_frame <= 1'b1;
            else if (frame_begin)
                first_frame <= 1'b0;

            if ((front == CLEAR) | stop)
                warp_tag <= 2'd0;

            if (stop) begin
                warp_state <= WARP_IDLE;
                warp_destination <= 2'b00;
                frame_begin <= 1'b0;
                warp_start <= 1'b0;
            end
        end
    end

    assign ego_wait = warp_state == WARP_EGO;

    // back of the frame: drain, backtrack and output
    always @(posedge clk) begin
        if (rst | stop) begin
            back <= BACK_IDLE;
            array_finished <= 1'b0;
            backtrack_start <= 1'b0;
            output_start <= 1'b0;
            outputting <= 1'b0;
        end else begin
            backtrack_start <= 1'b0;
            output_start <= 1'b0;

            if (array_done & (back == BACK_IDLE))
                array_finished <= 1'b1;
            else if (back == DRAIN)
                array_finished <= 1'b0;

            case (back)
                DRAIN: begin
                    if (array_done | array_finished) begin
                        back <= BACKTRACK;
                        backtrack_start <= 1'b1;
                    end
                end
                BACKTRACK: begin
                    if (backtrack_done)
                        back <= OUTPUT_WAIT;
                end
                OUTPUT_WAIT: begin
                    if (~outputting) begin
                        back <= BACK_IDLE;
                        output_start <= 1'b1;
                    end
                end
                default: begin
                    if ((front == FORWARD) & kalman_done)
                        back <= DRAIN;
                end
            endcase

            // the previous frame's output must end before the next one starts
            if (output_start)
                outputting <= 1'b1;
            else if (frame_sent)
                outputting <= 1'b0;
        end
    end

    assign backtracking = back == BACKTRACK;

endmodule
