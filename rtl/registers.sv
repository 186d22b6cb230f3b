// SPI register file

module registers
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Access from the SPI port
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Cache
  input  events_t     events,
  input  status_t     status,
  output config_t     cfg,

  // Reset state, link-side counts and disagreements
  input  logic        core_in_reset,
  input  logic        link_in_reset,
  input  logic        core_upset,
  input  logic [2:0]  link_upsets,
  input  logic [3:0]  core_discards,
  input  logic [2:0]  link_discards
);

  localparam logic [6:0] ADDRESS_ID               = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL          = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS           = 7'h02;
  localparam logic [6:0] ADDRESS_MBIST_RESULT     = 7'h03;
  localparam logic [6:0] ADDRESS_SCRUB_GAP        = 7'h04;
  localparam logic [6:0] ADDRESS_RETIRE_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDRESS_INJECT_CONTROL   = 7'h06;
  localparam logic [6:0] ADDRESS_INJECT_DATA_LO   = 7'h07;
  localparam logic [6:0] ADDRESS_INJECT_DATA_HI   = 7'h08;
  localparam logic [6:0] ADDRESS_INJECT_CHECK     = 7'h09;
  localparam logic [6:0] ADDRESS_INJECT_TAG       = 7'h0A;
  localparam logic [6:0] ADDRESS_COUNTERS         = 7'h10;
  localparam logic [6:0] ADDRESS_ERROR_LOG0       = 7'h20;
  localparam logic [6:0] ADDRESS_ERROR_LOG1       = 7'h21;
  localparam logic [6:0] ADDRESS_ERROR_LOG2       = 7'h22;
  localparam logic [6:0] ADDRESS_ERROR_LOG3       = 7'h23;
  localparam logic [6:0] ADDRESS_RETIRE_LOG       = 7'h24;

  localparam int COUNTERS = 15;
  localparam int VOTER_UPSETS = 12;
  localparam int FLITS_DISCARDED = 14;

  localparam logic [3:0] LANES = 4'(SCRUB_LANES);

  logic [4:0]  control;
  logic [4:0]  next_control;
  logic [15:0] scrub_gap;
  logic [3:0]  retire_threshold;
  logic [3:0]  inject_control;
  logic [3:0]  next_inject_control;
  logic [31:0] inject_data_lo;
  logic [31:0] inject_data_hi;
  logic [14:0] inject_check;
  logic [15:0] inject_tag;
  logic [63:0] error_log;
  logic [15:0] error_entry;
  logic [31:0] status_word;
  logic [10:0] retire_log;

  logic [4:0]  increments [COUNTERS];
  logic [15:0] counts [COUNTERS];
  logic [COUNTERS-1:0] counter_disagree;

  logic [7:0]  register_disagree;
  logic        upset_seen;
  logic [4:0]  upset_increment;
  logic [4:0]  discard_increment;

  // Decode writes
  function automatic logic written(input logic [6:0] target);
    return write_enable & (address == target);
  endfunction

  // CONTROL, whose MBIST_START clears when the test starts
  always_comb begin
    next_control = control;
    if (written(ADDRESS_CONTROL)) begin
      next_control = write_data[4:0];
    end else if (events.mbist_started) begin
      next_control[2] = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(5), .RESET_VALUE(5'h18)) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (next_control),
    .q       (control),
    .disagree(register_disagree[0])
  );

  // Scrub and retirement settings
  tmr_reg #(.WIDTH(16)) u_scrub_gap (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_SCRUB_GAP)),
    .d       (write_data[15:0]),
    .q       (scrub_gap),
    .disagree(register_disagree[1])
  );

  tmr_reg #(.WIDTH(4), .RESET_VALUE(4'd4)) u_retire_threshold (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_RETIRE_THRESHOLD)),
    .d       (write_data[3:0]),
    .q       (retire_threshold),
    .disagree(register_disagree[2])
  );

  // INJECT_CONTROL, whose arm bits clear when their injection is applied
  always_comb begin
    next_inject_control = inject_control;
    if (written(ADDRESS_INJECT_CONTROL)) begin
      next_inject_control = write_data[3:0];
    end else begin
      next_inject_control[0] = inject_control[0] & ~events.data_injected;
      next_inject_control[1] = inject_control[1] & ~events.tag_injected;
    end
  end

  tmr_reg #(.WIDTH(4)) u_inject_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (next_inject_control),
    .q       (inject_control),
    .disagree(register_disagree[3])
  );

  // Injection patterns
  tmr_reg #(.WIDTH(32)) u_inject_data_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_INJECT_DATA_LO)),
    .d       (write_data),
    .q       (inject_data_lo),
    .disagree(register_disagree[4])
  );

  tmr_reg #(.WIDTH(32)) u_inject_data_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_INJECT_DATA_HI)),
    .d       (write_data),
    .q       (inject_data_hi),
    .disagree(register_disagree[5])
  );

  tmr_reg #(.WIDTH(15)) u_inject_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_INJECT_CHECK)),
    .d       (write_data[14:0]),
    .q       (inject_check),
    .disagree(register_disagree[6])
  );

  tmr_reg #(.WIDTH(16)) u_inject_tag (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (written(ADDRESS_INJECT_TAG)),
    .d       (write_data[15:0]),
    .q       (inject_tag),
    .disagree(register_disagree[7])
  );

  // Keep the logs in plain flip-flops, because they record errors and control
  // nothing
  assign error_entry = {1'b1, events.error_scrub, events.error_kind, events.error_way, events.error_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_log <= '0;
    end else if (events.error_valid) begin
      error_log <= {error_log[47:0], error_entry};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_log <= '0;
    end else if (events.retire_valid) begin
      retire_log <= {1'b1, events.retire_way, events.retire_set};
    end
  end

  // Count a cycle in which any voter of the core domain disagreed, this one's
  // included, and add the link's counts a cycle later to keep the adders
  // short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_seen <= 1'b0;
      upset_increment <= '0;
      discard_increment <= '0;
    end else begin
      upset_seen <= core_upset | (|register_disagree) | (|counter_disagree);
      upset_increment <= {2'b0, link_upsets} + {4'd0, upset_seen};
      discard_increment <= {2'b0, link_discards} + {1'b0, core_discards};
    end
  end

  // Counters, in address order
  assign increments[0] = {4'd0, events.read};
  assign increments[1] = {4'd0, events.read_hit};
  assign increments[2] = {4'd0, events.write};
  assign increments[3] = {4'd0, events.write_hit};
  assign increments[4] = {4'd0, events.fill};
  assign increments[5] = {4'd0, events.fill_dropped};
  assign increments[6] = {4'd0, events.invalidate};
  assign increments[7] = {4'd0, events.corrected};
  assign increments[8] = {4'd0, events.uncorrectable};
  assign increments[9] = {4'd0, events.tag_repair};
  assign increments[10] = {4'd0, events.scrub_pass};
  assign increments[11] = {4'd0, events.retire_valid};
  assign increments[VOTER_UPSETS] = upset_increment;
  assign increments[13] = {4'd0, events.protocol_error};
  assign increments[FLITS_DISCARDED] = discard_increment;

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    event_counter u_counter (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (written(ADDRESS_COUNTERS + 7'(index))),
      .increment(increments[index]),
      .count    (counts[index]),
      .disagree (counter_disagree[index])
    );
  end

  // Read
  assign status_word = {20'd0, status.pending_count, 3'd0, |status.mbist_fail, status.mbist_done, status.mbist_busy,
                        link_in_reset, core_in_reset | status.clearing};

  always_comb begin
    read_data = 32'd0;
    case (address)
      ADDRESS_ID:               read_data = {24'hC0FA00, LANES, 4'h1};
      ADDRESS_CONTROL:          read_data = {27'd0, control};
      ADDRESS_STATUS:           read_data = status_word;
      ADDRESS_MBIST_RESULT:     read_data = {21'd0, status.mbist_fail};
      ADDRESS_SCRUB_GAP:        read_data = {16'd0, scrub_gap};
      ADDRESS_RETIRE_THRESHOLD: read_data = {28'd0, retire_threshold};
      ADDRESS_INJECT_CONTROL:   read_data = {28'd0, inject_control};
      ADDRESS_INJECT_DATA_LO:   read_data = inject_data_lo;
      ADDRESS_INJECT_DATA_HI:   read_data = inject_data_hi;
      ADDRESS_INJECT_CHECK:     read_data = {17'd0, inject_check};
      ADDRESS_INJECT_TAG:       read_data = {16'd0, inject_tag};
      ADDRESS_ERROR_LOG0:       read_data = log_word(error_log[15:0]);
      ADDRESS_ERROR_LOG1:       read_data = log_word(error_log[31:16]);
      ADDRESS_ERROR_LOG2:       read_data = log_word(error_log[47:32]);
      ADDRESS_ERROR_LOG3:       read_data = log_word(error_log[63:48]);
      ADDRESS_RETIRE_LOG:       read_data = {retire_log[10], 5'd0, retire_log[9:8], 16'd0, retire_log[7:0]};
      default: begin
        if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 7'(COUNTERS)) begin
          read_data = {16'd0, counts[address[3:0]]};
        end
      end
    endcase
  end

  // Place an error log entry in its register fields
  function automatic logic [31:0] log_word(input logic [15:0] entry);
    return {entry[15:12], 2'd0, entry[11:10], 14'd0, entry[9:0]};
  endfunction

  // Configuration for the cache
  assign cfg.core_reset = control[0];
  assign cfg.link_reset = control[1];
  assign cfg.mbist_start = control[2];
  assign cfg.scrub_enable = control[3];
  assign cfg.retire_enable = control[4];
  assign cfg.scrub_gap = scrub_gap;
  assign cfg.retire_threshold = retire_threshold;
  assign cfg.inject_data_arm = inject_control[0];
  assign cfg.inject_tag_arm = inject_control[1];
  assign cfg.inject_tag_copy = inject_control[3:2];
  assign cfg.inject_data_mask = {inject_data_hi, inject_data_lo};
  assign cfg.inject_check_mask = inject_check;
  assign cfg.inject_tag_mask = inject_tag;

endmodule
