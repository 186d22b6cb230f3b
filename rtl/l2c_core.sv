// Colfax-L2C core

module l2c_core
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Link receive
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,

  // Link transmit
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // Register port
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en
);

  // Core domain resets
  logic core_chip_reset_n;
  logic cache_reset_n;
  logic cache_running;
  logic cache_running_a;
  logic cache_running_b;
  logic cache_running_c;
  logic core_fifo_reset_n;
  logic link_running_seen;

  // Link domain resets
  logic link_chip_reset_n;
  logic link_reset_n;
  logic link_running_a;
  logic link_running_b;
  logic link_running_c;
  logic link_hold;
  logic link_hold_a;
  logic link_hold_b;
  logic link_hold_c;

  // Core state towards the link
  logic core_open_a;
  logic core_open_b;
  logic core_open_c;
  logic core_running_seen;
  logic core_open_seen;

  // Registers and cache
  config_t     cfg;
  events_t     events;
  status_t     status;
  logic        register_write;
  logic [6:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        mbist_pin;
  logic        rx_hold;
  logic        rx_quiet;
  logic        cache_rx_empty;
  logic        cache_rx_pop;
  logic        tx_push;
  logic [32:0] tx_flit;
  logic [5:0]  tx_free;
  logic        cache_disagree;

  // RX path
  logic        rx_fifo_write;
  logic [32:0] rx_fifo_write_data;
  logic [5:0]  rx_fifo_free;
  logic        rx_fifo_pop;
  logic [32:0] rx_flit;
  logic [5:0]  rx_fifo_count;
  logic        rx_quiet_a;
  logic        rx_quiet_b;
  logic        rx_quiet_c;
  logic        link_discard;
  logic        core_discard;
  logic [3:0]  held_flits;
  logic [3:0]  cut_flits;

  // TX path
  logic        tx_fifo_pop;
  logic [32:0] tx_fifo_head;
  logic [5:0]  tx_fifo_count;

  // Counts brought from the link
  logic [2:0]  discard_gray_a;
  logic [2:0]  discard_gray_b;
  logic [2:0]  discard_gray_c;
  logic [2:0]  upset_gray_a;
  logic [2:0]  upset_gray_b;
  logic [2:0]  upset_gray_c;
  logic [2:0]  link_discards;
  logic [2:0]  link_upsets;

  // Disagreements, core domain
  logic core_reset_sync_disagree;
  logic cache_reset_disagree;
  logic core_fifo_reset_disagree;
  logic link_hold_disagree;
  logic core_open_disagree;
  logic link_running_sync_disagree;
  logic quiet_sync_disagree;
  logic mbist_sync_disagree;
  logic rx_fifo_read_disagree;
  logic tx_fifo_write_disagree;
  logic rx_flush_disagree;
  logic discard_sync_disagree;
  logic upset_sync_disagree;
  logic spi_disagree;
  logic core_upset;

  // Disagreements, link domain
  logic link_reset_sync_disagree;
  logic link_reset_disagree;
  logic link_hold_sync_disagree;
  logic core_state_sync_disagree;
  logic rx_fifo_write_disagree;
  logic tx_fifo_read_disagree;
  logic link_rx_disagree;
  logic link_tx_disagree;
  logic discard_count_disagree;
  logic upset_count_disagree;
  logic link_upset;

  // Release the chip reset into each domain
  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (core_chip_reset_n),
    .disagree (core_reset_sync_disagree)
  );

  reset_sync u_link_reset_sync (
    .clk      (rx_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (link_chip_reset_n),
    .disagree (link_reset_sync_disagree)
  );

  // Reset the cache on the chip reset, CORE_RESET or LINK_RESET
  soft_reset u_cache_reset (
    .clk      (clk),
    .rst_n    (core_chip_reset_n),
    .test_mode(test_mode),
    .hold     (cfg.core_reset | cfg.link_reset),
    .reset_n  (cache_reset_n),
    .running  (cache_running),
    .running_a(cache_running_a),
    .running_b(cache_running_b),
    .running_c(cache_running_c),
    .disagree (cache_reset_disagree)
  );

  // Reset the link domain on the chip reset or LINK_RESET
  tmr_launch #(.WIDTH(1)) u_link_hold (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .load    (1'b1),
    .d       (cfg.link_reset),
    .q       (),
    .copy_a  (link_hold_a),
    .copy_b  (link_hold_b),
    .copy_c  (link_hold_c),
    .disagree(link_hold_disagree)
  );

  sync_tmr #(.WIDTH(1)) u_link_hold_sync (
    .clk     (rx_clk),
    .rst_n   (link_chip_reset_n),
    .copy_a  (link_hold_a),
    .copy_b  (link_hold_b),
    .copy_c  (link_hold_c),
    .q       (link_hold),
    .disagree(link_hold_sync_disagree)
  );

  soft_reset u_link_reset (
    .clk      (rx_clk),
    .rst_n    (link_chip_reset_n),
    .test_mode(test_mode),
    .hold     (link_hold),
    .reset_n  (link_reset_n),
    .running  (),
    .running_a(link_running_a),
    .running_b(link_running_b),
    .running_c(link_running_c),
    .disagree (link_reset_disagree)
  );

  // Hold the core side of both FIFOs while the link side is in reset. The
  // link side enters reset first and leaves it first, so both sides always
  // find the other's pointers at zero across the reset.
  sync_tmr #(.WIDTH(1)) u_link_running_sync (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .copy_a  (link_running_a),
    .copy_b  (link_running_b),
    .copy_c  (link_running_c),
    .q       (link_running_seen),
    .disagree(link_running_sync_disagree)
  );

  soft_reset u_core_fifo_reset (
    .clk      (clk),
    .rst_n    (core_chip_reset_n),
    .test_mode(test_mode),
    .hold     (~link_running_seen),
    .reset_n  (core_fifo_reset_n),
    .running  (),
    .running_a(),
    .running_b(),
    .running_c(),
    .disagree (core_fifo_reset_disagree)
  );

  // Tell the link whether the core runs and takes messages
  tmr_launch #(.WIDTH(1)) u_core_open (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .load    (1'b1),
    .d       (cache_running & ~status.clearing & ~rx_hold),
    .q       (),
    .copy_a  (core_open_a),
    .copy_b  (core_open_b),
    .copy_c  (core_open_c),
    .disagree(core_open_disagree)
  );

  sync_tmr #(.WIDTH(2)) u_core_state_sync (
    .clk     (rx_clk),
    .rst_n   (link_reset_n),
    .copy_a  ({cache_running_a, core_open_a}),
    .copy_b  ({cache_running_b, core_open_b}),
    .copy_c  ({cache_running_c, core_open_c}),
    .q       ({core_running_seen, core_open_seen}),
    .disagree(core_state_sync_disagree)
  );

  // Receive
  link_rx u_link_rx (
    .rx_clk      (rx_clk),
    .rst_n       (link_reset_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .core_running(core_running_seen),
    .core_open   (core_open_seen),
    .fifo_free   (rx_fifo_free),
    .fifo_write  (rx_fifo_write),
    .fifo_data   (rx_fifo_write_data),
    .discard     (link_discard),
    .quiet_a     (rx_quiet_a),
    .quiet_b     (rx_quiet_b),
    .quiet_c     (rx_quiet_c),
    .disagree    (link_rx_disagree)
  );

  async_fifo #(.WIDTH(33)) u_rx_fifo (
    .scan_en       (scan_en),
    .write_clk     (rx_clk),
    .write_rst_n   (link_reset_n),
    .write_enable  (rx_fifo_write),
    .write_data    (rx_fifo_write_data),
    .write_free    (rx_fifo_free),
    .write_disagree(rx_fifo_write_disagree),
    .read_clk      (clk),
    .read_rst_n    (core_fifo_reset_n),
    .read_enable   (rx_fifo_pop),
    .read_data     (rx_flit),
    .read_count    (rx_fifo_count),
    .read_disagree (rx_fifo_read_disagree)
  );

  rx_flush u_rx_flush (
    .clk            (clk),
    .rst_n          (core_fifo_reset_n),
    .cache_running  (cache_running),
    .link_resetting (cfg.link_reset),
    .fifo_count     (rx_fifo_count),
    .fifo_head_first(rx_flit[32]),
    .fifo_pop       (rx_fifo_pop),
    .cache_pop      (cache_rx_pop),
    .cache_empty    (cache_rx_empty),
    .discard        (core_discard),
    .disagree       (rx_flush_disagree)
  );

  // Count the message that the cache holds when CORE_RESET or LINK_RESET
  // cuts it, in the cycle before the cache enters reset. Its lookup, if one
  // is launched in that cycle, is lost with the reset too.
  always_ff @(posedge clk or negedge core_chip_reset_n) begin
    if (!core_chip_reset_n) begin
      cut_flits <= '0;
    end else begin
      cut_flits <= cache_running & (cfg.core_reset | cfg.link_reset) ? held_flits : 4'd0;
    end
  end

  sync_tmr #(.WIDTH(1)) u_quiet_sync (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .copy_a  (rx_quiet_a),
    .copy_b  (rx_quiet_b),
    .copy_c  (rx_quiet_c),
    .q       (rx_quiet),
    .disagree(quiet_sync_disagree)
  );

  // Transmit
  async_fifo #(.WIDTH(33)) u_tx_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_rst_n   (core_fifo_reset_n),
    .write_enable  (tx_push & (tx_free != 6'd0)),
    .write_data    (tx_flit),
    .write_free    (tx_free),
    .write_disagree(tx_fifo_write_disagree),
    .read_clk      (rx_clk),
    .read_rst_n    (link_reset_n),
    .read_enable   (tx_fifo_pop),
    .read_data     (tx_fifo_head),
    .read_count    (tx_fifo_count),
    .read_disagree (tx_fifo_read_disagree)
  );

  link_tx u_link_tx (
    .rx_clk      (rx_clk),
    .rst_n       (link_reset_n),
    .clock_rst_n (link_chip_reset_n),
    .test_mode   (test_mode),
    .tx_ready    (tx_ready),
    .tx_clk      (tx_clk),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .core_running(core_running_seen),
    .fifo_count  (tx_fifo_count),
    .fifo_head   (tx_fifo_head),
    .fifo_pop    (tx_fifo_pop),
    .disagree    (link_tx_disagree)
  );

  // Count discarded flits and voter disagreements of the link domain, and
  // bring the counts across
  assign link_upset = link_reset_sync_disagree | link_reset_disagree | link_hold_sync_disagree
                    | core_state_sync_disagree | rx_fifo_write_disagree | tx_fifo_read_disagree
                    | link_rx_disagree | link_tx_disagree | discard_count_disagree | upset_count_disagree;

  gray_counter #(.WIDTH(3)) u_discard_count (
    .clk      (rx_clk),
    .rst_n    (link_chip_reset_n),
    .increment(link_discard),
    .binary   (),
    .gray_a   (discard_gray_a),
    .gray_b   (discard_gray_b),
    .gray_c   (discard_gray_c),
    .disagree (discard_count_disagree)
  );

  gray_counter #(.WIDTH(3)) u_upset_count (
    .clk      (rx_clk),
    .rst_n    (link_chip_reset_n),
    .increment(link_upset),
    .binary   (),
    .gray_a   (upset_gray_a),
    .gray_b   (upset_gray_b),
    .gray_c   (upset_gray_c),
    .disagree (upset_count_disagree)
  );

  count_sync #(.WIDTH(3)) u_discard_sync (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .gray_a  (discard_gray_a),
    .gray_b  (discard_gray_b),
    .gray_c  (discard_gray_c),
    .delta   (link_discards),
    .disagree(discard_sync_disagree)
  );

  count_sync #(.WIDTH(3)) u_upset_sync (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .gray_a  (upset_gray_a),
    .gray_b  (upset_gray_b),
    .gray_c  (upset_gray_c),
    .delta   (link_upsets),
    .disagree(upset_sync_disagree)
  );

  // Register port
  spi_port u_spi_port (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .clk         (clk),
    .rst_n       (core_chip_reset_n),
    .write_enable(register_write),
    .address     (register_address),
    .write_data  (register_write_data),
    .read_data   (register_read_data),
    .disagree    (spi_disagree)
  );

  assign core_upset = cache_disagree | core_reset_sync_disagree | cache_reset_disagree | core_fifo_reset_disagree
                    | link_hold_disagree | core_open_disagree | link_running_sync_disagree | quiet_sync_disagree
                    | mbist_sync_disagree | rx_fifo_read_disagree | tx_fifo_write_disagree | rx_flush_disagree
                    | discard_sync_disagree | upset_sync_disagree | spi_disagree;

  registers u_registers (
    .clk          (clk),
    .rst_n        (core_chip_reset_n),
    .write_enable (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .events       (events),
    .status       (status),
    .cfg          (cfg),
    .core_in_reset(~cache_running),
    .link_in_reset(~link_running_seen),
    .core_upset   (core_upset),
    .link_upsets  (link_upsets),
    .core_discards(cut_flits + {3'd0, core_discard}),
    .link_discards(link_discards)
  );

  // Bring the MBIST pin into the core clock
  sync_tmr #(.WIDTH(1)) u_mbist_sync (
    .clk     (clk),
    .rst_n   (core_chip_reset_n),
    .copy_a  (mbist_en),
    .copy_b  (mbist_en),
    .copy_c  (mbist_en),
    .q       (mbist_pin),
    .disagree(mbist_sync_disagree)
  );

  // Cache
  cache_pipeline u_cache (
    .clk           (clk),
    .rst_n         (cache_reset_n),
    .scan_en       (scan_en),
    .mbist_pin     (mbist_pin),
    .rx_empty      (cache_rx_empty),
    .rx_flit       (rx_flit),
    .rx_pop        (cache_rx_pop),
    .rx_quiet      (rx_quiet),
    .rx_hold       (rx_hold),
    .held_flits    (held_flits),
    .tx_free       (tx_free),
    .tx_push       (tx_push),
    .tx_flit       (tx_flit),
    .cfg           (cfg),
    .events        (events),
    .status        (status),
    .voter_disagree(cache_disagree)
  );

endmodule
