// Colfax-L2C bench reference model

package l2c_tb_pkg;

  // The model's classes live in this package, and fields are cut from int arguments
  /* verilator lint_off DECLFILENAME */
  /* verilator lint_off UNUSEDSIGNAL */

  // Request opcodes and response types
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_FILL = 4'h3;
  localparam logic [3:0] OP_INVALIDATE = 4'h4;

  localparam logic [3:0] RESP_HIT = 4'h1;
  localparam logic [3:0] RESP_MISS_FILL = 4'h2;
  localparam logic [3:0] RESP_MISS_NO_FILL = 4'h3;

  // Miss reasons, as bits of an allowed set
  localparam int REASON_TABLE_FULL = 0;
  localparam int REASON_PENDING = 1;
  localparam int REASON_NO_WAY = 2;
  localparam int REASON_UNCORRECTABLE = 3;

  // Register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST_RESULT = 7'h03;
  localparam logic [6:0] REG_SCRUB_GAP = 7'h04;
  localparam logic [6:0] REG_RETIRE_THRESHOLD = 7'h05;
  localparam logic [6:0] REG_INJECT_CONTROL = 7'h06;
  localparam logic [6:0] REG_INJECT_DATA_LO = 7'h07;
  localparam logic [6:0] REG_INJECT_DATA_HI = 7'h08;
  localparam logic [6:0] REG_INJECT_CHECK = 7'h09;
  localparam logic [6:0] REG_INJECT_TAG = 7'h0A;
  localparam logic [6:0] REG_COUNTER_BASE = 7'h10;
  localparam logic [6:0] REG_ERROR_LOG0 = 7'h20;
  localparam logic [6:0] REG_RETIRE_LOG = 7'h24;

  // CONTROL bits
  localparam logic [31:0] CONTROL_CORE_RESET = 32'h01;
  localparam logic [31:0] CONTROL_LINK_RESET = 32'h02;
  localparam logic [31:0] CONTROL_MBIST_START = 32'h04;
  localparam logic [31:0] CONTROL_SCRUB_ENABLE = 32'h08;
  localparam logic [31:0] CONTROL_RETIRE_ENABLE = 32'h10;

  // Counters in address order from 0x10
  localparam int COUNTERS = 15;
  localparam int CNT_READS = 0;
  localparam int CNT_READ_HITS = 1;
  localparam int CNT_WRITES = 2;
  localparam int CNT_WRITE_HITS = 3;
  localparam int CNT_FILLS = 4;
  localparam int CNT_FILLS_DROPPED = 5;
  localparam int CNT_INVALIDATES = 6;
  localparam int CNT_CORRECTED = 7;
  localparam int CNT_UNCORRECTABLE = 8;
  localparam int CNT_TAG_REPAIRS = 9;
  localparam int CNT_SCRUB_PASSES = 10;
  localparam int CNT_WAYS_RETIRED = 11;
  localparam int CNT_VOTER_UPSETS = 12;
  localparam int CNT_PROTOCOL_ERRORS = 13;
  localparam int CNT_FLITS_DISCARDED = 14;

  localparam int COUNTER_MAX = 32'hFFFF;
  localparam int PENDING_ENTRIES = 8;

  // Error log kinds
  localparam int KIND_CORRECTED = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_TAG_COPY = 3;

  // Outcomes of a read
  localparam int OUTCOME_HIT = 0;
  localparam int OUTCOME_MISS_FILL = 1;
  localparam int OUTCOME_NO_FILL = 2;

  function automatic string counter_name(int index);
    case (index)
      CNT_READS: return "READS";
      CNT_READ_HITS: return "READ_HITS";
      CNT_WRITES: return "WRITES";
      CNT_WRITE_HITS: return "WRITE_HITS";
      CNT_FILLS: return "FILLS";
      CNT_FILLS_DROPPED: return "FILLS_DROPPED";
      CNT_INVALIDATES: return "INVALIDATES";
      CNT_CORRECTED: return "CORRECTED";
      CNT_UNCORRECTABLE: return "UNCORRECTABLE";
      CNT_TAG_REPAIRS: return "TAG_REPAIRS";
      CNT_SCRUB_PASSES: return "SCRUB_PASSES";
      CNT_WAYS_RETIRED: return "WAYS_RETIRED";
      CNT_VOTER_UPSETS: return "VOTER_UPSETS";
      CNT_PROTOCOL_ERRORS: return "PROTOCOL_ERRORS";
      default: return "FLITS_DISCARDED";
    endcase
  endfunction

  // Address fields
  function automatic logic [23:0] word_address(int tag, int set, int word);
    return {tag[13:0], set[7:0], word[1:0]};
  endfunction

  function automatic logic [21:0] line_address(int tag, int set);
    return {tag[13:0], set[7:0]};
  endfunction

  // Memory contents that the host starts from, distinct for every word
  function automatic logic [63:0] initial_word(logic [23:0] address);
    logic [63:0] value;
    value = {40'h0, address} * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29) ^ 64'h0F1E_2D3C_4B5A_6978;
    return value;
  endfunction

  function automatic int weight(logic [63:0] data_pattern, logic [14:0] check_pattern);
    return $countones(data_pattern) + $countones(check_pattern);
  endfunction

  // One expected response, filled in by the model and completed by the monitor
  class read_expect;
    logic [23:0] address;
    int          outcome;
    bit          corrected;
    logic [63:0] data;
    bit   [3:0]  reasons;
    int          entry_id;
    int          set_index;
    bit   [3:0]  valid_ways;
    bit   [3:0]  retired_ways;
    int          reserved_ids[$];
    bit          optional;
    bit          either;
    bit          free;
    realtime     sent_time;
    bit          received;
    logic [31:0] header;
    logic [63:0] received_data;
    int          victim;
    realtime     header_time;

    function new(logic [23:0] read_address);
      address = read_address;
      outcome = OUTCOME_HIT;
      corrected = 1'b0;
      data = '0;
      reasons = '0;
      entry_id = -1;
      set_index = int'(read_address[9:2]);
      valid_ways = '0;
      retired_ways = '0;
      optional = 1'b0;
      either = 1'b0;
      free = 1'b0;
      sent_time = 0.0;
      received = 1'b0;
      header = '0;
      received_data = '0;
      victim = -1;
      header_time = 0.0;
    endfunction
  endclass

  // One pending-miss entry
  class miss_entry;
    int          id;
    logic [21:0] line;
    int          way;
    bit          stale;

    function new(int entry_id, logic [21:0] miss_line);
      id = entry_id;
      line = miss_line;
      way = -1;
      stale = 1'b0;
    endfunction
  endclass

  // Host messages
  localparam int MSG_READ = 0;
  localparam int MSG_WRITE = 1;
  localparam int MSG_FILL = 2;
  localparam int MSG_INVALIDATE = 3;
  localparam int MSG_RAW = 4;

  class host_request;
    int          kind;
    logic [23:0] address;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [31:0] raw_header;
    int          hold_after;
    int          gap_after;
    int          gap_cycles;
    int          idle_before;
    bit          free;
    read_expect  result;
    bit          has_result;
    realtime     start_time;
    bit          started;
    bit          finished;
    bit          write_hit;

    function new(int message_kind, logic [23:0] message_address);
      kind = message_kind;
      address = message_address;
      mask = '0;
      data = '0;
      raw_header = '0;
      hold_after = -1;
      gap_after = -1;
      gap_cycles = 0;
      idle_before = 0;
      free = 1'b0;
      has_result = 1'b0;
      start_time = 0.0;
      started = 1'b0;
      finished = 1'b0;
      write_hit = 1'b0;
    endfunction

    function int length();
      case (kind)
        MSG_WRITE: return 4;
        MSG_FILL: return 9;
        default: return 1;
      endcase
    endfunction
  endclass

  // Cache, pending-miss table, error manager and registers as the interface page states them
  class l2c_model;
    bit          valid[256][4];
    bit          retired[256][4];
    logic [13:0] tags[256][4];
    logic [63:0] cache_data[1024][4];
    int          bad_bits[1024][4];
    bit          failure_counted[1024][4];
    int          tag_fault_way[256];

    miss_entry   pending[$];
    int          entry_ways[int];
    int          next_entry_id;

    logic [63:0] memory[logic [23:0]];

    int          count_low[COUNTERS];
    int          count_high[COUNTERS];
    logic [31:0] error_log[4];
    bit          log_known;
    logic [31:0] retire_log;

    logic [31:0] control;
    int          retire_threshold;
    bit          data_arm;
    bit          tag_arm;
    int          tag_copy;
    logic [63:0] inject_data;
    logic [14:0] inject_check;
    logic [15:0] inject_tag;

    // Round-robin pointer, unknown after MBIST until a victim shows it
    int          victim_pointer;
    bit          pointer_known;

    // Line that a read found uncorrectable, while lookups right behind it may still hit
    logic [21:0] doomed_line;
    int          doomed_way;
    bit          doomed;

    // Error manager places: set, way and failure count, newest first
    int          place_set[$];
    int          place_way[$];
    int          place_count[$];

    // Set while a reset may discard what is sent
    bit          uncertain;
    string       problem;

    function new();
      memory.delete();
      chip_reset();
    endfunction

    // Resets
    function void clear_cache();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          valid[set][way] = 1'b0;
          retired[set][way] = 1'b0;
          tags[set][way] = '0;
        end
        tag_fault_way[set] = -1;
      end
      for (int row = 0; row < 1024; row++) begin
        for (int way = 0; way < 4; way++) begin
          cache_data[row][way] = '0;
          bad_bits[row][way] = 0;
          failure_counted[row][way] = 1'b0;
        end
      end
      pending.delete();
      doomed = 1'b0;
    endfunction

    function void clear_places();
      place_set.delete();
      place_way.delete();
      place_count.delete();
      foreach (failure_counted[row, way]) failure_counted[row][way] = 1'b0;
    endfunction

    function void chip_reset();
      clear_cache();
      clear_places();
      victim_pointer = 0;
      pointer_known = 1'b1;
      entry_ways.delete();
      next_entry_id = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        count_low[index] = 0;
        count_high[index] = 0;
      end
      for (int index = 0; index < 4; index++) error_log[index] = '0;
      log_known = 1'b1;
      retire_log = '0;
      control = 32'h18;
      retire_threshold = 4;
      data_arm = 1'b0;
      tag_arm = 1'b0;
      tag_copy = 0;
      inject_data = '0;
      inject_check = '0;
      inject_tag = '0;
      uncertain = 1'b0;
      problem = "";
    endfunction

    function void core_reset();
      clear_cache();
      clear_places();
      victim_pointer = 0;
      pointer_known = 1'b1;
      uncertain = 1'b0;
    endfunction

    // MBIST clears the pending-miss table, the cache and the error manager.
    // Whether it resets the round-robin pointer is not stated, so the next round-robin victim sets it.
    function void mbist();
      clear_cache();
      clear_places();
      pointer_known = 1'b0;
    endfunction

    // Counters
    function void count(int index);
      if (uncertain) begin
        maybe(index);
        return;
      end
      if (count_low[index] < COUNTER_MAX) count_low[index]++;
      if (count_high[index] < COUNTER_MAX) count_high[index]++;
    endfunction

    // Settle a count that was left as a range, once the chip has shown the outcome
    function void confirm(int index);
      if (count_low[index] < count_high[index]) count_low[index]++;
    endfunction

    function void maybe(int index);
      if (count_high[index] < COUNTER_MAX) count_high[index]++;
    endfunction

    function void maybe_many(int index, int amount);
      count_high[index] = (count_high[index] + amount > COUNTER_MAX) ? COUNTER_MAX : count_high[index] + amount;
    endfunction

    function void count_many(int index, int amount);
      for (int step = 0; step < amount; step++) count(index);
    endfunction

    // Adopt a counter value read from the chip once it has been judged
    function void adopt(int index, int value);
      count_low[index] = value;
      count_high[index] = value;
    endfunction

    function void log_error(bit scrub, int kind, int way, int row);
      logic [31:0] entry;
      entry = '0;
      entry[31] = 1'b1;
      entry[30] = scrub;
      entry[29:28] = kind[1:0];
      entry[25:24] = way[1:0];
      entry[9:0] = row[9:0];
      for (int index = 3; index > 0; index--) error_log[index] = error_log[index - 1];
      error_log[0] = entry;
    endfunction

    // Memory
    function logic [63:0] memory_word(logic [23:0] address);
      if (memory.exists(address)) return memory[address];
      return initial_word(address);
    endfunction

    function void set_memory(logic [23:0] address, logic [63:0] value);
      memory[address] = value;
    endfunction

    // Lookups
    function int find_way(logic [21:0] line);
      int set;
      set = int'(line[7:0]);
      for (int way = 0; way < 4; way++) begin
        if (valid[set][way] && !retired[set][way] && tags[set][way] == line[21:8]) return way;
      end
      return -1;
    endfunction

    function int find_entry(logic [21:0] line);
      foreach (pending[index]) begin
        if (pending[index].line == line) return index;
      end
      return -1;
    endfunction

    function int entries_in_set(int set);
      int total;
      total = 0;
      foreach (pending[index]) begin
        if (int'(pending[index].line[7:0]) == set) total++;
      end
      return total;
    endfunction

    // Usable ways count retired ways and pending reservations once each
    function int usable_ways(int set);
      int taken;
      bit [3:0] counted;
      counted = '0;
      taken = 0;
      for (int way = 0; way < 4; way++) begin
        if (retired[set][way]) counted[way] = 1'b1;
      end
      foreach (pending[index]) begin
        if (int'(pending[index].line[7:0]) != set) continue;
        if (pending[index].way < 0) taken++;
        else counted[pending[index].way] = 1'b1;
      end
      return 4 - $countones(counted) - taken;
    endfunction

    // Host tag lookups count a copy that the vote outvotes
    function void tag_lookup(int set);
      if (tag_fault_way[set] < 0) return;
      count(CNT_TAG_REPAIRS);
      log_error(1'b0, KIND_TAG_COPY, tag_fault_way[set], set * 4);
    endfunction

    // Error manager
    function void rewrite_word(int row, int way);
      bad_bits[row][way] = 0;
      failure_counted[row][way] = 1'b0;
    endfunction

    function void retire(int set, int way);
      if (retired[set][way]) return;
      retired[set][way] = 1'b1;
      valid[set][way] = 1'b0;
      if (tag_fault_way[set] == way) tag_fault_way[set] = -1;
      count(CNT_WAYS_RETIRED);
      retire_log = '0;
      retire_log[31] = 1'b1;
      retire_log[25:24] = way[1:0];
      retire_log[7:0] = set[7:0];
      foreach (pending[index]) begin
        if (int'(pending[index].line[7:0]) == set && pending[index].way == way) pending[index].stale = 1'b1;
      end
    endfunction

    // A failure in a retired way opens no place. A word that has failed counts again at its place only
    // once it has been rewritten, so one soft error read many times is one failure. A failure that is
    // not counted still moves its place to the front, and a place that leaves the table of four takes
    // the memory of its words with it.
    function void place_failed(int row, int way);
      int set;
      int found;
      int failures;
      set = row / 4;
      if (retired[set][way]) return;
      found = -1;
      foreach (place_set[index]) begin
        if (place_set[index] == set && place_way[index] == way) found = index;
      end
      failures = 0;
      if (found >= 0) begin
        failures = place_count[found];
        place_set.delete(found);
        place_way.delete(found);
        place_count.delete(found);
      end
      if (!failure_counted[row][way]) begin
        failure_counted[row][way] = 1'b1;
        failures++;
      end
      place_set.push_front(set);
      place_way.push_front(way);
      place_count.push_front(failures);
      if (place_set.size() > 4) begin
        for (int word = 0; word < 4; word++) failure_counted[place_set[4] * 4 + word][place_way[4]] = 1'b0;
        void'(place_set.pop_back());
        void'(place_way.pop_back());
        void'(place_count.pop_back());
      end
      if ((control & CONTROL_RETIRE_ENABLE) != 0 && retire_threshold != 0 && failures >= retire_threshold) begin
        retire(set, way);
        void'(place_set.pop_front());
        void'(place_way.pop_front());
        void'(place_count.pop_front());
      end
    endfunction

    // Requests in arrival order
    function read_expect read(logic [23:0] address);
      read_expect expect_read;
      logic [21:0] line;
      int set;
      int row;
      int way;
      bit [3:0] reasons;

      expect_read = new(address);
      expect_read.optional = uncertain;
      line = address[23:2];
      set = int'(line[7:0]);
      row = int'(address[9:0]);
      count(CNT_READS);
      tag_lookup(set);

      // Right behind a read that found the line uncorrectable, either a hit on a clean word or a miss
      if (doomed && line == doomed_line) begin
        if (bad_bits[row][doomed_way] != 0) problem = $sformatf("read %h right behind an uncorrectable read is not clean", address);
        expect_read.either = 1'b1;
        expect_read.outcome = OUTCOME_MISS_FILL;
        expect_read.data = cache_data[row][doomed_way];
        maybe(CNT_READ_HITS);
        snapshot_ways(expect_read, set);
        return expect_read;
      end
      way = find_way(line);

      // Hit, corrected hit or uncorrectable word
      if (way >= 0) begin
        if (bad_bits[row][way] >= 3) begin
          expect_read.outcome = OUTCOME_NO_FILL;
          expect_read.reasons[REASON_UNCORRECTABLE] = 1'b1;
          count(CNT_UNCORRECTABLE);
          log_error(1'b0, KIND_UNCORRECTABLE, way, row);
          valid[set][way] = 1'b0;
          doomed = 1'b1;
          doomed_line = line;
          doomed_way = way;
          place_failed(row, way);
        end else begin
          expect_read.outcome = OUTCOME_HIT;
          expect_read.data = cache_data[row][way];
          expect_read.corrected = bad_bits[row][way] > 0;
          count(CNT_READ_HITS);
          if (expect_read.corrected) begin
            count(CNT_CORRECTED);
            log_error(1'b0, KIND_CORRECTED, way, row);
            place_failed(row, way);
          end
        end
        return expect_read;
      end

      // Miss with no fill, the pending line first, then the full table, then no usable way
      reasons = '0;
      if (find_entry(line) >= 0) reasons[REASON_PENDING] = 1'b1;
      else if (pending.size() >= PENDING_ENTRIES) reasons[REASON_TABLE_FULL] = 1'b1;
      else if (usable_ways(set) <= 0) reasons[REASON_NO_WAY] = 1'b1;
      if (reasons != 0) begin
        expect_read.outcome = OUTCOME_NO_FILL;
        expect_read.reasons = reasons;
        return expect_read;
      end

      // Miss with a fill, whose victim is judged when the response names it
      expect_read.outcome = OUTCOME_MISS_FILL;
      snapshot_ways(expect_read, set);
      add_entry(expect_read);
      return expect_read;
    endfunction

    // Ways of the set as the victim choice sees them
    function void snapshot_ways(read_expect expect_read, int set);
      for (int way_index = 0; way_index < 4; way_index++) begin
        expect_read.valid_ways[way_index] = valid[set][way_index];
        expect_read.retired_ways[way_index] = retired[set][way_index];
      end
      foreach (pending[index]) begin
        if (int'(pending[index].line[7:0]) == set) expect_read.reserved_ids.push_back(pending[index].id);
      end
    endfunction

    function void add_entry(read_expect expect_read);
      miss_entry entry;
      entry = new(next_entry_id, expect_read.address[23:2]);
      next_entry_id++;
      expect_read.entry_id = entry.id;
      pending.push_back(entry);
    endfunction

    // A lookup that read its tag row before an error slot of its set landed still finds its line in that way.
    // It fails on the word again or hits on a clean one.
    function read_expect read_before_slot(logic [23:0] address, int way);
      read_expect expect_read;
      int set;
      int row;
      expect_read = new(address);
      set = int'(address[9:2]);
      row = int'(address[9:0]);
      count(CNT_READS);
      tag_lookup(set);
      if (bad_bits[row][way] >= 3) begin
        expect_read.outcome = OUTCOME_NO_FILL;
        expect_read.reasons[REASON_UNCORRECTABLE] = 1'b1;
        count(CNT_UNCORRECTABLE);
        log_error(1'b0, KIND_UNCORRECTABLE, way, row);
        valid[set][way] = 1'b0;
        place_failed(row, way);
      end else begin
        expect_read.outcome = OUTCOME_HIT;
        expect_read.data = cache_data[row][way];
        expect_read.corrected = bad_bits[row][way] > 0;
        count(CNT_READ_HITS);
        if (expect_read.corrected) begin
          count(CNT_CORRECTED);
          log_error(1'b0, KIND_CORRECTED, way, row);
          place_failed(row, way);
        end
      end
      return expect_read;
    endfunction

    // A miss that chose a way before its retirement landed. The retirement marks the new entry stale.
    function read_expect miss_before_retirement(logic [23:0] address, int way);
      read_expect expect_read;
      expect_read = new(address);
      expect_read.outcome = OUTCOME_MISS_FILL;
      expect_read.victim = way;
      count(CNT_READS);
      tag_lookup(int'(address[9:2]));
      add_entry(expect_read);
      entry_ways[expect_read.entry_id] = way;
      pending[pending.size() - 1].way = way;
      pending[pending.size() - 1].stale = 1'b1;
      return expect_read;
    endfunction

    // Setting RETIRE_ENABLE or lowering RETIRE_THRESHOLD retires every place already at the threshold
    function void retire_reached();
      for (int index = place_set.size() - 1; index >= 0; index--) begin
        if ((control & CONTROL_RETIRE_ENABLE) != 0 && retire_threshold != 0 && place_count[index] >= retire_threshold) begin
          retire(place_set[index], place_way[index]);
          place_set.delete(index);
          place_way.delete(index);
          place_count.delete(index);
        end
      end
    endfunction

    // A read behind an uncorrectable one resolves when its header arrives. Nothing else may be in flight.
    function void resolve_either(read_expect expect_read, bit hit);
      expect_read.either = 1'b0;
      if (hit) begin
        expect_read.outcome = OUTCOME_HIT;
        confirm(CNT_READ_HITS);
      end else begin
        expect_read.outcome = OUTCOME_MISS_FILL;
        add_entry(expect_read);
      end
    endfunction

    // Returns an empty string when the victim is legal, and records it
    function string take_victim(read_expect expect_read, int way);
      bit [3:0] reserved;
      bit [3:0] usable;
      bit [3:0] free_ways;
      int lowest;
      string message;

      reserved = '0;
      foreach (expect_read.reserved_ids[index]) begin
        int id;
        id = expect_read.reserved_ids[index];
        if (!entry_ways.exists(id)) return $sformatf("victim of an earlier miss in set %0d is still unknown", expect_read.set_index);
        reserved[entry_ways[id]] = 1'b1;
      end
      usable = ~expect_read.retired_ways & ~reserved;
      free_ways = usable & ~expect_read.valid_ways;
      message = "";
      if (!usable[way]) begin
        message = $sformatf("victim way %0d is retired or reserved (retired %b reserved %b)", way, expect_read.retired_ways, reserved);
      end else if (free_ways != 0) begin
        lowest = 0;
        while (!free_ways[lowest]) lowest++;
        if (way != lowest) message = $sformatf("victim way %0d, but way %0d is the lowest free way (valid %b retired %b reserved %b)", way, lowest, expect_read.valid_ways, expect_read.retired_ways, reserved);
      end else begin

        // Every usable way is valid: the first usable way at or after the pointer
        lowest = victim_pointer;
        while (!usable[lowest]) lowest = (lowest + 1) % 4;
        if (pointer_known && way != lowest)
          message = $sformatf("victim way %0d, but the round-robin pointer at %0d gives way %0d (retired %b reserved %b)", way, victim_pointer, lowest, expect_read.retired_ways, reserved);
        victim_pointer = (way + 1) % 4;
        pointer_known = 1'b1;
      end
      entry_ways[expect_read.entry_id] = way;
      foreach (pending[index]) begin
        if (pending[index].id == expect_read.entry_id) pending[index].way = way;
      end
      return message;
    endfunction

    function logic [63:0] memory_write(logic [23:0] address, logic [7:0] mask, logic [63:0] value);
      logic [63:0] merged;
      merged = memory_word(address);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (mask[byte_index]) merged[byte_index * 8 +: 8] = value[byte_index * 8 +: 8];
      end
      set_memory(address, merged);
      return merged;
    endfunction

    function void write(logic [23:0] address, logic [7:0] mask, logic [63:0] value);
      logic [21:0] line;
      logic [63:0] merged;
      int set;
      int row;
      int way;
      int entry_index;

      line = address[23:2];
      set = int'(line[7:0]);
      row = int'(address[9:0]);
      merged = memory_write(address, mask, value);
      count(CNT_WRITES);
      way = find_way(line);
      if (way >= 0) begin
        if (tag_fault_way[set] >= 0) begin
          maybe(CNT_TAG_REPAIRS);
          log_known = 1'b0;
        end
        if (mask == 8'h00 && (bad_bits[row][way] != 0 || data_arm))
          problem = $sformatf("write %h with mask 0 over a bad word or with an injection armed", address);

        // The old word is decoded like a read. An uncorrectable one invalidates the line instead, and the
        // write is then not a write hit, as an uncorrectable read is not a read hit.
        if (bad_bits[row][way] >= 3) begin
          count(CNT_UNCORRECTABLE);
          log_error(1'b0, KIND_UNCORRECTABLE, way, row);
          valid[set][way] = 1'b0;
          place_failed(row, way);
          return;
        end
        if (bad_bits[row][way] > 0) begin
          count(CNT_CORRECTED);
          log_error(1'b0, KIND_CORRECTED, way, row);
          place_failed(row, way);

          // What a write does to a way that it has just retired cannot be seen, except for an armed injection
          if (retired[set][way]) begin
            if (data_arm) problem = $sformatf("write %h retires its way with an injection armed", address);
            count(CNT_WRITE_HITS);
            return;
          end
        end
        count(CNT_WRITE_HITS);
        cache_data[row][way] = merged;
        rewrite_word(row, way);
        if (data_arm && mask != 8'h00) begin
          bad_bits[row][way] = weight(inject_data, inject_check);
          data_arm = 1'b0;
        end
        return;
      end
      entry_index = find_entry(line);
      if (entry_index >= 0) pending[entry_index].stale = 1'b1;
    endfunction

    function string fill(logic [21:0] line, output logic [63:0] words[4]);
      int set;
      int entry_index;
      int way;
      miss_entry entry;

      set = int'(line[7:0]);
      for (int word = 0; word < 4; word++) words[word] = memory_word({line, word[1:0]});
      if (uncertain) maybe(CNT_FILLS_DROPPED);
      entry_index = find_entry(line);
      if (entry_index < 0) begin
        count(CNT_FILLS_DROPPED);
        return "";
      end
      entry = pending[entry_index];
      pending.delete(entry_index);
      if (entry.stale) begin
        count(CNT_FILLS_DROPPED);
        return "";
      end
      if (entry.way < 0) return $sformatf("fill of line %h sent before its miss response", line);
      way = entry.way;

      // Data rows, then the tag row
      for (int word = 0; word < 4; word++) begin
        cache_data[set * 4 + word][way] = words[word];
        rewrite_word(set * 4 + word, way);
      end
      if (data_arm) begin
        bad_bits[set * 4][way] = weight(inject_data, inject_check);
        data_arm = 1'b0;
      end
      valid[set][way] = 1'b1;
      tags[set][way] = line[21:8];
      if (tag_fault_way[set] == way) tag_fault_way[set] = -1;
      if (tag_arm) begin
        if (inject_tag != 0 && tag_copy != 3) tag_fault_way[set] = way;
        tag_arm = 1'b0;
      end
      count(CNT_FILLS);
      return "";
    endfunction

    function void invalidate(logic [21:0] line);
      int set;
      int way;
      int entry_index;
      set = int'(line[7:0]);
      count(CNT_INVALIDATES);
      way = find_way(line);
      if (way >= 0) begin
        valid[set][way] = 1'b0;
        if (tag_fault_way[set] >= 0) begin
          maybe(CNT_TAG_REPAIRS);
          log_known = 1'b0;
        end
      end
      entry_index = find_entry(line);
      if (entry_index >= 0) pending[entry_index].stale = 1'b1;
    endfunction

    function void unknown_opcode();
      count(CNT_PROTOCOL_ERRORS);
    endfunction

    // Register writes that the model follows
    function void register_written(logic [6:0] address, logic [31:0] value);
      case (address)
        REG_CONTROL: begin
          control = value & 32'h1F;
          retire_reached();
        end
        REG_RETIRE_THRESHOLD: begin
          retire_threshold = int'(value[3:0]);
          retire_reached();
        end
        REG_INJECT_CONTROL: begin
          data_arm = value[0];
          tag_arm = value[1];
          tag_copy = int'(value[3:2]);
        end
        REG_INJECT_DATA_LO: inject_data[31:0] = value;
        REG_INJECT_DATA_HI: inject_data[63:32] = value;
        REG_INJECT_CHECK: inject_check = value[14:0];
        REG_INJECT_TAG: inject_tag = value[15:0];
        default: begin
          if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 7'(COUNTERS)) adopt(int'(address) - int'(REG_COUNTER_BASE), 0);
        end
      endcase
    endfunction
  endclass

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on DECLFILENAME */

endpackage
