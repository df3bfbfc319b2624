module ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,
    output wire        irq,
    output reg         bridge_request,
    output reg  [9:0]  bridge_address,
    output reg         bridge_write,
    output reg  [31:0] bridge_wdata,
    input  wire        bridge_acknowledge,
    input  wire [31:0] bridge_rdata,
    input  wire        bridge_error,
    input  wire        core_busy,
    input  wire        core_irq
);

    localparam IDLE        = 2'd0;
    localparam ISSUE       = 2'd1;
    localparam WAIT        = 2'd2;
    localparam ERROR_FIRST = 2'd3;

    reg  [1:0] state;
    reg  [9:0] access_address;
    reg        access_write;

    wire       acknowledge_synced;
    wire       busy_synced;
    wire       bridge_idle;
    wire       start;
    wire       register_space;
    wire       register_mapped;
    wire       bearing_mapped;
    wire       read_only;
    wire       refused;

    sync2 acknowledge_sync (
        .clk (hclk),
        .d   (bridge_acknowledge),
        .q   (acknowledge_synced)
    );

    sync2 core_busy_sync (
        .clk (hclk),
        .d   (core_busy),
        .q   (busy_synced)
    );

    sync2 irq_sync (
        .clk (hclk),
        .d   (core_irq),
        .q   (irq)
    );

    assign bridge_idle = acknowledge_synced == bridge_request;

    // address phase decode
    assign start = hsel & htrans[1] & hready;
    assign register_space = haddr[11:7] == 5'd0;
    assign register_mapped = register_space & ((haddr[6:2] <= 5'd12) | ((haddr[6:2] >= 5'd16) & (haddr[6:2] <= 5'd20)));
    assign bearing_mapped = haddr[11] & (haddr[10:2] < 9'd480);
    assign read_only = register_space & ((haddr[6:2] == 5'd0) | (haddr[6:2] == 5'd2));
    assign refused = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~(register_mapped | bearing_mapped) | (hwrite & read_only) | busy_synced;

    // A waiting transfer ends with ERROR as soon as the core is seen busy.
    // The acknowledge is checked first: the core raises busy at least one
    // cycle after it acknowledges, so an access that was done is never
    // answered with ERROR.
    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            case (state)
                ISSUE: begin
                    if (busy_synced) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (bridge_idle) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (bridge_idle & bridge_error) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (bridge_idle) begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                    end else if (busy_synced) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end
                end
                ERROR_FIRST: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                end
                default: begin
                    hresp <= 1'b0;
                    if (start & refused) begin
                        state <= ERROR_FIRST;
                        hreadyout <= 1'b0;
                        hresp <= 1'b1;
                    end else if (start) begin
                        state <= ISSUE;
                        hreadyout <= 1'b0;
                    end
                end
            endcase
        end
    end

    // read data of a completed read
    always @(posedge hclk) begin
        if ((state == WAIT) & bridge_idle & ~access_write)
            hrdata <= bridge_rdata;
    end

    // address phase copy
    always @(posedge hclk) begin
        if ((state == IDLE) & start)
            access_address <= haddr[11:2];
        if ((state == IDLE) & start)
            access_write <= hwrite;
    end

    // The request toggle clears on hresetn, and the core half's acknowledge
    // follows it for as long as the core sees the reset, so a reset of
    // either side alone never makes or loses a request. The held registers
    // have no reset and change only while the bridge is idle.
    always @(posedge hclk) begin
        if (!hresetn)
            bridge_request <= 1'b0;
        else if ((state == ISSUE) & ~busy_synced & bridge_idle)
            bridge_request <= ~bridge_request;
    end

    always @(posedge hclk) begin
        if (hresetn & (state == ISSUE) & ~busy_synced & bridge_idle) begin
            bridge_address <= access_address;
            bridge_write <= access_write;
            bridge_wdata <= hwdata;
        end
    end

endmodule
