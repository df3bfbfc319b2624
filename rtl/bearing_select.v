module bearing_select (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire        regs_men,
    input  wire        regs_wen,
    input  wire [7:0]  regs_addr,
    input  wire [31:0] regs_din,
    input  wire        warp_men,
    input  wire        warp_wen,
    input  wire [7:0]  warp_addr,
    input  wire [31:0] warp_din,
    input  wire [31:0] warp_bm,
    output wire        men,
    output wire        wen,
    output wire [7:0]  addr,
    output wire [31:0] din,
    output wire [31:0] bm
);

    // regs while the tracker is disabled, the warp otherwise
    assign men = enable ? warp_men : regs_men;
    assign wen = enable ? warp_wen : regs_wen;
    assign addr = enable ? warp_addr : regs_addr;
    assign din = enable ? warp_din : regs_din;
    assign bm = enable ? warp_bm : {32{1'b1}};

    // the warp is reset by the disable itself, so its registered request
    // may still stand in the first cycle after enable falls
    reg enable_last;

    always @(posedge clk) begin
        enable_last <= enable;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(regs_men & warp_men));
            assert (!regs_men | !enable);
            assert (!warp_men | enable | enable_last);
        end
    end

endmodule
