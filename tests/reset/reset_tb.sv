// Reset X test of a netlist

`timescale 1ns/10ps

module reset_tb;

  localparam real CORE_HALF = 9.708 / 2;
  localparam real LINK_HALF = 10.0;
  localparam real SPI_HALF = 50.0;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        tx_ready = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         spi_miso;

  colfax_l2c dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_clk   (rx_clk),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .mbist_en (mbist_en)
  );

  // Run the three clocks out of phase
  initial begin
    #1.3;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(LINK_HALF) rx_clk = ~rx_clk;
  end

  initial begin
    #7.7;
    forever #(SPI_HALF) spi_sclk = ~spi_sclk;
  end

  int  reset_cycles;
  int  run_cycles;
  int  window_ns;
  int  samples = 0;
  int  unknown_ready = 0;
  int  unknown_valid = 0;
  int  unknown_clock = 0;
  int  unknown_miso = 0;
  int  unknown_data = 0;
  int  clock_edges = 0;
  real ready_time = -1.0;
  bit  watching = 1'b0;

  function automatic bit unknown(input logic [15:0] value);
    return ^value === 1'bx;
  endfunction

  // Note when rx_ready first rises after the release
  always @(rx_ready) begin
    if (rx_ready === 1'b1 && rst_n === 1'b1 && ready_time < 0.0) begin
      ready_time = $realtime;
    end
  end

  always @(posedge tx_clk) begin
    if (watching) begin
      clock_edges++;
    end
  end

  // Count X and Z on every control output through the final window
  always #1 begin
    if (watching) begin
      samples++;
      unknown_ready += unknown(rx_ready);
      unknown_valid += unknown(tx_valid);
      unknown_clock += unknown(tx_clk);
      unknown_miso += unknown(spi_miso);
      unknown_data += unknown(tx_data);
    end
  end

  function automatic string verdict(input int count);
    return count == 0 ? "PASS" : "FAIL";
  endfunction

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 1500;
    if (!$value$plusargs("window_ns=%d", window_ns)) window_ns = 200;

    // Hold the chip in reset with every clock running
    $display("reset_x: rst_n low for %0d core cycles", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    #2 rst_n = 1'b1;

    // Let the synchronizers release and the core clear the cache
    $display("reset_x: released at %0.1f ns, running %0d core cycles", $realtime, run_cycles);
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 500 == 0) $display("reset_x: %0d core cycles after the release, rx_ready = %b", cycle, rx_ready);
    end

    // Watch the outputs over the last stretch
    watching = 1'b1;
    #(window_ns);
    watching = 1'b0;

    if (ready_time < 0.0) begin
      $display("reset_x: rx_ready did not rise after the release");
    end else begin
      $display("reset_x: rx_ready rose at %0.1f ns", ready_time);
    end
    $display("reset_x: outputs over the last %0d ns, %0d samples", window_ns, samples);
    $display("reset_x: rx_ready = %b, X or Z in %0d samples, %s", rx_ready, unknown_ready, verdict(unknown_ready));
    $display("reset_x: tx_valid = %b, X or Z in %0d samples, %s", tx_valid, unknown_valid, verdict(unknown_valid));
    $display("reset_x: tx_clk   = %0d rising edges, X or Z in %0d samples, %s", clock_edges, unknown_clock,
             verdict(unknown_clock));
    $display("reset_x: spi_miso = %b, X or Z in %0d samples, %s", spi_miso, unknown_miso, verdict(unknown_miso));
    $display("reset_x: tx_data  = %h, X or Z in %0d samples, %s", tx_data, unknown_data, verdict(unknown_data));
    if (unknown_ready + unknown_valid + unknown_clock + unknown_miso + unknown_data == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL");
    end
    $finish;
  end

endmodule
