// Link transmit

module link_tx (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        clock_rst_n,
  input  logic        test_mode,

  // Pins
  input  logic        tx_ready,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,

  // Core state, synchronized
  input  logic        core_running,

  // TX FIFO read side
  input  logic [5:0]  fifo_count,
  input  logic [32:0] fifo_head,
  output logic        fifo_pop,

  output logic        disagree
);

  // Flits in the longest response, a hit
  localparam logic [5:0] LONGEST = 6'd3;

  logic        ready_seen;
  logic        continuing;
  logic        complete;
  logic        starting;
  logic        dropping;
  logic        sending;
  logic [31:0] outgoing;
  logic [15:0] high_half;
  logic [15:0] ddr_data;
  logic        ready_disagree;
  logic        message_disagree;
  logic        valid_disagree;

  // Sample tx_ready at every rising edge
  tmr_reg #(.WIDTH(1)) u_ready (
    .clk     (rx_clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (tx_ready),
    .q       (ready_seen),
    .disagree(ready_disagree)
  );

  // Start a response only when all its flits are in the FIFO, so that it
  // leaves without a gap. The head is a whole response when it is marked
  // last, and otherwise the longest response fits in three flits.
  assign complete = fifo_head[32] | (fifo_count >= LONGEST);
  assign starting = ~continuing & ready_seen & core_running & (fifo_count != 6'd0) & complete;

  // Drop the FIFO's responses while the core is in reset, but finish one
  // that has started
  assign dropping = ~continuing & ~core_running & (fifo_count != 6'd0);

  assign sending = starting | continuing;
  assign fifo_pop = sending | dropping;

  // Stay in the message until its last flit leaves
  tmr_reg #(.WIDTH(1)) u_message (
    .clk     (rx_clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (sending & ~fifo_head[32]),
    .q       (continuing),
    .disagree(message_disagree)
  );

  tmr_reg #(.WIDTH(1)) u_valid (
    .clk     (rx_clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (sending),
    .q       (tx_valid),
    .disagree(valid_disagree)
  );

  // Register the flit whole at the rising edge: the low half in the DDR cells,
  // the high half here
  assign outgoing = sending ? fifo_head[31:0] : 32'd0;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= outgoing[31:16];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : gen_data
    ddr_out u_ddr (
      .clk      (rx_clk),
      .rst_n    (rst_n),
      .data_rise(outgoing[index]),
      .data_fall(high_half[index]),
      .q        (ddr_data[index])
    );
  end

  // Bypass the DDR cells with the scan chain ends in test mode
  for (genvar index = 0; index < 8; index++) begin : gen_scan_out
    scan_mux u_scan_mux (
      .test_mode (test_mode),
      .functional(ddr_data[index]),
      .q         (tx_data[index])
    );
  end

  assign tx_data[15:8] = ddr_data[15:8];

  // Forward rx_clk through a clock gate, so that each edge of tx_clk follows
  // the same edge of rx_clk as the data launched at it. The gate is a unate
  // path for timing, which a DDR cell of two flops and an XOR is not: there
  // either flop can make either edge. The clock stops low in a chip reset
  // only, and runs through a link soft reset and in test mode.
  clock_gate u_clock (
    .clk      (rx_clk),
    .enable   (clock_rst_n),
    .scan_en  (test_mode),
    .gated_clk(tx_clk)
  );

  assign disagree = ready_disagree | message_disagree | valid_disagree;

endmodule
