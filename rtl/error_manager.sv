// Error events, failure places and way retirement

module error_manager
  import l2c_pkg::*;
  import cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         retire_enable,
  input  logic [3:0]   retire_threshold,
  input  logic         clear_places,

  input  logic         push,
  input  error_entry_t push_error,
  input  access_t      p0,
  output logic [2:0]   used,
  output logic         idle,

  // Retirement waiting for its tag write
  output logic         retire_valid,
  output logic [7:0]   retire_set,
  output logic [1:0]   retire_way,
  input  logic         retire_done,

  // One logged error a cycle
  output logic         corrected,
  output logic         uncorrectable,
  output logic         tag_repair,
  output logic         error_valid,
  output logic         error_scrub,
  output logic [1:0]   error_kind,
  output logic [1:0]   error_way,
  output logic [9:0]   error_row,
  output logic         disagree
);

  localparam int PARTS = LANES + 1;

  typedef struct packed {
    logic [1:0]       write_index;
    logic [1:0]       read_index;
    logic [2:0]       count;
    logic [PARTS-1:0] done;
  } pointer_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] set;
    logic [1:0] way;
    logic [3:0] failures;
    logic [3:0]      failed;
    logic [3:0][1:0] rewrites;
  } place_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] set;
    logic [1:0] way;
  } retire_t;

  pointer_t     pointer;
  pointer_t     pointer_next;
  error_entry_t [ERROR_DEPTH-1:0] queue;
  // The queued clobber bits are unused, because the write counts below carry them on
  // verilator lint_off UNUSEDSIGNAL
  error_entry_t head;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   part_disagree;

  // Queue of errors found in P5
  for (genvar i = 0; i < ERROR_DEPTH; i++) begin : gen_queue
    logic         queue_clk;
    error_entry_t stored;

    clock_gate u_queue_gate (
      .clk      (clk),
      .enable   (push && pointer.write_index == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= push_error;
    end

    assign queue[i] = stored;
  end

  assign head = queue[pointer.read_index];

  // Count, up to 3, the writes that reach each queued entry's word in each
  // way after its lookup read it, and mark the ways retired since. A
  // retirement that lands while a lookup of its set is in P4 or P5 reaches
  // that lookup's entry through the landed record.
  retire_t    retire;
  retire_t    landed;
  logic [3:0]      push_word_writes;
  logic [3:0][1:0] push_writes;
  logic [3:0]      push_retired;
  logic [3:0]      head_word_writes;
  logic [3:0][1:0] head_writes;
  logic [3:0]      head_retired;
  logic [ERROR_DEPTH-1:0][3:0][1:0] writes;
  logic [ERROR_DEPTH-1:0][3:0]      retired;

  function automatic logic [1:0] count_write(logic [1:0] count, logic write);
    return write && count != 2'd3 ? count + 2'd1 : count;
  endfunction

  function automatic logic [3:0] retired_ways(retire_t record, logic [7:0] set);
    return record.valid && record.set == set ? 4'b0001 << record.way : 4'b0000;
  endfunction

  assign push_word_writes = data_writes(p0, push_error.row);
  assign push_retired = retired_ways(retire, push_error.row[9:2]) | retired_ways(landed, push_error.row[9:2]);

  for (genvar way = 0; way < 4; way++) begin : gen_push_way
    assign push_writes[way] = count_write({1'b0, push_error.data_clobber[way]}, push_word_writes[way]);
  end

  for (genvar i = 0; i < ERROR_DEPTH; i++) begin : gen_mark
    logic [3:0] word_writes;

    assign word_writes = data_writes(p0, queue[i].row);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writes[i] <= '0;
        retired[i] <= '0;
      end else if (push && pointer.write_index == 2'(i)) begin
        writes[i] <= push_writes;
        retired[i] <= push_retired;
      end else begin
        for (int way = 0; way < 4; way++) begin
          writes[i][way] <= count_write(writes[i][way], word_writes[way]);
        end
        retired[i] <= retired[i] | (retire_done ? retired_ways(retire, queue[i].row[9:2]) : 4'b0000);
      end
    end
  end

  assign head_word_writes = data_writes(p0, head.row);

  for (genvar way = 0; way < 4; way++) begin : gen_head_way
    assign head_writes[way] = count_write(writes[pointer.read_index][way], head_word_writes[way]);
  end

  assign head_retired = retired[pointer.read_index] | retired_ways(retire, head.row[9:2]);

  // Parts of the head entry still to log: each lane, then the tag copy
  logic [PARTS-1:0] pending;
  logic [PARTS-1:0] chosen;
  logic             emit;
  logic             retire_load;
  logic             retire_due;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_part
    assign pending[lane] = head.kind[lane] != 2'd0 && !pointer.done[lane];
  end
  assign pending[PARTS-1] = head.tag_error && !pointer.done[PARTS-1];

  assign chosen = pending & (~pending + 1'b1);
  assign emit = pointer.count != 3'd0 && !retire_due;

  always_comb begin
    pointer_next = pointer;
    if (push) begin
      pointer_next.write_index = pointer.write_index + 2'd1;
    end
    if (emit) begin
      pointer_next.done = pointer.done | chosen;
    end
    if (emit && pending == chosen) begin
      pointer_next.read_index = pointer.read_index + 2'd1;
      pointer_next.done = '0;
    end
    pointer_next.count = pointer.count + {2'd0, push} - {2'd0, emit && pending == chosen};
  end

  tmr_reg #(.WIDTH($bits(pointer_t))) u_pointer (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (pointer_next),
    .q       (pointer),
    .disagree(part_disagree[0])
  );

  // Register the chosen part for the log and the failure places
  typedef struct packed {
    logic       valid;
    logic       data_part;
    logic       scrub;
    logic [1:0] kind;
    logic [1:0] way;
    logic [9:0] row;
    logic [1:0] writes;
    logic       retired;
  } logged_t;

  logged_t    logged;
  logged_t    logged_next;
  logic       data_part;
  logic [1:0] data_kind;
  logic [1:0] data_way;

  always_comb begin
    data_part = 1'b0;
    data_kind = 2'd0;
    data_way = head.way;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        data_part = 1'b1;
        data_kind = head.kind[lane];
        data_way = 2'(head.way + 2'(lane));
      end
    end
  end

  assign logged_next.valid = emit;
  assign logged_next.data_part = data_part;
  assign logged_next.scrub = head.scrub;
  assign logged_next.kind = data_part ? data_kind : ERROR_TAG_COPY;
  assign logged_next.way = data_part ? data_way : head.tag_way;
  assign logged_next.row = data_part ? head.row : {head.row[9:2], 2'b00};
  assign logged_next.writes = head_writes[data_way];
  assign logged_next.retired = head_retired[data_way];

  tmr_reg #(.WIDTH($bits(logged_t))) u_logged (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (logged_next),
    .q       (logged),
    .disagree(part_disagree[3])
  );

  assign error_valid = logged.valid;
  assign error_scrub = logged.scrub;
  assign error_kind = logged.kind;
  assign error_way = logged.way;
  assign error_row = logged.row;
  assign corrected = logged.valid && logged.data_part && logged.kind == ERROR_CORRECTED;
  assign uncorrectable = logged.valid && logged.data_part && logged.kind == ERROR_UNCORRECTABLE;
  assign tag_repair = logged.valid && !logged.data_part;

  // Last four failing places, newest first
  place_t [3:0] place;
  place_t [3:0] place_written;
  place_t [3:0] place_next;
  logic [3:0]   place_match;
  logic [3:0]   place_due;
  logic [1:0]   due_index;
  logic [1:0]   match_index;
  logic [1:0]   front_index;
  logic         matched;
  logic         repeated;
  logic [1:0]   logged_writes;
  logic [3:0]   logged_word_writes;
  logic         place_disagree;
  logic         landed_disagree;

  for (genvar i = 0; i < 4; i++) begin : gen_place
    assign place_match[i] = place[i].valid && place[i].set == logged.row[9:2] && place[i].way == logged.way;
    assign place_due[i] = place[i].valid && retire_enable && retire_threshold != 4'd0
                          && place[i].failures >= retire_threshold;

    // Count the writes that reach each word of the place
    logic written;

    assign written = p0.data_write && p0.row[9:2] == place[i].set && p0.data_ways[place[i].way];

    always_comb begin
      place_written[i] = place[i];
      for (int word = 0; word < 4; word++) begin
        place_written[i].rewrites[word] = count_write(place[i].rewrites[word], written && p0.row[1:0] == 2'(word));
      end
    end
  end

  // Take a matching place, or else the first free entry, or else drop the oldest
  always_comb begin
    match_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (place_match[i]) begin
        match_index = 2'(i);
      end
    end
    front_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (!place[i].valid) begin
        front_index = 2'(i);
      end
    end
    if (|place_match) begin
      front_index = match_index;
    end
    due_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (place_due[i]) begin
        due_index = 2'(i);
      end
    end
  end

  // A failure of a word that has failed before counts again only when that
  // word was written between the two lookups, that is when more writes
  // reached it after the counted lookup than after this one
  assign matched = |place_match;
  assign logged_word_writes = data_writes(p0, logged.row);
  assign logged_writes = count_write(logged.writes, logged_word_writes[logged.way]);
  assign repeated = matched && place[match_index].failed[logged.row[1:0]]
                    && place_written[match_index].rewrites[logged.row[1:0]] <= logged_writes;

  always_comb begin
    place_next = place_written;
    if (clear_places) begin
      place_next = '0;
    end else if (retire_load) begin
      place_next[due_index].valid = 1'b0;
    end else if (logged.valid && logged.data_part && !logged.retired) begin
      // Move the place to the front
      for (int i = 1; i < 4; i++) begin
        if (i <= int'(front_index)) begin
          place_next[i] = place_written[i-1];
        end
      end
      place_next[0] = place_written[match_index];
      if (!matched) begin
        place_next[0].valid = 1'b1;
        place_next[0].set = logged.row[9:2];
        place_next[0].way = logged.way;
        place_next[0].failures = 4'd0;
        place_next[0].failed = 4'b0000;
      end
      if (!repeated) begin
        place_next[0].failures = place_next[0].failures == 4'hF ? 4'hF : place_next[0].failures + 4'd1;
        place_next[0].failed[logged.row[1:0]] = 1'b1;
        place_next[0].rewrites[logged.row[1:0]] = logged_writes;
      end
    end
  end

  tmr_reg #(.WIDTH($bits(place_t) * 4)) u_place (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (place_next),
    .q       (place),
    .disagree(place_disagree)
  );

  // Retirement, one at a time. A due place stops the log for a cycle, so that no place
  // moves while it is taken.
  retire_t retire_next;

  assign retire_due = !retire.valid && |place_due;
  assign retire_load = retire_due && !(logged.valid && logged.data_part);

  always_comb begin
    retire_next = retire;
    if (retire_done) begin
      retire_next.valid = 1'b0;
    end
    if (retire_load) begin
      retire_next.valid = 1'b1;
      retire_next.set = place[due_index].set;
      retire_next.way = place[due_index].way;
    end
  end

  tmr_reg #(.WIDTH($bits(retire_t))) u_retire (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (retire_next),
    .q       (retire),
    .disagree(part_disagree[1])
  );

  // Keep a landed retirement for one cycle, for the lookup still in P4
  tmr_reg #(.WIDTH($bits(retire_t))) u_landed (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (retire_done ? retire : '0),
    .q       (landed),
    .disagree(landed_disagree)
  );

  assign part_disagree[2] = place_disagree | landed_disagree;
  assign retire_valid = retire.valid;
  assign retire_set = retire.set;
  assign retire_way = retire.way;
  assign used = pointer.count;
  assign idle = pointer.count == 3'd0 && !logged.valid && !retire.valid && !(|place_due);
  assign disagree = |part_disagree;

endmodule
