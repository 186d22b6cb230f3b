// Scan shift test of a netlist

`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int EXTRA_BITS = 16;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         spi_miso;

  // Shift every domain on its own pin, all three at 20 MHz and in phase
  colfax_l2c dut (
    .clk      (clock),
    .rst_n    (1'b1),
    .rx_clk   (clock),
    .rx_data  ({8'h00, scan_in}),
    .rx_valid (1'b0),
    .rx_ready (rx_ready),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_ready (1'b0),
    .spi_sclk (clock),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .mbist_en (1'b0)
  );

  int          length[CHAINS];
  string       domain[CHAINS];
  int          pattern_bits[CHAINS];
  int          cycles;
  bit          sent[CHAINS][];
  bit          seen[CHAINS][];
  logic [31:0] state[CHAINS];

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // First lag at which scan-out repeats the whole pattern, or -1
  function automatic int found_lag(input int chain);
    bit same;
    for (int lag = 0; lag + pattern_bits[chain] <= cycles; lag++) begin
      same = 1'b1;
      for (int position = 0; position < pattern_bits[chain] && same; position++) begin
        same = seen[chain][lag + position] == sent[chain][position];
      end
      if (same) return lag;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int wrong;
    int first_wrong;
    int lag;

    // Read each chain's length from the database
    failures = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("domain%0d=%%s", chain), domain[chain])) begin
        $display("scan_shift: no length or domain given for chain %0d", chain);
        $display("scan_shift: FAIL");
        $finish;
      end
      pattern_bits[chain] = length[chain] + EXTRA_BITS;
      if (length[chain] + pattern_bits[chain] > cycles) cycles = length[chain] + pattern_bits[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles += EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("scan_shift: shifting %0d cycles at %0.0f ns", cycles, PERIOD);

    // Strobe scan-out before each rising edge, then change scan-in after the
    // falling edge. A chain with its falling-edge flops ahead of the rising-edge
    // ones then shifts a bit through in exactly as many cycles as it has flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      #(PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = tx_data[chain];
        sent[chain][cycle] = next_bit(chain);
      end
      #(PERIOD / 20);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 4);
      if (cycle % 500 == 499) $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Compare each scan-out bit with the bit sent as many cycles earlier as the chain is long
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first_wrong = -1;
      lag = found_lag(chain);
      for (int position = 0; position < pattern_bits[chain]; position++) begin
        if (seen[chain][position + length[chain]] != sent[chain][position]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = position;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %0d %-4s length %0d, all %0d bits out after %0d cycles, PASS", chain,
                 domain[chain], length[chain], pattern_bits[chain], length[chain]);
      end else begin
        failures++;
        $display("scan_shift: chain %0d %-4s length %0d, %0d of %0d bits wrong after %0d cycles, first at bit %0d, %s, FAIL",
                 chain, domain[chain], length[chain], wrong, pattern_bits[chain], length[chain], first_wrong,
                 lag < 0 ? "the pattern appears at no delay" : $sformatf("the pattern appears after %0d cycles", lag));
      end
    end
    $display("scan_shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
