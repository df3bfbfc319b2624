`timescale 1ns/1ps

module kokyu_fst_tb;

  localparam int COLUMNS = 480;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_WORDS = MAX_FRAMES * COLUMNS;
  localparam int MAX_SETUP = 600;
  localparam int MAX_BATCH = 8;
  localparam logic [15:0] UNLOADED = 16'hdead;

  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] NEAR = 12'h014;
  localparam logic [11:0] STEP = 12'h018;
  localparam logic [11:0] GATE = 12'h024;
  localparam logic [11:0] EGO_COS = 12'h040;
  localparam logic [11:0] EGO_SIN = 12'h044;
  localparam logic [11:0] EGO_FORWARD = 12'h048;
  localparam logic [11:0] EGO_LATERAL = 12'h04c;
  localparam logic [11:0] EGO_COMMIT = 12'h050;
  localparam logic [11:0] BEARING = 12'h800;

  // read/write registers other than CTRL and BEARING
  localparam int CONFIG_COUNT = 13;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h028,
    12'h02c, 12'h030, 12'h040, 12'h044, 12'h048, 12'h04c};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_0007, 32'h0000_ffff, 32'h0000_ffff, 32'h00ff_ffff, 32'h0000_ffff, 32'h0000_00ff, 32'h0000_00ff,
    32'h0000_ffff, 32'h0000_01ff, 32'h0000_ffff, 32'h0000_ffff, 32'h0000_ffff, 32'h0000_ffff};
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0000, 32'h0000_0200, 32'h0000_0080, 32'h0040_4008, 32'h0000_0040, 32'h0000_0090, 32'h0000_0040,
    32'h0000_0200, 32'h0000_0006, 32'h0000_4000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
  localparam int CONFIG_NEAR = 1;

  localparam realtime HCLK_PERIOD = 10.0;
  // minimum reset length, 8 hclk cycles and so at least 8 clk cycles
  localparam realtime RESET_LENGTH = 81.0;
  localparam int CLEAR_CYCLES = 240;
  localparam int RESET_SETTLE = 4;
  localparam int ACCESS_WAIT_LIMIT = 100;
  localparam int STREAM_IDLE_LIMIT = 40000;
  localparam int IRQ_DELAY_LIMIT = 4;

  // ports
  logic clk;
  logic rst_n;
  logic meas_valid;
  logic [47:0] meas_data;
  wire meas_ready;
  wire bound_valid;
  wire [47:0] bound_data;
  logic bound_ready;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  kokyu_fst dut (
    .clk(clk),
    .rst_n(rst_n),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .bound_valid(bound_valid),
    .bound_data(bound_data),
    .bound_ready(bound_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  int frame_total;
  typedef string string_list [$];
  string_list next_cases;
  int next_frame_counts [$];
  int next_frames;
  string_list next_commits;
  string first_commit;
  int seed;
  int stall;
  real clk_period;
  real hclk_phase;

  function automatic string_list split_list(input string text);
    string_list items;
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return items;
  endfunction

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.272;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts at an offset that is not a multiple of either period
  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase))
      hclk_phase = 3.1;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
  end

  // inputs change one nanosecond after the rising edge, away from the sampling edge of the design
  localparam realtime DRIVE_DELAY = 1.0;

  task automatic after_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic after_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  int clk_cycle = 0;
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // random numbers
  int unsigned random_state = 32'h1234_5679;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // errors and verdict
  int errors = 0;
  string stage = "power-on";
  int accesses = 0;
  int interrupts = 0;
  int error_responses = 0;
  bit finished = 0;

  // mismatches and other errors are printed up to their own limits
  int errors_shown = 0;
  int mismatches = 0;

  function automatic void fail(input string text);
    errors = errors + 1;
    errors_shown = errors_shown + 1;
    if (errors_shown <= 30)
      $display("error at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void fail_word(input string text);
    errors = errors + 1;
    mismatches = mismatches + 1;
    if (mismatches <= 20)
      $display("error at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("summary test=%s case=%s frames=%0d words_in=%0d words_out=%0d mismatches=%0d accesses=%0d error_responses=%0d interrupts=%0d errors=%0d",
               test_name, case_name, frame_total, total_accepted, total_out, mismatches, accesses, error_responses, interrupts, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // the caller stops here, since $finish only ends the simulation after this time step
  task automatic fatal(input string text);
    fail(text);
    finish_run();
    wait (!finished);
  endtask

  // case files
  logic [63:0] setup_words [MAX_SETUP];
  logic [79:0] ego_words [MAX_FRAMES + 1];
  logic [63:0] meas_words [MAX_WORDS];
  logic [63:0] bound_words [MAX_WORDS];
  logic [63:0] prior_words [MAX_WORDS];
  logic [31:0] bearing_expected [COLUMNS];

  task automatic load_case();
    string stem;
    int last;
    stem = {"tests/cases/", case_name};
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      fatal($sformatf("+frames=%0d is outside 1 to %0d", frame_total, MAX_FRAMES));
    for (int i = 0; i < MAX_SETUP; i++)
      setup_words[i] = {UNLOADED, 48'h0};
    for (int i = 0; i <= MAX_FRAMES; i++)
      ego_words[i] = {UNLOADED, 64'h0};
    for (int i = 0; i < MAX_WORDS; i++) begin
      meas_words[i] = {UNLOADED, 48'h0};
      bound_words[i] = {UNLOADED, 48'h0};
      prior_words[i] = {UNLOADED, 48'h0};
    end
    $readmemh({stem, ".setup.hex"}, setup_words);
    $readmemh({stem, ".ego.hex"}, ego_words);
    $readmemh({stem, ".meas.hex"}, meas_words);
    $readmemh({stem, ".bound.hex"}, bound_words);
    $readmemh({stem, ".prior.hex"}, prior_words);

    // the frame count must agree with every file
    last = frame_total * COLUMNS - 1;
    if (ego_words[frame_total - 1][79:64] != 0 || (frame_total < MAX_FRAMES && ego_words[frame_total][79:64] == 0))
      fatal($sformatf("%s.ego.hex does not hold exactly %0d frames", case_name, frame_total));
    if (meas_words[last][63:48] != 0 || (frame_total < MAX_FRAMES && meas_words[last + 1][63:48] == 0))
      fatal($sformatf("%s.meas.hex does not hold exactly %0d frames", case_name, frame_total));
    if (bound_words[last][63:48] != 0 || (frame_total < MAX_FRAMES && bound_words[last + 1][63:48] == 0))
      fatal($sformatf("%s.bound.hex does not hold exactly %0d frames", case_name, frame_total));
    if (prior_words[last][63:48] != 0)
      fatal($sformatf("%s.prior.hex is short", case_name));
    check_case_words();
  endtask

  // the expected words must be well formed, else the case files are at fault
  task automatic check_case_words();
    logic [47:0] word;
    logic [47:0] meas;
    int column;
    bit present;
    for (int i = 0; i < frame_total * COLUMNS; i++) begin
      word = bound_words[i][47:0];
      meas = meas_words[i][47:0];
      column = i % COLUMNS;
      present = meas[41] && meas[40:32] == column;
      if (word[40:32] != column || word[43] != (column == 0) || word[44] != (column == COLUMNS - 1)
          || word[31:23] != 0 || word[47:45] != 0 || word[22:16] > 95
          || (word[42] && !present) || (present && !word[41]))
        fatal($sformatf("%s.bound.hex word %0d (0x%012x) is not a valid boundary word for measurement 0x%012x",
                        case_name, i, word, meas));
    end
  endtask

  function automatic bit order_error_in(input int frames);
    for (int i = 0; i < frames * COLUMNS; i++)
      if (meas_words[i][40:32] != i % COLUMNS)
        return 1;
    return 0;
  endfunction

  // stream control
  bit feed_on = 0;
  bit feed_stop = 0;
  int feed_limit = 0;
  int feed_index = 0;
  int accepted = 0;
  int total_accepted = 0;
  int frames_started = 0;
  int column0_cycle [MAX_FRAMES];
  int column479_cycle [MAX_FRAMES];
  int first_out_cycle [MAX_FRAMES];
  int meas_stall = 0;
  int bound_stall = 0;
  bit long_stalls = 0;
  int enable_cycle = 0;
  bit first_after_enable = 0;

  bit expect_on = 0;
  bit out_stop = 0;
  int expect_frames = 0;
  int out_frame = 0;
  int out_column = 0;
  int frames_out = 0;
  int total_out = 0;
  int frame_mismatches [MAX_FRAMES];
  int last_activity = 0;

  bit checks_on = 0;
  bit quiet = 1;
  int quiet_from = RESET_SETTLE;
  bit withdraw_allowed = 1;

  function automatic logic [47:0] random_word();
    return {random_next()[15:0], random_next()};
  endfunction

  function automatic void note_accept(input int cycle);
    int frame;
    int column;
    frame = feed_index / COLUMNS;
    column = feed_index % COLUMNS;
    if (column == 0) begin
      column0_cycle[frame] = cycle;
      frames_started = frame + 1;
    end
    if (column == COLUMNS - 1)
      column479_cycle[frame] = cycle;
    if (first_after_enable) begin
      first_after_enable = 0;
      if (cycle - enable_cycle < CLEAR_CYCLES - 2)
        fail($sformatf("first measurement accepted %0d cycles after the enable write, before the %0d-cycle clear",
                       cycle - enable_cycle, CLEAR_CYCLES));
    end
    accepted = accepted + 1;
    total_accepted = total_accepted + 1;
    last_activity = cycle;
  endfunction

  // measurement source
  initial begin : measurement_source
    bit transfer;
    int gap_left;
    gap_left = 0;
    meas_valid <= 1'b0;
    meas_data <= '0;
    forever begin
      @(negedge clk);
      transfer = checks_on && meas_valid && meas_ready;
      if (transfer)
        note_accept(clk_cycle);
      after_clk();
      if (feed_stop) begin
        meas_valid <= 1'b0;
        meas_data <= random_word();
        feed_on = 0;
        feed_index = 0;
        accepted = 0;
        frames_started = 0;
        gap_left = 0;
        feed_stop = 0;
      end else if (!meas_valid || transfer) begin
        if (transfer) begin
          feed_index = feed_index + 1;
          if (random_below(100) < meas_stall)
            gap_left = 1 + random_below(12);
        end
        if (feed_on && feed_index < feed_limit && gap_left == 0) begin
          meas_valid <= 1'b1;
          meas_data <= meas_words[feed_index][47:0];
        end else begin
          if (gap_left > 0)
            gap_left = gap_left - 1;
          meas_valid <= 1'b0;
          meas_data <= random_word();
        end
      end
    end
  end

  function automatic void check_word(input logic [47:0] word, input int cycle);
    int index;
    logic [47:0] expected;
    logic [47:0] prior;
    if (!expect_on || out_frame >= expect_frames) begin
      fail($sformatf("boundary word 0x%012x with no frame expected", word));
      return;
    end
    index = out_frame * COLUMNS + out_column;
    expected = bound_words[index][47:0];
    if (word != expected) begin
      frame_mismatches[out_frame] = frame_mismatches[out_frame] + 1;
      prior = prior_words[index][47:0];
      fail_word($sformatf("mismatch frame %0d column %0d: expected 0x%012x seen 0x%012x (model prior depth 0x%04x valid %0d, measurement 0x%012x)",
                     out_frame, out_column, expected, word, prior[15:0], prior[34], meas_words[index][47:0]));
    end
    if (out_column == 0)
      first_out_cycle[out_frame] = cycle;
    out_column = out_column + 1;
    total_out = total_out + 1;
    last_activity = cycle;
    if (out_column == COLUMNS) begin
      out_column = 0;
      out_frame = out_frame + 1;
      frames_out = frames_out + 1;
    end
  endfunction

  // boundary sink and stream checks
  initial begin : boundary_sink
    bit valid_before;
    bit ready_before;
    logic [47:0] data_before;
    int ready_left;
    bit ready_level;
    int stall_frame;
    valid_before = 0;
    ready_before = 0;
    data_before = '0;
    ready_left = 0;
    ready_level = 1;
    stall_frame = -1;
    bound_ready <= 1'b1;
    forever begin
      @(negedge clk);
      if (checks_on) begin
        if (quiet && clk_cycle >= quiet_from && (meas_ready || bound_valid))
          fail($sformatf("meas_ready %0d bound_valid %0d while the core is in reset or disabled", meas_ready, bound_valid));
        if (!test_mode && scan_out != 16'h0000)
          fail($sformatf("scan_out 0x%04x with test_mode low", scan_out));
        if (valid_before && !ready_before && !withdraw_allowed) begin
          if (!bound_valid)
            fail("bound_valid fell without a transfer");
          else if (bound_data != data_before)
            fail($sformatf("bound_data changed from 0x%012x to 0x%012x without a transfer", data_before, bound_data));
        end
        if (expect_on && frames_out < expect_frames && clk_cycle - last_activity > STREAM_IDLE_LIMIT)
          fatal($sformatf("no stream transfer for %0d cycles (%0d words in, %0d words out)",
                          STREAM_IDLE_LIMIT, accepted, out_frame * COLUMNS + out_column));
      end
      if (checks_on && bound_valid && bound_ready)
        check_word(bound_data, clk_cycle);
      valid_before = bound_valid;
      ready_before = bound_ready;
      data_before = bound_data;
      after_clk();
      if (out_stop) begin
        out_frame = 0;
        out_column = 0;
        frames_out = 0;
        out_stop = 0;
      end

      // long stalls in odd frames let the array catch up with the output
      if (long_stalls && out_column == 100 && out_frame % 2 == 1 && stall_frame != out_frame) begin
        stall_frame = out_frame;
        ready_level = 0;
        ready_left = 3000 + random_below(2000);
      end
      if (bound_stall == 0) begin
        ready_level = 1;
        ready_left = 0;
      end else if (ready_left == 0) begin
        ready_level = random_below(100) >= bound_stall;
        ready_left = 1 + random_below(16);
      end
      if (ready_left > 0)
        ready_left = ready_left - 1;
      bound_ready <= ready_level;
    end
  end

  task automatic stream_stop();
    expect_on = 0;
    feed_stop = 1;
    out_stop = 1;
    wait (!feed_stop && !out_stop);
  endtask

  // core reset bookkeeping
  always @(negedge rst_n) begin
    quiet = 1;
    quiet_from = clk_cycle + RESET_SETTLE;
    withdraw_allowed = 1;
  end

  // AHB-Lite master
  typedef struct {
    bit sel;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
  } transfer_t;

  transfer_t batch [MAX_BATCH];
  int bus_count = 0;
  bit bus_now = 0;
  int bus_requests = 0;
  int bus_completions = 0;
  int other_waits = 0;
  bit other_data_phase;
  bit other_ready;

  assign hready = other_data_phase ? other_ready : hreadyout;

  task automatic drive_address(input int index);
    hsel <= batch[index].sel;
    htrans <= 2'b10;
    haddr <= batch[index].address;
    hwrite <= batch[index].write;
    hsize <= batch[index].size;
  endtask

  // an idle bus carries random address, direction, size and select
  task automatic drive_idle();
    logic [31:0] noise;
    noise = random_next();
    hsel <= noise[0];
    htrans <= 2'b00;
    haddr <= noise[15:4];
    hwrite <= noise[1];
    hsize <= noise[18:16];
  endtask

  task automatic run_batch();
    int address;
    int data;
    int waits;
    int wait_left;
    bit error_first;
    bit ready;
    bit response;
    bit in_reset;
    logic [31:0] read_data;
    for (int i = 0; i < bus_count; i++) begin
      batch[i].done = 0;
      batch[i].error = 0;
      batch[i].rdata = 0;
    end
    data = -1;
    waits = 0;
    wait_left = 0;
    error_first = 0;
    if (!bus_now)
      after_hclk();
    address = 0;
    drive_address(0);
    forever begin
      @(negedge hclk);
      ready = hready;
      response = hresp;
      read_data = hrdata;
      in_reset = !hresetn;
      after_hclk();

      // the master is reset with the slave and abandons its transfers
      if (in_reset) begin
        drive_idle();
        other_data_phase <= 1'b0;
        other_ready <= 1'b1;
        break;
      end

      if (data >= 0 && batch[data].sel) begin
        if (!ready) begin
          waits = waits + 1;
          if (response) begin
            if (error_first)
              fail($sformatf("ERROR response to 0x%03x keeps hreadyout low for more than one cycle", batch[data].address));
            error_first = 1;
          end else if (error_first)
            fail($sformatf("ERROR response to 0x%03x drops hresp before hreadyout rises", batch[data].address));
          if (waits > ACCESS_WAIT_LIMIT)
            fatal($sformatf("access to 0x%03x gets no response in %0d hclk cycles", batch[data].address, ACCESS_WAIT_LIMIT));
        end else begin
          if (response && !error_first)
            fail($sformatf("ERROR response to 0x%03x lasts one cycle", batch[data].address));
          if (!response && error_first)
            fail($sformatf("ERROR response to 0x%03x ends with OKAY", batch[data].address));
        end
      end else if (data >= 0 && !ready) begin
        if (wait_left > 0)
          wait_left = wait_left - 1;
        other_ready <= wait_left == 0;
      end

      if (ready) begin
        if (data >= 0) begin
          batch[data].done = 1;
          batch[data].error = batch[data].sel && response;
          batch[data].rdata = read_data;
          if (batch[data].error)
            error_responses = error_responses + 1;
        end
        if (address < 0) begin
          other_data_phase <= 1'b0;
          other_ready <= 1'b1;
          break;
        end
        data = address;
        waits = 0;
        error_first = 0;
        hwdata <= batch[data].write ? batch[data].wdata : random_next();
        other_data_phase <= !batch[data].sel;
        if (!batch[data].sel) begin
          wait_left = other_waits;
          other_ready <= other_waits == 0;
        end
        if (address + 1 < bus_count) begin
          address = address + 1;
          drive_address(address);
        end else begin
          address = -1;
          drive_idle();
        end
      end
    end
  endtask

  initial begin : bus_master
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= '0;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    hwdata <= '0;
    other_data_phase <= 1'b0;
    other_ready <= 1'b1;
    forever begin
      wait (bus_requests != bus_completions);
      run_batch();
      accesses = accesses + bus_count;
      bus_completions = bus_requests;
    end
  end

  // with now set, the caller stands just after a rising hclk edge and puts the address phase in this cycle
  task automatic bus_go(input int count, input bit now);
    bus_count = count;
    bus_now = now;
    bus_requests = bus_requests + 1;
    wait (bus_completions == bus_requests);
  endtask

  task automatic set_transfer(input int index, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [2:0] size);
    batch[index].sel = 1;
    batch[index].write = write;
    batch[index].address = address;
    batch[index].wdata = data;
    batch[index].size = size;
  endtask

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size = 3'd2, input bit now = 0);
    set_transfer(0, write, address, data, size);
    bus_go(1, now);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    ahb(1, address, data);
    if (batch[0].error)
      fail($sformatf("write of 0x%08x to 0x%03x answered ERROR", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    ahb(0, address, 0);
    data = batch[0].rdata;
    if (batch[0].error)
      fail($sformatf("read of 0x%03x answered ERROR", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (!batch[0].error && data != expected)
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    ahb(write, address, data, size);
    if (!batch[0].error)
      fail($sformatf("%s: %s of 0x%03x size %0d answered OKAY, expected ERROR",
                     what, write ? "write" : "read", address, size));
  endtask

  // ERROR is accepted until the deadline, while the core clears its state
  realtime clear_deadline = 0;

  task automatic write_clearing(input logic [11:0] address, input logic [31:0] data);
    ahb(1, address, data);
    while (batch[0].error && $realtime < clear_deadline)
      ahb(1, address, data);
    if (batch[0].error)
      fail($sformatf("write of 0x%08x to 0x%03x answered ERROR after the clear", data, address));
  endtask

  // AHB protocol monitor
  initial begin : ahb_monitor
    int phase;
    bit reset_before;
    phase = 0;
    reset_before = 1;
    forever begin
      @(negedge hclk);
      if (checks_on) begin
        if (reset_before && (!hreadyout || hresp))
          fail($sformatf("hreadyout %0d hresp %0d during hresetn", hreadyout, hresp));
        if (!reset_before && phase == 1 && (!hreadyout || hresp))
          fail($sformatf("hreadyout %0d hresp %0d in the data phase of an idle transfer", hreadyout, hresp));
      end
      if (!hresetn)
        phase = 0;
      else if (hready)
        phase = !hsel ? 0 : (htrans[1] ? 2 : 1);
      reset_before = !hresetn;
    end
  end

  // configuration bookkeeping
  logic [31:0] config_expected [CONFIG_COUNT];
  logic [31:0] irq_enable_value = 0;
  int lanes = 0;

  function automatic int config_index(input logic [11:0] address);
    for (int i = 0; i < CONFIG_COUNT; i++)
      if (CONFIG_ADDRESS[i] == address)
        return i;
    return -1;
  endfunction

  function automatic void config_written(input logic [11:0] address, input logic [31:0] data);
    int index;
    index = config_index(address);
    if (index >= 0)
      config_expected[index] = data & CONFIG_MASK[index];
    if (address == IRQ_ENABLE)
      irq_enable_value = data & 32'h7;
    if (address >= BEARING && address < BEARING + 4 * COLUMNS)
      bearing_expected[(address - BEARING) / 4] = data;
  endfunction

  function automatic void config_reset();
    for (int i = 0; i < CONFIG_COUNT; i++)
      config_expected[i] = CONFIG_RESET[i];
    irq_enable_value = 0;
  endfunction

  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    write_ok(address, data);
    if (!batch[0].error)
      config_written(address, data);
  endtask

  task automatic check_config(input string what);
    for (int i = 0; i < CONFIG_COUNT; i++)
      read_check(CONFIG_ADDRESS[i], config_expected[i], what);
  endtask

  task automatic randomize_config();
    logic [31:0] value;
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      value = random_next() & CONFIG_MASK[i];
      if (value == CONFIG_RESET[i])
        value = value ^ 32'h1;
      write_config(CONFIG_ADDRESS[i], value);
    end
  endtask

  // every register at its reset value, tracker idle
  task automatic check_reset_state(input string what);
    check_config(what);
    read_check(CTRL, 32'h0, what);
    read_check(IRQ_STATUS, 32'h0, what);
    read_check(STATUS, 32'h0, what);
  endtask

  task automatic check_capability();
    logic [31:0] value;
    read_ok(CAPABILITY, value);
    lanes = value[7:0];
    if (value[15:8] != 96 || value[24:16] != COLUMNS || value[31:25] != 0 || !(lanes == 6 || lanes == 8 || lanes == 12))
      fail($sformatf("CAPABILITY reads 0x%08x", value));
  endtask

  // configuration that changes in frame n, written after word CHANGE_WORD of frame n-1
  localparam int CHANGE_WORD = 100;
  int change_index = 0;

  // setup list of the case, eight writes at a time back to back
  task automatic apply_setup();
    int count;
    int i;
    i = 0;
    while (setup_words[i][47:44] == 4'h1) begin
      count = 0;
      while (count < MAX_BATCH && setup_words[i + count][47:44] == 4'h1) begin
        set_transfer(count, 1, setup_words[i + count][43:32], setup_words[i + count][31:0], 3'd2);
        count = count + 1;
      end
      bus_go(count, 0);
      for (int j = 0; j < count; j++) begin
        if (batch[j].error)
          fail($sformatf("setup write of 0x%08x to 0x%03x answered ERROR", batch[j].wdata, batch[j].address));
        else
          config_written(batch[j].address, batch[j].wdata);
      end
      i = i + count;
    end
    change_index = i;
    while (setup_words[i][47:44] == 4'h1 || setup_words[i][47:44] == 4'h2)
      i = i + 1;
    if (setup_words[i][63:44] != 0)
      fatal($sformatf("%s.setup.hex has no end marker", case_name));
  endtask

  function automatic bit change_due();
    logic [63:0] marker;
    marker = setup_words[change_index];
    return marker[47:44] == 4'h2 && accepted >= (marker[31:0] - 1) * COLUMNS + CHANGE_WORD;
  endfunction

  // a frame samples the configuration when it takes its set, so the set of
  // frame n is committed only after the changes for frame n are written
  function automatic bit change_ahead(input int frame);
    logic [63:0] marker;
    marker = setup_words[change_index];
    return marker[47:44] == 4'h2 && marker[31:0] <= frame;
  endfunction

  task automatic apply_change();
    int frame;
    frame = setup_words[change_index][31:0];
    change_index = change_index + 1;
    while (setup_words[change_index][47:44] == 4'h1) begin
      write_config(setup_words[change_index][43:32], setup_words[change_index][31:0]);
      change_index = change_index + 1;
    end
    $display("configuration of frame %0d written by cycle %0d, %0d words accepted", frame, clk_cycle, accepted);
  endtask

  // resets
  task automatic power_on();
    checks_on = 0;
    assert_core_reset();
    hresetn <= 1'b0;
    quiet = 1;
    quiet_from = RESET_SETTLE + 2;
    config_reset();
    repeat (10) after_hclk();
    hresetn <= 1'b1;
    #(1.0 + random_below(9000) / 1000.0);
    rst_n = 1'b1;
    after_hclk();
    checks_on = 1;
    wait_core_ready(0, 0);
  endtask

  // After a core reset, accesses answer ERROR until the reset and the clear are over. Every attempt
  // here writes a fresh value to NEAR (or reads it), so a write answered ERROR that still lands shows
  // up in the read-back. Attempts go back to back, two hclk cycles apart while they answer ERROR.
  task automatic wait_core_ready(input int offset, input bit write);
    realtime deadline;
    logic [31:0] value [MAX_BATCH];
    logic [31:0] written;
    bit ready;
    int attempts;
    deadline = $realtime + (CLEAR_CYCLES + 40) * clk_period + 60 * HCLK_PERIOD;
    written = config_expected[CONFIG_NEAR];
    ready = 0;
    attempts = 0;
    repeat (offset) after_hclk();
    while (!ready) begin
      for (int i = 0; i < 4; i++) begin
        value[i] = random_next() & 32'hffff;
        set_transfer(i, write, NEAR, value[i], 3'd2);
      end
      bus_go(4, 0);
      for (int i = 0; i < 4; i++) begin
        attempts = attempts + 1;
        if (!batch[i].error) begin
          if (write)
            written = value[i];
          else if (batch[i].rdata != written)
            fail($sformatf("NEAR reads 0x%08x after the core reset, expected 0x%08x", batch[i].rdata, written));
          ready = 1;
        end else if (ready)
          fail("ERROR after an access to the core had completed normally");
      end
      if (!ready && $realtime > deadline)
        fatal($sformatf("core registers answer ERROR %0d attempts after the reset", attempts));
    end
    config_expected[CONFIG_NEAR] = written;
    read_check(NEAR, written, "first write after the core reset");
  endtask

  task automatic core_reset_pulse(input bit stop_streams);
    #(random_below(10000) / 1000.0);
    assert_core_reset();
    if (stop_streams) begin
      repeat (RESET_SETTLE) @(negedge clk);
      stream_stop();
    end
    wait_reset_length();
    rst_n = 1'b1;
    config_reset();
  endtask

  realtime reset_fall = 0;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_fall = $realtime;
  endtask

  task automatic wait_reset_length();
    if ($realtime < reset_fall + RESET_LENGTH)
      #(reset_fall + RESET_LENGTH - $realtime);
  endtask

  // hresetn is asserted and released just after a rising edge, low for 8 sampling edges
  task automatic ahb_reset_low();
    after_hclk();
    hresetn <= 1'b0;
    repeat (8) after_hclk();
  endtask

  // stream segments
  int commits = 0;
  bit commit_auto = 1;
  int frame_done_seen = 0;
  bit order_seen = 0;
  int overrun_seen = 0;
  bit overrun_allowed = 0;

  // With commit_spread the shadow set is written right after the commit before, and the commit
  // itself waits until 10 to 300 cycles after column 0 of the frame before.
  bit commit_spread = 0;

  // With commit_late set n is committed only after the last word of frame n-1, so that the warp
  // runs on its own at full pace instead of behind the kalman.
  bit commit_late = 0;

  // With commit_end the shadow set is written right after the commit before, and set n is
  // committed once the columns left in frame n-1 take COMMIT_END_CYCLES, so that its warp starts
  // at the end of the forward pass. The commit must complete within the last COMMIT_WINDOW cycles
  // before the last word of frame n-1 is accepted.
  localparam int COMMIT_END_CYCLES = 80;
  localparam int COMMIT_WINDOW = 100;
  bit commit_end = 0;

  int shadow_set = -1;
  int commit_wait = 0;
  int commit_cycle [MAX_FRAMES];

  task automatic set_commit_mode(input string mode);
    commit_spread = mode == "spread";
    commit_late = mode == "late";
    commit_end = mode == "end";
    if (mode != "early" && !commit_spread && !commit_late && !commit_end)
      fatal($sformatf("unknown commit mode %s", mode));
  endtask

  function automatic bit shadow_ahead();
    return commit_spread || commit_end;
  endfunction

  task automatic write_shadow(input int frame);
    logic [63:0] set;
    set = ego_words[frame][63:0];
    write_clearing(EGO_COS, {16'h0, set[63:48]});
    write_clearing(EGO_SIN, {16'h0, set[47:32]});
    write_clearing(EGO_FORWARD, {16'h0, set[31:16]});
    write_clearing(EGO_LATERAL, {16'h0, set[15:0]});
    config_written(EGO_COS, {16'h0, set[63:48]});
    config_written(EGO_SIN, {16'h0, set[47:32]});
    config_written(EGO_FORWARD, {16'h0, set[31:16]});
    config_written(EGO_LATERAL, {16'h0, set[15:0]});
    shadow_set = frame;
  endtask

  task automatic commit_set(input int frame);
    if (!shadow_ahead() || shadow_set != frame)
      write_shadow(frame);
    write_clearing(EGO_COMMIT, 32'h1);
    if (frame < MAX_FRAMES)
      commit_cycle[frame] = clk_cycle;
    commits = commits + 1;
    if (commit_spread)
      commit_wait = 10 + random_below(291);
  endtask

  function automatic bit commit_time();
    if (commits == 0)
      return 1;
    if (commit_end)
      return accepted >= commits * COLUMNS - COMMIT_END_CYCLES * lanes / 96;
    return !commit_spread || clk_cycle >= column0_cycle[commits - 1] + commit_wait;
  endfunction

  task automatic service_interrupt();
    logic [31:0] status;
    read_ok(IRQ_STATUS, status);
    interrupts = interrupts + 1;
    if (status[31:3] != 0)
      fail($sformatf("IRQ_STATUS reads 0x%08x", status));
    if ((status & irq_enable_value) == 0)
      fail($sformatf("irq high with IRQ_STATUS 0x%08x and IRQ_ENABLE 0x%08x", status, irq_enable_value));
    if (status[0]) begin
      if (frames_out <= frame_done_seen)
        fail($sformatf("frame_done set with %0d frames sent and %0d already reported", frames_out, frame_done_seen));
      frame_done_seen = frames_out;
    end
    if (status[1])
      order_seen = 1;
    if (status[2]) begin
      overrun_seen = overrun_seen + 1;
      if (!overrun_allowed)
        fail("IRQ_STATUS.ego_overrun set with one commit a frame");
    end
    write_ok(IRQ_STATUS, status);
    repeat (IRQ_DELAY_LIMIT) after_hclk();
  endtask

  task automatic host_step();
    if (commit_auto && shadow_ahead() && commits < expect_frames && shadow_set != commits)
      write_shadow(commits);
    else if (commit_auto && commits < expect_frames && frames_started >= commits && commit_time() && !change_ahead(commits)
             && (!commit_late || accepted >= commits * COLUMNS))
      commit_set(commits);
    else if (change_due())
      apply_change();
    else if (irq)
      service_interrupt();
    else
      @(negedge hclk);
  endtask

  task automatic host_until_words(input int words);
    while (accepted < words)
      host_step();
  endtask

  task automatic host_until_done();
    int idle;
    idle = 0;
    while (frames_out < expect_frames || frame_done_seen < expect_frames) begin
      if (frames_out >= expect_frames && !irq) begin
        idle = idle + 1;
        if (idle > 400) begin
          fail($sformatf("frame_done of frame %0d never raised irq", expect_frames - 1));
          break;
        end
      end
      host_step();
    end
    if (order_seen != order_error_in(expect_frames))
      fail($sformatf("IRQ_STATUS.order %s", order_seen ? "set in a case without order errors" : "never set"));
    read_check(IRQ_STATUS, 32'h0, "after the frames");
  endtask

  task automatic drain_interrupts();
    logic [31:0] status;
    read_ok(IRQ_STATUS, status);
    if (status != 0)
      write_ok(IRQ_STATUS, status);
  endtask

  task automatic start_segment(input int frames);
    stage = $sformatf("%0d frames from an enable", frames);
    drain_interrupts();
    expect_frames = frames;
    feed_limit = frames * COLUMNS;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_mismatches[i] = 0;
    commits = 0;
    shadow_set = -1;
    for (int i = 0; i < MAX_FRAMES; i++)
      commit_cycle[i] = -1;
    frame_done_seen = 0;
    order_seen = 0;
    overrun_seen = 0;
    last_activity = clk_cycle;
    feed_on = 1;
    expect_on = 1;
    quiet = 0;
    withdraw_allowed = 0;
    first_after_enable = 1;
    enable_cycle = clk_cycle;
    write_ok(CTRL, 32'h1);
    clear_deadline = $realtime + (CLEAR_CYCLES + 40) * clk_period + 60 * HCLK_PERIOD;
  endtask

  task automatic stop_segment();
    withdraw_allowed = 1;
    write_ok(CTRL, 32'h0);
    @(negedge clk);
    quiet = 1;
    quiet_from = clk_cycle + RESET_SETTLE;
    stream_stop();
  endtask

  task automatic configure_case();
    apply_setup();
    write_config(IRQ_ENABLE, 32'h7);
    if (commit_end && lanes == 0)
      check_capability();
  endtask

  // tests

  // the first frame after an enable has no period
  int longest_period = 0;
  string longest_frame = "none";
  int longest_latency = 0;

  // Specification, Frame schedule: without backpressure and with each set committed before the
  // forward pass of the frame before ends, a frame takes 480 x 96/L cycles plus its overhead.
  localparam int FRAME_OVERHEAD_LIMIT = 1100;

  task automatic report_frames();
    int period;
    int latency;
    int lead;
    int limit;
    bit free_flow;
    free_flow = meas_stall == 0 && bound_stall == 0 && !long_stalls;
    for (int f = 0; f < expect_frames; f++) begin
      period = f > 0 ? column0_cycle[f] - column0_cycle[f - 1] : 0;
      latency = first_out_cycle[f] - column479_cycle[f];
      lead = f > 0 ? column479_cycle[f - 1] - commit_cycle[f] : 0;
      $display("%s frame %0d: column 0 accepted at cycle %0d, %0d cycles after the previous frame, latency %0d cycles, %0d words wrong",
               case_name, f, column0_cycle[f], period, latency, frame_mismatches[f]);
      if (period > longest_period) begin
        longest_period = period;
        longest_frame = $sformatf("%s frame %0d", case_name, f);
      end
      if (latency > longest_latency)
        longest_latency = latency;

      // commit window
      if (f > 0 && commit_end && (lead <= 0 || lead > COMMIT_WINDOW))
        fail($sformatf("%s set %0d committed %0d cycles %s the last column of frame %0d, outside the last %0d cycles before it",
                       case_name, f, lead > 0 ? lead : -lead, lead > 0 ? "before" : "after", f - 1, COMMIT_WINDOW));

      // frame time
      if (f > 0 && free_flow && commit_cycle[f] >= 0 && lead > 0) begin
        if (lanes == 0)
          check_capability();
        limit = COLUMNS * 96 / lanes + FRAME_OVERHEAD_LIMIT;
        if (period > limit)
          fail($sformatf("%s frame %0d period %0d cycles over %0d with its set committed %0d cycles before the last column of frame %0d",
                         case_name, f, period, limit, lead, f - 1));
      end
    end
  endtask

  // a further case from a new enable, after its own setup
  task automatic run_next_case(input int index, input string default_commit);
    stop_segment();
    case_name = next_cases[index];
    frame_total = next_frame_counts[index];
    set_commit_mode(index < next_commits.size() ? next_commits[index] : default_commit);
    load_case();
    configure_case();
    start_segment(frame_total);
    host_until_done();
    report_frames();
  endtask

  task automatic test_stream();
    power_on();
    load_case();
    configure_case();
    start_segment(frame_total);
    host_until_done();
    report_frames();
    for (int i = 0; i < next_cases.size(); i++)
      run_next_case(i, first_commit);
  endtask

  task automatic test_workload();
    power_on();
    load_case();
    configure_case();
    check_capability();
    start_segment(frame_total);
    host_until_done();
    if (frame_total < 4)
      fail("the workload needs at least 4 frames");
    report_frames();
    for (int i = 0; i < next_cases.size(); i++)
      run_next_case(i, "spread");
    $display("longest frame: %s, %0d cycles", longest_frame, longest_period);
    $display("FIGURE frame_cycles %0d", longest_period);
    $display("FIGURE latency_cycles %0d", longest_latency);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_backpressure();
    meas_stall = 30;
    bound_stall = 30;
    long_stalls = 1;
    test_stream();
  endtask

  // rst_n alone in the middle of a frame, then a start from an empty state
  task automatic test_core_reset();
    int reset_frame;
    int after;
    logic [31:0] value;
    realtime wait_end;
    power_on();
    load_case();
    configure_case();
    reset_frame = frame_total > 5 ? 5 : frame_total - 1;
    start_segment(frame_total);
    host_until_words(reset_frame * COLUMNS + COLUMNS / 2);
    $display("rst_n in frame %0d after %0d frames out", reset_frame, frames_out);
    core_reset_pulse(1);
    wait_core_ready(0, 1);
    check_reset_state("after rst_n");
    configure_case();

    // a set committed while disabled belongs to no frame
    write_config(EGO_COS, 32'h0000_3b21);
    write_config(EGO_SIN, 32'h0000_1872);
    write_config(EGO_FORWARD, 32'h0000_0c00);
    write_config(EGO_LATERAL, 32'h0000_fa00);
    write_ok(EGO_COMMIT, 32'h1);
    after = frame_total > 3 ? 3 : frame_total;
    commit_auto = 0;
    start_segment(after);
    wait_end = $realtime + (CLEAR_CYCLES + 1000) * clk_period;
    while ($realtime < wait_end)
      @(negedge hclk);
    read_ok(STATUS, value);
    if (accepted != 0 || value[5:0] != 6'b000010)
      fail($sformatf("commit while disabled: %0d words accepted and STATUS 0x%08x %0d cycles after the enable, expected frame 0 to wait for its set",
                     accepted, value, CLEAR_CYCLES + 1000));
    commit_auto = 1;
    host_until_done();
    report_frames();
  endtask

  // write interrupted by hresetn at a given cycle, then a write and a read in the first cycles after it
  task automatic ahb_reset_during_write(input int assert_cycle, input logic [11:0] address);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] probe;
    int index;
    index = config_index(address);
    previous = config_expected[index];
    value = (previous ^ random_next()) & CONFIG_MASK[index];
    if (value == previous)
      value = previous ^ 32'h1;
    after_hclk();
    fork
      begin
        repeat (assert_cycle) after_hclk();
        hresetn <= 1'b0;
      end
    join_none
    ahb(1, address, value, 3'd2, 1);
    wait (!hresetn);
    repeat (8) after_hclk();
    hresetn <= 1'b1;
    probe = random_next() & 32'hffff;
    ahb(1, EGO_SIN, probe, 3'd2, 1);
    if (batch[0].error || !batch[0].done)
      fail("write in the first hclk cycle after hresetn did not complete with OKAY");
    else
      config_written(EGO_SIN, probe);
    read_check(EGO_SIN, config_expected[config_index(EGO_SIN)], "write in the first cycle after hresetn");
    read_ok(address, probe);
    if (probe != previous && probe != value)
      fail($sformatf("0x%03x reads 0x%08x after hresetn cut its write, expected 0x%08x or 0x%08x",
                     address, probe, previous, value));
    config_written(address, probe);
  endtask

  // hresetn alone in the middle of frames, which carry on
  task automatic test_ahb_reset();
    power_on();
    load_case();
    configure_case();
    start_segment(frame_total);
    host_until_words(COLUMNS + 200);
    ahb_reset_during_write(3, EGO_LATERAL);
    host_until_words(2 * COLUMNS + 300);
    ahb_reset_during_write(6, IRQ_ENABLE);
    write_config(IRQ_ENABLE, 32'h7);
    host_until_done();
    report_frames();
  endtask

  // rst_n from a given time after the address phase of an access, which may outlast the reset
  bit pulse_done = 0;

  task automatic core_reset_during(input bit write, input int assert_cycle, input int offset);
    logic [31:0] previous;
    logic [31:0] value;
    realtime delay;
    stage = $sformatf("rst_n in cycle %0d of a %s", assert_cycle, write ? "write" : "read");
    randomize_config();
    previous = config_expected[CONFIG_NEAR];
    value = (random_next() & 32'hffff) ^ 32'h8000;
    delay = assert_cycle * HCLK_PERIOD + random_below(10000) / 1000.0;
    pulse_done = 0;
    after_hclk();
    fork
      begin
        #(delay);
        assert_core_reset();
        #(RESET_LENGTH);
        rst_n = 1'b1;
        pulse_done = 1;
      end
    join_none
    ahb(write, NEAR, value, 3'd2, 1);
    if (!write && !batch[0].error && batch[0].rdata != previous)
      fail($sformatf("read of NEAR cut by rst_n at cycle %0d returns 0x%08x with OKAY, expected 0x%08x",
                     assert_cycle, batch[0].rdata, previous));
    wait (pulse_done);
    config_reset();
    wait_core_ready(offset, offset % 2);
    check_reset_state($sformatf("rst_n at cycle %0d of a %s", assert_cycle, write ? "write" : "read"));
  endtask

  // hresetn, alone or with rst_n, from a given cycle after the address phase of a write
  task automatic ahb_reset_during(input bit with_core, input int assert_cycle);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] probe;
    stage = $sformatf("%s in cycle %0d of a write", with_core ? "both resets" : "hresetn", assert_cycle);
    previous = config_expected[CONFIG_NEAR];
    value = (random_next() & 32'hffff) ^ 32'h4000;
    after_hclk();
    fork
      begin
        repeat (assert_cycle) after_hclk();
        hresetn <= 1'b0;
        if (with_core) begin
          #(random_below(10000) / 1000.0);
          assert_core_reset();
        end
      end
    join_none
    ahb(1, NEAR, value, 3'd2, 1);
    wait (!hresetn);
    repeat (8) after_hclk();
    hresetn <= 1'b1;
    if (with_core) begin
      wait (!rst_n);
      wait_reset_length();
      rst_n = 1'b1;
      config_reset();
      wait_core_ready(assert_cycle % 2, 0);
      check_reset_state($sformatf("both resets at cycle %0d of a write", assert_cycle));
    end else begin
      ahb(0, NEAR, 0, 3'd2, 1);
      probe = batch[0].rdata;
      if (batch[0].error)
        fail("read in the first hclk cycle after hresetn answered ERROR");
      else if (probe != previous && probe != value)
        fail($sformatf("NEAR reads 0x%08x after hresetn at cycle %0d of its write, expected 0x%08x or 0x%08x",
                       probe, assert_cycle, previous, value));
      config_expected[CONFIG_NEAR] = probe;
      check_config($sformatf("hresetn at cycle %0d of a write", assert_cycle));
    end
  endtask

  // A request toggle disturbed by hresetn would repeat the last access. The last access is a commit
  // while one is pending, so a repeat would set ego_overrun. Waits go by time and not by polling, so
  // that the number of transfers between two calls is fixed.
  task automatic ahb_reset_after_commit(input int fillers);
    logic [31:0] value;
    realtime wait_end;
    stage = "hresetn after a pending commit";
    start_segment(0);
    wait_end = $realtime + (CLEAR_CYCLES + 60) * clk_period;
    while ($realtime < wait_end)
      @(negedge hclk);
    write_ok(EGO_COMMIT, 32'h1);
    repeat (100) @(negedge hclk);
    read_ok(STATUS, value);
    if (value[5])
      fail("frame 0 did not take its ego-motion set");
    write_ok(EGO_COMMIT, 32'h1);
    repeat (100) @(negedge hclk);
    read_ok(STATUS, value);
    if (value[5])
      fail("frame 1 did not take its ego-motion set in the forward pass of frame 0");
    for (int i = 0; i < fillers; i++)
      read_check(NEAR, config_expected[CONFIG_NEAR], "filler read");
    write_ok(EGO_COMMIT, 32'h1);
    ahb_reset_low();
    hresetn <= 1'b1;
    ahb(0, STATUS, 0, 3'd2, 1);
    if (batch[0].error || !batch[0].rdata[5])
      fail($sformatf("STATUS reads 0x%08x (error %0d) after hresetn, expected ego_pending", batch[0].rdata, batch[0].error));
    read_ok(IRQ_STATUS, value);
    if (value[2])
      fail("the commit before hresetn took effect twice (ego_overrun set)");
    if (value != 0)
      write_ok(IRQ_STATUS, value);
    stop_segment();
    read_check(CTRL, 32'h0, "after disable");
    read_ok(STATUS, value);
    if (value[5:0] != 0)
      fail($sformatf("STATUS reads 0x%08x after disable", value));
  endtask

  task automatic test_reset_sweep();
    power_on();

    // hresetn alone, and the first transfer after it
    randomize_config();
    ahb_reset_low();
    hresetn <= 1'b1;
    ahb(0, NEAR, 0, 3'd2, 1);
    if (batch[0].error || batch[0].rdata != config_expected[CONFIG_NEAR])
      fail($sformatf("first read after hresetn gives 0x%08x (error %0d)", batch[0].rdata, batch[0].error));
    check_config("after hresetn alone");

    stage = "rst_n alone";
    core_reset_pulse(0);
    wait_core_ready(0, 0);
    check_reset_state("after rst_n alone");

    stage = "both resets";
    randomize_config();
    after_hclk();
    hresetn <= 1'b0;
    #(random_below(5000) / 1000.0);
    assert_core_reset();
    repeat (8) after_hclk();
    hresetn <= 1'b1;
    wait_reset_length();
    rst_n = 1'b1;
    config_reset();
    wait_core_ready(1, 1);
    check_reset_state("after both resets");

    // rst_n in each cycle of a read and of a write
    for (int cycle = 0; cycle < 12; cycle++) begin
      core_reset_during(0, cycle, cycle % 3);
      core_reset_during(1, cycle, (cycle + 1) % 3);
    end

    // hresetn alone and with rst_n in each cycle of a write
    randomize_config();
    for (int cycle = 0; cycle < 12; cycle++)
      ahb_reset_during(0, cycle);
    for (int cycle = 0; cycle < 12; cycle += 2) begin
      randomize_config();
      ahb_reset_during(1, cycle);
    end

    // hresetn after odd and even transfer counts, 11 transfers apart
    write_config(IRQ_ENABLE, 32'h0);
    ahb_reset_after_commit(1);
    ahb_reset_after_commit(1);
  endtask

  task automatic expect_irq(input bit level, input string what);
    int count;
    count = 0;
    @(negedge hclk);
    while (irq != level && count < IRQ_DELAY_LIMIT) begin
      @(negedge hclk);
      count = count + 1;
    end
    if (irq != level)
      fail($sformatf("irq still %0d %0d hclk cycles after %s", irq, IRQ_DELAY_LIMIT, what));
    repeat (6) begin
      @(negedge hclk);
      if (irq != level)
        fail($sformatf("irq does not stay %0d after %s", level, what));
    end
  endtask

  task automatic poll_status(input int bit_index, input bit level, input int limit, output logic [31:0] value);
    int count;
    count = 0;
    read_ok(STATUS, value);
    while (value[bit_index] != level && count < limit) begin
      if (irq)
        service_interrupt();
      read_ok(STATUS, value);
      count = count + 1;
    end
    if (value[bit_index] != level)
      fail($sformatf("STATUS bit %0d never became %0d (0x%08x)", bit_index, level, value));
  endtask

  localparam int DISABLE_SWEEP = 8;

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] near;
    realtime wait_end;
    int offset;
    power_on();
    load_case();

    // reset values
    check_capability();
    check_reset_state("reset value");

    // every read/write register
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      write_config(CONFIG_ADDRESS[i], 32'hffff_ffff);
      read_check(CONFIG_ADDRESS[i], CONFIG_MASK[i], "all ones");
      write_config(CONFIG_ADDRESS[i], 32'h5aa5_c33c);
      read_check(CONFIG_ADDRESS[i], 32'h5aa5_c33c & CONFIG_MASK[i], "pattern");
      write_config(CONFIG_ADDRESS[i], 32'h0);
      read_check(CONFIG_ADDRESS[i], 32'h0, "zero");
      write_config(CONFIG_ADDRESS[i], CONFIG_RESET[i]);
    end
    write_ok(BEARING + 4 * 7, 32'h8000_0001);
    write_ok(BEARING + 4 * 478, 32'h7fff_fffe);
    read_check(BEARING + 4 * 7, 32'h8000_0001, "bearing entry");
    read_check(BEARING + 4 * 478, 32'h7fff_fffe, "bearing entry");

    // answered ERROR, nothing changed
    near = 32'h0000_1234;
    write_config(NEAR, near);
    expect_error(1, CAPABILITY, 32'hffff_ffff, 3'd2, "read-only register");
    expect_error(1, STATUS, 32'hffff_ffff, 3'd2, "read-only register");
    check_capability();
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h034;
        1: address = 12'h03c;
        2: address = 12'h054;
        3: address = 12'h07c;
        4: address = 12'h100;
        5: address = 12'h404;
        6: address = 12'h780;
        7: address = 12'h7fc;
        8: address = 12'hf80;
        default: address = 12'hffc;
      endcase
      expect_error(0, address, 0, 3'd2, "unmapped address");
      expect_error(1, address, random_next(), 3'd2, "unmapped address");
    end
    expect_error(1, NEAR, 32'h0000_5555, 3'd0, "byte write");
    expect_error(1, NEAR, 32'h0000_5555, 3'd1, "halfword write");
    expect_error(1, NEAR, 32'h0000_5555, 3'd3, "doubleword write");
    expect_error(0, NEAR, 0, 3'd0, "byte read");
    expect_error(1, NEAR + 2, 32'h0000_5555, 3'd2, "unaligned write");
    expect_error(1, NEAR + 1, 32'h0000_5555, 3'd2, "unaligned write");
    expect_error(0, BEARING + 4 * 7 + 2, 0, 3'd2, "unaligned read");
    read_check(NEAR, near, "after refused writes");
    read_check(BEARING + 4 * 7, 32'h8000_0001, "after refused accesses");

    // back to back: OKAY, OKAY, ERROR, OKAY, another slave with wait states, OKAY, OKAY
    set_transfer(0, 1, STEP, 32'h0000_0123, 3'd2);
    set_transfer(1, 0, STEP, 0, 3'd2);
    set_transfer(2, 1, 12'h038, 32'hffff_ffff, 3'd2);
    set_transfer(3, 0, NEAR, 0, 3'd2);
    set_transfer(4, 1, GATE, 32'h0000_0077, 3'd2);
    batch[4].sel = 0;
    set_transfer(5, 1, GATE, 32'h0000_0033, 3'd2);
    set_transfer(6, 0, GATE, 0, 3'd2);
    other_waits = 3;
    bus_go(7, 0);
    other_waits = 0;
    if (batch[0].error || batch[1].error || batch[1].rdata != 32'h123 || !batch[2].error || batch[3].error
        || batch[3].rdata != near || batch[5].error || batch[6].error || batch[6].rdata != 32'h33)
      fail("back-to-back transfers give wrong responses or data");
    config_written(STEP, 32'h123);
    config_written(GATE, 32'h33);
    write_config(STEP, CONFIG_RESET[2]);
    write_config(GATE, CONFIG_RESET[5]);
    write_config(NEAR, CONFIG_RESET[CONFIG_NEAR]);

    // case setup and the whole bearing table read back
    apply_setup();
    check_config("after setup");
    for (int c = 0; c < COLUMNS; c++)
      read_check(BEARING + 4 * c, bearing_expected[c], "bearing table");

    // enable, clear and ego wait
    commit_auto = 0;
    start_segment(frame_total);
    ahb(0, STATUS, 0);
    if (!batch[0].error)
      fail($sformatf("STATUS read right after enable answered OKAY (0x%08x), expected ERROR while clearing", batch[0].rdata));
    value = 0;
    while (batch[0].error && $realtime < clear_deadline)
      ahb(0, STATUS, 0);
    value = batch[0].rdata;
    if (batch[0].error || value[0])
      fail($sformatf("STATUS reads 0x%08x (error %0d) after the clear", value, batch[0].error));
    poll_status(1, 1, 20, value);
    wait_end = $realtime + 2000 * clk_period;
    while ($realtime < wait_end)
      @(negedge hclk);
    read_ok(STATUS, value);
    if (accepted != 0 || value[5:0] != 6'b000010 || value[17:16] != 0)
      fail($sformatf("waiting for frame 0's set: %0d words accepted, STATUS 0x%08x", accepted, value));
    commit_set(0);

    // phase, tag and locked bearing table in frame 0, while frame 1 waits for its set
    host_until_words(COLUMNS / 4);
    read_ok(STATUS, value);
    if (value[5:0] != 6'b000110 || value[17:16] != 0)
      fail($sformatf("STATUS reads 0x%08x in the forward pass of frame 0", value));
    expect_error(0, BEARING + 4 * 7, 0, 3'd2, "bearing read while enabled");
    expect_error(1, BEARING + 4 * 7, 32'h1234_5678, 3'd2, "bearing write while enabled");

    // frame 1 takes its set at once, then two commits before frame 2 takes one
    commit_set(1);
    repeat (20) @(negedge hclk);
    read_ok(STATUS, value);
    if (value[5] || value[1])
      fail($sformatf("STATUS reads 0x%08x after the commit of set 1, expected frame 1 to take it", value));
    write_config(EGO_COS, 32'h0000_3b21);
    write_config(EGO_SIN, 32'h0000_1872);
    write_config(EGO_FORWARD, 32'h0000_0c00);
    write_config(EGO_LATERAL, 32'h0000_fa00);
    write_ok(EGO_COMMIT, 32'h1);
    read_ok(STATUS, value);
    if (!value[5])
      fail($sformatf("STATUS reads 0x%08x after a commit, expected ego_pending", value));
    overrun_allowed = 1;
    commit_set(2);
    read_ok(IRQ_STATUS, value);
    if (!value[2])
      fail($sformatf("IRQ_STATUS reads 0x%08x after two commits, expected ego_overrun", value));
    expect_irq(0, "ego_overrun with its enable clear");
    write_config(IRQ_ENABLE, 32'h4);
    expect_irq(1, "enabling ego_overrun");
    write_ok(IRQ_STATUS, 32'h0);
    read_ok(IRQ_STATUS, value);
    if (!value[2])
      fail("writing 0 to IRQ_STATUS cleared ego_overrun");
    expect_irq(1, "writing 0 to IRQ_STATUS");
    write_ok(IRQ_STATUS, 32'h4);
    read_ok(IRQ_STATUS, value);
    if (value[2])
      fail("writing 1 to IRQ_STATUS.ego_overrun left it set");
    expect_irq(0, "clearing ego_overrun");
    overrun_allowed = 0;
    for (int i = 9; i < CONFIG_COUNT; i++)
      read_check(CONFIG_ADDRESS[i], config_expected[i], "EGO register after commit");
    write_config(IRQ_ENABLE, 32'h7);

    // frame 3 waits for its set with the input stalled
    host_until_words(COLUMNS + COLUMNS / 2);
    read_ok(STATUS, value);
    if (value[17:16] != 1)
      fail($sformatf("STATUS reads 0x%08x in frame 1", value));
    host_until_words(3 * COLUMNS);
    wait_end = $realtime + 2000 * clk_period;
    while ($realtime < wait_end)
      @(negedge hclk);
    read_ok(STATUS, value);
    if (value[2:1] != 2'b01 || value[17:16] != 2)
      fail($sformatf("STATUS reads 0x%08x while frame 3 waits for its set", value));
    if (accepted != 3 * COLUMNS || frames_started != 3)
      fail($sformatf("%0d words accepted while frame 3 waits for its set", accepted));
    commit_set(3);
    commit_auto = 1;
    host_until_done();
    if (overrun_seen != 0)
      fail("ego_overrun reported after it was cleared");

    // disable in the middle of frame 1, with the output of frame 0 under backpressure
    bound_stall = 50;
    start_segment(2);
    host_until_words(COLUMNS + 20);
    stop_segment();
    read_ok(STATUS, value);
    if (value[5:0] != 0)
      fail($sformatf("STATUS reads 0x%08x after disable", value));
    read_check(BEARING + 4 * 7, bearing_expected[7], "after refused bearing write");

    // Disable while the warp of frame 1 reads the bearing table. With set 1 committed early the
    // warp runs behind the kalman of frame 0, with set 1 committed after the last word of frame 0
    // it runs during the backtrack; one offset in each stretch of 136 cycles after that word.
    bound_stall = 0;
    for (int i = 0; i < DISABLE_SWEEP; i++) begin
      start_segment(2);
      if (i % 2 == 0) begin
        host_until_words(COLUMNS / 8);
        offset = 1000 + random_below(6500);
        while (clk_cycle < column0_cycle[0] + offset)
          @(negedge clk);
        $display("CTRL.enable written to 0 %0d cycles after the first word of frame 0", clk_cycle - column0_cycle[0]);
      end else begin
        commit_auto = 0;
        commit_set(0);
        host_until_words(COLUMNS);
        commit_set(1);
        commit_auto = 1;
        offset = 50 + 136 * (i / 2) + random_below(136);
        while (clk_cycle < column479_cycle[0] + offset)
          @(negedge clk);
        $display("CTRL.enable written to 0 %0d cycles after the last word of frame 0", clk_cycle - column479_cycle[0]);
      end
      stop_segment();
      read_ok(STATUS, value);
      if (value[5:0] != 0)
        fail($sformatf("STATUS reads 0x%08x after a disable in the warp", value));
    end

    // a new start from an empty state
    bound_stall = 0;
    start_segment(2);
    host_until_done();
  endtask

  // main
  realtime watchdog_limit;

  initial begin : main
    string text;
    string_list items;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    if (!$value$plusargs("frames=%d", frame_total))
      frame_total = 0;
    if ($value$plusargs("next_case=%s", text))
      next_cases = split_list(text);
    if ($value$plusargs("next_frames=%s", text)) begin
      items = split_list(text);
      foreach (items[i])
        next_frame_counts.push_back(items[i].atoi());
    end
    if ($value$plusargs("next_commit=%s", text))
      next_commits = split_list(text);
    if (next_frame_counts.size() != next_cases.size() || (next_commits.size() != 0 && next_commits.size() != next_cases.size()))
      fatal("+next_case, +next_frames and +next_commit do not list the same segments");
    next_frames = 0;
    foreach (next_frame_counts[i])
      next_frames = next_frames + next_frame_counts[i];
    if ($test$plusargs("commit_late") && $test$plusargs("commit_end"))
      fatal("+commit_late and +commit_end exclude each other");
    first_commit = $test$plusargs("commit_late") ? "late" : $test$plusargs("commit_end") ? "end" : "early";
    set_commit_mode(first_commit);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.272;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    meas_stall = stall;
    bound_stall = stall;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      column0_cycle[i] = 0;
      column479_cycle[i] = 0;
      first_out_cycle[i] = 0;
      frame_mismatches[i] = 0;
    end
    config_reset();

    // every run has its own time limit, and each disable of the sweep counts as a frame
    watchdog_limit = 600_000.0 + (frame_total + next_frames + (test_name == "registers" ? DISABLE_SWEEP : 0))
                     * (stall > 0 || test_name == "backpressure" ? 200_000.0 : 100_000.0);
    fork
      begin
        #(watchdog_limit);
        fatal($sformatf("watchdog: run not finished after %0.0f ns, at %s, %0d of %0d bus requests done, rst_n %0d hresetn %0d",
                        watchdog_limit, stage, bus_completions, bus_requests, rst_n, hresetn));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "stream": test_stream();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
