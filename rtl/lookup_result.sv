// Lookup results in P5

module lookup_result
  import l2c_pkg::*;
  import cache_pkg::*;
(
  input  result_stage_t p5,
  input  logic [63:0]   voted_row,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0][1:0]  lane_status,

  // Byte mask and data of a write, from the scoreboard
  // Only bits 71:0 are read here
  output logic [1:0]    merge_entry,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [78:0]   merge_data,
  // verilator lint_on UNUSEDSIGNAL

  // Room for a scrub lookup's results
  input  logic          scrub_slot_free,
  input  logic          error_room_scrub,

  output logic          response_push,
  output response_t     response,
  output logic [63:0]   response_data,

  output logic          host_slot_push,
  output host_slot_t    host_slot,
  output logic          store,
  output logic [1:0]    store_entry,
  output logic [78:0]   store_data,

  output logic          scrub_slot_push,
  output scrub_slot_t   scrub_slot,
  output logic [LANES-1:0][78:0] scrub_codeword,
  output logic [63:0]   scrub_tag_value,

  output logic          error_push,
  output error_entry_t  error,

  // Scrub lookup that found no room, to be read again
  output logic          cancel_scrub,
  output logic [9:0]    rewind_row,
  output logic [1:0]    rewind_way,

  output logic          read_hit,
  output logic          write_hit,
  output logic          scrub_pass
);

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_FAIL = 2'd3;

  logic read;
  logic write;
  logic invalidate;
  logic scrub;
  logic hit;
  logic failed;

  assign read = p5.valid && p5.kind == LOOKUP_READ;
  assign write = p5.valid && p5.kind == LOOKUP_WRITE;
  assign invalidate = p5.valid && p5.kind == LOOKUP_INVALIDATE;
  assign scrub = p5.valid && p5.kind == LOOKUP_SCRUB;
  assign hit = p5.outcome == OUTCOME_HIT;
  assign failed = lane_status[0] == STATUS_FAIL;

  // Merge the enabled bytes into the corrected word
  logic [7:0]  byte_mask;
  logic [63:0] write_data;
  logic [63:0] merged;

  assign merge_entry = p5.entry;
  assign byte_mask = merge_data[71:64];
  assign write_data = merge_data[63:0];

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_merge
    assign merged[8*byte_index +: 8] = byte_mask[byte_index] ? write_data[8*byte_index +: 8]
                                                             : lane_data[0][8*byte_index +: 8];
  end

  // Encode the merged word, or the corrected scrub words
  logic [LANES-1:0][78:0] codeword;

  bch_encode u_encode (
    .data    (scrub ? lane_data[0] : merged),
    .codeword(codeword[0])
  );

  if (LANES == 2) begin : gen_second
    bch_encode u_encode (
      .data    (lane_data[LANES-1]),
      .codeword(codeword[LANES-1])
    );
  end

  // Response of a read
  always_comb begin
    response_push = read;
    response.address = {p5.tag, p5.row};
    response.kind = RESP_MISS_NOFILL[1:0];
    response.info = p5.reason;
    if (hit && !failed) begin
      response.kind = RESP_HIT[1:0];
      response.info = {1'b0, lane_status[0] != STATUS_CLEAN};
    end else if (hit) begin
      response.info = NOFILL_UNCORRECTABLE;
    end else if (p5.outcome == OUTCOME_MISS_FILL) begin
      response.kind = RESP_MISS_FILL[1:0];
      response.info = p5.way;
    end
  end

  assign response_data = lane_data[0];
  assign read_hit = read && hit && !failed;

  // Write-back, valid-bit clear or invalidate of an uncorrectable line
  assign write_hit = write && hit && !failed;
  assign store = write_hit;
  assign store_entry = p5.entry;
  assign store_data = codeword[0];

  always_comb begin
    host_slot_push = hit && ((read && failed) || write || invalidate);
    host_slot.tag_write = !write || failed;
    host_slot.droppable = failed && !invalidate;
    host_slot.clobbered = p5.tag_clobber[p5.way];
    host_slot.has_entry = !read;
    host_slot.entry = p5.entry;
    host_slot.row = p5.row;
    host_slot.way = p5.way;
  end

  // Scrub results per lane
  logic [3:0] corrected_ways;
  logic [3:0] failed_ways;
  logic [LANES-1:0][1:0] lane_kind;

  always_comb begin
    corrected_ways = 4'b0000;
    failed_ways = 4'b0000;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kind[lane] = 2'd0;
      if (p5.lane_valid[lane] && lane_status[lane] == STATUS_FAIL) begin
        lane_kind[lane] = ERROR_UNCORRECTABLE;
        failed_ways[2'(p5.way + 2'(lane))] = 1'b1;
      end else if (p5.lane_valid[lane] && lane_status[lane] != STATUS_CLEAN) begin
        lane_kind[lane] = ERROR_CORRECTED;
        corrected_ways[2'(p5.way + 2'(lane))] = 1'b1;
      end
    end
  end

  // Scrub write slot for corrected words, outvoted tag copies and uncorrectable lines
  logic scrub_needs_slot;
  logic scrub_needs_error;
  logic [63:0] failed_valid_bits;

  always_comb begin
    scrub_needs_slot = p5.tag_error;
    for (int lane = 0; lane < LANES; lane++) begin
      scrub_needs_slot = scrub_needs_slot || (p5.lane_valid[lane] && lane_status[lane] != STATUS_CLEAN);
    end
  end

  assign scrub_needs_error = scrub_needs_slot;

  for (genvar way = 0; way < 4; way++) begin : gen_valid_bit
    assign failed_valid_bits[16*way +: 16] = {1'b0, failed_ways[way], 14'd0};
  end

  assign cancel_scrub = scrub && ((scrub_needs_slot && !scrub_slot_free) || (scrub_needs_error && !error_room_scrub));
  assign rewind_row = p5.row;
  assign rewind_way = p5.way;
  assign scrub_slot_push = scrub && scrub_needs_slot && !cancel_scrub;
  assign scrub_pass = scrub && p5.last && !cancel_scrub;

  always_comb begin
    scrub_slot.row = p5.row;
    scrub_slot.data_ways = corrected_ways;
    scrub_slot.rewrite = p5.tag_error;
    scrub_slot.invalidate_ways = failed_ways;
    scrub_slot.data_clobber = p5.data_clobber;
    scrub_slot.tag_clobber = p5.tag_clobber;
  end

  assign scrub_codeword = codeword;
  assign scrub_tag_value = voted_row & ~failed_valid_bits;

  // Errors for the counters, the log and retirement
  always_comb begin
    error.scrub = scrub;
    error.row = p5.row;
    error.way = p5.way;
    error.tag_error = p5.tag_error;
    error.tag_way = p5.tag_error_way;
    error.data_clobber = p5.data_clobber;
    error.kind = '0;
    if (scrub) begin
      error.kind = lane_kind;
    end else if (hit && (read || write)) begin
      error.kind[0] = failed ? ERROR_UNCORRECTABLE : lane_status[0] != STATUS_CLEAN ? ERROR_CORRECTED : 2'd0;
    end
  end

  assign error_push = p5.valid && !cancel_scrub && (error.tag_error || error.kind != '0);

endmodule
