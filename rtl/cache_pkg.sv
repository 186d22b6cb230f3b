// Cache pipeline types

package cache_pkg;

  import l2c_pkg::*;

  localparam int LANES = SCRUB_LANES;

  // Depths of the queues behind P5
  localparam int SLOT_DEPTH = 4;
  localparam int ERROR_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 4;

  typedef enum logic [1:0] {
    LOOKUP_READ       = 2'd0,
    LOOKUP_WRITE      = 2'd1,
    LOOKUP_INVALIDATE = 2'd2,
    LOOKUP_SCRUB      = 2'd3
  } lookup_kind_t;

  // Tag check outcome, decided in P2
  typedef enum logic [1:0] {
    OUTCOME_MISS        = 2'd0,
    OUTCOME_HIT         = 2'd1,
    OUTCOME_MISS_FILL   = 2'd2,
    OUTCOME_MISS_NOFILL = 2'd3
  } outcome_t;

  // P0 request register, control part
  typedef struct packed {
    logic         lookup;
    lookup_kind_t kind;
    logic [13:0]  tag;
    logic [9:0]   row;
    logic [1:0]   way;
    logic [1:0]   entry;
    logic         last;
    logic         data_read;
    logic         data_write;
    logic [3:0]   data_ways;
    logic         data_pair;
    logic         tag_read;
    logic         tag_write;
    logic [3:0]   tag_ways;
    logic [15:0]  tag_bits;
    logic [2:0]   tag_inject;
  } access_t;

  // Lookup in P1 and P2
  typedef struct packed {
    logic         valid;
    lookup_kind_t kind;
    logic [13:0]  tag;
    logic [9:0]   row;
    logic [1:0]   way;
    logic [1:0]   entry;
    logic         last;
    logic [3:0]   data_clobber;
    logic [3:0]   tag_clobber;
  } request_stage_t;

  // Lookup from P3 to P5
  typedef struct packed {
    logic             valid;
    lookup_kind_t     kind;
    logic [13:0]      tag;
    logic [9:0]       row;
    logic [1:0]       way;
    logic [1:0]       entry;
    logic             last;
    outcome_t         outcome;
    logic [1:0]       reason;
    logic [LANES-1:0] lane_valid;
    logic             tag_error;
    logic [1:0]       tag_error_way;
    logic [3:0]       data_clobber;
    logic [3:0]       tag_clobber;
  } result_stage_t;

  // Write slot of a host request, queued behind P5
  typedef struct packed {
    logic       tag_write;
    logic       droppable;
    logic       clobbered;
    logic       has_entry;
    logic [1:0] entry;
    logic [9:0] row;
    logic [1:0] way;
  } host_slot_t;

  // Write slot of a scrub lookup
  typedef struct packed {
    logic [9:0] row;
    logic [3:0] data_ways;
    logic       rewrite;
    logic [3:0] invalidate_ways;
    logic [3:0] data_clobber;
    logic [3:0] tag_clobber;
  } scrub_slot_t;

  // Errors found by one lookup
  typedef struct packed {
    logic                  scrub;
    logic [9:0]            row;
    logic [1:0]            way;
    logic [LANES-1:0][1:0] kind;
    logic                  tag_error;
    logic [1:0]            tag_way;
    logic [3:0]            data_clobber;
  } error_entry_t;

  // Response waiting for the TX FIFO
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  info;
    logic [23:0] address;
  } response_t;

  // The functions below read only the write fields of an access
  // verilator lint_off UNUSEDSIGNAL

  // Ways of a data row written by an access
  function automatic logic [3:0] data_writes(access_t access, logic [9:0] row);
    return access.data_write && access.row == row ? access.data_ways : 4'b0000;
  endfunction

  // Ways of a tag row written by an access
  function automatic logic [3:0] tag_writes(access_t access, logic [9:0] row);
    return access.tag_write && access.row[9:2] == row[9:2] ? access.tag_ways : 4'b0000;
  endfunction

  // verilator lint_on UNUSEDSIGNAL

endpackage
