// P0 arbiter and request register

module arbiter
  import l2c_pkg::*;
  import cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Mode
  input  logic        run,
  input  logic        clear_active,
  input  logic [9:0]  clear_row,

  // Error injection
  input  logic        inject_data_arm,
  input  logic [63:0] inject_data_mask,
  input  logic [14:0] inject_check_mask,
  input  logic        inject_tag_arm,
  input  logic [1:0]  inject_tag_copy,
  input  logic [15:0] inject_tag_mask,

  // Head request
  input  logic        head_read,
  input  logic        head_write,
  input  logic        head_invalidate,
  input  logic        head_fill,
  input  logic [23:0] head_address,
  input  logic [7:0]  head_mask,
  input  logic [3:0][63:0] head_words,
  input  logic [3:0][14:0] head_checks,
  input  logic [21:0] next_line,
  output logic        head_done,

  // Scoreboard
  output logic [7:0]  next_set,
  input  logic        conflict,
  input  logic        free_found,
  input  logic [1:0]  free_entry,
  output logic        allocate,
  output logic [7:0]  allocate_set,
  output logic [78:0] allocate_data,
  output logic        slot_clear,
  output logic [1:0]  slot_clear_entry,
  output logic [1:0]  slot_entry,
  input  logic [78:0] slot_data,
  output logic [7:0]  held_set,
  input  logic        set_held,

  // Pending-miss table
  output logic [21:0] next_fill_line,
  input  logic        fill_hold,
  input  logic        fill_match,
  input  logic [2:0]  fill_index,
  input  logic        fill_stale,
  input  logic [1:0]  fill_way,
  output logic        fill_start,
  output logic        release_entry,
  output logic [2:0]  release_index,

  // Host write slots
  input  logic        host_slot_valid,
  input  host_slot_t  host_slot,
  output logic        host_slot_pop,

  // Retirement
  input  logic        retire_valid,
  input  logic [7:0]  retire_set,
  input  logic [1:0]  retire_way,
  input  logic        retire_set_busy,
  output logic        retire_landed,

  // Scrubber
  input  logic        scrub_valid,
  input  logic [9:0]  scrub_row,
  input  logic [1:0]  scrub_way,
  input  logic        scrub_last,
  output logic        scrub_grant,
  output logic        scrub_set_held,
  input  logic        scrub_slot_valid,
  input  scrub_slot_t scrub_slot,
  input  logic [LANES-1:0][78:0] scrub_codeword,
  input  logic [63:0] scrub_tag_value,
  output logic        scrub_slot_pop,

  // Credits, from the queues and from lookups in P1 to P4
  input  logic [2:0]  host_count,
  input  logic [2:0]  read_count,
  input  logic [2:0]  slots_used,
  input  logic        slot_push,
  input  logic [2:0]  errors_used,
  input  logic        error_push,
  input  logic [2:0]  responses_used,
  input  logic        response_push,
  input  logic [5:0]  tx_free,
  input  logic        tx_push,

  // P0 request register
  output access_t     p0,
  output logic [LANES-1:0][78:0] p0_codeword,
  output logic [63:0] p0_tag_value,
  output logic [15:0] p0_inject_field,
  output logic        scrub_error_room,
  output logic        busy,

  // Events
  output logic        read_event,
  output logic        write_event,
  output logic        invalidate_event,
  output logic        fill_event,
  output logic        fill_dropped,
  output logic        data_injected,
  output logic        tag_injected,
  output logic        disagree
);

  typedef struct packed {
    logic       active;
    logic [2:0] step;
    logic [2:0] index;
    logic [1:0] way;
    logic [1:0] entry;
  } fill_t;

  typedef struct packed {
    logic data;
    logic tag;
  } injected_t;

  fill_t     fill;
  fill_t     fill_next;
  injected_t injected;
  injected_t injected_next;
  access_t   next;
  logic [LANES-1:0][78:0] codeword_next;
  logic [63:0] tag_value_next;
  logic [4:0]  part_disagree;

  // Head request fields
  logic [13:0] head_tag;
  logic [9:0]  head_row;

  assign head_tag = head_address[23:10];
  assign head_row = head_address[9:0];

  assign allocate_set = head_row[9:2];
  assign next_set = next_line[7:0];
  assign next_fill_line = next_line;
  assign allocate_data = {7'd0, head_mask, head_words[0]};
  assign slot_entry = host_slot.entry;
  assign held_set = retire_set;

  // Credits for next cycle: queue room for every host lookup in flight and one more, TX room for
  // every read. A head taken this cycle leaves the head register empty next cycle, so the count
  // leaves out a lookup chosen now.
  typedef struct packed {
    logic       host_room;
    logic       read_room;
    logic       retire_hold;
    logic [3:0] errors_owed;
  } admit_t;

  admit_t     admit;
  admit_t     admit_next;
  logic [2:0] host_in_flight;
  logic [2:0] reads_in_flight;
  logic [3:0] slots_owed;
  logic [3:0] errors_owed;
  logic [3:0] responses_owed;
  logic [6:0] flits_owed;
  logic [5:0] tx_room;

  assign host_in_flight = host_count + {2'd0, p0.lookup && p0.kind != LOOKUP_SCRUB};
  assign reads_in_flight = read_count + {2'd0, p0.lookup && p0.kind == LOOKUP_READ};
  assign slots_owed = {1'b0, slots_used} + {3'd0, slot_push} + {1'b0, host_in_flight};
  assign errors_owed = {1'b0, errors_used} + {3'd0, error_push} + {1'b0, host_in_flight};
  assign responses_owed = {1'b0, responses_used} + {3'd0, response_push} + {1'b0, reads_in_flight};
  assign flits_owed = 7'(responses_owed) * 7'd3;
  assign tx_room = tx_free > {5'd0, tx_push} ? tx_free - {5'd0, tx_push} : 6'd0;

  assign admit_next.host_room = slots_owed < 4'(SLOT_DEPTH) && errors_owed < 4'(ERROR_DEPTH);
  assign admit_next.read_room = responses_owed < 4'(RESPONSE_DEPTH) && flits_owed + 7'd3 <= {1'b0, tx_room};
  assign admit_next.retire_hold = retire_valid && next_set == retire_set;
  assign admit_next.errors_owed = errors_owed;

  tmr_reg #(.WIDTH($bits(admit_t))) u_admit (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (admit_next),
    .q       (admit),
    .disagree(part_disagree[3])
  );

  // A scrub lookup's errors leave room for every host lookup in flight and one taken this cycle
  assign scrub_error_room = admit.errors_owed + {3'd0, p0.lookup && p0.kind != LOOKUP_SCRUB} + 4'd2
                            <= 4'(ERROR_DEPTH);

  // Retirement waits until no lookup of its set can still act on the old tags
  // P0's lookup set is compared from a copy of its own, because P0's row
  // fans out to every macro and stage and arrives late here.
  typedef struct packed {
    logic       lookup;
    logic [7:0] set;
  } lookup_set_t;

  lookup_set_t p0_lookup_set;
  logic        retire_ready;

  assign retire_ready = retire_valid && !set_held && !retire_set_busy
                        && !(p0_lookup_set.lookup && p0_lookup_set.set == retire_set);
  assign scrub_set_held = retire_valid && scrub_row[9:2] == retire_set;

  // Host lookup admission
  logic lookup_ready;

  assign lookup_ready = (head_read || head_write || head_invalidate) && !conflict && !admit.retire_hold
                        && admit.host_room && (head_read ? admit.read_room : free_found);

  // Fill: dropped without an entry, else accepted once its set and rows are free
  logic fill_drop;
  logic fill_ready;

  assign fill_drop = run && head_fill && !fill.active && !fill_hold && (!fill_match || fill_stale);
  assign fill_ready = head_fill && !fill.active && !fill_hold && fill_match && !fill_stale && !conflict && free_found;

  // Scrub slot after the drop rules
  logic [3:0] scrub_data_ways;
  logic [3:0] scrub_invalidate_ways;
  logic       scrub_rewrite;

  assign scrub_data_ways = scrub_slot.data_ways & ~scrub_slot.data_clobber;
  assign scrub_invalidate_ways = scrub_slot.invalidate_ways & ~scrub_slot.tag_clobber;
  assign scrub_rewrite = scrub_slot.rewrite && scrub_slot.tag_clobber == 4'b0000;

  // Injection, once for each arming
  logic inject_data_now;
  logic inject_tag_now;
  logic [78:0] data_pattern;

  assign inject_data_now = inject_data_arm && !injected.data;
  assign inject_tag_now = inject_tag_arm && !injected.tag;
  assign data_pattern = inject_data_now ? {inject_check_mask, inject_data_mask} : 79'd0;

  // Fill word of this step, encoded by the request unit
  logic [1:0]  fill_word;
  logic [78:0] fill_codeword;

  assign fill_word = fill.active ? fill.step[1:0] : 2'd0;
  assign fill_codeword = {head_checks[fill_word], head_words[fill_word]};

  // One-hot turns, in priority order
  // The retirement, the head and the scrub lookup wait for checks made in
  // other units, so every turn is decided once here and the access is merged
  // from the turns in one level, rather than through a chain of selects.
  logic slot_open;
  logic head_open;
  logic head_ready;
  logic clear_turn;
  logic host_turn;
  logic retire_turn;
  logic step_turn;
  logic fill_turn;
  logic lookup_turn;
  logic scrub_slot_turn;
  logic scrub_turn;
  logic last_step;
  logic fill_tag_turn;

  assign slot_open = !clear_active && run && !host_slot_valid;
  assign head_open = slot_open && !retire_ready && !fill.active;
  assign head_ready = fill_ready || lookup_ready;
  assign clear_turn = clear_active;
  assign host_turn = !clear_active && run && host_slot_valid;
  assign retire_turn = slot_open && retire_ready;
  assign step_turn = slot_open && !retire_ready && fill.active;
  assign fill_turn = head_open && fill_ready;
  assign lookup_turn = head_open && lookup_ready;
  assign scrub_slot_turn = head_open && !head_ready && scrub_slot_valid;
  assign scrub_turn = head_open && !head_ready && !scrub_slot_valid && scrub_valid;
  assign last_step = fill.step == 3'd4;
  assign fill_tag_turn = step_turn && last_step;

  // Clear every column of the data row and its tag row in all copies
  access_t clear_access;

  always_comb begin
    clear_access = '0;
    clear_access.row = clear_row;
    clear_access.data_write = 1'b1;
    clear_access.data_ways = 4'b1111;
    clear_access.tag_write = 1'b1;
    clear_access.tag_ways = 4'b1111;
    clear_access.tag_bits = 16'hFFFF;
  end

  // Host write slot, a dropped tag write leaving P0 idle
  access_t host_access;

  always_comb begin
    host_access = '0;
    if (!host_slot.tag_write) begin
      host_access.row = host_slot.row;
      host_access.data_write = 1'b1;
      host_access.data_ways = 4'b0001 << host_slot.way;
    end else if (!(host_slot.droppable && host_slot.clobbered)) begin
      host_access.row = host_slot.row;
      host_access.tag_write = 1'b1;
      host_access.tag_ways = 4'b0001 << host_slot.way;
      host_access.tag_bits = 16'h4000;
    end
  end

  // Retirement
  access_t retire_access;

  always_comb begin
    retire_access = '0;
    retire_access.row = {retire_set, 2'b00};
    retire_access.tag_write = 1'b1;
    retire_access.tag_ways = 4'b0001 << retire_way;
    retire_access.tag_bits = 16'hC000;
  end

  // Fill step, words 1 to 3 and then the tag
  access_t step_access;

  always_comb begin
    step_access = '0;
    step_access.row = {head_row[9:2], fill.step[1:0]};
    if (last_step) begin
      step_access.tag_write = 1'b1;
      step_access.tag_ways = 4'b0001 << fill.way;
      step_access.tag_bits = 16'hFFFF;
      step_access.tag_inject = inject_tag_now ? 3'b001 << inject_tag_copy : 3'b000;
    end else begin
      step_access.data_write = 1'b1;
      step_access.data_ways = 4'b0001 << fill.way;
    end
  end

  // Head, a fill's first word or a host lookup
  access_t head_access;

  always_comb begin
    head_access = '0;
    head_access.row = head_row;
    if (head_fill) begin
      // Word 0 goes in the same cycle as the acceptance
      head_access.data_write = 1'b1;
      head_access.data_ways = 4'b0001 << fill_way;
    end else begin
      head_access.lookup = 1'b1;
      head_access.kind = head_read ? LOOKUP_READ : head_write ? LOOKUP_WRITE : LOOKUP_INVALIDATE;
      head_access.tag = head_tag;
      head_access.entry = free_entry;
      head_access.data_read = !head_invalidate;
      head_access.tag_read = 1'b1;
    end
  end

  // Scrub write slot
  access_t scrub_slot_access;

  always_comb begin
    scrub_slot_access = '0;
    scrub_slot_access.row = scrub_slot.row;
    scrub_slot_access.data_write = |scrub_data_ways;
    scrub_slot_access.data_ways = scrub_data_ways;
    scrub_slot_access.data_pair = LANES == 2;
    if (scrub_rewrite) begin
      scrub_slot_access.tag_write = 1'b1;
      scrub_slot_access.tag_ways = 4'b1111;
      scrub_slot_access.tag_bits = 16'hFFFF;
    end else if (scrub_invalidate_ways != 4'b0000) begin
      scrub_slot_access.tag_write = 1'b1;
      scrub_slot_access.tag_ways = scrub_invalidate_ways;
      scrub_slot_access.tag_bits = 16'h4000;
    end
  end

  // Scrub lookup
  access_t scrub_access;

  always_comb begin
    scrub_access = '0;
    scrub_access.lookup = 1'b1;
    scrub_access.kind = LOOKUP_SCRUB;
    scrub_access.row = scrub_row;
    scrub_access.way = scrub_way;
    scrub_access.last = scrub_last;
    scrub_access.data_read = 1'b1;
    scrub_access.tag_read = 1'b1;
  end

  // Merge the turns, P0 staying idle when none is taken
  assign next = (clear_turn ? clear_access : '0) | (host_turn ? host_access : '0)
                | (retire_turn ? retire_access : '0) | (step_turn ? step_access : '0)
                | (fill_turn || lookup_turn ? head_access : '0)
                | (scrub_slot_turn ? scrub_slot_access : '0) | (scrub_turn ? scrub_access : '0);

  // Handshakes and events of the chosen turn
  always_comb begin
    fill_next = fill;
    if (fill_tag_turn) begin
      fill_next.active = 1'b0;
    end else if (step_turn) begin
      fill_next.step = fill.step + 3'd1;
    end else if (fill_turn) begin
      fill_next.active = 1'b1;
      fill_next.step = 3'd1;
      fill_next.index = fill_index;
      fill_next.way = fill_way;
      fill_next.entry = free_entry;
    end
  end

  assign head_done = fill_drop || fill_tag_turn || lookup_turn;
  assign allocate = fill_turn || (lookup_turn && !head_read);
  assign slot_clear = (host_turn && host_slot.has_entry) || fill_tag_turn;
  assign slot_clear_entry = fill_tag_turn ? fill.entry : host_slot.entry;
  assign fill_start = fill_turn;
  assign release_entry = (fill_drop && fill_match) || fill_tag_turn;
  assign release_index = fill_tag_turn ? fill.index : fill_index;
  assign host_slot_pop = host_turn;
  assign retire_landed = retire_turn;
  assign scrub_slot_pop = scrub_slot_turn;
  assign scrub_grant = scrub_turn;
  assign read_event = lookup_turn && head_read;
  assign write_event = lookup_turn && head_write;
  assign invalidate_event = lookup_turn && head_invalidate;
  assign fill_event = fill_tag_turn;
  assign fill_dropped = fill_drop;
  assign data_injected = inject_data_now && ((host_turn && !host_slot.tag_write) || fill_turn);
  assign tag_injected = inject_tag_now && fill_tag_turn;

  // Clear an injection flag once its arm bit is seen low
  assign injected_next.data = inject_data_arm && (injected.data || data_injected);
  assign injected_next.tag = inject_tag_arm && (injected.tag || tag_injected);

  // P0 request register
  tmr_reg #(.WIDTH($bits(access_t))) u_p0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (next),
    .q       (p0),
    .disagree(part_disagree[0])
  );

  tmr_reg #(.WIDTH($bits(lookup_set_t))) u_p0_lookup_set (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       ({next.lookup, next.row[9:2]}),
    .q       (p0_lookup_set),
    .disagree(part_disagree[4])
  );

  // Write data of P0
  // The data path reads the codeword only in a data write (lane 1 only in a
  // paired scrub write), and the tag path reads the tag value and injection
  // field only in a tag write. Each is therefore loaded on a wider enable
  // than its write, from a select that leaves out every turn that writes
  // nothing of its kind.
  logic codeword_load;
  logic tag_value_load;

  assign codeword_load = clear_active || (run && (host_slot_valid ? !host_slot.tag_write
                         : fill.active ? !last_step : head_fill || scrub_slot_valid));
  assign tag_value_load = clear_active || (run && (host_slot_valid ? host_slot.tag_write
                          : retire_valid || (fill.active ? last_step : scrub_slot_valid)));

  // Codeword selects
  logic        codeword_host;
  logic        codeword_fill;
  logic        codeword_scrub;
  logic [78:0] fill_pattern;

  assign codeword_host = !clear_active && host_slot_valid;
  assign codeword_fill = !clear_active && !host_slot_valid && (fill.active || fill_ready);
  assign codeword_scrub = !clear_active && !host_slot_valid && !fill.active && !fill_ready;
  assign fill_pattern = fill.active ? 79'd0 : data_pattern;

  always_comb begin
    codeword_next = scrub_codeword;
    codeword_next[0] = (codeword_host ? slot_data ^ data_pattern : 79'd0)
                       | (codeword_fill ? fill_codeword ^ fill_pattern : 79'd0)
                       | (codeword_scrub ? scrub_codeword[0] : 79'd0);
  end

  // Tag value selects
  logic tag_value_retire;
  logic tag_value_fill;
  logic tag_value_scrub;

  assign tag_value_retire = !clear_active && !host_slot_valid && retire_ready;
  assign tag_value_fill = !clear_active && !host_slot_valid && !retire_ready && fill.active;
  assign tag_value_scrub = !clear_active && !host_slot_valid && !retire_ready && !fill.active && scrub_rewrite;
  assign tag_value_next = (tag_value_retire ? {4{16'h8000}} : 64'd0) | (tag_value_fill ? {4{2'b01, head_tag}} : 64'd0)
                          | (tag_value_scrub ? scrub_tag_value : 64'd0);

  logic codeword_clk;
  logic tag_value_clk;

  clock_gate u_codeword_gate (
    .clk      (clk),
    .enable   (codeword_load),
    .scan_en  (scan_en),
    .gated_clk(codeword_clk)
  );

  clock_gate u_tag_value_gate (
    .clk      (clk),
    .enable   (tag_value_load),
    .scan_en  (scan_en),
    .gated_clk(tag_value_clk)
  );

  always_ff @(posedge codeword_clk) begin
    p0_codeword <= codeword_next;
  end

  always_ff @(posedge tag_value_clk) begin
    p0_tag_value <= tag_value_next;
    p0_inject_field <= inject_tag_mask;
  end

  tmr_reg #(.WIDTH($bits(fill_t))) u_fill (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (fill_next),
    .q       (fill),
    .disagree(part_disagree[1])
  );

  tmr_reg #(.WIDTH($bits(injected_t))) u_injected (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (injected_next),
    .q       (injected),
    .disagree(part_disagree[2])
  );

  assign busy = fill.active || p0.lookup || p0.data_write || p0.tag_write;
  assign disagree = |part_disagree;

endmodule
