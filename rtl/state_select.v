module state_select (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  owner,
    input  wire        clear_men,
    input  wire [7:0]  clear_addr,
    input  wire        warp_men,
    input  wire        warp_wen,
    input  wire [7:0]  warp_addr,
    input  wire [47:0] warp_din,
    input  wire [47:0] warp_bm,
    input  wire        kalman_men,
    input  wire        kalman_wen,
    input  wire [7:0]  kalman_addr,
    input  wire [47:0] kalman_din,
    input  wire [47:0] kalman_bm,
    output reg         men,
    output reg         wen,
    output reg  [7:0]  addr,
    output reg  [47:0] din,
    output reg  [47:0] bm
);

    localparam OWNER_CLEAR  = 2'd0;
    localparam OWNER_WARP   = 2'd1;
    localparam OWNER_KALMAN = 2'd2;

    // the clear writes whole entries of zero, valid bit included
    always @(*) begin
        case (owner)
            OWNER_WARP: begin
                men = warp_men;
                wen = warp_wen;
                addr = warp_addr;
                din = warp_din;
                bm = warp_bm;
            end
            OWNER_KALMAN: begin
                men = kalman_men | warp_men;
                wen = kalman_men & kalman_wen;
                addr = kalman_men ? kalman_addr : warp_addr;
                din = kalman_din;
                bm = kalman_bm;
            end
            default: begin
                men = clear_men;
                wen = 1'b1;
                addr = clear_addr;
                din = 48'd0;
                bm = {48{1'b1}};
            end
        endcase
    end

    // The kalman's bank is shared with the warp's source reads, which are
    // issued only in cycles that the kalman leaves free.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(clear_men & warp_men));
            assert (!(clear_men & kalman_men));
            assert (!(warp_men & kalman_men));
            assert (!warp_men | (owner != OWNER_CLEAR));
            assert (!warp_men | (owner == OWNER_WARP) | !warp_wen);
            assert (!kalman_men | (owner == OWNER_KALMAN));
            assert (!clear_men | (owner == OWNER_CLEAR));
        end
    end

endmodule
