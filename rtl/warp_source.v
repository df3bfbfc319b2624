module warp_source (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [1:0]  previous_tag,
    input  wire [7:0]  source_pairs,
    output wire        fetch_request,
    output wire [7:0]  fetch_address,
    input  wire        fetch_presented,
    input  wire [47:0] even_entry,
    input  wire [47:0] odd_entry,
    input  wire [15:0] even_bearing,
    input  wire [15:0] odd_bearing,
    output wire        head_valid,
    output wire [15:0] head_depth,
    output wire [15:0] head_variance,
    output wire [15:0] head_bearing,
    output wire        head_adjacent,
    input  wire        pop,
    output wire        idle
);

    localparam DEPTH = 4;

    reg         remaining;
    reg  [7:0]  next_pair;
    reg  [1:0]  in_flight;
    reg         odd_written;

    reg  [15:0] entry_depth [0:DEPTH-1];
    reg  [15:0] entry_variance [0:DEPTH-1];
    reg  [15:0] entry_bearing [0:DEPTH-1];
    reg         entry_adjacent [0:DEPTH-1];
    reg  [1:0]  read_pointer;
    reg  [1:0]  write_pointer;
    reg  [2:0]  count;

    wire [1:0]  pending;
    wire [3:0]  reserved;
    wire        arriving;
    wire        even_present;
    wire        odd_present;
    wire        write_even;
    wire        write_odd;
    wire [1:0]  odd_slot;
    wire [2:0]  written;

    // fetch one pair of sources when the kalman has written it back and the
    // queue has room for it and for every pair still in flight; the pair
    // counter follows the registered request at the macro port, so requests
    // are at least two cycles apart
    assign pending = {1'b0, fetch_presented} + {1'b0, in_flight[0]} + {1'b0, in_flight[1]};
    assign reserved = {1'b0, count} + {1'b0, pending, 1'b0} + 4'd2;
    assign fetch_request = remaining & ~fetch_presented & (reserved <= DEPTH) & (next_pair < source_pairs);
    assign fetch_address = next_pair;

    // source filter: valid and written in the previous frame
    assign arriving = in_flight[1];
    assign even_present = even_entry[34] & (even_entry[33:32] == previous_tag);
    assign odd_present = odd_entry[34] & (odd_entry[33:32] == previous_tag);
    assign write_even = arriving & even_present;
    assign write_odd = arriving & odd_present;
    assign odd_slot = write_pointer + {1'b0, write_even};
    assign written = {2'b00, write_even} + {2'b00, write_odd};

    always @(posedge clk) begin
        if (rst) begin
            remaining <= 1'b0;
            in_flight <= 2'b00;
        end else if (start) begin
            remaining <= 1'b1;
            in_flight <= 2'b00;
        end else begin
            if (fetch_presented) begin
                remaining <= (next_pair != 8'd239);
            end
            in_flight <= {in_flight[0], fetch_presented};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            next_pair <= 8'd0;
            odd_written <= 1'b0;
        end else begin
            if (fetch_presented) begin
                next_pair <= next_pair + 8'd1;
            end
            if (arriving) begin
                odd_written <= odd_present;
            end
        end
    end

    // source queue
    always @(posedge clk) begin
        if (rst | start) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + written[1:0];
            count <= count + written - {2'b00, pop};
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_even) begin
            entry_depth[write_pointer] <= even_entry[15:0];
            entry_variance[write_pointer] <= even_entry[31:16];
            entry_bearing[write_pointer] <= even_bearing;
            entry_adjacent[write_pointer] <= odd_written;
        end
        if (write_odd) begin
            entry_depth[odd_slot] <= odd_entry[15:0];
            entry_variance[odd_slot] <= odd_entry[31:16];
            entry_bearing[odd_slot] <= odd_bearing;
            entry_adjacent[odd_slot] <= even_present;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_depth = entry_depth[read_pointer];
    assign head_variance = entry_variance[read_pointer];
    assign head_bearing = entry_bearing[read_pointer];
    assign head_adjacent = entry_adjacent[read_pointer];

    assign idle = ~remaining & ~fetch_presented & (in_flight == 2'b00) & (count == 3'd0);

endmodule
