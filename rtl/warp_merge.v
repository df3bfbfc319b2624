module warp_merge #(
    parameter QUEUE_DEPTH = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [1:0]  tag,
    input  wire        candidate_valid,
    input  wire [8:0]  candidate_target,
    input  wire [15:0] candidate_depth,
    input  wire [15:0] candidate_variance,
    output wire        candidate_accept,
    output wire        dst_e_men,
    output wire        dst_e_wen,
    output wire [7:0]  dst_e_addr,
    output wire [47:0] dst_e_din,
    input  wire [47:0] dst_e_dout,
    output wire        dst_o_men,
    output wire        dst_o_wen,
    output wire [7:0]  dst_o_addr,
    output wire [47:0] dst_o_din,
    input  wire [47:0] dst_o_dout,
    output wire        idle
);

    reg  [2:0]  reserved_even;
    reg  [2:0]  reserved_odd;

    reg         waiting_valid;
    reg         waiting_parity;
    reg  [7:0]  waiting_address;
    reg  [15:0] waiting_depth;
    reg  [15:0] waiting_variance;
    reg         reading_valid;
    reg         reading_parity;
    reg  [7:0]  reading_address;
    reg  [15:0] reading_depth;
    reg  [15:0] reading_variance;
    reg         deciding_valid;
    reg         deciding_parity;
    reg  [7:0]  deciding_address;
    reg  [15:0] deciding_depth;
    reg  [15:0] deciding_variance;
    reg  [15:0] stored_depth;
    reg  [15:0] stored_variance;
    reg         stored_valid;
    reg         follows_winner;
    reg         last_won;
    reg  [15:0] last_depth;
    reg  [15:0] last_variance;

    wire        parity;
    wire        accept_even;
    wire        accept_odd;
    wire        even_hit;
    wire [15:0] even_depth;
    wire [15:0] even_variance;
    wire        odd_hit;
    wire [15:0] odd_depth;
    wire [15:0] odd_variance;
    wire        even_write;
    wire        odd_write;
    wire        even_idle;
    wire        odd_idle;
    wire [47:0] entry;
    wire        hit;
    wire        current;
    wire [15:0] old_depth;
    wire [15:0] old_variance;
    wire        old_valid;
    wire        win;
    wire        push_even;
    wire        push_odd;
    wire        lose_even;
    wire        lose_odd;

    // A read is issued only while at most QUEUE_DEPTH candidates of its
    // macro wait for their write. Their queue still has room for all of
    // them, because the newest is in the pipeline until a write leaves.
    assign parity = candidate_target[0];
    assign candidate_accept = candidate_valid & (parity ? (reserved_odd <= QUEUE_DEPTH) : (reserved_even <= QUEUE_DEPTH));
    assign accept_even = candidate_accept & ~parity;
    assign accept_odd = candidate_accept & parity;

    always @(posedge clk) begin
        if (rst | start) begin
            reserved_even <= 3'd0;
            reserved_odd <= 3'd0;
        end else begin
            reserved_even <= reserved_even + {2'b00, accept_even} - {2'b00, lose_even} - {2'b00, even_write};
            reserved_odd <= reserved_odd + {2'b00, accept_odd} - {2'b00, lose_odd} - {2'b00, odd_write};
        end
    end

    // candidate pipeline: macro access, pin register, decision
    always @(posedge clk) begin
        if (rst | start) begin
            waiting_valid <= 1'b0;
            reading_valid <= 1'b0;
            deciding_valid <= 1'b0;
        end else begin
            waiting_valid <= candidate_accept;
            reading_valid <= waiting_valid;
            deciding_valid <= reading_valid;
        end
    end

    always @(posedge clk) begin
        waiting_parity <= parity;
        waiting_address <= candidate_target[8:1];
        waiting_depth <= candidate_depth;
        waiting_variance <= candidate_variance;
        reading_parity <= waiting_parity;
        reading_address <= waiting_address;
        reading_depth <= waiting_depth;
        reading_variance <= waiting_variance;
        deciding_parity <= reading_parity;
        deciding_address <= reading_address;
        deciding_depth <= reading_depth;
        deciding_variance <= reading_variance;
    end

    warp_write_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) even_queue (
        .clk             (clk),
        .rst             (rst),
        .start           (start),
        .tag             (tag),
        .read_valid      (accept_even),
        .read_address    (candidate_target[8:1]),
        .push_valid      (push_even),
        .push_address    (deciding_address),
        .push_depth      (deciding_depth),
        .push_variance   (deciding_variance),
        .lookup_address  (reading_address),
        .lookup_hit      (even_hit),
        .lookup_depth    (even_depth),
        .lookup_variance (even_variance),
        .write_issue     (even_write),
        .men             (dst_e_men),
        .wen             (dst_e_wen),
        .addr            (dst_e_addr),
        .din             (dst_e_din),
        .idle            (even_idle)
    );

    warp_write_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) odd_queue (
        .clk             (clk),
        .rst             (rst),
        .start           (start),
        .tag             (tag),
        .read_valid      (accept_odd),
        .read_address    (candidate_target[8:1]),
        .push_valid      (push_odd),
        .push_address    (deciding_address),
        .push_depth      (deciding_depth),
        .push_variance   (deciding_variance),
        .lookup_address  (reading_address),
        .lookup_hit      (odd_hit),
        .lookup_depth    (odd_depth),
        .lookup_variance (odd_variance),
        .write_issue     (odd_write),
        .men             (dst_o_men),
        .wen             (dst_o_wen),
        .addr            (dst_o_addr),
        .din             (dst_o_din),
        .idle            (odd_idle)
    );

    // stored entry: a pending write if there is one, else the macro data
    assign entry = reading_parity ? dst_o_dout : dst_e_dout;
    assign hit = reading_parity ? odd_hit : even_hit;
    assign current = entry[34] & (entry[33:32] == tag);

    always @(posedge clk) begin
        stored_depth <= hit ? (reading_parity ? odd_depth : even_depth) : entry[15:0];
        stored_variance <= hit ? (reading_parity ? odd_variance : even_variance) : entry[31:16];
        stored_valid <= hit | current;
        follows_winner <= deciding_valid & (deciding_parity == reading_parity) & (deciding_address == reading_address);
    end

    // the candidate one ahead decides in the same cycle as this lookup, so
    // its write is taken here if it wins
    assign old_depth = (follows_winner & last_won) ? last_depth : stored_depth;
    assign old_variance = (follows_winner & last_won) ? last_variance : stored_variance;
    assign old_valid = (follows_winner & last_won) | stored_valid;

    // z-test on (depth, variance)
    assign win = ~old_valid | ({deciding_depth, deciding_variance} < {old_depth, old_variance});
    assign push_even = deciding_valid & ~deciding_parity & win;
    assign push_odd = deciding_valid & deciding_parity & win;
    assign lose_even = deciding_valid & ~deciding_parity & ~win;
    assign lose_odd = deciding_valid & deciding_parity & ~win;

    always @(posedge clk) begin
        if (rst | start) begin
            last_won <= 1'b0;
        end else begin
            last_won <= deciding_valid & win;
        end
    end

    always @(posedge clk) begin
        last_depth <= deciding_depth;
        last_variance <= deciding_variance;
    end

    assign idle = ~waiting_valid & ~reading_valid & ~deciding_valid & even_idle & odd_idle;

endmodule
