// Cache pipeline

module cache_pipeline
  import l2c_pkg::*;
  import cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_pin,

  // RX FIFO
  input  logic        rx_empty,
  input  logic [32:0] rx_flit,
  output logic        rx_pop,
  input  logic        rx_quiet,
  output logic        rx_hold,
  output logic [3:0]  held_flits,

  // TX FIFO
  input  logic [5:0]  tx_free,
  output logic        tx_push,
  output logic [32:0] tx_flit,

  // Register file
  // cfg.core_reset and cfg.link_reset act through rst_n
  // verilator lint_off UNUSEDSIGNAL
  input  config_t     cfg,
  // verilator lint_on UNUSEDSIGNAL
  output events_t     events,
  output status_t     status,
  output logic        voter_disagree
);

  // Mode sequence
  logic clear_start;
  logic test_start;
  logic run;
  logic scrub_allowed;
  logic clearing;
  logic mbist_busy;
  logic mbist_done;
  logic drained;
  logic clear_active;
  logic [9:0] clear_row;
  logic clear_done;
  logic test_done;
  logic mode_disagree;
  logic clear_disagree;

  mode_control u_mode (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_pin    (mbist_pin),
    .mbist_start  (cfg.mbist_start),
    .rx_quiet     (rx_quiet),
    .drained      (drained),
    .clear_done   (clear_done),
    .test_done    (test_done),
    .clear_start  (clear_start),
    .test_start   (test_start),
    .run          (run),
    .scrub_allowed(scrub_allowed),
    .clearing     (clearing),
    .rx_hold      (rx_hold),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .disagree     (mode_disagree)
  );

  init_clear u_init_clear (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (clear_start),
    .active  (clear_active),
    .row     (clear_row),
    .done    (clear_done),
    .disagree(clear_disagree)
  );

  // MBIST controller
  logic       bist_enable;
  logic       bist_data_access;
  logic       bist_tag_access;
  logic       bist_write;
  logic       bist_read;
  logic [9:0] bist_row;
  logic       bist_data;
  logic       bist_data_capture;
  logic       bist_tag_capture;
  logic       bist_data_check;
  logic       bist_tag_check;
  logic       bist_expected;
  logic       mbist_disagree;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (test_start),
    .done        (test_done),
    .bist_enable (bist_enable),
    .data_access (bist_data_access),
    .tag_access  (bist_tag_access),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .data_capture(bist_data_capture),
    .tag_capture (bist_tag_capture),
    .data_check  (bist_data_check),
    .tag_check   (bist_tag_check),
    .expected    (bist_expected),
    .disagree    (mbist_disagree)
  );

  // Request decode
  logic        head_read;
  logic        head_write;
  logic        head_invalidate;
  logic        head_fill;
  logic [23:0] head_address;
  logic [7:0]  head_mask;
  logic [3:0][63:0] head_words;
  logic [3:0][14:0] head_checks;
  logic [21:0] next_line;
  logic        head_done;
  logic        request_idle;
  logic        protocol_error;
  logic        request_disagree;

  request u_request (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_empty       (rx_empty),
    .rx_flit        (rx_flit),
    .rx_pop         (rx_pop),
    .head_done      (head_done),
    .head_read      (head_read),
    .head_write     (head_write),
    .head_invalidate(head_invalidate),
    .head_fill      (head_fill),
    .head_address   (head_address),
    .head_mask      (head_mask),
    .head_words     (head_words),
    .head_checks    (head_checks),
    .next_line      (next_line),
    .idle           (request_idle),
    .held_flits     (held_flits),
    .protocol_error (protocol_error),
    .disagree       (request_disagree)
  );

  // Scoreboard
  logic [7:0]  next_set;
  logic        conflict;
  logic        free_found;
  logic [1:0]  free_entry;
  logic        allocate_entry;
  logic [7:0]  allocate_set;
  logic [78:0] allocate_data;
  logic        lookup_clear;
  logic [1:0]  lookup_clear_entry;
  logic        slot_clear;
  logic [1:0]  slot_clear_entry;
  logic        store;
  logic [1:0]  store_entry;
  logic [78:0] store_data;
  logic [1:0]  merge_entry;
  logic [78:0] merge_data;
  logic [1:0]  slot_entry;
  logic [78:0] slot_data;
  logic [7:0]  held_set;
  logic        set_held;
  logic        scoreboard_empty;
  logic        scoreboard_disagree;

  scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .next_set          (next_set),
    .conflict          (conflict),
    .held_set          (held_set),
    .set_held          (set_held),
    .free_found        (free_found),
    .free_entry        (free_entry),
    .allocate          (allocate_entry),
    .allocate_set      (allocate_set),
    .allocate_data     (allocate_data),
    .lookup_clear      (lookup_clear),
    .lookup_clear_entry(lookup_clear_entry),
    .slot_clear        (slot_clear),
    .slot_clear_entry  (slot_clear_entry),
    .store             (store),
    .store_entry       (store_entry),
    .store_data        (store_data),
    .merge_entry       (merge_entry),
    .merge_data        (merge_data),
    .slot_entry        (slot_entry),
    .slot_data         (slot_data),
    .empty             (scoreboard_empty),
    .disagree          (scoreboard_disagree)
  );

  // Pending-miss table
  logic [21:0] p2_line;
  logic        line_pending;
  logic        table_full;
  logic [3:0]  reserved;
  logic        allocate_miss;
  logic [21:0] p3_line;
  logic [1:0]  p3_way;
  logic        victim_taken;
  logic [1:0]  victim_way;
  logic        mark_stale;
  logic [21:0] next_fill_line;
  logic        fill_hold;
  logic        fill_match;
  logic [2:0]  fill_index;
  logic        fill_stale;
  logic [1:0]  fill_way;
  logic        fill_start;
  logic        release_entry;
  logic [2:0]  release_index;
  logic        retire_landed;
  logic        retire_valid;
  logic [7:0]  retire_set;
  logic [1:0]  retire_way;
  logic [9:0]  scrub_row;
  logic        scrub_set_pending;
  logic [3:0]  pending_count;
  logic        pending_disagree;

  pending_miss u_pending_miss (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_all        (test_start),
    .lookup_line      (p2_line),
    .lookup_match     (line_pending),
    .full             (table_full),
    .reserved         (reserved),
    .allocate         (allocate_miss),
    .allocate_line    (p3_line),
    .allocate_way     (p3_way),
    .mark_stale       (mark_stale),
    .next_fill_line   (next_fill_line),
    .fill_hold        (fill_hold),
    .fill_match       (fill_match),
    .fill_index       (fill_index),
    .fill_stale       (fill_stale),
    .fill_way         (fill_way),
    .fill_start       (fill_start),
    .release_entry    (release_entry),
    .release_index    (release_index),
    .retire           (retire_landed),
    .retire_set       (retire_set),
    .retire_way       (retire_way),
    .scrub_set        (scrub_row[9:2]),
    .scrub_set_pending(scrub_set_pending),
    .count            (pending_count),
    .disagree         (pending_disagree)
  );

  // P0 arbiter
  logic        host_slot_push;
  logic        error_push;
  logic        response_push;
  logic        error_room_scrub;
  access_t     p0;
  logic [LANES-1:0][78:0] p0_codeword;
  logic [63:0] p0_tag_value;
  logic [15:0] p0_inject_field;
  logic        arbiter_busy;
  logic        host_slot_valid;
  host_slot_t  host_slot;
  logic        host_slot_pop;
  logic        retire_set_busy;
  logic        scrub_valid;
  logic [1:0]  scrub_way;
  logic        scrub_last;
  logic        scrub_grant;
  logic        scrub_set_held;
  logic        scrub_slot_valid;
  scrub_slot_t scrub_slot;
  logic [LANES-1:0][78:0] scrub_codeword;
  logic [63:0] scrub_tag_value;
  logic        scrub_slot_pop;
  logic [2:0]  host_count_early;
  logic [2:0]  read_count_early;
  logic [2:0]  slots_used;
  logic [2:0]  errors_used;
  logic [2:0]  responses_used;
  logic        read_event;
  logic        write_event;
  logic        invalidate_event;
  logic        fill_event;
  logic        fill_dropped;
  logic        data_injected;
  logic        tag_injected;
  logic        arbiter_disagree;

  arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .inject_data_arm  (cfg.inject_data_arm),
    .inject_data_mask (cfg.inject_data_mask),
    .inject_check_mask(cfg.inject_check_mask),
    .inject_tag_arm   (cfg.inject_tag_arm),
    .inject_tag_copy  (cfg.inject_tag_copy),
    .inject_tag_mask  (cfg.inject_tag_mask),
    .head_read        (head_read),
    .head_write       (head_write),
    .head_invalidate  (head_invalidate),
    .head_fill        (head_fill),
    .head_address     (head_address),
    .head_mask        (head_mask),
    .head_words       (head_words),
    .head_checks      (head_checks),
    .next_line        (next_line),
    .head_done        (head_done),
    .next_set         (next_set),
    .conflict         (conflict),
    .free_found       (free_found),
    .free_entry       (free_entry),
    .allocate         (allocate_entry),
    .allocate_set     (allocate_set),
    .allocate_data    (allocate_data),
    .slot_clear       (slot_clear),
    .slot_clear_entry (slot_clear_entry),
    .slot_entry       (slot_entry),
    .slot_data        (slot_data),
    .held_set         (held_set),
    .set_held         (set_held),
    .next_fill_line   (next_fill_line),
    .fill_hold        (fill_hold),
    .fill_match       (fill_match),
    .fill_index       (fill_index),
    .fill_stale       (fill_stale),
    .fill_way         (fill_way),
    .fill_start       (fill_start),
    .release_entry    (release_entry),
    .release_index    (release_index),
    .host_slot_valid  (host_slot_valid),
    .host_slot        (host_slot),
    .host_slot_pop    (host_slot_pop),
    .retire_valid     (retire_valid),
    .retire_set       (retire_set),
    .retire_way       (retire_way),
    .retire_set_busy  (retire_set_busy),
    .retire_landed    (retire_landed),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_way        (scrub_way),
    .scrub_last       (scrub_last),
    .scrub_grant      (scrub_grant),
    .scrub_set_held   (scrub_set_held),
    .scrub_slot_valid (scrub_slot_valid),
    .scrub_slot       (scrub_slot),
    .scrub_codeword   (scrub_codeword),
    .scrub_tag_value  (scrub_tag_value),
    .scrub_slot_pop   (scrub_slot_pop),
    .host_count       (host_count_early),
    .read_count       (read_count_early),
    .slots_used       (slots_used),
    .slot_push        (host_slot_push),
    .errors_used      (errors_used),
    .error_push       (error_push),
    .responses_used   (responses_used),
    .response_push    (response_push),
    .tx_free          (tx_free),
    .tx_push          (tx_push),
    .p0               (p0),
    .p0_codeword      (p0_codeword),
    .p0_tag_value     (p0_tag_value),
    .p0_inject_field  (p0_inject_field),
    .scrub_error_room (error_room_scrub),
    .busy             (arbiter_busy),
    .read_event       (read_event),
    .write_event      (write_event),
    .invalidate_event (invalidate_event),
    .fill_event       (fill_event),
    .fill_dropped     (fill_dropped),
    .data_injected    (data_injected),
    .tag_injected     (tag_injected),
    .disagree         (arbiter_disagree)
  );

  // Lookup stages
  logic          cancel_scrub;
  logic          hit;
  logic [1:0]    hit_way;
  logic [3:0]    tag_valid;
  logic          victim_found;
  logic          copy_error;
  logic [1:0]    copy_error_way;
  logic [63:0]   voted_row;
  logic [13:0]   p2_tag;
  logic          p2_scrub;
  logic [1:0]    p2_way;
  logic          capture_data;
  logic          capture_tag;
  logic          select_load;
  logic          second_load;
  logic [3:0]    second_select;
  logic [3:0]    select;
  result_stage_t p5;
  logic [63:0]   p5_voted_row;
  logic          lookup_busy;
  logic          lookup_disagree;

  lookup_control u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .p0               (p0),
    .cancel_scrub     (cancel_scrub),
    .hit              (hit),
    .hit_way          (hit_way),
    .valid            (tag_valid),
    .victim_found     (victim_found),
    .victim_way       (victim_way),
    .copy_error       (copy_error),
    .copy_error_way   (copy_error_way),
    .voted_row        (voted_row),
    .line_pending     (line_pending),
    .table_full       (table_full),
    .p2_tag           (p2_tag),
    .p2_line          (p2_line),
    .p2_scrub         (p2_scrub),
    .p2_way           (p2_way),
    .victim_taken     (victim_taken),
    .allocate         (allocate_miss),
    .p3_line          (p3_line),
    .p3_way           (p3_way),
    .mark_stale       (mark_stale),
    .clear_entry      (lookup_clear),
    .clear_entry_index(lookup_clear_entry),
    .capture_data     (capture_data),
    .capture_tag      (capture_tag),
    .select_load      (select_load),
    .second_load      (second_load),
    .second_select    (second_select),
    .retire_set       (retire_set),
    .retire_set_busy  (retire_set_busy),
    .p5               (p5),
    .p5_voted_row     (p5_voted_row),
    .host_count_early (host_count_early),
    .read_count_early (read_count_early),
    .busy             (lookup_busy),
    .disagree         (lookup_disagree)
  );

  // Tag copies
  logic [2:0] tag_fail;
  logic       tag_disagree;

  tag_path u_tag_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (p0.tag_read),
    .write         (p0.tag_write),
    .set           (p0.row[9:2]),
    .value         (p0_tag_value),
    .ways          (p0.tag_ways),
    .bits          (p0.tag_bits),
    .inject        (p0.tag_inject),
    .inject_field  (p0_inject_field),
    .capture       (capture_tag),
    .lookup_tag    (p2_tag),
    .scrub         (p2_scrub),
    .scrub_way     (p2_way),
    .reserved      (reserved),
    .victim_taken  (victim_taken),
    .select        (select),
    .hit           (hit),
    .hit_way       (hit_way),
    .valid         (tag_valid),
    .victim_found  (victim_found),
    .victim_way    (victim_way),
    .copy_error    (copy_error),
    .copy_error_way(copy_error_way),
    .voted_row     (voted_row),
    .bist_enable   (bist_enable),
    .bist_access   (bist_tag_access),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_set      (bist_row[7:0]),
    .bist_data     (bist_data),
    .bist_capture  (bist_tag_capture),
    .bist_check    (bist_tag_check),
    .bist_expected (bist_expected),
    .bist_clear    (test_start),
    .bist_fail     (tag_fail),
    .disagree      (tag_disagree)
  );

  // Data columns
  logic [LANES-1:0][78:0] selected;
  logic [7:0] data_fail;
  logic       data_disagree;

  data_path u_data_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read         (p0.data_read),
    .write        (p0.data_write),
    .row          (p0.row),
    .ways         (p0.data_ways),
    .pair         (p0.data_pair),
    .codeword     (p0_codeword),
    .capture      (capture_data),
    .select_load  (select_load),
    .select       (select),
    .second_load  (second_load),
    .second_select(second_select),
    .selected     (selected),
    .bist_enable  (bist_enable),
    .bist_access  (bist_data_access),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_row     (bist_row),
    .bist_data    (bist_data),
    .bist_capture (bist_data_capture),
    .bist_check   (bist_data_check),
    .bist_expected(bist_expected),
    .bist_clear   (test_start),
    .bist_fail    (data_fail),
    .disagree     (data_disagree)
  );

  // Decoders, P3 to P5
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0][1:0]  lane_status;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    bch_decode u_decode (
      .clk     (clk),
      .codeword(selected[lane]),
      .data    (lane_data[lane]),
      .status  (lane_status[lane])
    );
  end

  // P5 results
  logic         scrub_slot_free;
  response_t    response_entry;
  logic [63:0]  response_data;
  host_slot_t   host_slot_entry;
  logic         scrub_slot_push;
  scrub_slot_t  scrub_slot_entry;
  logic [LANES-1:0][78:0] scrub_push_codeword;
  logic [63:0]  scrub_push_tag_value;
  error_entry_t error_entry;
  logic [9:0]   rewind_row;
  logic [1:0]   rewind_way;
  logic         read_hit;
  logic         write_hit;
  logic         scrub_pass;

  lookup_result u_result (
    .p5              (p5),
    .voted_row       (p5_voted_row),
    .lane_data       (lane_data),
    .lane_status     (lane_status),
    .merge_entry     (merge_entry),
    .merge_data      (merge_data),
    .scrub_slot_free (scrub_slot_free),
    .error_room_scrub(error_room_scrub),
    .response_push   (response_push),
    .response        (response_entry),
    .response_data   (response_data),
    .host_slot_push  (host_slot_push),
    .host_slot       (host_slot_entry),
    .store           (store),
    .store_entry     (store_entry),
    .store_data      (store_data),
    .scrub_slot_push (scrub_slot_push),
    .scrub_slot      (scrub_slot_entry),
    .scrub_codeword  (scrub_push_codeword),
    .scrub_tag_value (scrub_push_tag_value),
    .error_push      (error_push),
    .error           (error_entry),
    .cancel_scrub    (cancel_scrub),
    .rewind_row      (rewind_row),
    .rewind_way      (rewind_way),
    .read_hit        (read_hit),
    .write_hit       (write_hit),
    .scrub_pass      (scrub_pass)
  );

  // Host write slots
  logic slots_disagree;

  write_slots u_write_slots (
    .clk       (clk),
    .rst_n     (rst_n),
    .p0        (p0),
    .push      (host_slot_push),
    .push_slot (host_slot_entry),
    .pop       (host_slot_pop),
    .head_valid(host_slot_valid),
    .head      (host_slot),
    .used      (slots_used),
    .disagree  (slots_disagree)
  );

  // Responses
  logic response_disagree;

  response u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (response_push),
    .push_response(response_entry),
    .push_data    (response_data),
    .tx_free      (tx_free),
    .tx_push      (tx_push),
    .tx_flit      (tx_flit),
    .used         (responses_used),
    .disagree     (response_disagree)
  );

  // Scrubber
  logic skip_pass;
  logic scrubber_disagree;

  scrubber u_scrubber (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (cfg.scrub_enable && scrub_allowed),
    .gap           (cfg.scrub_gap),
    .p0            (p0),
    .lookup_valid  (scrub_valid),
    .lookup_row    (scrub_row),
    .lookup_way    (scrub_way),
    .lookup_last   (scrub_last),
    .lookup_grant  (scrub_grant),
    .set_pending   (scrub_set_pending),
    .set_held      (scrub_set_held),
    .skip_pass     (skip_pass),
    .rewind        (cancel_scrub),
    .rewind_row    (rewind_row),
    .rewind_way    (rewind_way),
    .slot_push     (scrub_slot_push),
    .push_slot     (scrub_slot_entry),
    .push_codeword (scrub_push_codeword),
    .push_tag_value(scrub_push_tag_value),
    .slot_pop      (scrub_slot_pop),
    .slot_valid    (scrub_slot_valid),
    .slot          (scrub_slot),
    .slot_codeword (scrub_codeword),
    .slot_tag_value(scrub_tag_value),
    .slot_free     (scrub_slot_free),
    .disagree      (scrubber_disagree)
  );

  // Error manager
  logic       errors_idle;
  logic       corrected;
  logic       uncorrectable;
  logic       tag_repair;
  logic       error_valid;
  logic       error_scrub;
  logic [1:0] error_kind;
  logic [1:0] error_way;
  logic [9:0] error_row;
  logic       errors_disagree;

  error_manager u_error_manager (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .retire_enable   (cfg.retire_enable),
    .retire_threshold(cfg.retire_threshold),
    .clear_places    (test_start),
    .push            (error_push),
    .push_error      (error_entry),
    .p0              (p0),
    .used            (errors_used),
    .idle            (errors_idle),
    .retire_valid    (retire_valid),
    .retire_set      (retire_set),
    .retire_way      (retire_way),
    .retire_done     (retire_landed),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .tag_repair      (tag_repair),
    .error_valid     (error_valid),
    .error_scrub     (error_scrub),
    .error_kind      (error_kind),
    .error_way       (error_way),
    .error_row       (error_row),
    .disagree        (errors_disagree)
  );

  // Ready for MBIST once every accepted request has left
  assign drained = request_idle && rx_empty && !arbiter_busy && !lookup_busy && slots_used == 3'd0
                   && scoreboard_empty && responses_used == 3'd0 && errors_idle && !scrub_slot_valid;

  // Events and status to the register file
  events_t events_next;

  always_comb begin
    events_next.read = read_event;
    events_next.read_hit = read_hit;
    events_next.write = write_event;
    events_next.write_hit = write_hit;
    events_next.fill = fill_event;
    events_next.fill_dropped = fill_dropped;
    events_next.invalidate = invalidate_event;
    events_next.corrected = corrected;
    events_next.uncorrectable = uncorrectable;
    events_next.tag_repair = tag_repair;
    events_next.scrub_pass = scrub_pass || skip_pass;
    events_next.protocol_error = protocol_error;
    events_next.data_injected = data_injected;
    events_next.tag_injected = tag_injected;
    events_next.mbist_started = test_start;
    events_next.error_valid = error_valid;
    events_next.error_scrub = error_scrub;
    events_next.error_kind = error_kind;
    events_next.error_way = error_way;
    events_next.error_row = error_row;
    events_next.retire_valid = retire_landed;
    events_next.retire_way = retire_way;
    events_next.retire_set = retire_set;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  assign status.clearing = clearing;
  assign status.mbist_busy = mbist_busy;
  assign status.mbist_done = mbist_done;
  assign status.mbist_fail = {tag_fail, data_fail};
  assign status.pending_count = pending_count;

  assign voter_disagree = |{mode_disagree, clear_disagree, mbist_disagree, request_disagree, scoreboard_disagree,
                            pending_disagree, arbiter_disagree, lookup_disagree, tag_disagree, data_disagree,
                            slots_disagree, response_disagree, scrubber_disagree, errors_disagree};

endmodule
