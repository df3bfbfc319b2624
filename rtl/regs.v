module regs #(
    parameter LANES = 8,
    parameter GROUP_BRIDGE = 0,
    parameter GROUP_CONFIG = 0,
    parameter GROUP_EGO = 0
) (
    input  wire [3:0]  clk_group,
    input  wire        rst,
    input  wire        hresetn,
    input  wire        bridge_request,
    input  wire [9:0]  bridge_address,
    input  wire        bridge_write,
    input  wire [31:0] bridge_wdata,
    output reg         bridge_acknowledge,
    output reg  [31:0] bridge_rdata,
    output reg         bridge_error,
    output reg         core_busy,
    output reg         irq_level,
    output reg         enable,
    output reg         ego_pending,
    input  wire        frame_begin,
    input  wire        forward_start,
    input  wire        clearing,
    input  wire        ego_wait,
    input  wire        forward,
    input  wire        backtracking,
    input  wire        outputting,
    input  wire [1:0]  frame_tag,
    input  wire        frame_sent,
    input  wire        order_error,
    output wire [1:0]  bear_men,
    output wire        bear_wen,
    output wire [7:0]  bear_addr,
    output wire [31:0] bear_din,
    input  wire [31:0] bear_dout_even,
    input  wire [31:0] bear_dout_odd,
    output reg  [15:0] frame_near,
    output reg  [15:0] frame_step,
    output reg  [7:0]  frame_p1,
    output reg  [7:0]  frame_p2,
    output reg  [7:0]  frame_p2_edge,
    output reg  [15:0] frame_q,
    output reg  [7:0]  frame_gate,
    output reg  [7:0]  frame_weight,
    output reg  [15:0] frame_edge_step,
    output reg  [8:0]  frame_span_cap,
    output reg  [15:0] forward_q,
    output reg  [7:0]  forward_gate,
    output reg  [7:0]  forward_weight,
    output reg  [15:0] forward_edge_step,
    output reg  [15:0] ego_cos,
    output reg  [15:0] ego_sin,
    output reg  [15:0] ego_forward,
    output reg  [15:0] ego_lateral
);

    localparam CAPABILITY    = 10'd0;
    localparam CTRL          = 10'd1;
    localparam STATUS        = 10'd2;
    localparam IRQ_STATUS    = 10'd3;
    localparam IRQ_ENABLE    = 10'd4;
    localparam NEAR          = 10'd5;
    localparam STEP          = 10'd6;
    localparam PENALTY       = 10'd7;
    localparam PROCESS_NOISE = 10'd8;
    localparam GATE          = 10'd9;
    localparam WEIGHT        = 10'd10;
    localparam EDGE_STEP     = 10'd11;
    localparam SPAN_CAP      = 10'd12;
    localparam EGO_COS       = 10'd16;
    localparam EGO_SIN       = 10'd17;
    localparam EGO_FORWARD   = 10'd18;
    localparam EGO_LATERAL   = 10'd19;
    localparam EGO_COMMIT    = 10'd20;

    localparam [7:0] LANE_COUNT = LANES;

    localparam IDLE         = 2'd0;
    localparam BEAR_REQUEST = 2'd1;
    localparam BEAR_WAIT    = 2'd2;
    localparam BEAR_DATA    = 2'd3;

    wire bridge_clk = clk_group[GROUP_BRIDGE];
    wire config_clk = clk_group[GROUP_CONFIG];
    wire ego_clk = clk_group[GROUP_EGO];

    reg  [1:0]  access;
    reg         accepted;
    reg  [1:0]  bear_request;
    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [31:0] read_value;

    // configuration as written
    reg  [15:0] near;
    reg  [15:0] step;
    reg  [23:0] penalty;
    reg  [15:0] process_noise;
    reg  [7:0]  gate;
    reg  [7:0]  weight;
    reg  [15:0] edge_step;
    reg  [8:0]  span_cap;

    // shadow and committed ego-motion sets
    reg  [15:0] shadow_cos;
    reg  [15:0] shadow_sin;
    reg  [15:0] shadow_forward;
    reg  [15:0] shadow_lateral;
    reg  [15:0] committed_cos;
    reg  [15:0] committed_sin;
    reg  [15:0] committed_forward;
    reg  [15:0] committed_lateral;

    wire        request_synced;
    wire        ahb_reset;
    wire        ahb_reset_request;
    wire        abandon;
    wire        pending;
    wire        bearing;
    wire        refused;
    wire        register_write;
    wire        register_read;
    wire        bearing_start;
    wire        commit;
    wire        ego_overrun;
    wire [2:0]  irq_clear;

    // bridge, core half
    assign ahb_reset_request = ~hresetn;

    sync2 request_sync (
        .clk (bridge_clk),
        .d   (bridge_request),
        .q   (request_synced)
    );

    sync2 ahb_reset_sync (
        .clk (bridge_clk),
        .d   (ahb_reset_request),
        .q   (ahb_reset)
    );

    // A new request is taken into a flop first, which keeps the write
    // strobes of every register off the synchronizer path. An access taken
    // in the cycle before either reset indication rises is dropped with it,
    // because the slave's reset clears the request toggle and that change
    // may cross a clk edge ahead of the indication.
    assign abandon = rst | ahb_reset;
    assign pending = (request_synced != bridge_acknowledge) & (access == IDLE) & ~accepted & ~abandon;
    assign bearing = bridge_address[9];
    assign refused = clearing | (bearing & enable);
    assign register_write = accepted & ~abandon & ~refused & ~bearing & bridge_write;
    assign register_read = accepted & ~abandon & ~refused & ~bearing & ~bridge_write;
    assign bearing_start = accepted & ~abandon & ~refused & bearing;

    always @(posedge bridge_clk) begin
        if (abandon) begin
            accepted <= 1'b0;
            access <= IDLE;
            bear_request <= 2'b00;
        end else begin
            accepted <= pending;
            case (access)
                BEAR_REQUEST: begin
                    bear_request <= 2'b00;
                    access <= bridge_write ? IDLE : BEAR_WAIT;
                end
                BEAR_WAIT: begin
                    access <= BEAR_DATA;
                end
                BEAR_DATA: begin
                    access <= IDLE;
                end
                default: begin
                    if (bearing_start) begin
                        access <= BEAR_REQUEST;
                        bear_request <= {bridge_address[0], ~bridge_address[0]};
                    end
                end
            endcase
        end
    end

    // A reset in the macro cycle of a bearing access drops it, so that an
    // access answered with ERROR never reaches the table.
    assign bear_men = bear_request & {2{~abandon}};

    // The acknowledge toggle, read data and error flag have no reset. During
    // either reset the acknowledge follows the request, which ends a request
    // caught in the reset without acting on it and lines up the toggles after
    // power-up. It is loaded in every cycle of the reset, so that it is known
    // once the request is.
    always @(posedge bridge_clk) begin
        if (abandon) begin
            bridge_acknowledge <= request_synced;
            if (request_synced != bridge_acknowledge)
                bridge_error <= 1'b1;
        end else if (accepted & (refused | ~bearing)) begin
            bridge_acknowledge <= request_synced;
            bridge_error <= refused;
        end else if (~abandon & (access == BEAR_REQUEST) & bridge_write) begin
            bridge_acknowledge <= request_synced;
            bridge_error <= 1'b0;
        end else if (~abandon & (access == BEAR_DATA)) begin
            bridge_acknowledge <= request_synced;
            bridge_error <= 1'b0;
        end
    end

    always @(posedge bridge_clk) begin
        if (register_read)
            bridge_rdata <= read_value;
        else if (access == BEAR_DATA)
            bridge_rdata <= bridge_address[0] ? bear_dout_odd : bear_dout_even;
    end

    // the held address and write data stay still for the whole access
    assign bear_wen = bridge_write;
    assign bear_addr = bridge_address[8:1];
    assign bear_din = bridge_wdata;

    // register read
    always @(*) begin
        read_value = 32'd0;
        case (bridge_address)
            CAPABILITY:    read_value = {7'd0, 9'd480, 8'd96, LANE_COUNT};
            CTRL:          read_value = {31'd0, enable};
            STATUS:        read_value = {14'd0, frame_tag, 10'd0, ego_pending, outputting, backtracking, forward, ego_wait, clearing};
            IRQ_STATUS:    read_value = {29'd0, irq_status};
            IRQ_ENABLE:    read_value = {29'd0, irq_enable};
            NEAR:          read_value = {16'd0, near};
            STEP:          read_value = {16'd0, step};
            PENALTY:       read_value = {8'd0, penalty};
            PROCESS_NOISE: read_value = {16'd0, process_noise};
            GATE:          read_value = {24'd0, gate};
            WEIGHT:        read_value = {24'd0, weight};
            EDGE_STEP:     read_value = {16'd0, edge_step};
            SPAN_CAP:      read_value = {23'd0, span_cap};
            EGO_COS:       read_value = {16'd0, shadow_cos};
            EGO_SIN:       read_value = {16'd0, shadow_sin};
            EGO_FORWARD:   read_value = {16'd0, shadow_forward};
            EGO_LATERAL:   read_value = {16'd0, shadow_lateral};
            default:       read_value = 32'd0;
        endcase
    end

    // control, status and interrupt
    assign commit = register_write & (bridge_address == EGO_COMMIT) & bridge_wdata[0] & enable;
    assign ego_overrun = commit & ego_pending & ~frame_begin;
    assign irq_clear = (register_write & (bridge_address == IRQ_STATUS)) ? bridge_wdata[2:0] : 3'b000;

    always @(posedge bridge_clk) begin
        if (rst) begin
            enable <= 1'b0;
            ego_pending <= 1'b0;
            irq_status <= 3'b000;
            irq_enable <= 3'b000;
            irq_level <= 1'b0;
            core_busy <= 1'b1;
        end else begin
            if (register_write & (bridge_address == CTRL))
                enable <= bridge_wdata[0];

            // a commit in the cycle of frame_begin is kept for the next frame
            if (commit)
                ego_pending <= 1'b1;
            else if (frame_begin)
                ego_pending <= 1'b0;
            else if (register_write & (bridge_address == CTRL) & ~bridge_wdata[0])
                ego_pending <= 1'b0;

            irq_status <= (irq_status & ~irq_clear) | {ego_overrun, order_error, frame_sent};
            if (register_write & (bridge_address == IRQ_ENABLE))
                irq_enable <= bridge_wdata[2:0];
            irq_level <= |(irq_status & irq_enable);
            core_busy <= clearing;
        end
    end

    // configuration registers
    always @(posedge config_clk) begin
        if (rst) begin
            near <= 16'h0200;
            step <= 16'h0080;
            penalty <= 24'h404008;
            process_noise <= 16'h0040;
            gate <= 8'h90;
            weight <= 8'h40;
            edge_step <= 16'h0200;
            span_cap <= 9'd6;
        end else begin
            if (register_write & (bridge_address == NEAR))
                near <= bridge_wdata[15:0];
            if (register_write & (bridge_address == STEP))
                step <= bridge_wdata[15:0];
            if (register_write & (bridge_address == PENALTY))
                penalty <= bridge_wdata[23:0];
            if (register_write & (bridge_address == PROCESS_NOISE))
                process_noise <= bridge_wdata[15:0];
            if (register_write & (bridge_address == GATE))
                gate <= bridge_wdata[7:0];
            if (register_write & (bridge_address == WEIGHT))
                weight <= bridge_wdata[7:0];
            if (register_write & (bridge_address == EDGE_STEP))
                edge_step <= bridge_wdata[15:0];
            if (register_write & (bridge_address == SPAN_CAP))
                span_cap <= bridge_wdata[8:0];
        end
    end

    // frame copy
    always @(posedge config_clk) begin
        if (frame_begin) begin
            frame_near <= near;
            frame_step <= step;
            frame_p1 <= penalty[7:0];
            frame_p2 <= penalty[15:8];
            frame_p2_edge <= penalty[23:16];
            frame_q <= process_noise;
            frame_gate <= gate;
            frame_weight <= weight;
            frame_edge_step <= edge_step;
            frame_span_cap <= span_cap;
        end
    end

    // The next frame takes its set during this frame's forward pass, so the
    // kalman keeps this frame's values from its forward start.
    always @(posedge config_clk) begin
        if (forward_start) begin
            forward_q <= frame_q;
            forward_gate <= frame_gate;
            forward_weight <= frame_weight;
            forward_edge_step <= frame_edge_step;
        end
    end

    // ego-motion sets
    always @(posedge ego_clk) begin
        if (rst) begin
            shadow_cos <= 16'h4000;
            shadow_sin <= 16'h0000;
            shadow_forward <= 16'h0000;
            shadow_lateral <= 16'h0000;
        end else begin
            if (register_write & (bridge_address == EGO_COS))
                shadow_cos <= bridge_wdata[15:0];
            if (register_write & (bridge_address == EGO_SIN))
                shadow_sin <= bridge_wdata[15:0];
            if (register_write & (bridge_address == EGO_FORWARD))
                shadow_forward <= bridge_wdata[15:0];
            if (register_write & (bridge_address == EGO_LATERAL))
                shadow_lateral <= bridge_wdata[15:0];
        end
    end

    always @(posedge ego_clk) begin
        if (commit) begin
            committed_cos <= shadow_cos;
            committed_sin <= shadow_sin;
            committed_forward <= shadow_forward;
            committed_lateral <= shadow_lateral;
        end
    end

    // The warp reads the set through its whole run, while the host may
    // already commit the next one, so the frame keeps its own copy.
    always @(posedge ego_clk) begin
        if (frame_begin) begin
            ego_cos <= committed_cos;
            ego_sin <= committed_sin;
            ego_forward <= committed_forward;
            ego_lateral <= committed_lateral;
        end
    end

endmodule
