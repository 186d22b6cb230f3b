// Cache pipeline testbench

module core_tb;

  import l2c_pkg::*;

  localparam realtime PERIOD = 9.708ns;
  localparam int LANES = SCRUB_LANES;
  localparam int LATENCY_LIMIT = 8;
  localparam int PASS_CYCLES = 4096 / LANES;
  localparam int TX_DEPTH = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_empty;
  logic [32:0] rx_flit;
  logic        rx_pop;
  logic        rx_quiet;
  logic        rx_hold;
  logic [5:0]  tx_free;
  logic        tx_push;
  logic [32:0] tx_flit;
  logic        mbist_pin = 1'b0;
  logic        voter_disagree;
  config_t     cfg;
  events_t     events;
  status_t     status;

  cache_pipeline dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .mbist_pin     (mbist_pin),
    .rx_empty      (rx_empty),
    .rx_flit       (rx_flit),
    .rx_pop        (rx_pop),
    .rx_quiet      (rx_quiet),
    .rx_hold       (rx_hold),
    .tx_free       (tx_free),
    .tx_push       (tx_push),
    .tx_flit       (tx_flit),
    .cfg           (cfg),
    .events        (events),
    .status        (status),
    .voter_disagree(voter_disagree)
  );

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  // The FIFO models sample the pipeline at the rising edge and change at the falling edge, as flops would
  logic        popped = 1'b0;
  logic        pushed = 1'b0;
  logic [32:0] pushed_flit;

  always @(posedge clk) begin
    popped <= rx_pop;
    pushed <= tx_push;
    pushed_flit <= tx_flit;
  end

  // RX FIFO model: whole messages, first word falls through
  logic [32:0] rx_queue[$];

  assign rx_empty = rx_queue.size() == 0;
  assign rx_flit = rx_empty ? 33'd0 : rx_queue[0];

  always @(negedge clk) begin
    if (popped) begin
      if (rx_empty) begin
        fail("pop from an empty RX FIFO");
      end else begin
        void'(rx_queue.pop_front());
      end
    end
  end

  // Link side model. The link sees rx_hold six cycles late and closes rx_ready, which backpressure
  // can also close. It reports quiet once rx_ready has been closed for 24 cycles (12 link cycles),
  // and the core sees that level six cycles later, so a quiet level can outlast a reopening.
  localparam int HOLD_DELAY = 6;
  localparam int QUIET_WINDOW = 24;
  localparam int QUIET_DELAY = 6;

  logic [HOLD_DELAY-1:0]  hold_seen = '0;
  logic [QUIET_DELAY-1:0] quiet_seen = '0;
  logic backpressure = 1'b0;
  logic link_ready;
  int   closed_cycles = 0;

  assign link_ready = !hold_seen[HOLD_DELAY-1] && !backpressure;

  always @(posedge clk) begin
    hold_seen <= {hold_seen[HOLD_DELAY-2:0], rx_hold};
    if (link_ready) begin
      closed_cycles <= 0;
    end else if (closed_cycles < QUIET_WINDOW) begin
      closed_cycles <= closed_cycles + 1;
    end
    quiet_seen <= {quiet_seen[QUIET_DELAY-2:0], closed_cycles == QUIET_WINDOW};
  end

  assign rx_quiet = quiet_seen[QUIET_DELAY-1];

  // TX FIFO model, drained one flit a cycle unless stalled
  logic [32:0] tx_queue[$];
  logic        tx_stall = 1'b0;
  logic [31:0] message[$];
  logic [31:0] responses[$][$];

  assign tx_free = 6'(TX_DEPTH - tx_queue.size());

  always @(negedge clk) begin
    if (pushed) begin
      if (tx_queue.size() >= TX_DEPTH) begin
        fail("push into a full TX FIFO");
      end
      tx_queue.push_back(pushed_flit);
    end
    if (!tx_stall && tx_queue.size() != 0) begin
      logic [32:0] flit;
      flit = tx_queue.pop_front();
      message.push_back(flit[31:0]);
      if (flit[32]) begin
        responses.push_back(message);
        message = {};
      end
    end
  end

  // A message's flits are pushed in consecutive cycles
  logic pushing_message = 1'b0;

  always @(posedge clk) begin
    if (tx_push) begin
      pushing_message <= !tx_flit[32];
    end else if (pushing_message) begin
      fail("gap inside a response message");
      pushing_message <= 1'b0;
    end
  end

  // Register file model: counters, and levels cleared by their events
  int count_read = 0;
  int count_read_hit = 0;
  int count_write_hit = 0;
  int count_fill = 0;
  int count_fill_dropped = 0;
  int count_corrected = 0;
  int count_uncorrectable = 0;
  int count_tag_repair = 0;
  int count_scrub_pass = 0;
  int count_retired = 0;
  int count_protocol = 0;
  int count_voter = 0;
  int count_mbist = 0;
  int last_pass_cycle = 0;
  int pass_length = 0;
  logic [31:0] error_log[$];

  always @(posedge clk) begin
    if (rst_n) begin
      count_read <= count_read + int'(events.read);
      count_read_hit <= count_read_hit + int'(events.read_hit);
      count_write_hit <= count_write_hit + int'(events.write_hit);
      count_fill <= count_fill + int'(events.fill);
      count_fill_dropped <= count_fill_dropped + int'(events.fill_dropped);
      count_corrected <= count_corrected + int'(events.corrected);
      count_uncorrectable <= count_uncorrectable + int'(events.uncorrectable);
      count_tag_repair <= count_tag_repair + int'(events.tag_repair);
      count_retired <= count_retired + int'(events.retire_valid);
      count_protocol <= count_protocol + int'(events.protocol_error);
      count_voter <= count_voter + int'(voter_disagree);
      count_mbist <= count_mbist + int'(events.mbist_started);
      if (events.scrub_pass) begin
        count_scrub_pass <= count_scrub_pass + 1;
        pass_length <= cycle - last_pass_cycle;
        last_pass_cycle <= cycle;
      end
      if (events.error_valid) begin
        error_log.push_back({1'b1, events.error_scrub, events.error_kind, 2'b00, events.error_way, 14'd0,
                             events.error_row});
      end
      if (events.mbist_started) begin
        cfg.mbist_start <= 1'b0;
      end
      if (events.data_injected) begin
        cfg.inject_data_arm <= 1'b0;
      end
      if (events.tag_injected) begin
        cfg.inject_tag_arm <= 1'b0;
      end
    end
  end

  // Message builders
  task automatic send_read(logic [23:0] address);
    rx_queue.push_back({1'b1, OP_READ, 4'h0, address});
  endtask

  task automatic send_write(logic [23:0] address, logic [7:0] mask, logic [63:0] data);
    rx_queue.push_back({1'b1, OP_WRITE, 4'h0, address});
    rx_queue.push_back({1'b0, 24'd0, mask});
    rx_queue.push_back({1'b0, data[31:0]});
    rx_queue.push_back({1'b0, data[63:32]});
  endtask

  task automatic send_fill(logic [21:0] line, logic [3:0][63:0] words);
    rx_queue.push_back({1'b1, OP_FILL, 6'h00, line});
    for (int word = 0; word < 4; word++) begin
      rx_queue.push_back({1'b0, words[word][31:0]});
      rx_queue.push_back({1'b0, words[word][63:32]});
    end
  endtask

  task automatic send_invalidate(logic [21:0] line);
    rx_queue.push_back({1'b1, OP_INVALIDATE, 6'h00, line});
  endtask

  // Stimulus changes at the falling edge only
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every host request has been handled, while scrub traffic may go on
  function automatic logic host_idle();
    return rx_queue.size() == 0 && tx_queue.size() == 0 && dut.request_idle && !dut.u_arbiter.fill.active
           && !(dut.p0.lookup && dut.p0.kind != 2'd3) && dut.u_lookup.stage_host == 5'd0 && dut.slots_used == 3'd0
           && dut.scoreboard_empty && dut.responses_used == 3'd0 && dut.errors_used == 3'd0 && !dut.retire_valid;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!host_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("pipeline did not drain");
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Take the next response and check its type, field and data
  task automatic expect_response(string name, logic [23:0] address, logic [3:0] kind, logic [1:0] field,
                                 logic [63:0] data);
    logic [31:0] flits[$];
    logic [31:0] header;
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("%s: no response", name));
      return;
    end
    flits = responses.pop_front();
    header = flits[0];
    if (header[23:0] !== address || header[31:28] !== kind || header[25:24] !== field) begin
      fail($sformatf("%s: header %08h, expected type %0h field %0d address %06h", name, header, kind, field, address));
    end else if (kind == RESP_HIT && (flits.size() != 3 || {flits[2], flits[1]} !== data)) begin
      fail($sformatf("%s: %0d flits, data %08h%08h, expected %016h", name, flits.size(),
                     flits.size() > 2 ? flits[2] : 32'hx, flits.size() > 1 ? flits[1] : 32'hx, data));
    end else if (kind != RESP_HIT && flits.size() != 1) begin
      fail($sformatf("%s: miss has %0d flits", name, flits.size()));
    end else begin
      $display("  %s: ok (header %08h)", name, header);
    end
  endtask

  function automatic logic [23:0] word_address(logic [13:0] tag, logic [7:0] set, logic [1:0] word);
    return {tag, set, word};
  endfunction

  function automatic logic [63:0] pattern(logic [21:0] line, int word);
    return {8'hA5, 2'b00, line, 8'h3C, 22'(word * 16'h1357), 2'b01} ^ 64'hF0F0_0F0F_5555_AAAA;
  endfunction

  task automatic fill_line(logic [21:0] line);
    logic [3:0][63:0] words;
    for (int word = 0; word < 4; word++) begin
      words[word] = pattern(line, word);
    end
    send_fill(line, words);
  endtask

  // Store one bad bit in a cached word through a write with an empty mask
  task automatic inject_one_bit(logic [23:0] address);
    cfg.inject_data_mask = 64'h0000_0000_0000_0100;
    cfg.inject_check_mask = '0;
    cfg.inject_data_arm = 1'b1;
    send_write(address, 8'h00, 64'h0);
    wait_idle();
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(string after);
    int waited;
    waited = 0;
    while (rx_hold && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (rx_hold) begin
      fail($sformatf("rx_hold still high after %s", after));
    end
  endtask

  // Read-hit latency, from the read in the P0 register to its response in the P6 register
  int p0_cycle = -1;
  int latency = 0;

  always @(negedge clk) begin
    if (rst_n && dut.p0.lookup && dut.p0.kind == 2'd0) begin
      p0_cycle = cycle;
    end
    if (rst_n && dut.response_push) begin
      latency = cycle + 1 - p0_cycle;
    end
  end

  // Random traffic against a model of the host's memory. The cache is write-through, so a hit
  // must return the memory word as it stood when the read was sent, and a miss that expects a
  // fill is answered with the line as it stands when the response arrives.
  typedef struct {
    logic [23:0] address;
    logic [63:0] data;
  } expected_t;

  logic [63:0] memory[logic [23:0]];
  expected_t   expected[$];

  function automatic logic [63:0] memory_word(logic [23:0] address);
    return memory.exists(address) ? memory[address] : pattern(address[23:2], int'(address[1:0]));
  endfunction

  task automatic check_responses(ref int misses);
    logic [31:0] flits[$];
    logic [3:0][63:0] words;
    expected_t want;
    while (responses.size() != 0) begin
      flits = responses.pop_front();
      if (expected.size() == 0) begin
        fail($sformatf("response %08h with no read outstanding", flits[0]));
        continue;
      end
      want = expected.pop_front();
      if (flits[0][23:0] !== want.address) begin
        fail($sformatf("response for %06h, expected %06h", flits[0][23:0], want.address));
      end else if (flits[0][31:28] == RESP_HIT) begin
        if (flits.size() != 3 || {flits[2], flits[1]} !== want.data) begin
          fail($sformatf("read of %06h returned stale or wrong data", want.address));
        end
      end else if (flits[0][31:28] == RESP_MISS_FILL) begin
        misses++;
        for (int word = 0; word < 4; word++) begin
          words[word] = memory_word({want.address[23:2], 2'(word)});
        end
        send_fill(want.address[23:2], words);
      end else if (flits[0][31:28] != RESP_MISS_NOFILL) begin
        fail($sformatf("response type %0h", flits[0][31:28]));
      end
    end
  endtask

  task automatic random_traffic(int count, int seed);
    int sent;
    int misses;
    int waited;
    int choice;
    logic [23:0] address;
    logic [7:0]  mask;
    logic [63:0] data;
    int uncorrectable_before;
    sent = 0;
    misses = 0;
    waited = 0;
    uncorrectable_before = count_uncorrectable;
    void'($urandom(seed));
    while (sent < count || expected.size() != 0) begin
      if (sent < count && rx_queue.size() < 24) begin
        choice = $urandom_range(99);
        address = {11'd0, 3'($urandom_range(7)), 6'd0, 2'($urandom_range(3)), 2'($urandom_range(3))};
        if (choice < 55) begin
          expected.push_back('{address, memory_word(address)});
          send_read(address);
        end else if (choice < 85) begin
          mask = 8'($urandom);
          data = {$urandom, $urandom};
          for (int byte_index = 0; byte_index < 8; byte_index++) begin
            if (mask[byte_index]) begin
              memory[address] = memory_word(address);
              memory[address][8*byte_index +: 8] = data[8*byte_index +: 8];
            end
          end
          send_write(address, mask, data);

          // Now and then store the next write or fill with one bad bit, which every read corrects
          if (!cfg.inject_data_arm && $urandom_range(19) == 0) begin
            int bad_bit;
            bad_bit = $urandom_range(78);
            cfg.inject_data_mask = bad_bit < 64 ? 64'd1 << bad_bit : 64'd0;
            cfg.inject_check_mask = bad_bit >= 64 ? 15'd1 << (bad_bit - 64) : 15'd0;
            cfg.inject_data_arm = 1'b1;
          end
        end else begin
          send_invalidate(address[23:2]);
        end
        sent++;
      end
      tx_stall = $urandom_range(9) < 3;
      @(negedge clk);
      check_responses(misses);
      waited++;
      if (waited > 40 * count + 5000) begin
        fail($sformatf("random traffic stuck with %0d reads outstanding", expected.size()));
        break;
      end
    end
    tx_stall = 1'b0;
    wait_idle();
    check_responses(misses);
    wait_idle();
    $display("  %0d requests, %0d misses with a fill, %0d corrected, %0d retired, %0d pending entries left", count,
             misses, count_corrected, count_retired, status.pending_count);
    if (count_uncorrectable != uncorrectable_before) begin
      fail("uncorrectable word found in traffic with single bad bits");
    end
    if (status.pending_count != 4'd0) begin
      fail("pending entries left after every fill was sent");
    end
  endtask

  // Run, with +seed and +requests setting the random traffic
  int traffic_seed = 7;
  int traffic_count = 3000;
  int clear_cycles;
  int retired_before;
  int tests_before;
  logic [21:0] line_a;
  logic [21:0] line_b;
  logic [21:0] line_c;
  logic [21:0] line_d;
  logic [63:0] data;

  initial begin
    cfg = '0;
    cfg.scrub_enable = 1'b0;
    cfg.retire_enable = 1'b1;
    cfg.retire_threshold = 4'd4;
    line_a = {14'h0123, 8'h45};
    line_b = {14'h2ABC, 8'h45};
    line_c = {14'h0777, 8'h52};
    line_d = {14'h0333, 8'h53};

    void'($value$plusargs("seed=%d", traffic_seed));
    void'($value$plusargs("requests=%d", traffic_count));
    $display("core bench, L = %0d, seed %0d", LANES, traffic_seed);

    // Reset and clear
    $display("reset and clear");
    reset_core();
    @(negedge clk);
    clear_cycles = 0;
    while (status.clearing && clear_cycles < 5000) begin
      @(negedge clk);
      if (status.clearing && !rx_hold) begin
        fail("rx_hold low while clearing");
      end
      clear_cycles++;
    end
    $display("  clearing lasted %0d cycles", clear_cycles);
    if (clear_cycles < 1024 || clear_cycles > 1030) begin
      fail($sformatf("clearing took %0d cycles, expected 1024", clear_cycles));
    end
    wait_ready("reset");

    // Miss, fill, hit
    $display("read miss, fill and read hit");
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd1));
    expect_response("miss after clear", word_address(line_a[21:8], line_a[7:0], 2'd1), RESP_MISS_FILL, 2'd0, '0);
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd2));
    expect_response("read of pending line", word_address(line_a[21:8], line_a[7:0], 2'd2), RESP_MISS_NOFILL,
                    NOFILL_LINE_PENDING, '0);
    fill_line(line_a);
    wait_idle();
    for (int word = 0; word < 4; word++) begin
      send_read(word_address(line_a[21:8], line_a[7:0], 2'(word)));
      expect_response($sformatf("hit word %0d", word), word_address(line_a[21:8], line_a[7:0], 2'(word)),
                      RESP_HIT, 2'd0, pattern(line_a, word));
    end

    // Latency with no contention
    wait_idle();
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd3));
    expect_response("latency read", word_address(line_a[21:8], line_a[7:0], 2'd3), RESP_HIT, 2'd0,
                    pattern(line_a, 3));
    $display("FIGURE read_hit_latency %0d", latency);
    if (latency > LATENCY_LIMIT || latency < 1) begin
      fail($sformatf("read-hit latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    end

    // Second miss to the set takes the next free way
    $display("second line in the set");
    send_read(word_address(line_b[21:8], line_b[7:0], 2'd0));
    expect_response("miss in a used set", word_address(line_b[21:8], line_b[7:0], 2'd0), RESP_MISS_FILL, 2'd1, '0);
    fill_line(line_b);
    wait_idle();

    // Write hit, then read after write without a gap
    $display("write hit and read after write");
    data = pattern(line_b, 2);
    send_write(word_address(line_b[21:8], line_b[7:0], 2'd2), 8'b0000_0110, 64'h1111_2222_3333_4444);
    send_read(word_address(line_b[21:8], line_b[7:0], 2'd2));
    expect_response("read after write", word_address(line_b[21:8], line_b[7:0], 2'd2), RESP_HIT, 2'd0,
                    {data[63:24], 16'h3344, data[7:0]});
    send_write(word_address(line_b[21:8], line_b[7:0], 2'd2), 8'b1000_0000, 64'hEE00_0000_0000_0000);
    send_write(word_address(line_b[21:8], line_b[7:0], 2'd2), 8'b0100_0000, 64'h00DD_0000_0000_0000);
    send_read(word_address(line_b[21:8], line_b[7:0], 2'd2));
    expect_response("write after write", word_address(line_b[21:8], line_b[7:0], 2'd2), RESP_HIT, 2'd0,
                    {16'hEEDD, data[47:24], 16'h3344, data[7:0]});
    wait_idle();
    if (count_write_hit != 3) begin
      fail($sformatf("%0d write hits counted, expected 3", count_write_hit));
    end

    // Invalidate, then a read of the line misses
    $display("invalidate");
    send_invalidate(line_b);
    send_read(word_address(line_b[21:8], line_b[7:0], 2'd1));
    expect_response("read after invalidate", word_address(line_b[21:8], line_b[7:0], 2'd1), RESP_MISS_FILL, 2'd1,
                    '0);
    send_write(word_address(line_b[21:8], line_b[7:0], 2'd1), 8'hFF, 64'h0);
    fill_line(line_b);
    wait_idle();
    if (count_fill_dropped != 1) begin
      fail($sformatf("%0d fills dropped, expected 1 after a write to a pending line", count_fill_dropped));
    end
    send_read(word_address(line_b[21:8], line_b[7:0], 2'd1));
    expect_response("fill of a stale entry", word_address(line_b[21:8], line_b[7:0], 2'd1), RESP_MISS_FILL, 2'd1,
                    '0);
    fill_line(line_b);
    wait_idle();

    // Injected single and double errors on host writes
    $display("injected errors");
    for (int weight = 1; weight <= 3; weight++) begin
      int corrected_before;
      corrected_before = count_corrected;
      cfg.inject_data_mask = weight == 1 ? 64'h0000_0000_0010_0000
                           : weight == 2 ? 64'h0000_8000_0000_0001 : 64'h0100_0000_0004_0002;
      cfg.inject_check_mask = '0;
      cfg.inject_data_arm = 1'b1;
      data = pattern(line_b, weight - 1);
      send_write(word_address(line_b[21:8], line_b[7:0], 2'(weight - 1)), 8'h00, 64'h0);
      wait_idle();
      if (cfg.inject_data_arm) begin
        fail("data injection not applied");
      end
      send_read(word_address(line_b[21:8], line_b[7:0], 2'(weight - 1)));
      if (weight < 3) begin
        expect_response($sformatf("%0d injected bits", weight), word_address(line_b[21:8], line_b[7:0], 2'(weight - 1)),
                        RESP_HIT | 4'h0, 2'd1, data);
        wait_idle();
        if (count_corrected != corrected_before + 1) begin
          fail("corrected word not counted");
        end
      end else begin
        expect_response("3 injected bits", word_address(line_b[21:8], line_b[7:0], 2'(weight - 1)),
                        RESP_MISS_NOFILL, NOFILL_UNCORRECTABLE, '0);
        wait_idle();
        if (count_uncorrectable != 1) begin
          fail("uncorrectable word not counted");
        end
        send_read(word_address(line_b[21:8], line_b[7:0], 2'd0));
        expect_response("line invalidated after an uncorrectable word", word_address(line_b[21:8], line_b[7:0], 2'd0),
                        RESP_MISS_FILL, 2'd1, '0);
        fill_line(line_b);
        wait_idle();
      end
    end
    if (error_log.size() != 3 || error_log[0][29:28] != 2'd1 || error_log[2][29:28] != 2'd2) begin
      fail($sformatf("%0d errors logged, expected corrected, corrected, uncorrectable", error_log.size()));
    end

    // A write that finds its old word uncorrectable invalidates the line, so a read right behind it misses
    $display("read behind a write over an uncorrectable word");
    send_read(word_address(line_c[21:8], line_c[7:0], 2'd0));
    expect_response("miss before the write", word_address(line_c[21:8], line_c[7:0], 2'd0), RESP_MISS_FILL, 2'd0,
                    '0);
    fill_line(line_c);
    wait_idle();
    cfg.inject_data_mask = 64'h0100_0000_0004_0002;
    cfg.inject_check_mask = '0;
    cfg.inject_data_arm = 1'b1;
    send_write(word_address(line_c[21:8], line_c[7:0], 2'd2), 8'h00, 64'h0);
    wait_idle();
    begin
      int uncorrectable_before;
      int write_hits_before;
      uncorrectable_before = count_uncorrectable;
      write_hits_before = count_write_hit;
      send_write(word_address(line_c[21:8], line_c[7:0], 2'd2), 8'hFF, 64'h0123_4567_89AB_CDEF);
      send_read(word_address(line_c[21:8], line_c[7:0], 2'd0));
      expect_response("read behind the write", word_address(line_c[21:8], line_c[7:0], 2'd0), RESP_MISS_FILL, 2'd0,
                      '0);
      wait_idle();
      if (count_uncorrectable != uncorrectable_before + 1) begin
        fail("old word of the write not counted as uncorrectable");
      end
      if (count_write_hit != write_hits_before) begin
        fail("write over an uncorrectable word counted as a write hit");
      end
    end
    fill_line(line_c);
    wait_idle();
    send_read(word_address(line_c[21:8], line_c[7:0], 2'd2));
    expect_response("clean word after the refill", word_address(line_c[21:8], line_c[7:0], 2'd2), RESP_HIT, 2'd0,
                    pattern(line_c, 2));
    wait_idle();

    // Tag copy injection on a fill, outvoted on reads
    $display("injected tag copy");
    cfg.inject_tag_mask = 16'h0003;
    cfg.inject_tag_copy = 2'd1;
    cfg.inject_tag_arm = 1'b1;
    send_invalidate(line_a);
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    expect_response("miss before the tag injection", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_MISS_FILL,
                    2'd0, '0);
    fill_line(line_a);
    wait_idle();
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    expect_response("hit with one tag copy wrong", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_HIT, 2'd0,
                    pattern(line_a, 0));
    wait_idle();
    if (count_tag_repair == 0) begin
      fail("outvoted tag copy not counted");
    end

    // TAG_COPY 3 corrupts no copy but still uses up the arm
    $display("tag injection into copy 3");
    cfg.inject_tag_copy = 2'd3;
    cfg.inject_tag_arm = 1'b1;
    send_invalidate(line_c);
    send_read(word_address(line_c[21:8], line_c[7:0], 2'd1));
    expect_response("miss before the copy 3 injection", word_address(line_c[21:8], line_c[7:0], 2'd1), RESP_MISS_FILL,
                    2'd0, '0);
    fill_line(line_c);
    wait_idle();
    if (cfg.inject_tag_arm) begin
      fail("tag injection into copy 3 left the arm set");
    end
    begin
      int repairs;
      repairs = count_tag_repair;
      send_read(word_address(line_c[21:8], line_c[7:0], 2'd1));
      expect_response("hit after the copy 3 injection", word_address(line_c[21:8], line_c[7:0], 2'd1), RESP_HIT, 2'd0,
                      pattern(line_c, 1));
      wait_idle();
      if (count_tag_repair != repairs) begin
        fail("tag injection into copy 3 corrupted a copy");
      end
    end

    // Scrub passes at gap 0 with no traffic, the first one repairing the tag copy
    $display("scrub pass");
    cfg.scrub_gap = 16'd0;
    cfg.scrub_enable = 1'b1;
    while (count_scrub_pass < 3 && cycle < 200000) begin
      @(negedge clk);
    end
    $display("FIGURE scrub_pass_cycles %0d", pass_length);
    if (pass_length != PASS_CYCLES) begin
      fail($sformatf("scrub pass took %0d cycles, expected %0d", pass_length, PASS_CYCLES));
    end
    begin
      int repairs;
      repairs = count_tag_repair;
      send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
      expect_response("hit after the scrubber's tag rewrite", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_HIT,
                      2'd0, pattern(line_a, 0));
      wait_idle();
      if (count_tag_repair != repairs) begin
        fail("tag copy still outvoted after a scrub pass");
      end
    end

    // Latency under scrub traffic
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd1));
    expect_response("read under scrub traffic", word_address(line_a[21:8], line_a[7:0], 2'd1), RESP_HIT, 2'd0,
                    pattern(line_a, 1));
    $display("  read-hit latency under scrub traffic %0d", latency);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("read-hit latency %0d under scrub traffic", latency));
    end

    // Scrubber corrects an injected error
    $display("scrub correction");
    begin
      int corrected_before;
      cfg.inject_data_mask = 64'h0000_0400_0000_0000;
      cfg.inject_data_arm = 1'b1;
      send_write(word_address(line_a[21:8], line_a[7:0], 2'd2), 8'h00, 64'h0);
      wait_idle();
      corrected_before = count_corrected;
      wait_cycles(2 * PASS_CYCLES + 100);
      if (count_corrected != corrected_before + 1) begin
        fail($sformatf("scrubber corrected %0d words, expected 1", count_corrected - corrected_before));
      end
      if (error_log[error_log.size() - 1][30] != 1'b1) begin
        fail("scrub correction not logged as found by the scrubber");
      end
    end

    // Unknown opcode
    rx_queue.push_back({1'b1, 4'h7, 28'h0});
    wait_idle();
    if (count_protocol != 1) begin
      fail("unknown opcode not counted");
    end

    // Victims: free ways first, then round robin over the usable ways
    $display("victim choice");
    for (int way = 0; way < 4; way++) begin
      send_read(word_address(14'(16 + way), 8'h10, 2'd0));
      expect_response($sformatf("free way %0d", way), word_address(14'(16 + way), 8'h10, 2'd0), RESP_MISS_FILL,
                      2'(way), '0);
      fill_line({14'(16 + way), 8'h10});
    end
    wait_idle();
    send_read(word_address(14'd20, 8'h10, 2'd0));
    expect_response("round robin from 0", word_address(14'd20, 8'h10, 2'd0), RESP_MISS_FILL, 2'd0, '0);
    send_read(word_address(14'd21, 8'h10, 2'd0));
    expect_response("round robin skips the reserved way", word_address(14'd21, 8'h10, 2'd0), RESP_MISS_FILL, 2'd1,
                    '0);
    fill_line({14'd20, 8'h10});
    fill_line({14'd21, 8'h10});
    send_read(word_address(14'd20, 8'h10, 2'd3));
    expect_response("hit after round-robin fill", word_address(14'd20, 8'h10, 2'd3), RESP_HIT, 2'd0,
                    pattern({14'd20, 8'h10}, 3));
    send_read(word_address(14'd16, 8'h10, 2'd3));
    expect_response("replaced line misses", word_address(14'd16, 8'h10, 2'd3), RESP_MISS_FILL, 2'd2, '0);
    fill_line({14'd16, 8'h10});
    wait_idle();

    // Pending-miss table full
    $display("pending-miss table full");
    for (int line = 0; line < 8; line++) begin
      send_read(word_address(14'd5, 8'(8'h80 + line), 2'd0));
      expect_response($sformatf("miss %0d", line), word_address(14'd5, 8'(8'h80 + line), 2'd0), RESP_MISS_FILL,
                      2'd0, '0);
    end
    wait_idle();
    if (status.pending_count != 4'd8) begin
      fail($sformatf("%0d pending entries, expected 8", status.pending_count));
    end
    send_read(word_address(14'd5, 8'h88, 2'd0));
    expect_response("table full", word_address(14'd5, 8'h88, 2'd0), RESP_MISS_NOFILL, NOFILL_TABLE_FULL, '0);
    for (int line = 0; line < 8; line++) begin
      fill_line({14'd5, 8'(8'h80 + line)});
    end
    wait_idle();
    if (status.pending_count != 4'd0) begin
      fail($sformatf("%0d pending entries left after the fills", status.pending_count));
    end

    // Responses wait for TX room, in order
    $display("TX FIFO stalled");
    tx_stall = 1'b1;
    for (int index = 0; index < 14; index++) begin
      send_read(word_address(14'd5, 8'(8'h80 + index % 8), 2'(index % 4)));
    end
    wait_cycles(200);
    tx_stall = 1'b0;
    for (int index = 0; index < 14; index++) begin
      expect_response($sformatf("stalled read %0d", index), word_address(14'd5, 8'(8'h80 + index % 8), 2'(index % 4)),
                      RESP_HIT, 2'd0, pattern({14'd5, 8'(8'h80 + index % 8)}, index % 4));
    end
    wait_idle();

    // Retirement after repeated corrected reads of one way
    $display("way retirement");
    cfg.retire_threshold = 4'd2;
    wait_cycles(20);
    if (count_retired != 1) begin
      fail($sformatf("%0d ways retired when the threshold fell to 2, expected 1", count_retired));
    end
    cfg.inject_data_mask = 64'h0000_0000_0000_0100;
    cfg.inject_data_arm = 1'b1;
    send_write(word_address(14'd19, 8'h10, 2'd1), 8'h00, 64'h0);
    wait_idle();
    for (int read_index = 0; read_index < 2; read_index++) begin
      send_read(word_address(14'd19, 8'h10, 2'd1));
      expect_response($sformatf("corrected read %0d", read_index), word_address(14'd19, 8'h10, 2'd1), RESP_HIT, 2'd1,
                      pattern({14'd19, 8'h10}, 1));
      wait_idle();
    end
    if (count_retired != 1) begin
      fail($sformatf("%0d ways retired after one upset read twice, expected 1", count_retired));
    end

    // Fail a second word of the place, which counts at once
    cfg.inject_data_mask = 64'h0000_0000_0000_0100;
    cfg.inject_data_arm = 1'b1;
    send_write(word_address(14'd19, 8'h10, 2'd2), 8'h00, 64'h0);
    wait_idle();
    send_read(word_address(14'd19, 8'h10, 2'd2));
    expect_response("corrected read of word 2", word_address(14'd19, 8'h10, 2'd2), RESP_HIT, 2'd1,
                    pattern({14'd19, 8'h10}, 2));
    wait_idle();
    if (count_retired != 2) begin
      fail($sformatf("%0d ways retired, expected 2", count_retired));
    end
    send_read(word_address(14'd19, 8'h10, 2'd1));
    expect_response("read of a retired way", word_address(14'd19, 8'h10, 2'd1), RESP_MISS_FILL, 2'd0, '0);
    fill_line({14'd19, 8'h10});
    wait_idle();
    send_read(word_address(14'd19, 8'h10, 2'd1));
    expect_response("refilled into another way", word_address(14'd19, 8'h10, 2'd1), RESP_HIT, 2'd0,
                    pattern({14'd19, 8'h10}, 1));
    cfg.retire_threshold = 4'd4;

    // Random traffic with the scrubber running, which moves the round-robin pointer
    $display("random traffic");
    random_traffic(traffic_count, traffic_seed);

    // MBIST from the pin, with a stuck output bit in A1
    $display("MBIST with a stuck bit");
    wait_idle();
    force dut.u_data_path.gen_column[1].u_wide.gen_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;
    mbist_pin = 1'b1;
    wait_cycles(20);
    while (!status.mbist_done && cycle < 400000) begin
      @(negedge clk);
    end
    release dut.u_data_path.gen_column[1].u_wide.gen_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5];
    mbist_pin = 1'b0;
    $display("  fail bits %03h", status.mbist_fail);
    if (status.mbist_fail != 11'h002) begin
      fail($sformatf("MBIST fail bits %03h, expected 002 for A1", status.mbist_fail));
    end
    wait_ready("MBIST from the pin");

    // MBIST entry with traffic queued, then the cache is clear again
    $display("MBIST");
    cfg.scrub_enable = 1'b0;

    // Three failures at one place, one short of retirement, to be forgotten by MBIST
    send_read(word_address(line_d[21:8], line_d[7:0], 2'd0));
    expect_response("miss before the failures", word_address(line_d[21:8], line_d[7:0], 2'd0), RESP_MISS_FILL, 2'd0,
                    '0);
    fill_line(line_d);
    wait_idle();
    inject_one_bit(word_address(line_d[21:8], line_d[7:0], 2'd1));
    for (int read_index = 0; read_index < 3; read_index++) begin
      send_read(word_address(line_d[21:8], line_d[7:0], 2'd1));
      expect_response($sformatf("failure %0d before MBIST", read_index), word_address(line_d[21:8], line_d[7:0], 2'd1),
                      RESP_HIT, 2'd1, pattern(line_d, 1));
      wait_idle();
    end
    retired_before = count_retired;

    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    expect_response("miss after the first MBIST", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_MISS_FILL, 2'd0,
                    '0);
    fill_line(line_a);
    wait_idle();
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    cfg.mbist_start = 1'b1;
    expect_response("read accepted before MBIST", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_HIT, 2'd0,
                    pattern(line_a, 0));
    wait_cycles(20);
    if (!status.mbist_busy) begin
      fail("MBIST not busy");
    end
    while (!status.mbist_done && cycle < 400000) begin
      @(negedge clk);
    end
    $display("  MBIST done at cycle %0d, fail bits %03h", cycle, status.mbist_fail);
    if (!status.mbist_done || status.mbist_fail != 11'd0) begin
      fail("MBIST did not pass");
    end
    wait_ready("MBIST");
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    expect_response("miss after MBIST clear", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_MISS_FILL, 2'd0, '0);
    wait_idle();

    // One more failure at the same place after MBIST does not retire the way
    $display("failure places cleared by MBIST");
    send_read(word_address(line_d[21:8], line_d[7:0], 2'd0));
    expect_response("miss after MBIST", word_address(line_d[21:8], line_d[7:0], 2'd0), RESP_MISS_FILL, 2'd0, '0);
    fill_line(line_d);
    wait_idle();
    inject_one_bit(word_address(line_d[21:8], line_d[7:0], 2'd1));
    send_read(word_address(line_d[21:8], line_d[7:0], 2'd1));
    expect_response("failure after MBIST", word_address(line_d[21:8], line_d[7:0], 2'd1), RESP_HIT, 2'd1,
                    pattern(line_d, 1));
    wait_idle();
    if (count_retired != retired_before) begin
      fail("way retired by failures counted before MBIST");
    end

    // MBIST_START while backpressure has left the link quiet. A read that the host starts as rx_ready
    // reopens, before the link sees the hold, must be answered before the test starts.
    $display("MBIST with a stale quiet level");
    backpressure = 1'b1;
    wait_cycles(QUIET_WINDOW + QUIET_DELAY + 10);
    if (!rx_quiet) begin
      fail("bench: link not quiet under backpressure");
    end
    tests_before = count_mbist;
    cfg.mbist_start = 1'b1;
    wait_cycles(4);
    backpressure = 1'b0;
    wait_cycles(1);
    if (!rx_hold || !link_ready || !rx_quiet) begin
      fail("bench: no window with rx_hold high, rx_ready open and a stale quiet level");
    end
    wait_cycles(8);
    send_read(word_address(line_d[21:8], line_d[7:0], 2'd0));
    expect_response("read started as rx_ready reopened", word_address(line_d[21:8], line_d[7:0], 2'd0), RESP_HIT, 2'd0,
                    pattern(line_d, 0));
    if (count_mbist != tests_before) begin
      fail("MBIST started before a read sent in the window was answered");
    end
    while (!status.mbist_done && cycle < 600000) begin
      @(negedge clk);
    end
    if (count_mbist != tests_before + 1 || status.mbist_fail != 11'd0) begin
      fail("MBIST after the stale quiet level did not run or did not pass");
    end
    wait_ready("MBIST with a stale quiet level");

    // Reset clears the cache
    $display("reset in the middle of traffic");
    fill_line(line_a);
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    wait_cycles(3);
    rx_queue = {};
    reset_core();
    responses = {};
    tx_queue = {};
    wait_ready("second reset");
    send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
    expect_response("miss after reset", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_MISS_FILL, 2'd0, '0);
    wait_idle();

    // With the MBIST pin high at reset, the test follows the clear and rx_hold stays high until the clear
    // after the test. The pin is high through the reset, then rises two cycles after it as through the
    // chip's synchronizer.
    for (int pin_delay = 0; pin_delay <= 2; pin_delay += 2) begin
      int cleared;
      int waited;
      logic tested;
      $display("reset with the MBIST pin high, seen %0d cycles after the release", pin_delay);
      mbist_pin = pin_delay == 0;
      reset_core();
      cleared = 0;
      waited = 0;
      tested = 1'b0;
      while ((rx_hold || waited <= pin_delay) && waited < 40000) begin
        if (waited == pin_delay) begin
          mbist_pin = 1'b1;
        end
        @(negedge clk);
        waited++;
        if (status.clearing && !tested) begin
          cleared++;
        end
        if (status.mbist_busy) begin
          tested = 1'b1;
        end
      end
      mbist_pin = 1'b0;
      $display("  %0d clearing cycles before the test, rx_hold high for %0d cycles", cleared, waited);
      if (cleared < 1024) begin
        fail($sformatf("MBIST at reset after %0d clearing cycles, expected the 1024-cycle clear first", cleared));
      end
      if (!tested || !status.mbist_done || status.mbist_fail != 11'd0) begin
        fail("rx_hold fell before MBIST at reset had run and passed");
      end
      send_read(word_address(line_a[21:8], line_a[7:0], 2'd0));
      expect_response("miss after MBIST at reset", word_address(line_a[21:8], line_a[7:0], 2'd0), RESP_MISS_FILL,
                      2'd0, '0);
      wait_idle();
    end

    if (count_voter != 0) begin
      fail($sformatf("voters disagreed in %0d cycles", count_voter));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 3000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
