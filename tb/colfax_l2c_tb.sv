// Colfax-L2C chip testbench

`timescale 1ns / 1ps

module colfax_l2c_tb;

  import l2c_tb_pkg::*;

  // Registers are read whole and address fields are cut from ints, so unused upper bits are expected
  /* verilator lint_off UNUSEDSIGNAL */

  // Link and SPI timing of the host
  localparam realtime LINK_PERIOD = 20.0;
  localparam realtime LINK_PHASE = 3.1;
  localparam realtime CORE_PHASE = 1.3;
  localparam realtime HOST_LAUNCH = 4.0;
  localparam realtime TX_SAMPLE = 6.0;
  localparam realtime SPI_HALF = 50.45;
  localparam realtime SPI_MOSI_DELAY = 20.0;
  localparam realtime SPI_SELECT_SETUP = 101.0;
  localparam realtime SPI_WRITE_HOLD = 201.0;
  localparam realtime SPI_DESELECT = 101.0;
  localparam int START_WINDOW = 8;
  localparam int DOOMED_CYCLES = 2;
  localparam int TX_READY_SLACK = 4;
  localparam int MAX_FAILURES = 10;
  localparam int CLEAR_CYCLES = 1024;

  // Chip pins
  logic        rx_clk = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  logic        tx_ready = 1'b1;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;

  colfax_l2c dut (
    .rx_clk   (rx_clk),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .clk      (clk),
    .rst_n    (rst_n),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .mbist_en (mbist_en)
  );

  // Run state
  string   test_name = "basic";
  real     period_ns = 9.708;
  realtime deadline = 1.0e6;
  int      failures = 0;
  longint  core_cycles;
  l2c_model model = new();
  int      scrub_lanes = 1;
  bit      verbose = 1'b0;

  // Clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    #(CORE_PHASE);
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin : link_clock
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin : core_cycle_count
    core_cycles = 0;
    forever @(posedge clk) core_cycles++;
  end

  // Reporting
  function automatic void note(string text);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("[%10.3f us] BENCH FAIL: %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  task automatic finish_failed(string text);
    fail(text);
    $display("BENCH FAIL: %0d mismatch(es) in %s", failures, test_name);
    $error("%s failed", test_name);
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #10000.0;
      if ($realtime > deadline) finish_failed($sformatf("watchdog at %0.1f us", deadline / 1000.0));
      if (failures >= MAX_FAILURES) finish_failed("too many mismatches, run stopped");
    end
  end

  // Sample rx_ready 6 ns after each tx_clk edge, which is the level that the next edge sees
  realtime ready_high_launch = -1.0e9;
  realtime last_link_edge = 0.0;
  realtime ready_rise_time = 0.0;
  realtime ready_fall_time = 0.0;
  logic    ready_level = 1'b0;
  int      ready_falls = 0;
  int      ready_rises = 0;
  bit      expect_ready_low = 1'b0;
  bit      expect_tx_quiet = 1'b0;
  bit      release_on_fall = 1'b0;

  // Response monitor state
  read_expect expected[$];
  read_expect current_response;
  bit         response_known = 1'b0;
  int         response_words_left = 0;
  logic [31:0] response_low_word = '0;
  bit         auto_fill = 1'b1;
  realtime    tx_ready_low_edge = 0.0;
  bit         tx_ready_low_active = 1'b0;
  int         flits_after_tx_ready_low = 0;
  int         most_flits_after_low = 0;
  int         responses_by_type[4] = '{0, 0, 0, 0};

  // Busy counting for the workload
  bit     window_open = 1'b0;
  longint window_link_cycles = 0;
  longint window_rx_flits = 0;
  longint window_tx_flits = 0;

  // Host transmitter state
  host_request host_queue[$];
  host_request filler[$];
  int          filler_next = 0;
  bit          filler_on = 1'b0;
  bit          host_hold = 1'b0;
  bit          host_release = 1'b0;
  bit          host_held = 1'b0;
  host_request current_message;
  bit          sending = 1'b0;
  logic [31:0] message_flits[$];
  int          flit_index = 0;
  int          gap_left = 0;
  int          discard_mode = 0;
  realtime     doomed_time = 0.0;
  logic [31:0] junk = 32'h6B3D_94E1;

  // E is the edge after the last one that saw rx_ready high. Starts are allowed at E and the seven edges after it.
  function automatic realtime window_edge();
    return ready_high_launch + 2.0 * LINK_PERIOD;
  endfunction

  function automatic bit start_allowed(realtime edge_time);
    return edge_time <= window_edge() + (START_WINDOW - 1) * LINK_PERIOD + 0.5;
  endfunction

  // Build requests from plain variables, since Verilator 5.046 passes 0 for a function call given to new
  function automatic host_request request_of(int kind, logic [23:0] address);
    host_request request;
    request = new(kind, address);
    return request;
  endfunction

  function automatic host_request make_filler();
    host_request template;
    host_request copy;
    template = filler[filler_next];
    filler_next = (filler_next + 1) % filler.size();
    copy = request_of(template.kind, template.address);
    copy.mask = template.mask;
    copy.data = template.data;
    copy.raw_header = template.raw_header;
    return copy;
  endfunction

  // Leave the model alone for a free read until the run judges its response
  function automatic read_expect free_read(logic [23:0] address);
    read_expect expect_read;
    expect_read = new(address);
    expect_read.free = 1'b1;
    expect_read.optional = model.uncertain;
    expect_read.data = model.memory_word(address);
    return expect_read;
  endfunction

  // Apply a message to the model in arrival order and build its flits
  function automatic void begin_message(host_request message, realtime edge_time);
    logic [63:0] words[4];
    string problem;
    message_flits.delete();
    message.started = 1'b1;
    message.start_time = edge_time;
    if (discard_mode == 2) begin
      model.count_many(CNT_FLITS_DISCARDED, message.length());
      if (message.kind == MSG_WRITE) void'(model.memory_write(message.address, message.mask, message.data));
    end else begin
      model.uncertain = discard_mode == 1;
      if (discard_mode == 1) model.maybe_many(CNT_FLITS_DISCARDED, message.length());

      // Reads sent in the next two cycles after an uncorrectable read may still hit the line
      if (model.doomed && edge_time > doomed_time + DOOMED_CYCLES * LINK_PERIOD + 0.5) model.doomed = 1'b0;
      if (model.doomed && message.kind != MSG_READ && message.address[23:2] == model.doomed_line)
        fail("bench: only reads may follow an uncorrectable read to its line");
      case (message.kind)
        MSG_READ: begin
          if (message.free) message.result = free_read(message.address);
          else message.result = model.read(message.address);
          message.has_result = 1'b1;
          message.result.sent_time = edge_time;
          if (message.result.reasons[REASON_UNCORRECTABLE]) doomed_time = edge_time;
          expected.push_back(message.result);
        end
        MSG_WRITE: begin
          message.write_hit = model.find_way(message.address[23:2]) >= 0;
          model.write(message.address, message.mask, message.data);
        end
        MSG_FILL: begin
          problem = model.fill(message.address[21:0], words);
          if (problem != "") fail({"bench: ", problem});
        end
        MSG_INVALIDATE: model.invalidate(message.address[21:0]);
        default: model.unknown_opcode();
      endcase
      model.uncertain = 1'b0;
      if (model.problem != "") fail({"bench: ", model.problem});
      model.problem = "";
    end
    case (message.kind)
      MSG_READ: message_flits.push_back({OP_READ, 4'h0, message.address});
      MSG_WRITE: begin
        message_flits.push_back({OP_WRITE, 4'h0, message.address});
        message_flits.push_back({24'h0, message.mask});
        message_flits.push_back(message.data[31:0]);
        message_flits.push_back(message.data[63:32]);
      end
      MSG_FILL: begin
        if (discard_mode == 2) begin
          for (int word = 0; word < 4; word++) words[word] = model.memory_word({message.address[21:0], word[1:0]});
        end
        message_flits.push_back({OP_FILL, 6'h0, message.address[21:0]});
        for (int word = 0; word < 4; word++) begin
          message_flits.push_back(words[word][31:0]);
          message_flits.push_back(words[word][63:32]);
        end
      end
      MSG_INVALIDATE: message_flits.push_back({OP_INVALIDATE, 6'h0, message.address[21:0]});
      default: message_flits.push_back(message.raw_header);
    endcase
    if (verbose) begin
      string kinds[5] = '{"read", "write", "fill", "invalidate", "raw"};
      note($sformatf("send %s %h, mode %0d", kinds[message.kind], message.kind == MSG_RAW ? message.raw_header : {8'h0, message.address}, discard_mode));
    end
    current_message = message;
    sending = 1'b1;
    flit_index = 0;
    gap_left = 0;
    host_held = 1'b0;
  endfunction

  // Host transmitter: low half after the rising edge, high half after the falling edge
  initial begin : host_transmit
    host_request next_message;
    realtime edge_time;
    bit      flit_valid;
    logic [31:0] flit;
    forever begin
      @(posedge rx_clk);
      edge_time = $realtime;
      last_link_edge = edge_time;
      #(HOST_LAUNCH);
      flit_valid = 1'b0;
      flit = '0;
      // A flag, not a null handle check, since Verilator 5.046 dropped that check from this condition
      if (!sending && !host_hold && start_allowed(edge_time)) begin
        if (host_queue.size() > 0 && host_queue[0].idle_before > 0) begin
          host_queue[0].idle_before--;
        end else if (host_queue.size() > 0) begin
          next_message = host_queue.pop_front();
          begin_message(next_message, edge_time);
        end else if (filler_on && filler.size() > 0) begin
          next_message = make_filler();
          begin_message(next_message, edge_time);
        end
      end
      if (sending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (host_held && !host_release) begin
          flit_valid = 1'b0;
        end else begin
          if (host_held) begin
            host_held = 1'b0;
            host_release = 1'b0;
          end
          flit = message_flits[flit_index];
          flit_valid = 1'b1;
          if (flit_index == current_message.hold_after) host_held = 1'b1;
          if (flit_index == current_message.gap_after) gap_left = current_message.gap_cycles;
          flit_index++;
          if (flit_index == message_flits.size()) begin
            current_message.finished = 1'b1;
            sending = 1'b0;
            host_held = 1'b0;
          end
        end
      end
      if (flit_valid && window_open) window_rx_flits++;
      if (window_open) window_link_cycles++;
      junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
      rx_valid = flit_valid;
      rx_data = flit_valid ? flit[15:0] : junk[15:0];
      @(negedge rx_clk);
      #(HOST_LAUNCH);
      rx_data = flit_valid ? flit[31:16] : junk[31:16];
    end
  end

  // tx_ready as the host drives it
  bit tx_ready_want = 1'b1;

  initial begin : host_tx_ready
    forever begin
      @(posedge rx_clk);
      #(HOST_LAUNCH);
      if (tx_ready && !tx_ready_want) begin
        tx_ready_low_edge = $realtime - HOST_LAUNCH + LINK_PERIOD;
        tx_ready_low_active = 1'b1;
        flits_after_tx_ready_low = 0;
      end
      if (!tx_ready && tx_ready_want) tx_ready_low_active = 1'b0;
      tx_ready = tx_ready_want;
    end
  end

  // Response checks
  function automatic void check_header(read_expect expect_read, logic [31:0] header, realtime launch_time);
    string problem;
    int way;
    expect_read.received = 1'b1;
    expect_read.header = header;
    expect_read.header_time = launch_time;
    if (expect_read.either) model.resolve_either(expect_read, header[31:28] == RESP_HIT);
    if (expect_read.free) begin
      take_free_header(expect_read, header);
      return;
    end
    case (expect_read.outcome)
      OUTCOME_HIT: begin
        if (header[31:28] != RESP_HIT || header[27:25] != 3'b000 || header[24] != expect_read.corrected)
          fail($sformatf("read %h: header %h, expected a hit with corrected=%0d", expect_read.address, header, expect_read.corrected));
      end
      OUTCOME_MISS_FILL: begin
        way = int'(header[25:24]);
        if (header[31:28] != RESP_MISS_FILL || header[27:26] != 2'b00) begin
          fail($sformatf("read %h: header %h, expected miss with fill", expect_read.address, header));
        end else begin
          expect_read.victim = way;
          problem = model.take_victim(expect_read, way);
          if (problem != "") fail($sformatf("read %h: %s", expect_read.address, problem));
          if (auto_fill) begin
            host_request fill_message;
            fill_message = new(MSG_FILL, {2'b00, expect_read.address[23:2]});
            host_queue.push_back(fill_message);
          end
        end
      end
      default: begin
        if (header[31:28] != RESP_MISS_NO_FILL || header[27:26] != 2'b00 || !expect_read.reasons[header[25:24]])
          fail($sformatf("read %h: header %h, expected miss with no fill, reasons %b", expect_read.address, header, expect_read.reasons));
      end
    endcase
  endfunction

  // Record the response of a free read, which the run judges once it is answered
  function automatic void take_free_header(read_expect expect_read, logic [31:0] header);
    case (header[31:28])
      RESP_HIT: begin
        expect_read.outcome = OUTCOME_HIT;
        expect_read.corrected = header[24];
        if (header[27:25] != 3'b000) fail($sformatf("read %h: hit header %h with bits 27:25 set", expect_read.address, header));
      end
      RESP_MISS_FILL: begin
        expect_read.outcome = OUTCOME_MISS_FILL;
        expect_read.victim = int'(header[25:24]);
        if (header[27:26] != 2'b00) fail($sformatf("read %h: miss header %h with bits 27:26 set", expect_read.address, header));
      end
      RESP_MISS_NO_FILL: begin
        expect_read.outcome = OUTCOME_NO_FILL;
        expect_read.reasons = 4'b0001 << header[25:24];
        if (header[27:26] != 2'b00) fail($sformatf("read %h: miss header %h with bits 27:26 set", expect_read.address, header));
      end
      default: fail($sformatf("read %h: header %h of no response type", expect_read.address, header));
    endcase
  endfunction

  function automatic void take_flit(logic [31:0] flit, realtime launch_time);
    read_expect expect_read;
    if (tx_ready_low_active && launch_time >= tx_ready_low_edge - 0.5) begin
      flits_after_tx_ready_low++;
      if (flits_after_tx_ready_low > most_flits_after_low) most_flits_after_low = flits_after_tx_ready_low;
      if (flits_after_tx_ready_low == TX_READY_SLACK + 1)
        fail($sformatf("%0d flits after tx_ready was seen low", flits_after_tx_ready_low));
    end

    // Data flits of a hit
    if (response_words_left > 0) begin
      response_words_left--;
      if (response_words_left == 1) begin
        response_low_word = flit;
      end else if (response_known) begin
        current_response.received_data = {flit, response_low_word};
        if (current_response.outcome == OUTCOME_HIT && current_response.received_data != current_response.data)
          fail($sformatf("read %h: data %h, expected %h", current_response.address, current_response.received_data, current_response.data));
      end
      return;
    end

    // Header: reads discarded by a reset may be skipped, others may not
    if (flit[31:28] <= 4'h3) responses_by_type[flit[29:28]]++;
    if (verbose) note($sformatf("response %h", flit));
    if (flit[31:28] == RESP_HIT) response_words_left = 2;
    response_known = 1'b0;
    while (expected.size() > 0) begin
      expect_read = expected[0];
      if (expect_read.address == flit[23:0]) break;
      if (!expect_read.optional) break;
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("response %h with no read outstanding", flit));
      return;
    end
    expect_read = expected.pop_front();
    if (expect_read.address != flit[23:0]) begin
      fail($sformatf("response %h out of order, expected address %h", flit, expect_read.address));
      return;
    end
    current_response = expect_read;
    response_known = 1'b1;
    check_header(expect_read, flit, launch_time);
  endfunction

  // Link receiver of the host
  initial begin : host_receive
    realtime launch_time;
    logic        low_valid;
    logic [15:0] low_half;
    forever begin
      @(posedge tx_clk);
      launch_time = $realtime;
      #(TX_SAMPLE);
      if (rst_n) begin
        if (rx_ready) ready_high_launch = launch_time;
        if (rx_ready && !ready_level) begin
          ready_rise_time = launch_time;
          ready_rises++;
        end
        if (!rx_ready && ready_level) begin
          ready_fall_time = launch_time;
          ready_falls++;
          if (release_on_fall) begin
            release_on_fall = 1'b0;
            host_hold = 1'b0;
            discard_mode = 2;
          end
        end
        ready_level = rx_ready;
        if (expect_ready_low && rx_ready) fail("rx_ready high while it must be low");
        if (expect_tx_quiet && tx_valid) fail("tx_valid high during a link reset");
      end
      low_valid = tx_valid && rst_n;
      low_half = tx_data;
      if (window_open && low_valid) window_tx_flits++;
      @(negedge tx_clk);
      #(TX_SAMPLE);
      if (low_valid && rst_n) take_flit({tx_data, low_half}, launch_time);
    end
  end

  // SPI master in mode 0. MOSI changes after the rising edge and MISO is sampled just before it.
  // One process runs every transfer, so that callers stay small.
  bit          spi_request = 1'b0;
  bit          spi_is_read = 1'b0;
  logic [6:0]  spi_address = '0;
  logic [31:0] spi_write_value = '0;
  int          spi_edges = 0;
  logic [31:0] spi_read_value = '0;
  logic [31:0] spi_ignored;
  realtime     spi_last_edge = 0.0;
  bit          spi_keep_select = 1'b0;
  bit          spi_shifted = 1'b0;

  initial begin : spi_master
    logic [47:0] out_bits;
    int total;
    forever begin
      wait (spi_request);
      total = spi_is_read ? 48 : 40;
      out_bits = spi_is_read ? {1'b1, spi_address, 40'h0} : {1'b0, spi_address, spi_write_value, 8'h0};
      spi_read_value = '0;
      spi_shifted = 1'b0;
      spi_cs_n = 1'b0;
      spi_mosi = out_bits[47];
      #(SPI_SELECT_SETUP);
      for (int bit_index = 0; bit_index < spi_edges; bit_index++) begin
        if (spi_is_read && bit_index >= 16 && bit_index < 48) spi_read_value = {spi_read_value[30:0], spi_miso};
        else if (bit_index < total && spi_miso !== 1'b0) fail($sformatf("spi_miso high outside the data phase, bit %0d", bit_index));
        spi_sclk = 1'b1;
        spi_last_edge = $realtime;
        #(SPI_MOSI_DELAY);
        spi_mosi = (bit_index + 1 < 48) ? out_bits[46 - bit_index] : 1'b0;
        #(SPI_HALF - SPI_MOSI_DELAY);
        spi_sclk = 1'b0;
        #(SPI_HALF);
      end

      // Hold the select after a complete write so that it can land
      spi_shifted = 1'b1;
      if (!spi_is_read && spi_edges >= total) #(SPI_WRITE_HOLD - 2.0 * SPI_HALF);
      wait (!spi_keep_select);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(SPI_DESELECT);
      spi_request = 1'b0;
    end
  end

  task automatic spi_transfer(input bit is_read, input logic [6:0] address, input logic [31:0] write_value,
                              input int edges, output logic [31:0] read_value);
    wait (!spi_request);
    spi_is_read = is_read;
    spi_address = address;
    spi_write_value = write_value;
    spi_edges = edges;
    spi_shifted = 1'b0;
    spi_request = 1'b1;
    wait (!spi_request);
    read_value = spi_read_value;
  endtask

  task automatic write_register(logic [6:0] address, logic [31:0] value);
    logic [31:0] unused;
    spi_transfer(1'b0, address, value, 40, unused);
    model.register_written(address, value);
  endtask

  task automatic read_register(logic [6:0] address, output logic [31:0] value);
    spi_transfer(1'b1, address, '0, 48, value);
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] read_value;
    read_register(address, read_value);
    if ((read_value & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, read_value, value, mask));
  endtask

  task automatic set_control(logic [31:0] value);
    write_register(REG_CONTROL, value);
  endtask

  // Counters against the model's bounds, then adopted
  task automatic check_counter(int index);
    logic [31:0] value;
    int low;
    int high;
    read_register(REG_COUNTER_BASE + 7'(index), value);
    low = model.count_low[index];
    high = (index == CNT_SCRUB_PASSES) ? COUNTER_MAX : model.count_high[index];
    if (value[31:16] != 16'h0 || int'(value) < low || int'(value) > high) begin
      if (low == high) fail($sformatf("%s reads %0d, expected %0d", counter_name(index), value, low));
      else fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, low, high));
    end
    model.adopt(index, int'(value[15:0]));
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != CNT_SCRUB_PASSES) check_counter(index);
    end
  endtask

  task automatic check_logs();
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      read_register(REG_ERROR_LOG0 + 7'(index), value);
      if (model.log_known && value != model.error_log[index])
        fail($sformatf("ERROR_LOG%0d reads %h, expected %h", index, value, model.error_log[index]));
      model.error_log[index] = value;
    end
    model.log_known = 1'b1;
    read_register(REG_RETIRE_LOG, value);
    if (value != model.retire_log) fail($sformatf("RETIRE_LOG reads %h, expected %h", value, model.retire_log));
    model.retire_log = value;
  endtask

  task automatic check_pending_count();
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (int'(value[11:8]) != model.pending.size())
      fail($sformatf("STATUS shows %0d pending-miss entries, expected %0d", value[11:8], model.pending.size()));
  endtask

  // Host message helpers
  function automatic host_request send_read(logic [23:0] address);
    host_request message;
    message = new(MSG_READ, address);
    host_queue.push_back(message);
    return message;
  endfunction

  function automatic host_request send_write(logic [23:0] address, logic [7:0] mask, logic [63:0] value);
    host_request message;
    message = new(MSG_WRITE, address);
    message.mask = mask;
    message.data = value;
    host_queue.push_back(message);
    return message;
  endfunction

  function automatic host_request send_fill(logic [21:0] line);
    host_request message;
    message = new(MSG_FILL, {2'b00, line});
    host_queue.push_back(message);
    return message;
  endfunction

  function automatic host_request send_invalidate(logic [21:0] line);
    host_request message;
    message = new(MSG_INVALIDATE, {2'b00, line});
    host_queue.push_back(message);
    return message;
  endfunction

  function automatic host_request send_raw(logic [31:0] header);
    host_request message;
    message = new(MSG_RAW, header[23:0]);
    message.raw_header = header;
    host_queue.push_back(message);
    return message;
  endfunction

  function automatic int required_outstanding();
    int total;
    total = 0;
    foreach (expected[index]) begin
      if (!expected[index].optional) total++;
    end
    return total;
  endfunction

  function automatic bit answered(host_request message);
    if (!message.has_result) return 1'b0;
    return message.result.received;
  endfunction

  function automatic bit link_idle();
    return host_queue.size() == 0 && !sending && !filler_on
      && required_outstanding() == 0 && response_words_left == 0;
  endfunction

  // Wait until every message is sent and answered and the core has had time to land writes
  task automatic settle();
    int quiet;
    realtime limit;
    limit = $realtime + 400000.0;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (link_idle()) quiet++;
      else quiet = 0;
      if ($realtime > limit) begin
        if (expected.size() > 0) note($sformatf("oldest read outstanding: %h sent at %0.3f us", expected[0].address, expected[0].sent_time / 1000.0));
        finish_failed($sformatf("no progress for 400 us: %0d queued, %0d responses outstanding",
                                host_queue.size(), required_outstanding()));
      end
    end
  endtask

  task automatic wait_link_cycles(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_ready(bit level, realtime limit_ns, string what);
    realtime limit;
    limit = $realtime + limit_ns;
    while (ready_level != level) begin
      @(posedge rx_clk);
      if ($realtime > limit) begin
        finish_failed($sformatf("rx_ready not %0d within %0.1f us (%s)", level, limit_ns / 1000.0, what));
      end
    end
  endtask

  task automatic wait_message_started(host_request message);
    realtime limit;
    limit = $realtime + 200000.0;
    while (!message.started) begin
      @(posedge rx_clk);
      if ($realtime > limit) finish_failed("message not started within 200 us");
    end
  endtask

  task automatic wait_held();
    realtime limit;
    limit = $realtime + 200000.0;
    while (!host_held) begin
      @(posedge rx_clk);
      if ($realtime > limit) finish_failed("held message not reached");
    end
  endtask

  // Requests whose outcome the bench relies on are checked against the model first
  task automatic require_outcome(host_request message, int outcome, string what);
    if (!message.has_result) begin
      fail({"bench: no result for ", what});
    end else if (message.result.outcome != outcome) begin
      fail($sformatf("bench: %s modelled as outcome %0d, wanted %0d", what, message.result.outcome, outcome));
    end else if (!message.result.received) begin
      fail($sformatf("%s: no response", what));
    end
  endtask

  task automatic require_reason(host_request message, int reason, string what);
    require_outcome(message, OUTCOME_NO_FILL, what);
    if (message.has_result) begin
      if (message.result.received && message.result.header[25:24] != 2'(reason))
        fail($sformatf("%s: reason %0d, expected %0d", what, message.result.header[25:24], reason));
    end
  endtask

  // Bring a line into the cache through a miss and its fill
  task automatic cache_line(logic [21:0] line);
    int way;
    host_request message;
    bit saved;
    saved = auto_fill;
    auto_fill = 1'b1;
    message = send_read({line, 2'b00});
    settle();
    auto_fill = saved;
    require_outcome(message, OUTCOME_MISS_FILL, $sformatf("load of line %h", line));
    way = model.find_way(line);
    if (way < 0) fail($sformatf("bench: line %h not cached after its fill", line));
  endtask

  task automatic ensure_cached(logic [21:0] line);
    if (model.find_way(line) < 0) cache_line(line);
  endtask

  task automatic cache_lines(int tag, int first_set, int sets);
    int way;
    for (int set = first_set; set < first_set + sets; set++) begin
      void'(send_read(word_address(tag, set, 0)));
    end
    auto_fill = 1'b1;
    settle();
    for (int set = first_set; set < first_set + sets; set++) begin
      way = model.find_way(line_address(tag, set));
      if (way < 0) fail($sformatf("bench: line %h not cached", line_address(tag, set)));
    end
  endtask

  task automatic read_line(logic [21:0] line);
    for (int word = 0; word < 4; word++) void'(send_read({line, word[1:0]}));
  endtask

  // Arm one data injection for the next write or fill
  task automatic arm_data(logic [63:0] data_pattern, logic [14:0] check_pattern);
    write_register(REG_INJECT_DATA_LO, data_pattern[31:0]);
    write_register(REG_INJECT_DATA_HI, data_pattern[63:32]);
    write_register(REG_INJECT_CHECK, {17'h0, check_pattern});
    write_register(REG_INJECT_CONTROL, 32'h1);
  endtask

  // Resets
  task automatic mark_outstanding_optional();
    foreach (expected[index]) expected[index].optional = 1'b1;
  endtask

  task automatic drop_optional(string what);
    int dropped;
    dropped = 0;
    while (expected.size() > 0 && expected[0].optional) begin
      void'(expected.pop_front());
      dropped++;
    end
    if (expected.size() > 0) fail($sformatf("%0d reads sent before %s were never answered", expected.size(), what));
    expected.delete();
    if (dropped > 0) note($sformatf("%0d reads from before %s were discarded", dropped, what));
  endtask

  // Assert rst_n and queue the first message while it is low, so that it leaves in the first allowed cycle
  task automatic assert_chip_reset(host_request first_message, bit send_first, output realtime release_time);
    logic [31:0] id;
    mark_outstanding_optional();
    rst_n = 1'b0;

    // The edge after the last one before the reset already sees rx_ready low
    if (ready_high_launch > last_link_edge - LINK_PERIOD) ready_high_launch = last_link_edge - LINK_PERIOD;
    response_words_left = 0;
    response_known = 1'b0;
    ready_level = 1'b0;
    #(203.7);
    model.chip_reset();
    discard_mode = 0;
    drop_optional("the chip reset");
    if (send_first) host_queue.push_back(first_message);
    rst_n = 1'b1;
    release_time = $realtime;
    read_register(REG_ID, id);
    if (id != (32'hC0FA_0001 | (32'(scrub_lanes) << 4))) fail($sformatf("ID reads %h as the first SPI command after chip reset", id));
  endtask

  task automatic pulse_chip_reset(host_request first_message, bit send_first, realtime limit_ns);
    realtime release_time;
    assert_chip_reset(first_message, send_first, release_time);
    wait_ready(1'b1, limit_ns, "after chip reset");
    if (ready_rise_time - release_time < CLEAR_CYCLES * period_ns)
      fail($sformatf("rx_ready rose %0.1f ns after chip reset, before the %0d-cycle clear", ready_rise_time - release_time, CLEAR_CYCLES));
    if (send_first) begin
      wait_message_started(first_message);
      note($sformatf("first read sent %0.1f ns after rx_ready rose", first_message.start_time - ready_rise_time));
      if (first_message.start_time - ready_rise_time > LINK_PERIOD + 0.5) fail("bench: first read after chip reset was late");
    end
  endtask

  // Chip reset with the link idle, in two halves so that SPI transfers can run while rst_n is low
  task automatic hold_chip_reset();
    mark_outstanding_optional();
    rst_n = 1'b0;
    if (ready_high_launch > last_link_edge - LINK_PERIOD) ready_high_launch = last_link_edge - LINK_PERIOD;
    response_words_left = 0;
    response_known = 1'b0;
    ready_level = 1'b0;
  endtask

  task automatic release_chip_reset(output realtime release_time);
    model.chip_reset();
    discard_mode = 0;
    drop_optional("the chip reset");
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // Wait for rx_ready after a reset, and record a failure rather than stop the run if it stays low
  task automatic ready_after_reset(realtime release_time, string what, output bit risen);
    realtime limit;
    limit = $realtime + 3.0 * CLEAR_CYCLES * period_ns + 10000.0;
    while (!ready_level && $realtime < limit) @(posedge rx_clk);
    risen = ready_level;
    if (!risen)
      fail($sformatf("rx_ready still low %0.1f us after %s", ($realtime - release_time) / 1000.0, what));
    else if (ready_rise_time - release_time < CLEAR_CYCLES * period_ns)
      fail($sformatf("rx_ready rose %0.1f ns after %s, before the %0d-cycle clear", ready_rise_time - release_time, what, CLEAR_CYCLES));
  endtask

  // Initial chip reset with every input at rest
  task automatic start_chip();
    logic [31:0] id;
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    model.chip_reset();
    read_register(REG_ID, id);
    if (id[31:8] != 24'hC0FA00 || id[3:0] != 4'h1 || id[7:4] < 4'd1 || id[7:4] > 4'd2)
      fail($sformatf("ID reads %h as the first SPI command after chip reset", id));
    else scrub_lanes = int'(id[7:4]);
    wait_ready(1'b1, 60000.0, "after the first chip reset");
    note($sformatf("chip out of reset, ID %h, %0d scrub lane(s)", id, scrub_lanes));
  endtask

  task automatic read_scrub_passes(output int passes);
    logic [31:0] value;
    read_register(REG_COUNTER_BASE + 7'(CNT_SCRUB_PASSES), value);
    passes = int'(value);
  endtask

  // Wait until the scrubber has finished the given number of passes from now
  task automatic wait_scrub_passes(int more);
    int start;
    int now;
    realtime limit;
    read_scrub_passes(start);
    limit = $realtime + (more + 1) * 4096.0 * 17.0 * period_ns / scrub_lanes + 20000.0;
    now = start;
    while (now < start + more) begin
      #(10000.0);
      read_scrub_passes(now);
      if ($realtime > limit) finish_failed($sformatf("SCRUB_PASSES went from %0d to %0d only", start, now));
    end
  endtask

  // Run MBIST to its end and check its result. The model clears when the test is seen busy.
  task automatic finish_mbist(string what);
    logic [31:0] value;
    realtime limit;
    bit seen_busy;
    limit = $realtime + 400000.0;
    seen_busy = 1'b0;
    forever begin
      read_register(REG_STATUS, value);
      if (value[2] && !seen_busy) begin
        seen_busy = 1'b1;
        model.mbist();
        note($sformatf("MBIST busy (%s)", what));
      end
      if (value[2] && ready_level) fail($sformatf("rx_ready high while MBIST is busy (%s)", what));
      if (seen_busy && !value[2] && value[3]) break;
      if ($realtime > limit) finish_failed($sformatf("MBIST not done within 400 us (%s)", what));
      #(5000.0);
    end
    model.control = model.control & ~CONTROL_MBIST_START;
    if (value[4]) fail($sformatf("MBIST failed (%s), STATUS %h", what, value));
    expect_register(REG_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, "MBIST_RESULT");
    expect_register(REG_CONTROL, 32'h0, 32'h4, "CONTROL.MBIST_START after the test");
    wait_ready(1'b1, 60000.0, "after MBIST");
    note($sformatf("MBIST passed (%s)", what));
  endtask

  //--------------------------------------------------------------------------
  // basic
  //--------------------------------------------------------------------------
  task automatic test_basic();
    host_request message;
    host_request misses[$];
    int way;
    logic [21:0] line;
    logic [31:0] value;
    logic [6:0] unnamed[6] = '{7'h0B, 7'h0F, 7'h1F, 7'h25, 7'h40, 7'h7F};
    logic [7:0] masks[8] = '{8'hFF, 8'h00, 8'h01, 8'h80, 8'h5A, 8'hA5, 8'h0F, 8'hF0};

    note("registers after reset");
    expect_register(REG_CONTROL, 32'h18, 32'hFFFF_FFFF, "CONTROL");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, "MBIST_RESULT");
    expect_register(REG_SCRUB_GAP, 32'h0, 32'hFFFF_FFFF, "SCRUB_GAP");
    expect_register(REG_RETIRE_THRESHOLD, 32'h4, 32'hFFFF_FFFF, "RETIRE_THRESHOLD");
    for (logic [6:0] address = REG_INJECT_CONTROL; address <= REG_INJECT_TAG; address++)
      expect_register(address, 32'h0, 32'hFFFF_FFFF, $sformatf("register %h", address));
    check_logs();

    note("register widths and unnamed addresses");
    write_register(REG_SCRUB_GAP, 32'hFFFF_FFFF);
    expect_register(REG_SCRUB_GAP, 32'h0000_FFFF, 32'hFFFF_FFFF, "SCRUB_GAP");
    write_register(REG_SCRUB_GAP, 32'h0);
    write_register(REG_RETIRE_THRESHOLD, 32'hFFFF_FFF6);
    expect_register(REG_RETIRE_THRESHOLD, 32'h6, 32'hFFFF_FFFF, "RETIRE_THRESHOLD");
    write_register(REG_RETIRE_THRESHOLD, 32'h4);
    write_register(REG_INJECT_DATA_LO, 32'hA5C3_0F96);
    write_register(REG_INJECT_DATA_HI, 32'h3C5A_F00F);
    write_register(REG_INJECT_CHECK, 32'hFFFF_FFFF);
    write_register(REG_INJECT_TAG, 32'hFFFF_FFFF);
    expect_register(REG_INJECT_DATA_LO, 32'hA5C3_0F96, 32'hFFFF_FFFF, "INJECT_DATA_LO");
    expect_register(REG_INJECT_DATA_HI, 32'h3C5A_F00F, 32'hFFFF_FFFF, "INJECT_DATA_HI");
    expect_register(REG_INJECT_CHECK, 32'h0000_7FFF, 32'hFFFF_FFFF, "INJECT_CHECK");
    expect_register(REG_INJECT_TAG, 32'h0000_FFFF, 32'hFFFF_FFFF, "INJECT_TAG");
    for (logic [6:0] address = REG_INJECT_DATA_LO; address <= REG_INJECT_TAG; address++) write_register(address, 32'h0);
    write_register(REG_ID, 32'h0);
    write_register(7'h0B, 32'hFFFF_FFFF);
    write_register(7'h7F, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hC0FA_0001 | (32'(scrub_lanes) << 4), 32'hFFFF_FFFF, "ID after a write");
    foreach (unnamed[index]) begin
      expect_register(unnamed[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unnamed address %h", unnamed[index]));
    end

    note("read misses and fills into one set, ways 0 to 3");
    for (int tag = 1; tag <= 4; tag++) begin
      cache_line(line_address(tag, 5));
      way = model.find_way(line_address(tag, 5));
      if (way != tag - 1) fail($sformatf("line %0d of an empty set went to way %0d", tag, way));
      read_line(line_address(tag, 5));
    end
    settle();

    note("read miss into a full set, victim from the round-robin pointer");
    for (int tag = 5; tag <= 10; tag++) begin
      cache_line(line_address(tag, 5));
      read_line(line_address(tag, 5));
      read_line(line_address(tag - 4, 5));
      settle();
    end

    note("write hits with byte masks");
    line = line_address(10, 5);
    foreach (masks[index]) begin
      ensure_cached(line);
      message = send_write({line, 2'(index)}, masks[index], 64'h0123_4567_89AB_CDEF ^ {8{8'(index * 37)}});
      void'(send_read({line, 2'(index)}));
      settle();
      if (!message.write_hit) fail($sformatf("bench: write with mask %h was not a hit", masks[index]));
    end

    note("write miss leaves the cache alone and memory takes it");
    line = line_address(30, 6);
    void'(send_write({line, 2'd1}, 8'hFF, 64'hFEDC_BA98_7654_3210));
    message = send_read({line, 2'd1});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after a write miss");
    read_line(line);
    settle();

    note("invalidate of a present and of an absent line");
    line = line_address(31, 7);
    cache_line(line);
    way = model.find_way(line);
    void'(send_invalidate(line));
    void'(send_invalidate(line_address(32, 7)));
    message = send_read({line, 2'd2});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after invalidate");
    if (message.result.victim != way) fail($sformatf("invalidated way %0d was not the victim, way %0d was", way, message.result.victim));

    note("unknown opcodes among reads");
    void'(send_read(word_address(10, 5, 3)));
    void'(send_raw(32'h0000_0000));
    void'(send_read(word_address(31, 7, 0)));
    void'(send_raw(32'h5123_4567));
    void'(send_raw(32'hF0FF_FFFF));
    void'(send_read(word_address(30, 6, 1)));
    void'(send_raw(32'h9000_0001));
    void'(send_read(word_address(30, 6, 2)));
    settle();

    note("response order across hits and misses");
    auto_fill = 1'b0;
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 0) misses.push_back(send_read(word_address(40 + index, 9 + index, index % 4)));
      else void'(send_read(word_address(10, 5, index % 4)));
    end
    settle();
    foreach (misses[index]) void'(send_fill(misses[index].address[23:2]));
    auto_fill = 1'b1;
    foreach (misses[index]) read_line(misses[index].address[23:2]);
    settle();
    check_pending_count();

    note("counters, logs and counter clear");
    check_counters();
    check_logs();
    write_register(REG_COUNTER_BASE + 7'(CNT_READS), 32'h1234);
    write_register(REG_COUNTER_BASE + 7'(CNT_FILLS), 32'h0);
    write_register(REG_COUNTER_BASE + 7'(CNT_PROTOCOL_ERRORS), 32'hFFFF_FFFF);
    check_counters();
    read_register(REG_STATUS, value);
    if (value[4:0] != 5'b0) fail($sformatf("STATUS %h with the chip idle", value));
  endtask

  //--------------------------------------------------------------------------
  // collide
  //--------------------------------------------------------------------------

  function automatic void read_filler(int tag, int set);
    host_request template;
    filler.delete();
    for (int word = 0; word < 4; word++) begin
      template = request_of(MSG_READ, word_address(tag, set, word));
      filler.push_back(template);
    end
    filler_next = 0;
  endfunction

  // Hold responses until the receive FIFO is nearly full, then queue the tail behind them.
  // The chip then takes the whole backlog back to back once tx_ready returns.
  task automatic backlog(host_request tail[$]);
    int falls;
    filler_next = 0;
    falls = ready_falls;
    tx_ready_want = 1'b0;
    filler_on = 1'b1;
    while (ready_falls == falls) begin
      @(posedge rx_clk);
      if ($realtime > deadline) finish_failed("rx_ready never fell under back-pressure");
    end
    filler_on = 1'b0;
    foreach (tail[index]) host_queue.push_back(tail[index]);
    wait_link_cycles(3 * START_WINDOW);
    if (host_queue.size() != 0) fail($sformatf("bench: %0d tail messages not started in the window", host_queue.size()));
    tx_ready_want = 1'b1;
    settle();
  endtask

  task automatic test_collide();
    host_request message;
    host_request tail[$];
    host_request first;
    host_request second;
    int victim;
    logic [21:0] line;
    logic [21:0] old_line;
    logic [21:0] new_line;

    note("write then read of one word, at link rate");
    line = line_address(3, 20);
    cache_line(line);
    cache_lines(3, 21, 4);
    for (int index = 0; index < 8; index++) begin
      void'(send_write({line, 2'(index)}, 8'h01 << index, {8{8'(index * 29 + 7)}}));
      void'(send_read({line, 2'(index)}));
    end
    settle();

    note("write then write of one word, then a read");
    for (int index = 0; index < 4; index++) begin
      void'(send_write({line, 2'(index)}, 8'h0F, 64'h1111_2222_3333_4444 + 64'(index)));
      void'(send_write({line, 2'(index)}, 8'h3C, 64'h5555_6666_7777_8888 + 64'(index)));
      void'(send_read({line, 2'(index)}));
    end
    settle();

    note("invalidate then read of another word of the line");
    void'(send_invalidate(line));
    message = send_read({line, 2'd3});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after invalidate");
    read_line(line);
    settle();

    note("queued back to back: write, write, read and invalidate, read");
    filler.delete();
    for (int index = 0; index < 4; index++) begin
      filler.push_back(write_template(word_address(3, 21, index), 8'hF0 >> index, 64'hAAAA_BBBB_CCCC_DDDD + 64'(index)));
      filler.push_back(read_template(word_address(3, 21, index)));
      filler.push_back(write_template(word_address(3, 21, index), 8'h0F << index, 64'h1212_3434_5656_7878 ^ 64'(index)));
      filler.push_back(write_template(word_address(3, 21, index), 8'h81, 64'h9999_0000_0000_9999));
      filler.push_back(read_template(word_address(3, 21, index)));
      filler.push_back(read_template(word_address(3, 20, index)));
    end
    tail.delete();
    tail.push_back(invalidate_template(line_address(3, 22)));
    tail.push_back(read_template(word_address(3, 22, 2)));
    tail.push_back(write_template(word_address(3, 23, 0), 8'hFF, 64'h0));
    tail.push_back(read_template(word_address(3, 23, 0)));
    tail.push_back(invalidate_template(line_address(3, 23)));
    tail.push_back(read_template(word_address(3, 23, 1)));
    backlog(tail);
    require_outcome(tail[1], OUTCOME_MISS_FILL, "queued read after invalidate");
    require_outcome(tail[3], OUTCOME_HIT, "queued read after write");
    require_outcome(tail[5], OUTCOME_MISS_FILL, "queued read after invalidate");
    read_line(line_address(3, 22));
    read_line(line_address(3, 23));
    settle();

    note("writes to eight rows queued back to back behind a held read");
    filler.delete();
    filler.push_back(read_template(word_address(3, 20, 0)));
    for (int index = 0; index < 8; index++)
      filler.push_back(write_template(word_address(3, 21 + index % 4, index / 4), 8'h1 << index, {8{8'(index * 17 + 1)}}));
    tail.delete();
    for (int index = 0; index < 2; index++)
      tail.push_back(write_template(word_address(3, 21 + index, 3), 8'hFF, 64'h3300_0000_0000_0033 + 64'(index)));
    backlog(tail);
    for (int set = 21; set < 25; set++) read_line(line_address(3, set));
    settle();

    note("fill queued behind an older write to its victim way");
    for (int tag = 10; tag < 14; tag++) cache_line(line_address(tag, 30));
    new_line = line_address(14, 30);
    auto_fill = 1'b0;
    first = send_read({new_line, 2'd0});
    settle();
    victim = first.result.victim;
    old_line = line_address(10 + victim, 30);
    if (model.find_way(old_line) != victim) fail("bench: old line not in the victim way");
    read_filler(3, 20);
    for (int word = 1; word < 4; word++)
      filler.push_back(write_template({old_line, 2'(word)}, 8'hFF, 64'hDEAD_0000_0000_0000 + 64'(word)));
    tail.delete();
    tail.push_back(write_template({old_line, 2'd0}, 8'hFF, 64'hDEAD_BEEF_0000_0000));
    message = new(MSG_FILL, {2'b00, new_line});
    tail.push_back(message);
    backlog(tail);
    auto_fill = 1'b1;
    read_line(new_line);
    message = send_read({old_line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read of the replaced line");

    note("read, write and invalidate of a line whose fill is pending");
    auto_fill = 1'b0;
    line = line_address(50, 40);
    first = send_read({line, 2'd0});
    settle();
    message = send_read({line, 2'd1});
    settle();
    require_reason(message, REASON_PENDING, "read of a pending line");
    void'(send_write({line, 2'd2}, 8'hFF, 64'h0BAD_F00D_0BAD_F00D));
    void'(send_fill(line));
    message = send_read({line, 2'd2});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after a stale fill");
    void'(send_invalidate(line));
    void'(send_fill(line));
    message = send_read({line, 2'd3});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after an invalidated fill");
    void'(send_fill(line));
    read_line(line);
    settle();

    note("two misses to one set, back to back");
    first = send_read(word_address(60, 41, 0));
    second = send_read(word_address(61, 41, 3));
    message = send_read(word_address(60, 41, 1));
    settle();
    if (first.result.victim == second.result.victim) fail("two misses to one set got the same way");
    void'(send_fill(line_address(61, 41)));
    void'(send_fill(line_address(60, 41)));
    auto_fill = 1'b1;
    read_line(line_address(60, 41));
    read_line(line_address(61, 41));
    settle();

    note("two misses to one set queued back to back behind held responses");
    auto_fill = 1'b0;
    read_filler(3, 20);
    tail.delete();
    tail.push_back(read_template(word_address(62, 41, 0)));
    tail.push_back(read_template(word_address(63, 41, 1)));
    backlog(tail);
    require_outcome(tail[0], OUTCOME_MISS_FILL, "first queued miss to set 41");
    require_outcome(tail[1], OUTCOME_MISS_FILL, "second queued miss to set 41");
    if (tail[0].result.victim == tail[1].result.victim) fail("two queued misses to one set got the same way");
    void'(send_fill(line_address(63, 41)));
    void'(send_fill(line_address(62, 41)));
    settle();
    auto_fill = 1'b1;
    read_line(line_address(62, 41));
    read_line(line_address(63, 41));
    settle();

    note("two misses to a full set, back to back");
    for (int tag = 70; tag < 74; tag++) cache_line(line_address(tag, 42));
    auto_fill = 1'b0;
    first = send_read(word_address(74, 42, 0));
    second = send_read(word_address(75, 42, 0));
    settle();
    if (first.result.victim == second.result.victim) fail("two misses to a full set got the same way");
    void'(send_fill(line_address(74, 42)));
    void'(send_fill(line_address(75, 42)));
    auto_fill = 1'b1;
    read_line(line_address(74, 42));
    read_line(line_address(75, 42));
    settle();

    note("write over an uncorrectable word, then a read of the line right behind it");
    set_control(CONTROL_RETIRE_ENABLE);
    line = line_address(80, 43);
    cache_line(line);
    arm_data(64'h0000_0000_0000_0000, 15'h0013);
    void'(send_write({line, 2'd1}, 8'hFF, 64'h0));
    settle();
    void'(send_write({line, 2'd1}, 8'h0F, 64'h4444_3333_2222_1111));
    message = send_read({line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read right behind a write that invalidates its line");
    read_line(line);
    settle();

    note("read of a line right behind a read that finds an uncorrectable word in it");
    line = line_address(81, 44);
    cache_line(line);
    arm_data(64'h0000_0000_0000_0000, 15'h0013);
    void'(send_write({line, 2'd2}, 8'hFF, 64'h0000_0000_8181_8181));
    settle();
    first = send_read({line, 2'd2});
    second = send_read({line, 2'd0});
    settle();
    require_reason(first, REASON_UNCORRECTABLE, "read of the uncorrectable word");
    if (answered(second)) note($sformatf("the read right behind it was answered with type %0d", second.result.header[31:28]));
    read_line(line);
    settle();
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_SCRUB_ENABLE);

    check_pending_count();
    check_counters();
  endtask

  function automatic host_request read_template(logic [23:0] address);
    host_request message;
    message = new(MSG_READ, address);
    return message;
  endfunction

  function automatic host_request write_template(logic [23:0] address, logic [7:0] mask, logic [63:0] value);
    host_request message;
    message = new(MSG_WRITE, address);
    message.mask = mask;
    message.data = value;
    return message;
  endfunction

  function automatic host_request invalidate_template(logic [21:0] line);
    host_request message;
    message = new(MSG_INVALIDATE, {2'b00, line});
    return message;
  endfunction

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  // Reads of cached lines and writes, cycled as background traffic
  task automatic start_traffic(int tag, int first_set);
    host_request template;
    filler.delete();
    for (int set = first_set; set < first_set + 4; set++) begin
      for (int word = 0; word < 4; word++) begin
        template = request_of(MSG_READ, word_address(tag, set, word));
        filler.push_back(template);
      end
      template = request_of(MSG_WRITE, word_address(tag, set, set % 4));
      template.mask = 8'h3C;
      template.data = {8{8'(set)}};
      filler.push_back(template);
    end
    filler_next = 0;
    filler_on = 1'b1;
  endtask

  // After a core or link reset every line reads as a miss into way 0
  task automatic expect_cache_empty(int tag, int first_set, string what);
    host_request message;
    auto_fill = 1'b0;
    for (int set = first_set; set < first_set + 4; set++) begin
      message = send_read(word_address(tag, set, 1));
    end
    settle();
    for (int set = first_set; set < first_set + 4; set++) begin
      logic [21:0] line;
      line = line_address(tag, set);
      if (model.find_entry(line) < 0) fail($sformatf("bench: no entry for line %h %s", line, what));
      void'(send_fill(line));
    end
    auto_fill = 1'b1;
    settle();
    check_pending_count();
  endtask

  task automatic core_reset_in_traffic(int tag, int first_set);
    host_request first;
    realtime release_time;
    start_traffic(tag, first_set);
    wait_link_cycles(100);
    discard_mode = 1;
    mark_outstanding_optional();
    write_register(REG_CONTROL, model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset");
    filler_on = 1'b0;
    wait_link_cycles(START_WINDOW + 20);
    discard_mode = 2;
    expect_ready_low = 1'b1;
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS core in reset");
    expect_register(REG_CONTROL, 32'h1, 32'h1, "CONTROL.CORE_RESET");
    write_register(REG_CONTROL, model.control & ~CONTROL_CORE_RESET);
    release_time = spi_last_edge;
    model.core_reset();
    first = send_read(word_address(tag, first_set, 0));
    discard_mode = 0;
    expect_ready_low = 1'b0;
    wait_ready(1'b1, 60000.0, "after core reset");
    drop_optional("the core reset");
    if (ready_rise_time - release_time < CLEAR_CYCLES * period_ns)
      fail($sformatf("rx_ready rose %0.1f ns after core reset ended, before the clear", ready_rise_time - release_time));
    wait_message_started(first);
    if (first.start_time - ready_rise_time > LINK_PERIOD + 0.5)
      fail("bench: first read not sent in the first cycle after rx_ready rose");
    note($sformatf("first read sent %0.1f ns after rx_ready rose", first.start_time - ready_rise_time));
    settle();
    require_outcome(first, OUTCOME_MISS_FILL, "first read after core reset");
  endtask

  // Land a core reset at a chosen phase of a stream of lone read hits, four link cycles apart.
  // Each phase step is 6.7 ns, so twelve steps cover the 80 ns between reads.
  task automatic core_reset_under_hits(logic [21:0] line, int phase);
    host_request message;
    cache_line(line);
    for (int index = 0; index < 80; index++) begin
      message = send_read({line, 2'(index)});
      message.idle_before = 3;
    end
    wait_link_cycles(20);
    repeat (phase) #(6.7);
    discard_mode = 1;
    mark_outstanding_optional();
    write_register(REG_CONTROL, model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset under read hits");
    wait_link_cycles(START_WINDOW + 20);
    if (sending) fail("bench: read still being sent after the window");

    // Drop the reads that the window left unsent
    host_queue.delete();
    discard_mode = 2;
    write_register(REG_CONTROL, model.control & ~CONTROL_CORE_RESET);
    model.core_reset();
    discard_mode = 0;
    wait_ready(1'b1, 60000.0, "after core reset under read hits");
    drop_optional("the core reset under read hits");
  endtask

  task automatic test_resets();
    host_request first;
    host_request misses[$];
    realtime release_time;
    logic [31:0] value;
    int cuts[5] = '{1, 7, 8, 20, 39};

    note("chip reset in mid-traffic");
    cache_lines(5, 100, 4);
    start_traffic(5, 100);
    wait_link_cycles(157);
    discard_mode = 1;
    wait_link_cycles(40);
    filler_on = 1'b0;
    #(7.3);
    first = read_template(word_address(5, 100, 2));
    pulse_chip_reset(first, 1'b1, 60000.0);
    settle();
    require_outcome(first, OUTCOME_MISS_FILL, "first read after chip reset");
    expect_register(REG_CONTROL, 32'h18, 32'hFFFF_FFFF, "CONTROL after chip reset");
    check_counters();
    check_logs();
    expect_cache_empty(5, 101, "after chip reset");

    note("core soft reset in mid-traffic");
    cache_lines(6, 110, 4);
    core_reset_in_traffic(6, 110);
    expect_cache_empty(6, 111, "after core reset");
    check_counters();

    note("core soft reset at twelve phases of a stream of read hits");
    for (int phase = 0; phase < 12; phase++) core_reset_under_hits(line_address(6, 115), phase);
    check_counters();

    note("core soft reset with messages started in the window after rx_ready falls");
    host_hold = 1'b1;
    void'(send_read(word_address(6, 111, 2)));
    void'(send_write(word_address(6, 112, 1), 8'hFF, 64'h5A5A_0000_5A5A_0000));
    void'(send_invalidate(line_address(6, 113)));
    void'(send_read(word_address(6, 114, 3)));
    release_on_fall = 1'b1;
    write_register(REG_CONTROL, model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset");
    wait_link_cycles(START_WINDOW + 20);
    if (host_queue.size() != 0 || sending) fail("bench: window messages not all started");
    write_register(REG_CONTROL, model.control & ~CONTROL_CORE_RESET);
    model.core_reset();
    discard_mode = 0;
    wait_ready(1'b1, 60000.0, "after core reset");
    check_counter(CNT_FLITS_DISCARDED);
    expect_cache_empty(6, 111, "after the second core reset");

    note("link soft reset with misses pending");
    cache_lines(7, 120, 4);
    auto_fill = 1'b0;
    for (int set = 130; set < 133; set++) misses.push_back(send_read(word_address(7, set, 0)));
    settle();
    check_pending_count();
    start_traffic(7, 120);
    wait_link_cycles(77);
    discard_mode = 1;
    mark_outstanding_optional();
    write_register(REG_CONTROL, model.control | CONTROL_LINK_RESET);
    wait_ready(1'b0, 4000.0, "link reset");
    filler_on = 1'b0;
    wait_link_cycles(START_WINDOW + 20);
    expect_tx_quiet = 1'b1;
    expect_ready_low = 1'b1;
    read_register(REG_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS %h during link reset", value));
    write_register(REG_CONTROL, model.control & ~CONTROL_LINK_RESET);
    expect_tx_quiet = 1'b0;
    expect_ready_low = 1'b0;
    release_time = spi_last_edge;
    response_words_left = 0;
    response_known = 1'b0;
    model.core_reset();
    discard_mode = 0;
    first = send_read(word_address(7, 120, 3));
    wait_ready(1'b1, 60000.0, "after link reset");
    drop_optional("the link reset");
    if (ready_rise_time - release_time < CLEAR_CYCLES * period_ns)
      fail($sformatf("rx_ready rose %0.1f ns after link reset ended, before the clear", ready_rise_time - release_time));
    wait_message_started(first);
    note($sformatf("first read sent %0.1f ns after rx_ready rose", first.start_time - ready_rise_time));
    settle();
    require_outcome(first, OUTCOME_MISS_FILL, "first read after link reset");
    foreach (misses[index]) void'(send_fill(misses[index].address[23:2]));
    auto_fill = 1'b1;
    settle();
    foreach (misses[index]) begin
      first = send_read(misses[index].address);
      settle();
      require_outcome(first, OUTCOME_MISS_FILL, "read of a line whose fill was dropped by the link reset");
    end
    check_pending_count();
    check_counters();

    note("SPI transfers cut by spi_cs_n in mid-traffic");
    cache_lines(8, 140, 4);
    start_traffic(8, 140);
    foreach (cuts[index]) begin
      logic [31:0] unused;
      spi_transfer(1'b0, REG_SCRUB_GAP, 32'h0000_1234, cuts[index], unused);
      expect_register(REG_SCRUB_GAP, 32'h0, 32'hFFFF_FFFF, $sformatf("SCRUB_GAP after a write cut at %0d bits", cuts[index]));
      spi_transfer(1'b0, REG_RETIRE_THRESHOLD, 32'h0000_0009, cuts[index], unused);
      expect_register(REG_RETIRE_THRESHOLD, 32'h4, 32'hFFFF_FFFF, $sformatf("RETIRE_THRESHOLD after a write cut at %0d bits", cuts[index]));
      spi_transfer(1'b1, REG_ID, '0, cuts[index] + 9, unused);
      write_register(REG_INJECT_TAG, 32'(16'h1111 * (index + 1)));
      expect_register(REG_INJECT_TAG, 32'(16'h1111 * (index + 1)), 32'hFFFF_FFFF, "INJECT_TAG after a cut read");
    end
    begin
      logic [31:0] unused;
      spi_transfer(1'b0, REG_INJECT_TAG, 32'h0000_0000, 47, unused);
      expect_register(REG_INJECT_TAG, 32'h0, 32'hFFFF_FFFF, "INJECT_TAG after a write with extra bits");
      spi_transfer(1'b1, REG_ID, '0, 56, value);
      if (value != (32'hC0FA_0001 | (32'(scrub_lanes) << 4))) fail($sformatf("ID read with extra bits gives %h", value));
    end
    filler_on = 1'b0;
    settle();
    cache_line(line_address(9, 150));
    check_counters();

    note("SPI write kept selected across a chip reset");
    spi_write_across_reset(REG_SCRUB_GAP, 32'h0000_5678, 1'b0);
    expect_register(REG_SCRUB_GAP, 32'h0, 32'hFFFF_FFFF, "SCRUB_GAP written before a chip reset, spi_cs_n low through it");
    check_counters();

    note("CORE_RESET written over SPI and kept selected across a chip reset");
    spi_write_across_reset(REG_CONTROL, 32'h0000_0019, 1'b0);
    expect_register(REG_CONTROL, 32'h18, 32'hFFFF_FFFF, "CONTROL written 0x19 before a chip reset, spi_cs_n low through it");
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS core in reset after the chip reset");
    if (!ready_level) begin
      write_register(REG_CONTROL, 32'h18);
      wait_ready(1'b1, 60000.0, "after clearing CORE_RESET");
    end

    note("SPI write sent whole while rst_n is low");
    spi_write_across_reset(REG_SCRUB_GAP, 32'h0000_9ABC, 1'b1);
    expect_register(REG_SCRUB_GAP, 32'h0, 32'hFFFF_FFFF, "SCRUB_GAP written while rst_n was low");
    cache_line(line_address(9, 151));
    check_counters();
  endtask

  // Write a register with spi_cs_n kept low after bit 40 and pulse rst_n 2 us later, or send the whole
  // write while rst_n is low. Either way the chip must leave reset with every register at its reset value.
  task automatic spi_write_across_reset(logic [6:0] address, logic [31:0] value, bit during_reset);
    realtime release_time;
    bit risen;
    settle();
    spi_keep_select = 1'b1;
    if (during_reset) begin
      hold_chip_reset();
      #(300.0);
    end
    spi_shifted = 1'b0;
    fork
      spi_transfer(1'b0, address, value, 40, spi_ignored);
    join_none
    wait (spi_shifted);
    if (during_reset) begin
      #(SPI_WRITE_HOLD);
      release_chip_reset(release_time);
      #(2000.0);
      spi_keep_select = 1'b0;
      wait (!spi_request);
      ready_after_reset(release_time, "a chip reset with an SPI write sent during it", risen);
    end else begin
      #(2000.0);
      model.register_written(address, value);
      if (address == REG_CONTROL && value[0]) wait_ready(1'b0, 4000.0, "CORE_RESET written with spi_cs_n held low");
      hold_chip_reset();
      #(700.0);
      release_chip_reset(release_time);
      ready_after_reset(release_time, "a chip reset with spi_cs_n held low", risen);
      spi_keep_select = 1'b0;
      wait (!spi_request);
    end
    note($sformatf("register %h written %s, spi_cs_n raised %0.1f us after rst_n rose", address,
                   during_reset ? "while rst_n was low" : "2 us before rst_n fell", ($realtime - release_time) / 1000.0));
  endtask

  //--------------------------------------------------------------------------
  // errors
  //--------------------------------------------------------------------------
  task automatic inject_by_write(logic [23:0] address, logic [63:0] data_pattern, logic [14:0] check_pattern);
    arm_data(data_pattern, check_pattern);
    void'(send_write(address, 8'hFF, model.memory_word(address) ^ 64'h0000_00FF_0000_FF00));
    settle();
    expect_register(REG_INJECT_CONTROL, 32'h0, 32'h1, "INJECT_CONTROL.DATA_ARM after the write");
  endtask

  task automatic inject_by_fill(logic [21:0] line, logic [63:0] data_pattern, logic [14:0] check_pattern);
    host_request message;
    arm_data(data_pattern, check_pattern);
    message = send_read({line, 2'b00});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "miss before an injected fill");
    expect_register(REG_INJECT_CONTROL, 32'h0, 32'h1, "INJECT_CONTROL.DATA_ARM after the fill");
  endtask

  // Arm a data injection, writing only the pattern registers that change
  task automatic arm_changed(logic [63:0] data_pattern, logic [14:0] check_pattern);
    if (data_pattern[31:0] != model.inject_data[31:0]) write_register(REG_INJECT_DATA_LO, data_pattern[31:0]);
    if (data_pattern[63:32] != model.inject_data[63:32]) write_register(REG_INJECT_DATA_HI, data_pattern[63:32]);
    if (check_pattern != model.inject_check) write_register(REG_INJECT_CHECK, {17'h0, check_pattern});
    write_register(REG_INJECT_CONTROL, 32'h1);
  endtask

  task automatic expect_read_outcome(logic [23:0] address, int outcome, bit corrected, string what);
    host_request message;
    message = send_read(address);
    settle();
    require_outcome(message, outcome, what);
    if (outcome == OUTCOME_HIT && message.result.corrected != corrected) fail($sformatf("bench: %s modelled with corrected=%0d", what, message.result.corrected));
  endtask

  task automatic test_errors();
    host_request message;
    int way;
    int previous_count;
    logic [31:0] value;
    logic [21:0] line;
    logic [15:0] patterns[3] = '{16'h0001, 16'hFFFF, 16'h8000};
    int fault_ways[4];

    note("tag copy corrupted in each copy, outvoted on every read");
    set_control(CONTROL_RETIRE_ENABLE);
    write_register(REG_RETIRE_THRESHOLD, 32'h0);
    foreach (patterns[index]) begin
      write_register(REG_INJECT_TAG, 32'(patterns[index]));
      write_register(REG_INJECT_CONTROL, 32'h2 | 32'(index << 2));
      cache_line(line_address(20, 40 + index));
      expect_register(REG_INJECT_CONTROL, 32'(index << 2), 32'hF, "INJECT_CONTROL after the tag injection");
      read_line(line_address(20, 40 + index));
      settle();
    end
    check_counter(CNT_TAG_REPAIRS);
    check_logs();

    note("TAG_COPY 3 corrupts no copy and still uses up the arm");
    write_register(REG_INJECT_TAG, 32'h0000_0101);
    write_register(REG_INJECT_CONTROL, 32'h2 | 32'(3 << 2));
    cache_line(line_address(20, 43));
    expect_register(REG_INJECT_CONTROL, 32'hC, 32'hF, "INJECT_CONTROL after a fill with TAG_COPY 3");
    cache_line(line_address(21, 43));
    read_line(line_address(20, 43));
    read_line(line_address(21, 43));
    settle();
    check_counter(CNT_TAG_REPAIRS);

    note("tag copy 1 corrupted in way 3");
    cache_line(line_address(22, 43));
    write_register(REG_INJECT_TAG, 32'h0000_2004);
    write_register(REG_INJECT_CONTROL, 32'h2 | 32'(1 << 2));
    cache_line(line_address(23, 43));
    if (model.tag_fault_way[43] != 3) fail("bench: tag fault of set 43 not in way 3");
    read_line(line_address(23, 43));
    settle();
    check_counter(CNT_TAG_REPAIRS);
    write_register(REG_INJECT_TAG, 32'h0);

    note("scrubber rewrites the outvoted copies");
    previous_count = model.count_low[CNT_TAG_REPAIRS];
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_SCRUB_ENABLE);
    wait_scrub_passes(2);
    set_control(CONTROL_RETIRE_ENABLE);
    settle();
    for (int set = 40; set < 44; set++) fault_ways[set - 40] = model.tag_fault_way[set];
    for (int set = 40; set < 44; set++) model.tag_fault_way[set] = -1;
    model.count_low[CNT_TAG_REPAIRS] = previous_count + 4;
    model.count_high[CNT_TAG_REPAIRS] = previous_count + 4 * 16 * 3;
    check_counter(CNT_TAG_REPAIRS);
    read_register(REG_ERROR_LOG0, value);
    if (!value[31] || !value[30] || value[29:28] != 2'(KIND_TAG_COPY) || value[9:0] < 10'(40 * 4) || value[9:0] > 10'(43 * 4) || value[1:0] != 2'b00)
      fail($sformatf("ERROR_LOG0 reads %h after the scrubber found the tag copies", value));
    else if (int'(value[25:24]) != fault_ways[int'(value[9:2]) - 40])
      fail($sformatf("ERROR_LOG0 reads %h, way does not hold the corrupted copy", value));
    model.log_known = 1'b0;
    check_logs();
    for (int set = 40; set < 43; set++) read_line(line_address(20, set));
    read_line(line_address(23, 43));
    settle();
    check_counter(CNT_TAG_REPAIRS);

    note("single, double and triple data errors");
    cache_lines(21, 50, 8);
    inject_by_write(word_address(21, 50, 2), 64'h0000_0000_0000_0080, 15'h0);
    expect_read_outcome(word_address(21, 50, 2), OUTCOME_HIT, 1'b1, "one data bit");
    expect_read_outcome(word_address(21, 50, 2), OUTCOME_HIT, 1'b1, "one data bit, again");
    inject_by_write(word_address(21, 51, 1), 64'h0, 15'h0004);
    expect_read_outcome(word_address(21, 51, 1), OUTCOME_HIT, 1'b1, "one check bit");
    expect_read_outcome(word_address(21, 51, 0), OUTCOME_HIT, 1'b0, "clean word beside it");
    inject_by_fill(line_address(22, 52), 64'h8000_0000_0000_0001, 15'h0);
    expect_read_outcome(word_address(22, 52, 0), OUTCOME_HIT, 1'b1, "two data bits");
    expect_read_outcome(word_address(22, 52, 1), OUTCOME_HIT, 1'b0, "word 1 of the injected fill");
    inject_by_write(word_address(21, 53, 3), 64'h0, 15'h0041);
    expect_read_outcome(word_address(21, 53, 3), OUTCOME_HIT, 1'b1, "two check bits");
    inject_by_fill(line_address(22, 54), 64'h0000_1000_0000_0000, 15'h0100);
    expect_read_outcome(word_address(22, 54, 0), OUTCOME_HIT, 1'b1, "one data and one check bit");
    check_counters();
    check_logs();

    note("double errors 1, 14 and 33 bits apart, from every eighth bit");
    cache_lines(24, 60, 7);
    for (int index = 0; index < 24; index++) begin
      int first_bit;
      int second_bit;
      int distances[3] = '{1, 14, 33};
      logic [78:0] pattern;
      logic [23:0] address;
      first_bit = 7 + 8 * (index % 8);
      second_bit = (first_bit + distances[index / 8]) % 79;
      pattern = '0;
      pattern[first_bit] = 1'b1;
      pattern[second_bit] = 1'b1;
      address = word_address(24, 60 + index / 4, index % 4);
      arm_changed(pattern[63:0], pattern[78:64]);
      void'(send_write(address, 8'hFF, initial_word(address) ^ 64'(index)));
      void'(send_read(address));
    end
    settle();
    check_counters();
    check_logs();

    note("parity bit alone, a data bit with the parity bit, three bits with a zero first syndrome");
    arm_changed(64'h0, 15'h4000);
    void'(send_write(word_address(24, 66, 0), 8'hFF, 64'h6600_0000_0000_0066));
    void'(send_read(word_address(24, 66, 0)));
    arm_changed(64'h0000_0000_0000_0020, 15'h4000);
    void'(send_write(word_address(24, 66, 1), 8'hFF, 64'h6600_0000_0000_0067));
    void'(send_read(word_address(24, 66, 1)));
    settle();
    arm_changed(64'h0000_0000_8000_0003, 15'h0);
    void'(send_write(word_address(24, 66, 2), 8'hFF, 64'h6600_0000_0000_0068));
    settle();
    expect_read_outcome(word_address(24, 66, 2), OUTCOME_NO_FILL, 1'b0, "three bits whose first syndrome is zero");
    check_counters();
    check_logs();

    void'(send_write(word_address(21, 50, 2), 8'h0F, 64'h0000_0000_5A5A_A5A5));
    void'(send_write(word_address(22, 52, 0), 8'hC0, 64'h7E00_0000_0000_0000));
    settle();
    check_counters();
    check_logs();
    expect_read_outcome(word_address(21, 50, 2), OUTCOME_HIT, 1'b0, "word written over a corrected one");
    expect_read_outcome(word_address(22, 52, 0), OUTCOME_HIT, 1'b0, "word written over a two-bit error");

    note("uncorrectable words invalidate their line");
    inject_by_write(word_address(21, 55, 1), 64'h0000_0000_0001_0101, 15'h0);
    expect_read_outcome(word_address(21, 55, 1), OUTCOME_NO_FILL, 1'b0, "three data bits");
    way = model.find_way(line_address(21, 55));
    if (way >= 0) fail("bench: uncorrectable line still valid in the model");
    expect_read_outcome(word_address(21, 55, 3), OUTCOME_MISS_FILL, 1'b0, "other word of the invalidated line");
    read_line(line_address(21, 55));
    settle();
    inject_by_fill(line_address(22, 56), 64'h0, 15'h0007);
    expect_read_outcome(word_address(22, 56, 0), OUTCOME_NO_FILL, 1'b0, "three check bits");
    inject_by_write(word_address(21, 57, 0), 64'h0400_0000_0000_0200, 15'h2000);
    expect_read_outcome(word_address(21, 57, 0), OUTCOME_NO_FILL, 1'b0, "two data bits and one check bit");
    check_counters();
    check_logs();

    note("write to an uncorrectable word invalidates the line instead");
    line = line_address(23, 58);
    cache_line(line);
    inject_by_write({line, 2'd2}, 64'h0000_0000_0700_0000, 15'h0);
    void'(send_write({line, 2'd2}, 8'hFF, 64'h1234_5678_9ABC_DEF0));
    settle();
    message = send_read({line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after a write to an uncorrectable word");
    read_line(line);
    settle();
    check_counters();
    check_logs();

    note("uncorrectable words in ways 1 to 3 invalidate their lines");
    for (int tag = 25; tag < 29; tag++) cache_line(line_address(tag, 67));
    for (int tag = 26; tag < 29; tag++) begin
      line = line_address(tag, 67);
      if (model.find_way(line) != tag - 25) fail($sformatf("bench: line %h not in way %0d", line, tag - 25));
      inject_by_write({line, 2'd1}, 64'h0000_0000_0001_0101, 15'h0);
      expect_read_outcome({line, 2'd1}, OUTCOME_NO_FILL, 1'b0, $sformatf("three data bits in way %0d", tag - 25));
      expect_read_outcome({line, 2'd3}, OUTCOME_MISS_FILL, 1'b0, $sformatf("other word of the invalidated line in way %0d", tag - 25));
    end

    note("write to an uncorrectable word in way 1 invalidates the line");
    line = line_address(26, 67);
    if (model.find_way(line) != 1) fail($sformatf("bench: line %h not back in way 1", line));
    inject_by_write({line, 2'd0}, 64'h0000_0000_0700_0000, 15'h0);
    void'(send_write({line, 2'd0}, 8'hFF, 64'h0FED_CBA9_8765_4321));
    settle();
    message = send_read({line, 2'd2});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after a write to an uncorrectable word in way 1");
    read_line(line);
    settle();
    check_counters();
    check_logs();
  endtask

  //--------------------------------------------------------------------------
  // retire
  //--------------------------------------------------------------------------
  task automatic fail_word(logic [23:0] address, int reads);
    inject_by_write(address, 64'h0000_0000_0000_0008, 15'h0);
    for (int index = 0; index < reads; index++) begin
      void'(send_read(address));
      settle();
    end
  endtask

  // Fail words of a line once each, every one with its own injected bit, so that each failure counts
  task automatic fail_words(logic [21:0] line, int first_word, int words);
    for (int word = first_word; word < first_word + words; word++) fail_word({line, 2'(word)}, 1);
  endtask

  task automatic quiet_core_reset();
    set_control(model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset");
    set_control(model.control & ~CONTROL_CORE_RESET);
    model.core_reset();
    wait_ready(1'b1, 60000.0, "after core reset");
  endtask

  task automatic test_retire();
    host_request message;
    host_request first;
    int way;
    int victim;
    logic [21:0] line;
    logic [21:0] other;

    set_control(CONTROL_RETIRE_ENABLE);
    note("way retired after RETIRE_THRESHOLD failures");
    line = line_address(30, 20);
    cache_line(line);
    way = model.find_way(line);
    fail_words(line, 0, 4);
    check_counter(CNT_WAYS_RETIRED);
    check_logs();
    if (!model.retired[20][way]) fail("bench: way not retired in the model");
    message = send_read({line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after retirement");

    note("all four ways of one set retired");
    write_register(REG_RETIRE_THRESHOLD, 32'h1);
    for (int step = 0; step < 3; step++) begin
      fail_word({line, 2'(step + 1)}, 1);
      message = send_read({line, 2'd0});
      settle();
    end
    message = send_read({line, 2'd1});
    first = send_read(word_address(31, 20, 2));
    settle();
    require_reason(message, REASON_NO_WAY, "read of a set with every way retired");
    require_reason(first, REASON_NO_WAY, "other line of that set");
    check_counter(CNT_WAYS_RETIRED);
    check_logs();

    note("way retired while a fill is pending for it");
    for (int tag = 40; tag < 44; tag++) cache_line(line_address(tag, 21));
    write_register(REG_RETIRE_THRESHOLD, 32'h4);
    for (int tag = 40; tag < 44; tag++) inject_by_write(word_address(tag, 21, 0), 64'h0000_0100_0000_0000, 15'h0);
    write_register(REG_RETIRE_THRESHOLD, 32'h1);
    auto_fill = 1'b0;
    first = send_read(word_address(44, 21, 0));
    settle();
    victim = first.result.victim;
    other = line_address(40 + victim, 21);
    if (model.find_way(other) != victim) fail("bench: victim line not found");
    void'(send_read({other, 2'd0}));
    settle();
    void'(send_fill(line_address(44, 21)));
    settle();
    auto_fill = 1'b1;
    message = send_read(word_address(44, 21, 1));
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the stale fill");
    if (message.result.victim == victim) fail("retired way chosen again as victim");
    read_line(line_address(44, 21));
    settle();
    check_counters();
    check_logs();

    note("a write over a corrected word counts toward retirement");
    write_register(REG_RETIRE_THRESHOLD, 32'h2);
    line = line_address(30, 24);
    cache_line(line);
    way = model.find_way(line);
    fail_word({line, 2'd2}, 1);
    inject_by_write({line, 2'd1}, 64'h0000_0000_0000_0008, 15'h0);
    void'(send_write({line, 2'd1}, 8'h18, 64'h0000_0055_AA00_0000));
    settle();
    message = send_read({line, 2'd1});
    settle();
    if (!model.retired[24][way]) fail("bench: way not retired by the write in the model");
    require_outcome(message, OUTCOME_MISS_FILL, "read after a write retired the way");
    check_counter(CNT_WAYS_RETIRED);
    check_logs();

    note("failures before MBIST do not count after it");
    other = line_address(60, 23);
    cache_line(other);
    fail_word({other, 2'd0}, 1);
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_MBIST_START);
    finish_mbist("SPI start");
    cache_line(other);
    fail_word({other, 2'd1}, 1);
    check_counter(CNT_WAYS_RETIRED);

    note("failures before a core reset do not count after it");
    quiet_core_reset();
    cache_line(other);
    fail_word({other, 2'd2}, 1);
    check_counter(CNT_WAYS_RETIRED);
    fail_word({other, 2'd3}, 1);
    check_counter(CNT_WAYS_RETIRED);
    check_logs();

    note("the way retires again after MBIST");
    line = line_address(30, 20);
    cache_line(line);
    way = model.find_way(line);
    if (way != 0) fail($sformatf("line went to way %0d after MBIST", way));
    fail_words(line, 2, 2);
    message = send_read({line, 2'd3});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the second retirement");
    check_counter(CNT_WAYS_RETIRED);
    check_logs();

    note("RETIRE_ENABLE clear keeps the way");
    set_control(32'h0);
    line = line_address(50, 22);
    cache_line(line);
    fail_word({line, 2'd1}, 3);
    read_line(line);
    settle();
    check_counters();
    check_logs();
  endtask

  //--------------------------------------------------------------------------
  // pending
  //--------------------------------------------------------------------------
  task automatic test_pending();
    host_request message;
    host_request second;
    host_request misses[$];

    auto_fill = 1'b0;
    note("eight misses fill the pending-miss table, the ninth gets reason 0");
    for (int set = 60; set < 68; set++) misses.push_back(send_read(word_address(1, set, set % 4)));
    settle();
    check_pending_count();
    message = send_read(word_address(1, 68, 0));
    second = send_read(word_address(1, 60, 1));
    settle();
    require_reason(message, REASON_TABLE_FULL, "ninth miss");
    require_reason(second, REASON_PENDING, "pending line with the table full");

    note("a fill frees its entry");
    void'(send_fill(line_address(1, 60)));
    settle();
    check_pending_count();
    message = send_read(word_address(1, 68, 0));
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "miss after an entry freed");
    void'(send_fill(line_address(1, 61)));
    message = send_read(word_address(1, 62, 2));
    settle();
    require_reason(message, REASON_PENDING, "line already pending");

    note("fills with no entry are dropped and counted");
    void'(send_fill(line_address(2, 69)));
    void'(send_fill(line_address(1, 60)));
    for (int set = 62; set < 69; set++) void'(send_fill(line_address(1, set)));
    void'(send_fill(line_address(1, 63)));
    settle();
    check_pending_count();
    for (int set = 60; set < 69; set++) read_line(line_address(1, set));
    settle();

    note("every way of a set reserved gives reason 2");
    misses.delete();
    for (int tag = 3; tag < 7; tag++) misses.push_back(send_read(word_address(tag, 70, 0)));
    message = send_read(word_address(7, 70, 0));
    settle();
    foreach (misses[index]) begin
      if (misses[index].result.victim != index) fail($sformatf("miss %0d into an empty set got way %0d", index, misses[index].result.victim));
    end
    require_reason(message, REASON_NO_WAY, "fifth miss to a set with every way reserved");
    check_pending_count();

    note("a full table with every way reserved gives reason 0, a pending line reason 1");
    for (int set = 71; set < 75; set++) void'(send_read(word_address(3, set, 0)));
    message = send_read(word_address(8, 70, 1));
    second = send_read(word_address(5, 70, 2));
    settle();
    require_reason(message, REASON_TABLE_FULL, "miss with the table full and every way reserved");
    require_reason(second, REASON_PENDING, "pending line with the table full and every way reserved");
    for (int set = 71; set < 75; set++) void'(send_fill(line_address(3, set)));
    for (int tag = 6; tag >= 3; tag--) void'(send_fill(line_address(tag, 70)));
    settle();
    for (int tag = 3; tag < 7; tag++) read_line(line_address(tag, 70));
    settle();

    note("a stale entry still reserves its way");
    misses.delete();
    misses.push_back(send_read(word_address(20, 75, 0)));
    settle();
    void'(send_write(word_address(20, 75, 1), 8'h3C, 64'h0123_0000_0000_3210));
    for (int tag = 21; tag < 24; tag++) misses.push_back(send_read(word_address(tag, 75, 0)));
    message = send_read(word_address(24, 75, 0));
    settle();
    foreach (misses[index]) begin
      if (misses[index].result.victim != index) fail($sformatf("miss %0d beside a stale entry got way %0d", index, misses[index].result.victim));
    end
    require_reason(message, REASON_NO_WAY, "miss with every way reserved, one by a stale entry");
    void'(send_fill(line_address(20, 75)));
    settle();
    message = send_read(word_address(24, 75, 0));
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "miss after the stale fill was dropped");
    if (message.result.victim != 0) fail($sformatf("way of the dropped stale fill not reused, way %0d taken", message.result.victim));
    for (int tag = 21; tag < 25; tag++) void'(send_fill(line_address(tag, 75)));
    settle();
    for (int tag = 21; tag < 25; tag++) read_line(line_address(tag, 75));
    settle();

    note("reserved ways with a valid set");
    misses.delete();
    for (int tag = 8; tag < 12; tag++) misses.push_back(send_read(word_address(tag, 70, 1)));
    message = send_read(word_address(3, 70, 2));
    settle();
    require_outcome(message, OUTCOME_HIT, "hit on a line whose way is reserved");
    message = send_read(word_address(12, 70, 0));
    settle();
    require_reason(message, REASON_NO_WAY, "miss with every way reserved");
    for (int tag = 8; tag < 12; tag++) void'(send_fill(line_address(tag, 70)));
    settle();
    auto_fill = 1'b1;
    for (int tag = 8; tag < 12; tag++) read_line(line_address(tag, 70));
    cache_line(line_address(13, 71));
    settle();
    check_pending_count();
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // mbist
  //--------------------------------------------------------------------------
  // MBIST_START while a fill is held half sent. The test may start only after the fill lands.
  task automatic mbist_in_fill(int tag, int set);
    host_request fill_message;
    host_request message;
    host_request after_reads[$];
    logic [21:0] line;

    cache_line(line_address(tag, set + 2));
    auto_fill = 1'b0;
    line = line_address(tag, set);
    message = send_read({line, 2'd0});
    void'(send_read(word_address(tag, set + 1, 0)));
    settle();
    fill_message = send_fill(line);
    fill_message.hold_after = 3;
    wait_held();
    set_control(model.control | CONTROL_MBIST_START);
    wait_ready(1'b0, 2000.0, "MBIST_START");
    expect_register(REG_CONTROL, 32'h4, 32'h4, "CONTROL.MBIST_START with a fill half sent");
    expect_register(REG_STATUS, 32'h0, 32'h8, "STATUS.MBIST done with a fill half sent");
    for (int index = 0; index < 4; index++) after_reads.push_back(send_read(word_address(tag, set + 2, index)));
    host_release = 1'b1;
    finish_mbist("SPI start in mid-fill");
    settle();
    if (!fill_message.finished) fail("bench: held fill never finished");
    require_outcome(after_reads[0], OUTCOME_MISS_FILL, "first read after MBIST");
    message = send_read({line, 2'd1});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read of the filled line after MBIST");
    void'(send_fill(line_address(tag, set + 1)));
    void'(send_fill(line));
    void'(send_fill(line_address(tag, set + 2)));
    settle();
    auto_fill = 1'b1;
    read_line(line);
    read_line(line_address(tag, set + 2));
    settle();
    check_pending_count();
    check_counters();
  endtask

  // MBIST_START with read hits held in the chip by tx_ready low. Reads behind a full transmit side
  // wait in the receive FIFO and the request register, which take no slot or entry, and the test
  // must wait for them. tx_ready returns long after the drain's quiet period.
  localparam int MBIST_HELD_READS = 12;
  localparam int MBIST_HELD_CYCLES = 60;

  task automatic mbist_over_held_reads(logic [21:0] line);
    host_request reads[$];
    host_request write_message;
    bit written;

    ensure_cached(line);
    settle();
    tx_ready_want = 1'b0;
    wait_link_cycles(2);
    for (int index = 0; index < MBIST_HELD_READS; index++) reads.push_back(send_read({line, 2'(index)}));
    wait_link_cycles(MBIST_HELD_READS + 2);
    if (host_queue.size() != 0 || sending) fail("bench: held reads not all sent");

    // Queue a write hit and a read of its word for the window, and release them when rx_ready falls
    host_hold = 1'b1;
    write_message = send_write({line, 2'd2}, 8'hF0, 64'h5A3C_96E1_0000_0000);
    reads.push_back(send_read({line, 2'd2}));
    written = 1'b0;
    fork
      begin
        set_control(model.control | CONTROL_MBIST_START);
        written = 1'b1;
      end
    join_none
    wait_ready(1'b0, 8000.0, "MBIST_START with reads held");
    host_hold = 1'b0;
    wait_link_cycles(START_WINDOW + MBIST_HELD_CYCLES);
    if (host_queue.size() != 0 || sending) fail("bench: window messages not all started");
    note($sformatf("write and read started %0.0f and %0.0f link cycles after E, tx_ready raised %0.0f after E",
                   (write_message.start_time - ready_fall_time) / LINK_PERIOD - 1.0,
                   (reads[MBIST_HELD_READS].start_time - ready_fall_time) / LINK_PERIOD - 1.0,
                   ($realtime - ready_fall_time) / LINK_PERIOD - 1.0));
    wait (written);
    tx_ready_want = 1'b1;
    finish_mbist("SPI start with reads held by tx_ready");
    settle();
    if (!write_message.write_hit) fail("bench: write in the window modelled as a miss");
    foreach (reads[index]) require_outcome(reads[index], OUTCOME_HIT, $sformatf("held read %0d", index));
    check_counter(CNT_READ_HITS);
    check_counter(CNT_WRITE_HITS);
  endtask

  task automatic test_mbist();
    int way;
    logic [31:0] value;
    host_request first;

    note("MBIST by SPI while a fill is half sent");
    mbist_in_fill(2, 90);

    note("MBIST by SPI with read hits held by tx_ready low");
    mbist_over_held_reads(line_address(6, 93));

    note("MBIST by the mbist_en pin in mid-traffic");
    cache_lines(3, 95, 4);
    start_traffic(3, 95);
    wait_link_cycles(91);
    mbist_en = 1'b1;
    wait_ready(1'b0, 2000.0, "mbist_en");
    wait_link_cycles(START_WINDOW + 2);
    filler_on = 1'b0;
    finish_mbist("mbist_en rising");
    settle();
    wait_link_cycles(2000);
    read_register(REG_STATUS, value);
    if (value[2]) fail("MBIST ran again with mbist_en still high");
    mbist_en = 1'b0;
    expect_cache_empty(3, 95, "after MBIST");

    note("MBIST with mbist_en high as the chip leaves reset");
    mbist_en = 1'b1;
    first = read_template(word_address(4, 96, 0));
    mbist_at_reset(first);
    expect_read_outcome(word_address(4, 96, 1), OUTCOME_HIT, 1'b0, "line filled after MBIST at reset");
    cache_line(line_address(4, 97));
    way = model.find_way(line_address(4, 97));
    if (way != 0) fail("line after MBIST at reset not in way 0");
    read_register(REG_STATUS, value);
    if (value[2]) fail("MBIST ran again with mbist_en still high after reset");
    mbist_en = 1'b0;
    check_counters();
  endtask

  // With mbist_en high through a chip reset, rx_ready stays low through the clear, the test and the clear after it
  task automatic mbist_at_reset(host_request first);
    realtime release_time;
    realtime last_busy_sample;
    realtime limit;
    logic [31:0] value;
    int rises;
    int falls;
    bit seen_busy;
    bit seen_done;

    // Count rises from the release on. The model clears now, since nothing reaches the cache before the test.
    assert_chip_reset(first, 1'b1, release_time);
    model.mbist();
    rises = ready_rises;
    falls = ready_falls;
    last_busy_sample = release_time;
    seen_busy = 1'b0;
    seen_done = 1'b0;
    limit = $realtime + 400000.0;

    // Poll STATUS until the test is done. A busy reading dates from no earlier than 1 us before its transfer.
    while (!seen_done) begin
      read_register(REG_STATUS, value);
      if (value[2]) begin
        if (!seen_busy) note("MBIST busy after chip reset");
        seen_busy = 1'b1;
        last_busy_sample = spi_last_edge - 96.0 * SPI_HALF - 1000.0;
      end
      seen_done = value[3] && !value[2];
      if (value[4]) fail($sformatf("MBIST failed after chip reset, STATUS %h", value));
      if ($realtime > limit) finish_failed("MBIST after chip reset not done within 400 us");
      if (!seen_done) #(5000.0);
    end
    if (!seen_busy) note("MBIST after chip reset seen done only");
    expect_register(REG_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, "MBIST_RESULT after MBIST at chip reset");

    // The rise ends the clear after the test, and the first read leaves in the next cycle
    wait_ready(1'b1, 60000.0, "after MBIST at chip reset");
    if (ready_rises != rises + 1 || ready_falls != falls)
      fail($sformatf("rx_ready rose %0d and fell %0d times between chip reset and the end of MBIST", ready_rises - rises, ready_falls - falls));
    if (ready_rise_time < last_busy_sample)
      fail($sformatf("rx_ready rose at %0.3f us, before MBIST was last seen busy at %0.3f us", ready_rise_time / 1000.0, last_busy_sample / 1000.0));
    if (ready_rise_time - release_time < 2 * CLEAR_CYCLES * period_ns)
      fail($sformatf("rx_ready rose %0.1f ns after chip reset, before two clears", ready_rise_time - release_time));
    wait_message_started(first);
    note($sformatf("first read sent %0.1f ns after rx_ready rose, %0.1f us after chip reset", first.start_time - ready_rise_time, (ready_rise_time - release_time) / 1000.0));
    if (first.start_time - ready_rise_time > LINK_PERIOD + 0.5) fail("bench: first read after MBIST at reset was late");
    settle();
    require_outcome(first, OUTCOME_MISS_FILL, "first read after MBIST at chip reset");
  endtask

  //--------------------------------------------------------------------------
  // scrub
  //--------------------------------------------------------------------------
  localparam int LATENCY_READS = 16;
  localparam int LATENCY_SPACING = 40;

  // Isolated reads, one every LATENCY_SPACING link cycles from a given rx_clk edge
  task automatic timed_reads(realtime first_edge, logic [21:0] line, output realtime latency[LATENCY_READS]);
    host_request reads[LATENCY_READS];
    for (int index = 0; index < LATENCY_READS; index++) begin
      realtime target;
      target = first_edge + index * LATENCY_SPACING * LINK_PERIOD;
      if ($realtime > target - 5.0) fail("bench: timed read scheduled in the past");
      /* verilator lint_off ZERODLY */
      #(target - 5.0 - $realtime);
      /* verilator lint_on ZERODLY */
      reads[index] = send_read({line, 2'(index % 4)});
    end
    settle();
    for (int index = 0; index < LATENCY_READS; index++) begin
      if (!answered(reads[index])) begin
        latency[index] = -1.0;
      end else begin
        realtime offset;
        offset = reads[index].start_time - (first_edge + index * LATENCY_SPACING * LINK_PERIOD);
        if (offset > 0.001 || offset < -0.001) fail($sformatf("bench: timed read %0d left %0.3f ns after its edge", index, offset));
        latency[index] = reads[index].result.header_time - reads[index].start_time;
      end
    end
  endtask

  // Four misses in consecutive cycles, and later a lone miss at the clock phase of the fourth. Every
  // response is one flit, so nothing contends and the two latencies must match. Bursts repeat at eight phases.
  localparam int BURSTS = 8;
  localparam int BURST_SPACING = 80;

  task automatic burst_latency(realtime burst_start, realtime lone_start);
    host_request reads[BURSTS][5];
    realtime burst_latency_ns;
    realtime lone_latency_ns;
    realtime target;
    for (int burst = 0; burst < BURSTS; burst++) begin
      target = burst_start + burst * BURST_SPACING * LINK_PERIOD;
      if ($realtime > target - 5.0) fail("bench: burst scheduled in the past");
      /* verilator lint_off ZERODLY */
      #(target - 5.0 - $realtime);
      /* verilator lint_on ZERODLY */
      for (int index = 0; index < 4; index++) reads[burst][index] = send_read(word_address(15 + burst, 206 + index, index));
    end
    for (int burst = 0; burst < BURSTS; burst++) begin
      target = lone_start + burst * BURST_SPACING * LINK_PERIOD + 3.0 * LINK_PERIOD;
      if ($realtime > target - 5.0) fail("bench: lone miss scheduled in the past");
      /* verilator lint_off ZERODLY */
      #(target - 5.0 - $realtime);
      /* verilator lint_on ZERODLY */
      reads[burst][4] = send_read(word_address(15 + burst, 210, 3));
    end
    settle();
    for (int burst = 0; burst < BURSTS; burst++) begin
      for (int index = 0; index < 5; index++) require_outcome(reads[burst][index], OUTCOME_MISS_FILL, $sformatf("timed miss %0d of burst %0d", index, burst));
      if (!answered(reads[burst][3]) || !answered(reads[burst][4])) continue;
      if (reads[burst][3].start_time - reads[burst][0].start_time > 3.0 * LINK_PERIOD + 0.001
          || reads[burst][4].start_time - reads[burst][3].start_time - (lone_start - burst_start) > 0.001)
        fail($sformatf("bench: timed misses of burst %0d not sent at their edges", burst));
      burst_latency_ns = reads[burst][3].result.header_time - reads[burst][3].start_time;
      lone_latency_ns = reads[burst][4].result.header_time - reads[burst][4].start_time;
      if (burst_latency_ns - lone_latency_ns > 0.001 || lone_latency_ns - burst_latency_ns > 0.001)
        fail($sformatf("fourth miss of burst %0d took %0.1f ns, a lone miss at the same clock phase %0.1f ns", burst, burst_latency_ns, lone_latency_ns));
    end
    note($sformatf("%0d bursts of four misses, each fourth miss as fast as a lone miss at its phase", BURSTS));
  endtask

  function automatic longint greatest_divisor(longint first, longint second);
    longint remainder;
    while (second != 0) begin
      remainder = first % second;
      first = second;
      second = remainder;
    end
    return first;
  endfunction

  task automatic test_scrub();
    realtime latency_off[LATENCY_READS];
    realtime latency_on[LATENCY_READS];
    realtime first_edge;
    realtime repeat_ns;
    longint core_ps;
    longint link_ps;
    int way;
    logic [21:0] line;
    logic [21:0] pending_line;
    logic [21:0] dead_line;
    host_request message;

    set_control(CONTROL_RETIRE_ENABLE);
    note("correctable errors placed across the data rows");
    line = line_address(5, 200);
    cache_line(line);
    write_register(REG_INJECT_DATA_LO, 32'h0000_0010);
    write_register(REG_INJECT_DATA_HI, 32'h0);
    write_register(REG_INJECT_CHECK, 32'h0);
    for (int set = 0; set < 256; set += 32) begin
      write_register(REG_INJECT_CONTROL, 32'h1);
      cache_line(line_address(6, set + 3));
    end
    write_register(REG_INJECT_CONTROL, 32'h1);
    void'(send_write({line, 2'd2}, 8'hFF, 64'h0F0F_0F0F_F0F0_F0F0));
    settle();
    expect_read_outcome({line, 2'd2}, OUTCOME_HIT, 1'b1, "injected word before scrubbing");

    note("a set with a pending entry and a bad word");
    pending_line = line_address(7, 201);
    cache_line(line_address(8, 201));
    write_register(REG_INJECT_CONTROL, 32'h1);
    void'(send_write(word_address(8, 201, 1), 8'hFF, 64'h7777_0000_7777_0000));
    auto_fill = 1'b0;
    message = send_read({pending_line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "miss that keeps set 201 pending");
    auto_fill = 1'b1;
    check_counters();

    note("correctable words in all four ways of one data row");
    for (int tag = 11; tag < 15; tag++) cache_line(line_address(tag, 205));
    for (int tag = 11; tag < 15; tag++) begin
      write_register(REG_INJECT_CONTROL, 32'h1);
      void'(send_write(word_address(tag, 205, 1), 8'hFF, 64'h0C0C_0000_0000_0C0C ^ 64'(tag)));
      settle();
    end
    for (int tag = 11; tag < 15; tag++)
      if (model.find_way(line_address(tag, 205)) != tag - 11) fail($sformatf("bench: line %0d of set 205 not in way %0d", tag, tag - 11));

    note("bad words left in invalidated lines");
    cache_line(line_address(10, 203));
    cache_line(line_address(10, 204));
    write_register(REG_INJECT_CONTROL, 32'h1);
    void'(send_write(word_address(10, 203, 1), 8'hFF, 64'h0000_1111_2222_3333));
    settle();
    arm_data(64'h0, 15'h0700);
    void'(send_write(word_address(10, 204, 2), 8'hFF, 64'h4444_5555_0000_0000));
    settle();
    void'(send_invalidate(line_address(10, 203)));
    void'(send_invalidate(line_address(10, 204)));
    settle();

    note("read-hit latency with the scrubber off and on");
    cache_line(line_address(5, 199));
    core_ps = longint'(period_ns * 1000.0);
    link_ps = longint'(LINK_PERIOD * 1000.0);
    repeat_ns = real'(core_ps / greatest_divisor(core_ps, link_ps) * link_ps) / 1000.0;
    while (repeat_ns < 30000.0) repeat_ns = repeat_ns * 2.0;
    @(posedge rx_clk);
    first_edge = $realtime + 100.0 * LINK_PERIOD;
    if (repeat_ns > 200000.0) fail($sformatf("bench: clocks repeat only every %0.1f us", repeat_ns / 1000.0));
    timed_reads(first_edge, line_address(5, 199), latency_off);
    write_register(REG_SCRUB_GAP, 32'h0);
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_SCRUB_ENABLE);
    timed_reads(first_edge + repeat_ns, line_address(5, 199), latency_on);
    for (int index = 0; index < LATENCY_READS; index++) begin
      if (latency_off[index] < 0.0 || latency_on[index] < 0.0 || latency_on[index] - latency_off[index] > 0.001 || latency_off[index] - latency_on[index] > 0.001)
        fail($sformatf("read %0d: latency %0.3f ns with the scrubber on, %0.3f ns off", index, latency_on[index], latency_off[index]));
    end
    begin
      realtime shortest;
      realtime longest;
      shortest = latency_off[0];
      longest = latency_off[0];
      foreach (latency_off[index]) begin
        if (latency_off[index] < shortest) shortest = latency_off[index];
        if (latency_off[index] > longest) longest = latency_off[index];
      end
      note($sformatf("read-hit latency at the pins %0.1f to %0.1f ns, the same read for read with the scrubber on", shortest, longest));
    end

    note("misses in consecutive link cycles keep the latency of a lone miss");
    burst_latency(first_edge + 2.0 * repeat_ns, first_edge + 3.0 * repeat_ns);

    note("scrubber corrects and writes back under a stream of host reads, and skips the pending sets");
    auto_fill = 1'b0;
    message = send_read(word_address(16, 250, 0));
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "miss that keeps set 250 pending");
    filler.delete();
    filler.push_back(read_template(word_address(16, 250, 1)));
    filler_next = 0;
    filler_on = 1'b1;
    wait_scrub_passes(2);
    filler_on = 1'b0;
    set_control(CONTROL_RETIRE_ENABLE);
    settle();
    void'(send_fill(line_address(16, 250)));
    auto_fill = 1'b1;
    settle();
    for (int set = 0; set < 256; set += 32) begin
      model.count(CNT_CORRECTED);
      way = model.find_way(line_address(6, set + 3));
      model.rewrite_word((set + 3) * 4, way);
    end
    model.count(CNT_CORRECTED);
    model.rewrite_word(200 * 4 + 2, model.find_way(line));
    for (int way_index = 0; way_index < 4; way_index++) begin
      model.count(CNT_CORRECTED);
      model.rewrite_word(205 * 4 + 1, way_index);
    end
    model.log_known = 1'b0;
    check_counter(CNT_CORRECTED);
    check_counter(CNT_UNCORRECTABLE);
    check_logs();
    for (int set = 0; set < 256; set += 32) read_line(line_address(6, set + 3));
    for (int tag = 11; tag < 15; tag++) expect_read_outcome(word_address(tag, 205, 1), OUTCOME_HIT, 1'b0, $sformatf("word in way %0d after the scrubber wrote it back", tag - 11));
    expect_read_outcome({line, 2'd2}, OUTCOME_HIT, 1'b0, "word after the scrubber wrote it back");
    check_counter(CNT_CORRECTED);

    note("pending set scrubbed once its fill lands, uncorrectable word found by the scrubber");
    void'(send_fill(pending_line));
    dead_line = line_address(9, 202);
    cache_line(dead_line);
    arm_data(64'h0000_0000_0000_0000, 15'h0700);
    void'(send_write({dead_line, 2'd3}, 8'h0F, 64'h0));
    settle();
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_SCRUB_ENABLE);
    wait_scrub_passes(2);
    set_control(CONTROL_RETIRE_ENABLE);
    settle();
    model.count(CNT_CORRECTED);
    model.rewrite_word(201 * 4 + 1, model.find_way(line_address(8, 201)));
    model.count(CNT_UNCORRECTABLE);
    model.valid[202][model.find_way(dead_line)] = 1'b0;
    check_counter(CNT_CORRECTED);
    check_counter(CNT_UNCORRECTABLE);
    model.log_known = 1'b0;
    check_logs();
    message = send_read({dead_line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read of the line the scrubber invalidated");
    read_line(dead_line);
    expect_read_outcome(word_address(8, 201, 1), OUTCOME_HIT, 1'b0, "word in the set that was pending");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // flow
  //--------------------------------------------------------------------------
  // At the bench's clocks the chip takes ten read hits while tx_ready is low, so with twelve ahead the
  // eleventh waits in the core and the rest of the stream waits behind it
  localparam int HELD_LEAD = 12;
  localparam int HELD_COUNTERS = 5;

  task automatic test_flow();
    host_request tail[$];
    host_request message;
    host_request fill_message;
    logic [21:0] line;
    realtime window_start;

    cache_lines(11, 150, 4);
    note("tx_ready held low under a stream of reads, then released");
    start_traffic(11, 150);
    wait_link_cycles(60);
    tx_ready_want = 1'b0;
    wait_link_cycles(300);
    note($sformatf("at most %0d flits followed an edge at which tx_ready was first low", most_flits_after_low));
    tx_ready_want = 1'b1;
    wait_link_cycles(200);
    for (int step = 0; step < 40; step++) begin
      tx_ready_want = step % 3 != 0;
      wait_link_cycles(1 + (step * 7) % 5);
    end
    tx_ready_want = 1'b1;
    filler_on = 1'b0;
    settle();

    note("rx_ready falls, the host starts messages for the full window, the last one a fill");
    auto_fill = 1'b0;
    line = line_address(12, 160);
    message = send_read({line, 2'd0});
    settle();
    tail.delete();
    for (int index = 0; index < START_WINDOW - 1; index++) tail.push_back(read_template(word_address(11, 150 + index % 4, index % 4)));
    fill_message = new(MSG_FILL, {2'b00, line});
    tail.push_back(fill_message);
    read_filler(11, 151);
    backlog(tail);
    window_start = ready_fall_time + LINK_PERIOD;
    note($sformatf("fill started %0.0f link cycles after E, the first edge that saw rx_ready low", (fill_message.start_time - window_start) / LINK_PERIOD));
    if (fill_message.start_time - window_start > (START_WINDOW - 1) * LINK_PERIOD + 0.5 || fill_message.start_time - window_start < (START_WINDOW - 1) * LINK_PERIOD - 0.5)
      fail("bench: fill not started in the last cycle of the window");
    auto_fill = 1'b1;
    read_line(line);
    settle();

    note("idle cycles inside messages");
    line = line_address(13, 161);
    cache_line(line);
    message = send_write({line, 2'd1}, 8'hFF, 64'h1357_9BDF_2468_ACE0);
    message.gap_after = 0;
    message.gap_cycles = 5;
    message = send_write({line, 2'd2}, 8'hC3, 64'hFFFF_0000_FFFF_0000);
    message.gap_after = 2;
    message.gap_cycles = 17;
    auto_fill = 1'b0;
    message = send_read(word_address(14, 162, 0));
    settle();
    fill_message = send_fill(line_address(14, 162));
    fill_message.gap_after = 4;
    fill_message.gap_cycles = 9;
    auto_fill = 1'b1;
    read_line(line);
    read_line(line_address(14, 162));
    settle();
    check_counters();

    note("core reset with a stream held in the chip by tx_ready low");
    line = line_address(15, 163);
    core_reset_held(line, 20, MSG_READ, 0);
    core_reset_held(line, HELD_LEAD, MSG_WRITE, 4);
    core_reset_held(line, HELD_LEAD, MSG_FILL, 2);
    check_counters();
  endtask

  // Hold tx_ready low, send lead reads of a cached line and a tail of writes to it or of fills with no
  // entry, and set CORE_RESET 100 link cycles later. Every message that was sent must be received or
  // discarded whole, so the flits that the counters account for must equal the flits sent.
  task automatic core_reset_held(logic [21:0] line, int lead, int kind, int tail);
    host_request messages[$];
    int counters[HELD_COUNTERS] = '{CNT_READS, CNT_WRITES, CNT_FILLS, CNT_FILLS_DROPPED, CNT_FLITS_DISCARDED};
    int flits[HELD_COUNTERS] = '{1, 4, 9, 9, 1};
    int start_values[HELD_COUNTERS];
    int change[HELD_COUNTERS];
    int sent_flits;
    int counted_flits;
    logic [31:0] value;
    string kinds[3] = '{"reads", "writes", "fills"};

    // The reads must all be hits, whose responses fill the transmit side
    ensure_cached(line);
    settle();
    foreach (counters[index]) begin
      read_register(REG_COUNTER_BASE + 7'(counters[index]), value);
      start_values[index] = int'(value[15:0]);
    end
    tx_ready_want = 1'b0;
    wait_link_cycles(2);
    discard_mode = 1;
    for (int index = 0; index < lead; index++) messages.push_back(send_read({line, 2'(index)}));
    for (int index = 0; index < tail; index++) begin
      if (kind == MSG_WRITE) messages.push_back(send_write({line, 2'(index)}, 8'hFF, 64'hC0DE_0000_0000_0000 | 64'(index)));
      else messages.push_back(send_fill(line_address(16 + index, int'(line[7:0]))));
    end
    wait_link_cycles(100);
    mark_outstanding_optional();
    write_register(REG_CONTROL, model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset with the stream held");
    wait_link_cycles(START_WINDOW + 20);
    if (sending) fail("bench: message still being sent after the window");

    // Drop what the window left unsent, then count what left the host
    host_queue.delete();
    sent_flits = 0;
    foreach (messages[index]) if (messages[index].started) sent_flits += messages[index].length();
    discard_mode = 2;
    write_register(REG_CONTROL, model.control & ~CONTROL_CORE_RESET);
    model.core_reset();
    discard_mode = 0;
    tx_ready_want = 1'b1;
    wait_ready(1'b1, 60000.0, "after the core reset with the stream held");
    drop_optional("the core reset with the stream held");
    settle();

    counted_flits = 0;
    foreach (counters[index]) begin
      read_register(REG_COUNTER_BASE + 7'(counters[index]), value);
      change[index] = int'(value[15:0]) - start_values[index];
      counted_flits += change[index] * flits[index];
      model.adopt(counters[index], int'(value[15:0]));
    end
    note($sformatf("%0d reads and %0d %s held: %0d flits sent; READS +%0d, WRITES +%0d, FILLS +%0d, FILLS_DROPPED +%0d, FLITS_DISCARDED +%0d",
                   lead, tail, kinds[kind], sent_flits, change[0], change[1], change[2], change[3], change[4]));
    if (counted_flits != sent_flits)
      fail($sformatf("core reset over %0d reads and %0d %s held by tx_ready: %0d flits sent, %0d received or discarded",
                     lead, tail, kinds[kind], sent_flits, counted_flits));
  endtask

  //--------------------------------------------------------------------------
  // workload
  //--------------------------------------------------------------------------
  task automatic test_workload();
    host_request template;
    longint window_cycles;
    longint busy;
    realtime window_start;
    realtime window_end;
    int misses_before;
    logic [63:0] patterns[2];

    note("lines of alternating patterns");
    write_register(REG_SCRUB_GAP, 32'h0);
    set_control(CONTROL_RETIRE_ENABLE | CONTROL_SCRUB_ENABLE);
    patterns[0] = 64'h5555_5555_5555_5555;
    patterns[1] = 64'hAAAA_AAAA_AAAA_AAAA;
    for (int set = 0; set < 8; set++) begin
      for (int word = 0; word < 4; word++) model.set_memory(word_address(17, set * 31, word), patterns[word % 2]);
    end
    cache_lines(17, 0, 1);
    for (int set = 1; set < 8; set++) cache_lines(17, set * 31, 1);
    filler.delete();
    for (int set = 0; set < 8; set++) begin
      for (int word = 0; word < 4; word++) begin
        template = request_of(MSG_READ, word_address(17, set * 31, word));
        filler.push_back(template);
      end
    end
    filler_next = 0;

    note("back-to-back read hits at full link rate");
    misses_before = responses_by_type[2] + responses_by_type[3];
    filler_on = 1'b1;
    wait_link_cycles(200);
    window_link_cycles = 0;
    window_rx_flits = 0;
    window_tx_flits = 0;
    @(posedge clk);
    window_cycles = core_cycles;
    window_start = $realtime;
    window_open = 1'b1;
    wait_link_cycles(1050);
    window_open = 1'b0;
    window_end = $realtime;
    window_cycles = core_cycles - window_cycles;
    filler_on = 1'b0;
    busy = (window_tx_flits > window_rx_flits) ? window_tx_flits : window_rx_flits;
    note($sformatf("window %0.1f us: %0d link cycles, %0d flits in, %0d flits out",
                   (window_end - window_start) / 1000.0, window_link_cycles, window_rx_flits, window_tx_flits));
    $display("FIGURE link_busy_pct %0.1f", 100.0 * real'(busy) / real'(window_link_cycles));
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    settle();
    if (responses_by_type[2] + responses_by_type[3] != misses_before) fail("bench: workload reads were not all hits");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // directed
  //--------------------------------------------------------------------------
  task automatic test_directed();
    host_request message;
    host_request fill_message;
    host_request first;
    host_request reads[$];
    int victim;
    logic [21:0] line;
    logic [21:0] old_line;
    logic [21:0] new_line;

    note("write to a line with a pending fill drops the fill");
    auto_fill = 1'b0;
    line = line_address(1, 210);
    void'(send_read({line, 2'd0}));
    settle();
    void'(send_write({line, 2'd3}, 8'h81, 64'h8100_0000_0000_0081));
    void'(send_fill(line));
    message = send_read({line, 2'd3});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the dropped fill");
    void'(send_fill(line));
    read_line(line);
    settle();

    note("invalidate of a line with a pending fill drops the fill");
    line = line_address(2, 211);
    void'(send_read({line, 2'd1}));
    settle();
    void'(send_invalidate(line));
    void'(send_fill(line));
    message = send_read({line, 2'd1});
    first = send_read({line, 2'd2});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the dropped fill");
    require_reason(first, REASON_PENDING, "second read of the pending line");
    void'(send_fill(line));
    read_line(line);
    settle();
    check_counter(CNT_FILLS_DROPPED);

    note("fill right behind a write to its victim way");
    for (int tag = 20; tag < 24; tag++) cache_line(line_address(tag, 212));
    new_line = line_address(24, 212);
    first = send_read({new_line, 2'd0});
    settle();
    victim = first.result.victim;
    old_line = line_address(20 + victim, 212);
    void'(send_write({old_line, 2'd0}, 8'hFF, 64'hC0DE_C0DE_C0DE_C0DE));
    void'(send_write({old_line, 2'd3}, 8'hF0, 64'hBEEF_BEEF_BEEF_BEEF));
    void'(send_fill(new_line));
    read_line(new_line);
    message = send_read({old_line, 2'd0});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "old line after its way was filled");
    void'(send_fill(old_line));
    read_line(old_line);
    settle();

    note("link reset clears the tags");
    auto_fill = 1'b1;
    line = line_address(3, 213);
    cache_line(line);
    set_control(model.control | CONTROL_LINK_RESET);
    expect_tx_quiet = 1'b1;
    wait_ready(1'b0, 4000.0, "link reset");
    set_control(model.control & ~CONTROL_LINK_RESET);
    expect_tx_quiet = 1'b0;
    model.core_reset();
    message = send_read({line, 2'd0});
    wait_ready(1'b1, 60000.0, "after link reset");
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "line cached before the link reset");

    note("messages started in the window after rx_ready falls are all taken");
    cache_lines(4, 214, 2);
    reads.delete();
    for (int index = 0; index < START_WINDOW; index++) reads.push_back(read_template(word_address(4, 214 + index % 2, index % 4)));
    read_filler(4, 215);
    backlog(reads);
    foreach (reads[index]) begin
      if (!answered(reads[index])) fail($sformatf("window read %0d not answered", index));
    end

    note("core reset while a fill is half sent keeps the framing");
    auto_fill = 1'b0;
    line = line_address(5, 216);

    // Fill words that would read as unknown opcodes if the framing were lost
    for (int word = 0; word < 4; word++) model.set_memory({line, 2'(word)}, 64'hF0F0_0000_F0F0_0000 | 64'(word));
    void'(send_read({line, 2'd0}));
    settle();
    discard_mode = 1;
    fill_message = send_fill(line);
    fill_message.hold_after = 4;
    wait_held();
    set_control(model.control | CONTROL_CORE_RESET);
    wait_ready(1'b0, 4000.0, "core reset");
    set_control(model.control & ~CONTROL_CORE_RESET);
    model.core_reset();
    wait_ready(1'b1, 60000.0, "after core reset");
    host_release = 1'b1;
    wait_link_cycles(12);
    discard_mode = 0;
    message = send_read({line, 2'd1});
    first = send_read(word_address(6, 217, 2));
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the cut fill");
    require_outcome(first, OUTCOME_MISS_FILL, "second read after the cut fill");
    void'(send_fill(line));
    void'(send_fill(line_address(6, 217)));
    auto_fill = 1'b1;
    read_line(line);
    settle();
    check_counter(CNT_PROTOCOL_ERRORS);
    check_counter(CNT_FILLS);

    note("link reset while a write is half sent, restart at a message boundary");
    line = line_address(7, 218);
    cache_line(line);
    discard_mode = 1;
    message = send_write({line, 2'd2}, 8'hFF, 64'h2000_0000_3000_0001);
    message.hold_after = 1;
    wait_held();
    set_control(model.control | CONTROL_LINK_RESET);
    wait_ready(1'b0, 4000.0, "link reset");
    host_release = 1'b1;
    wait_link_cycles(10);
    set_control(model.control & ~CONTROL_LINK_RESET);
    model.core_reset();
    discard_mode = 0;
    message = send_read({line, 2'd2});
    wait_ready(1'b1, 60000.0, "after link reset");
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, "read after the link reset");
    read_line(line);
    settle();

    note("MBIST while a fill is half sent");
    mbist_in_fill(8, 220);

    check_pending_count();
    check_counters();
    check_logs();
  endtask

  //--------------------------------------------------------------------------
  // random
  //--------------------------------------------------------------------------
  logic [31:0] random_state = 32'h1;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  // Mixed requests on a few sets, so that they meet on lines, rows and ways
  task automatic test_random();
    int seed;
    int choice;
    int tag;
    int set;
    int word;
    int low_cycles;
    logic [21:0] line;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    note($sformatf("3000 requests on sets 7 to 9, seed %0d", seed));
    auto_fill = 1'b1;
    low_cycles = 0;
    for (int count = 0; count < 3000; count++) begin
      tag = random_below(6);
      set = 7 + random_below(3);
      word = random_below(4);
      line = line_address(tag, set);
      choice = random_below(32);
      if (choice < 18) void'(send_read(word_address(tag, set, word)));
      else if (choice < 24) void'(send_write(word_address(tag, set, word), 8'(random_below(256)), {random_state, ~random_state}));
      else if (choice < 26) void'(send_write(word_address(tag, set, word), 8'hFF, {~random_state, random_state}));
      else if (choice < 28) void'(send_invalidate(line));
      else if (choice < 29) void'(send_fill(line_address(tag, 200)));
      else if (choice < 30) void'(send_raw({4'(5 + random_below(11)), 28'(random_state)}));
      else void'(send_read(word_address(tag, set, word)));

      // Hold responses now and then
      if (low_cycles == 0 && random_below(40) == 0) low_cycles = 1 + random_below(60);
      tx_ready_want = low_cycles == 0;
      while (host_queue.size() > 6) begin
        @(posedge rx_clk);
        if (low_cycles > 0) low_cycles--;
        tx_ready_want = low_cycles == 0;
      end
      if (count % 500 == 499) note($sformatf("%0d requests sent", count + 1));
    end
    tx_ready_want = 1'b1;
    settle();
    note($sformatf("%0d hits, %0d misses with a fill, %0d without; %0d fills installed, %0d dropped",
                   responses_by_type[1], responses_by_type[2], responses_by_type[3],
                   model.count_low[CNT_FILLS], model.count_low[CNT_FILLS_DROPPED]));
    check_pending_count();
  endtask

  //--------------------------------------------------------------------------
  // pipeline
  //--------------------------------------------------------------------------
  localparam realtime SPI_LAST_WRITE_EDGE = SPI_SELECT_SETUP + 39.0 * 2.0 * SPI_HALF;
  localparam int OFFSETS = 9;
  localparam int ENABLE_STEPS = 17;
  localparam realtime ENABLE_FIRST = 7.0 * LINK_PERIOD;
  localparam realtime ENABLE_STEP = LINK_PERIOD / 2.0;

  // An error slot lands at P6, six core cycles after its read entered P0, so a lookup sent up to
  // three link cycles after that read can still see the old tag row
  localparam int SLOT_WINDOW = 3;

  int fills_installed = 0;
  int fills_dropped = 0;
  int second_misses = 0;
  int third_hits = 0;
  int third_before = 0;
  int third_after = 0;

  // Check that the fill counts once. The interface lets it be dropped, when the retirement marks its
  // entry stale first, or installed and then retired with the way, so only the sum is fixed.
  task automatic judge_fill(int fills, int dropped, string what);
    logic [31:0] installed;
    logic [31:0] discarded;
    read_register(REG_COUNTER_BASE + 7'(CNT_FILLS), installed);
    read_register(REG_COUNTER_BASE + 7'(CNT_FILLS_DROPPED), discarded);
    if (int'(installed) - fills + int'(discarded) - dropped != 1) begin
      fail($sformatf("%s: FILLS went from %0d to %0d and FILLS_DROPPED from %0d to %0d, expected one more in all",
                     what, fills, installed, dropped, discarded));
    end else if (int'(installed) > fills) begin
      fills_installed++;
      note($sformatf("%s: fill installed, then retired with its way", what));
    end else begin
      fills_dropped++;
      note($sformatf("%s: fill dropped", what));
    end
    model.adopt(CNT_FILLS, int'(installed[15:0]));
    model.adopt(CNT_FILLS_DROPPED, int'(discarded[15:0]));
  endtask

  // Put B in way 0 with one bad bit in word 0, reserve ways 1 to 3 with misses whose fills are held
  // back, and miss A, whose only usable victim is then way 0
  task automatic set_up_victim(int set, output logic [21:0] line_b, output logic [21:0] line_a);
    host_request message;
    line_b = line_address(60, set);
    line_a = line_address(61, set);
    arm_changed(64'h0000_0000_0000_0400, 15'h0);
    cache_line(line_b);
    if (model.find_way(line_b) != 0) fail($sformatf("bench: B of set %0d not in way 0", set));
    auto_fill = 1'b0;
    for (int tag = 62; tag < 65; tag++) void'(send_read(word_address(tag, set, 1)));
    message = send_read({line_a, 2'd2});
    settle();
    require_outcome(message, OUTCOME_MISS_FILL, $sformatf("miss of A in set %0d", set));
    if (message.has_result && message.result.received && message.result.victim != 0)
      fail($sformatf("miss of A in set %0d took way %0d, not way 0", set, message.result.victim));
  endtask

  // Read A while ways 1 to 3 are still reserved, which finds no way unless A sits in the retired way.
  // Then release the reserved ways and read A and B again, whose victims the model keeps off way 0.
  task automatic check_retired_victim(int set, logic [21:0] line_b, logic [21:0] line_a);
    host_request message;
    message = send_read({line_a, 2'd1});
    settle();
    require_reason(message, REASON_NO_WAY, $sformatf("read of A in set %0d after the collision", set));
    for (int tag = 62; tag < 65; tag++) void'(send_fill(line_address(tag, set)));
    settle();
    auto_fill = 1'b1;
    read_line(line_a);
    void'(send_read({line_b, 2'd1}));
    settle();
    expect_register(REG_RETIRE_LOG, model.retire_log, 32'hFFFF_FFFF, $sformatf("RETIRE_LOG after set %0d", set));
  endtask

  // Read B's bad word, which retires way 0 at threshold 1, with the fill of A right behind it
  task automatic retiring_read_then_fill(int set, int offset, bit queued);
    logic [21:0] line_b;
    logic [21:0] line_a;
    host_request read_b;
    host_request fill_a;
    host_request tail[$];
    int fills;
    int dropped;

    set_up_victim(set, line_b, line_a);
    fills = model.count_low[CNT_FILLS];
    dropped = model.count_low[CNT_FILLS_DROPPED];
    read_b = read_template({line_b, 2'd0});
    fill_a = new(MSG_FILL, {2'b00, line_a});

    // Queued, both wait in the receive FIFO behind held responses, so the core takes the fill's flits
    // right after the read. Otherwise the fill's header follows the read after offset idle link cycles.
    if (queued) begin
      tail.delete();
      tail.push_back(read_b);
      tail.push_back(fill_a);
      read_filler(1, 250);
      backlog(tail);
    end else begin
      fill_a.idle_before = offset;
      host_queue.push_back(read_b);
      host_queue.push_back(fill_a);
      settle();
    end
    require_outcome(read_b, OUTCOME_HIT, $sformatf("read of B in set %0d", set));
    judge_fill(fills, dropped, queued ? $sformatf("set %0d, queued", set) : $sformatf("set %0d, offset %0d", set, offset));
    check_retired_victim(set, line_b, line_a);
  endtask

  // Release the retirement of B's place by RETIRE_ENABLE, with its last SPI edge delay ns after the
  // fill's header. The link alone cannot bring the fill's rows ahead of a read's retirement, since the
  // core takes the fill's nine flits only after the read, so SPI places the retirement among them.
  task automatic fill_against_enable(int set, realtime delay);
    logic [21:0] line_b;
    logic [21:0] line_a;
    host_request message;
    host_request fill_a;
    realtime start;
    int fills;
    int dropped;

    set_control(32'h0);
    set_up_victim(set, line_b, line_a);
    message = send_read({line_b, 2'd0});
    settle();
    require_outcome(message, OUTCOME_HIT, $sformatf("read of B in set %0d", set));
    if (model.retired[set][0]) fail("bench: way retired with RETIRE_ENABLE clear");
    fills = model.count_low[CNT_FILLS];
    dropped = model.count_low[CNT_FILLS_DROPPED];
    fill_a = new(MSG_FILL, {2'b00, line_a});

    // Start the fill at a link edge far enough ahead for the SPI transfer to start before it
    @(posedge rx_clk);
    start = $realtime + 300.0 * LINK_PERIOD;
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(start - 5.0 - $realtime);
        /* verilator lint_on ZERODLY */
        host_queue.push_back(fill_a);
      end
      begin
        /* verilator lint_off ZERODLY */
        #(start + delay - SPI_LAST_WRITE_EDGE - $realtime);
        /* verilator lint_on ZERODLY */
        set_control(CONTROL_RETIRE_ENABLE);
        model.retire_reached();
      end
    join
    settle();
    if (fill_a.start_time - start > 0.001 || start - fill_a.start_time > 0.001) fail("bench: fill not sent at its edge");
    judge_fill(fills, dropped, $sformatf("set %0d, RETIRE_ENABLE %0.0f ns after the fill header", set, delay));
    check_retired_victim(set, line_b, line_a);
  endtask

  // Apply an answered free read to the model in request order and compare the outcomes
  function automatic void in_request_order(host_request message, string what);
    read_expect model_read;
    string problem;
    model_read = model.read(message.address);
    if (model_read.outcome != message.result.outcome) begin
      fail($sformatf("%s: header %h, but outcome %0d in request order", what, message.result.header, model_read.outcome));
    end else if (model_read.outcome == OUTCOME_NO_FILL && (model_read.reasons & message.result.reasons) == 0) begin
      fail($sformatf("%s: header %h, expected reasons %b", what, message.result.header, model_read.reasons));
    end else if (model_read.outcome == OUTCOME_MISS_FILL) begin
      problem = model.take_victim(model_read, message.result.victim);
      if (problem != "") fail($sformatf("%s: %s", what, problem));
    end
  endfunction

  // Read A's two bad words, the first read invalidating A and the second retiring way 0 at threshold 2,
  // and read a clean word of A gap idle link cycles later. The second failure is of another word, since
  // a word that is not rewritten counts once at its place.
  task automatic lookup_between_slots(int set, int gap);
    logic [21:0] line;
    host_request first;
    host_request second;
    host_request third;
    read_expect replay;
    bit second_failed;
    string what;

    line = line_address(70, set);
    what = $sformatf("set %0d, gap %0d", set, gap);
    arm_changed(64'h0000_0000_0001_0101, 15'h0);
    cache_line(line);
    if (model.find_way(line) != 0) fail($sformatf("bench: A of set %0d not in way 0", set));
    arm_changed(64'h0000_0000_0001_0101, 15'h0);
    void'(send_write({line, 2'd1}, 8'hFF, model.memory_word({line, 2'd1}) ^ 64'h0000_0000_0000_00A5));
    settle();
    auto_fill = 1'b0;
    first = send_read({line, 2'd0});
    second = send_read({line, 2'd1});
    second.free = 1'b1;
    third = send_read({line, 2'd2});
    third.free = 1'b1;
    third.idle_before = gap;
    settle();
    require_reason(first, REASON_UNCORRECTABLE, $sformatf("first read, %s", what));
    if (!answered(second) || !answered(third)) begin
      fail($sformatf("%s: second or third read not answered", what));
      return;
    end

    // Judge the free reads here instead of through the model's window behind an uncorrectable read
    model.doomed = 1'b0;

    // Judge the second read, which saw way 0 before the first read's invalidation landed or after it
    second_failed = second.result.outcome == OUTCOME_NO_FILL && second.result.reasons[REASON_UNCORRECTABLE];
    if (second_failed && second.start_time - first.start_time > SLOT_WINDOW * LINK_PERIOD + 0.5) begin
      fail($sformatf("second read, %s: uncorrectable %0.0f ns after the first", what, second.start_time - first.start_time));
    end else if (second_failed) begin
      void'(model.read_before_slot(second.address, 0));
      if (!model.retired[set][0]) fail("bench: second failure did not retire way 0");
    end else if (second.result.outcome == OUTCOME_MISS_FILL) begin
      second_misses++;
      in_request_order(second, $sformatf("second read, %s", what));
    end else begin
      fail($sformatf("second read, %s: header %h", what, second.result.header));
    end

    // Judge the third read. The interface leaves its outcome free: a hit while the old tag row can
    // still be seen, way 0 as victim before the retirement lands, which must then drop the fill, or
    // the outcome in request order. The fill and the reads of A below check that way 0 stays retired.
    if (third.result.outcome == OUTCOME_HIT) begin
      if (!second_failed || third.start_time - first.start_time > SLOT_WINDOW * LINK_PERIOD + 0.5) begin
        fail($sformatf("third read, %s: hit %0.0f ns after the uncorrectable read", what, third.start_time - first.start_time));
      end else begin
        replay = model.read_before_slot(third.address, 0);
        if (replay.outcome != OUTCOME_HIT || replay.corrected != third.result.corrected)
          fail($sformatf("third read, %s: header %h, but the word in way 0 is %s", what, third.result.header,
                         replay.outcome != OUTCOME_HIT ? "uncorrectable" : replay.corrected ? "corrected" : "clean"));
        third_hits++;
      end
    end else if (second_failed && third.result.outcome == OUTCOME_MISS_FILL && third.result.victim == 0) begin
      void'(model.miss_before_retirement(third.address, 0));
      third_before++;
      note($sformatf("%s: third read chose way 0 before its retirement landed", what));
    end else begin
      in_request_order(third, $sformatf("third read, %s", what));
      if (second_failed) third_after++;
    end

    // Send the fills that were asked for, then read A again
    if (second.result.outcome == OUTCOME_MISS_FILL) void'(send_fill(line));
    if (third.result.outcome == OUTCOME_MISS_FILL) void'(send_fill(line));
    settle();
    check_counter(CNT_FILLS);
    check_counter(CNT_FILLS_DROPPED);
    auto_fill = 1'b1;
    read_line(line);
    settle();
    expect_register(REG_RETIRE_LOG, model.retire_log, 32'hFFFF_FFFF, $sformatf("RETIRE_LOG after set %0d", set));
  endtask

  task automatic test_pipeline();
    set_control(CONTROL_RETIRE_ENABLE);
    cache_line(line_address(1, 250));

    note("error slot of an older read against a fill: queued, then at offsets 0 to 8");
    write_register(REG_RETIRE_THRESHOLD, 32'h1);
    retiring_read_then_fill(100, 0, 1'b1);
    for (int offset = 0; offset < OFFSETS; offset++) retiring_read_then_fill(101 + offset, offset, 1'b0);
    note($sformatf("%0d fills installed and retired, %0d dropped", fills_installed, fills_dropped));
    check_counters();
    check_logs();

    note($sformatf("retirement released by RETIRE_ENABLE %0.0f to %0.0f ns after the fill header",
                   ENABLE_FIRST, ENABLE_FIRST + (ENABLE_STEPS - 1) * ENABLE_STEP));
    fills_installed = 0;
    fills_dropped = 0;
    for (int step = 0; step < ENABLE_STEPS; step++) fill_against_enable(120 + step, ENABLE_FIRST + step * ENABLE_STEP);
    note($sformatf("%0d fills installed and retired, %0d dropped", fills_installed, fills_dropped));
    check_counters();
    check_logs();

    note("retirement between a lookup's P0 and P2: gaps 0 to 8");
    write_register(REG_RETIRE_THRESHOLD, 32'h2);
    for (int gap = 0; gap < OFFSETS; gap++) lookup_between_slots(180 + gap, gap);
    note($sformatf("second read missed %0d times; third read hit %0d times, chose way 0 before the retirement %0d, after it %0d",
                   second_misses, third_hits, third_before, third_after));
    check_counters();
    check_logs();
  endtask

  //--------------------------------------------------------------------------
  // places
  //--------------------------------------------------------------------------

  // After a mismatch the chip's tags and places no longer follow the model. Clear both with a core
  // reset and take the counters and logs as the chip reads them, so that the next step starts level.
  task automatic resync_after(int failures_before);
    logic [31:0] value;
    if (failures == failures_before) return;
    note("model taken from the chip after the mismatch");
    write_register(REG_INJECT_CONTROL, 32'h0);
    quiet_core_reset();
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(REG_COUNTER_BASE + 7'(index), value);
      model.adopt(index, int'(value[15:0]));
    end
    for (int index = 0; index < 4; index++) begin
      read_register(REG_ERROR_LOG0 + 7'(index), value);
      model.error_log[index] = value;
    end
    read_register(REG_RETIRE_LOG, value);
    model.retire_log = value;
  endtask

  // Check WAYS_RETIRED and RETIRE_LOG together, as one mismatch when either differs
  task automatic check_retired(string what);
    logic [31:0] retired_count;
    logic [31:0] log_value;
    read_register(REG_COUNTER_BASE + 7'(CNT_WAYS_RETIRED), retired_count);
    read_register(REG_RETIRE_LOG, log_value);
    if (int'(retired_count) != model.count_low[CNT_WAYS_RETIRED] || log_value != model.retire_log)
      fail($sformatf("%s: WAYS_RETIRED reads %0d and RETIRE_LOG %h, expected %0d and %h", what, retired_count,
                     log_value, model.count_low[CNT_WAYS_RETIRED], model.retire_log));
    model.adopt(CNT_WAYS_RETIRED, int'(retired_count[15:0]));
    model.retire_log = log_value;
  endtask

  // Give a word one bad bit through a write with the injection armed
  task automatic bad_bit_by_write(logic [23:0] address);
    arm_changed(64'h0000_0000_0000_0040, 15'h0);
    void'(send_write(address, 8'hFF, model.memory_word(address) ^ 64'h0000_5A00_0000_0000));
    settle();
  endtask

  // Lines B, C, D, A and E in five sets, each with a bad bit in word 0, and B with two and A with three
  // bad words. A retires at threshold 3 and frees its entry, E takes it, and B, still followed with two
  // failures, retires when the threshold falls to 2. With by_enable A is retired by RETIRE_ENABLE.
  task automatic entry_reuse(int tag, int first_set, bit by_enable);
    logic [21:0] lines[5];
    int bad_words[5] = '{2, 1, 1, 3, 1};
    string names[5] = '{"B", "C", "D", "A", "E"};
    int failures_before;

    failures_before = failures;
    quiet_core_reset();
    set_control(by_enable ? 32'h0 : CONTROL_RETIRE_ENABLE);
    write_register(REG_RETIRE_THRESHOLD, 32'h3);
    for (int index = 0; index < 5; index++) begin
      lines[index] = line_address(tag, first_set + index);
      arm_changed(64'h0000_0000_0000_0040, 15'h0);
      cache_line(lines[index]);
      for (int word = 1; word < bad_words[index]; word++) bad_bit_by_write({lines[index], 2'(word)});
    end
    for (int index = 0; index < 4; index++) begin
      for (int word = 0; word < bad_words[index]; word++)
        expect_read_outcome({lines[index], 2'(word)}, OUTCOME_HIT, 1'b1, $sformatf("bad word %0d of %s", word, names[index]));
    end
    if (by_enable) begin
      check_retired("A's three failures with RETIRE_ENABLE clear");
      set_control(CONTROL_RETIRE_ENABLE);
    end
    check_retired("A retired");
    expect_read_outcome({lines[4], 2'd0}, OUTCOME_HIT, 1'b1, "bad word of E");
    write_register(REG_RETIRE_THRESHOLD, 32'h2);
    if (!model.retired[first_set][0]) fail("bench: B not retired in the model when the threshold fell");
    check_retired("E failed after A's retirement, then the threshold fell to 2 under B's two failures");
    resync_after(failures_before);
  endtask

  // Read two bad words of a line back to back, the first read retiring the way. The second was in the
  // pipeline when the retirement formed and may still hit, and its failure is counted and logged but
  // opens no place. With lower, the threshold is 2 and then lowered to 1 over the late failure.
  task automatic late_failure(int tag, int set, bit lower);
    logic [21:0] line;
    host_request first;
    host_request second;
    read_expect replay;
    int failures_before;
    int words;
    string what;

    failures_before = failures;
    what = lower ? "late failure, threshold lowered after it" : "late failure at threshold 1";
    quiet_core_reset();
    set_control(CONTROL_RETIRE_ENABLE);
    write_register(REG_RETIRE_THRESHOLD, lower ? 32'h2 : 32'h1);
    line = line_address(tag, set);
    words = lower ? 3 : 2;
    arm_changed(64'h0000_0000_0000_0040, 15'h0);
    cache_line(line);
    if (model.find_way(line) != 0) fail($sformatf("bench: line %h not in way 0", line));
    for (int word = 1; word < words; word++) bad_bit_by_write({line, 2'(word)});
    if (lower) expect_read_outcome({line, 2'd0}, OUTCOME_HIT, 1'b1, "first bad word");
    auto_fill = 1'b0;
    first = send_read({line, 2'(words - 2)});
    second = send_read({line, 2'(words - 1)});
    second.free = 1'b1;
    settle();
    require_outcome(first, OUTCOME_HIT, $sformatf("retiring read, %s", what));
    if (!model.retired[set][0]) fail("bench: way 0 not retired in the model");
    if (!answered(second)) begin
      fail($sformatf("%s: second read not answered", what));
    end else if (second.result.outcome == OUTCOME_HIT) begin
      replay = model.read_before_slot(second.address, 0);
      if (!replay.corrected || !second.result.corrected)
        fail($sformatf("%s: second read header %h, expected a corrected hit", what, second.result.header));
      note($sformatf("%s: second read hit the retiring way", what));
    end else begin
      in_request_order(second, $sformatf("second read, %s", what));
      if (second.result.outcome == OUTCOME_MISS_FILL) void'(send_fill(line));
    end
    auto_fill = 1'b1;
    settle();
    if (lower) write_register(REG_RETIRE_THRESHOLD, 32'h1);
    check_counter(CNT_CORRECTED);
    check_retired(what);
    resync_after(failures_before);
  endtask

  task automatic test_places();
    host_request reads[$];
    logic [21:0] line;
    int failures_before;

    set_control(CONTROL_RETIRE_ENABLE);
    note("one bad bit read four times is one failure of its place");
    failures_before = failures;
    line = line_address(80, 30);
    cache_line(line);
    write_register(REG_INJECT_DATA_LO, 32'h0000_0200);
    write_register(REG_INJECT_CONTROL, 32'h1);
    void'(send_write({line, 2'd1}, 8'h01, 64'h0000_0000_0000_0033));
    settle();
    for (int index = 0; index < 4; index++) reads.push_back(send_read({line, 2'd1}));
    settle();
    foreach (reads[index]) require_outcome(reads[index], OUTCOME_HIT, $sformatf("read %0d of the bad word", index + 1));
    check_counter(CNT_CORRECTED);
    check_retired("one bad bit read four times at threshold 4");
    check_logs();
    resync_after(failures_before);

    note("a word rewritten between two failures counts twice");
    failures_before = failures;
    write_register(REG_RETIRE_THRESHOLD, 32'h2);
    line = line_address(81, 31);
    cache_line(line);
    bad_bit_by_write({line, 2'd1});
    expect_read_outcome({line, 2'd1}, OUTCOME_HIT, 1'b1, "first failure of the word");
    void'(send_write({line, 2'd1}, 8'hFF, 64'h0123_0000_4567_0000));
    settle();
    check_retired("a write over a word that has failed once, at threshold 2");
    if (failures == failures_before) begin
      bad_bit_by_write({line, 2'd1});
      expect_read_outcome({line, 2'd1}, OUTCOME_HIT, 1'b1, "failure of the rewritten word");
      expect_read_outcome({line, 2'd2}, OUTCOME_MISS_FILL, 1'b0, "read after the second failure");
      check_retired("the rewritten word failed again, at threshold 2");
      check_logs();
    end
    resync_after(failures_before);

    note("a retirement frees its entry for the next place that fails");
    entry_reuse(82, 40, 1'b0);
    note("the same with A retired by setting RETIRE_ENABLE");
    entry_reuse(83, 50, 1'b1);

    note("a failure in a way whose retirement is still to land opens no place");
    late_failure(84, 60, 1'b0);
    note("the threshold lowered after such a failure retires nothing more");
    late_failure(85, 61, 1'b1);
    check_counters();
    check_logs();
  endtask

  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------
  function automatic realtime run_limit_us(string name);
    case (name)
      "basic": return 1500.0;
      "collide": return 1500.0;
      "resets": return 2000.0;
      "errors": return 2500.0;
      "retire": return 2000.0;
      "pending": return 1500.0;
      "mbist": return 2500.0;
      "scrub": return 2500.0;
      "flow": return 1500.0;
      "workload": return 1000.0;
      "directed": return 2500.0;
      "random": return 2000.0;
      "pipeline": return 3000.0;
      "places": return 1500.0;
      default: return -1.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "basic": test_basic();
      "collide": test_collide();
      "resets": test_resets();
      "errors": test_errors();
      "retire": test_retire();
      "pending": test_pending();
      "mbist": test_mbist();
      "scrub": test_scrub();
      "flow": test_flow();
      "workload": test_workload();
      "directed": test_directed();
      "random": test_random();
      "pipeline": test_pipeline();
      "places": test_places();
      default: ;
    endcase
  endtask

  // Several runs joined by + share one simulation, each from its own chip reset
  initial begin : main
    string selection;
    string runs[$];
    int first_char;
    realtime limit_us;
    selection = test_name;
    void'($value$plusargs("test=%s", selection));
    verbose = $test$plusargs("verbose");
    first_char = 0;
    for (int index = 0; index <= selection.len(); index++) begin
      if (index == selection.len() || selection.getc(index) == "+") begin
        runs.push_back(selection.substr(first_char, index - 1));
        first_char = index + 1;
      end
    end
    limit_us = 0.0;
    foreach (runs[index]) begin
      if (run_limit_us(runs[index]) < 0.0) begin
        test_name = runs[index];
        deadline = 10000.0;
        finish_failed($sformatf("unknown test %s", runs[index]));
      end
      limit_us += run_limit_us(runs[index]);
    end
    deadline = limit_us * 1000.0;
    test_name = runs[0];
    note($sformatf("core clock %0.3f ns", period_ns));
    foreach (runs[index]) begin
      test_name = runs[index];
      start_chip();
      run_test(test_name);
      note("final checks");
      settle();
      check_counter(CNT_VOTER_UPSETS);
      check_counters();
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d mismatch(es) in %s", failures, selection);
      $error("%s failed", selection);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
