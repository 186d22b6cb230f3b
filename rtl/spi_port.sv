// SPI register port

module spi_port (
  // SPI pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Test
  input  logic        test_mode,
  input  logic        test_rst_n,

  // Register file, core clock
  input  logic        clk,
  input  logic        rst_n,
  output logic        write_enable,
  output logic [6:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data,
  output logic        disagree
);

  logic        spi_rst_n;
  logic [5:0]  bit_count;
  logic [5:0]  next_bit_count;
  logic [7:0]  header;
  logic        reading;
  logic        read_request_a;
  logic        read_request_b;
  logic        read_request_c;
  logic        write_request_a;
  logic        write_request_b;
  logic        write_request_c;
  logic        answer_seen;
  logic        shifting;
  logic        sending;
  logic [31:0] shift;
  logic        count_disagree;
  logic        header_disagree;
  logic        read_request_disagree;
  logic        write_request_disagree;
  logic        answer_sync_disagree;
  logic        spi_disagree;
  logic        spi_upset;

  logic        write_seen;
  logic        write_taken;
  logic        read_seen;
  logic        read_taken;
  logic        read_enable;
  logic [31:0] answer;
  logic        answer_ready_a;
  logic        answer_ready_b;
  logic        answer_ready_c;
  logic        request_sync_disagree;
  logic        taken_disagree;
  logic        answer_ready_disagree;

  // Hold the SPI side in reset between transfers, and on the pin in test mode
  assign spi_rst_n = test_mode ? test_rst_n : ~spi_cs_n;

  // Count rising edges of the transfer, stopping at 63
  assign next_bit_count = bit_count + 6'd1;

  tmr_reg #(.WIDTH(6)) u_bit_count (
    .clk     (spi_sclk),
    .rst_n   (spi_rst_n),
    .load    (bit_count != 6'd63),
    .d       (next_bit_count),
    .q       (bit_count),
    .disagree(count_disagree)
  );

  // Shift in the read bit and the address, edges 1 to 8
  tmr_reg #(.WIDTH(8)) u_header (
    .clk     (spi_sclk),
    .rst_n   (spi_rst_n),
    .load    (bit_count < 6'd8),
    .d       ({header[6:0], spi_mosi}),
    .q       (header),
    .disagree(header_disagree)
  );

  assign reading = header[7];
  assign address = header[6:0];

  // Ask for a read at edge 8, with the read bit still at header[6]
  tmr_launch #(.WIDTH(1)) u_read_request (
    .clk     (spi_sclk),
    .rst_n   (spi_rst_n),
    .load    ((bit_count == 6'd7) & header[6]),
    .d       (1'b1),
    .q       (),
    .copy_a  (read_request_a),
    .copy_b  (read_request_b),
    .copy_c  (read_request_c),
    .disagree(read_request_disagree)
  );

  // Hand over a write after all 40 bits, held until spi_cs_n rises
  tmr_launch #(.WIDTH(1)) u_write_request (
    .clk     (spi_sclk),
    .rst_n   (spi_rst_n),
    .load    ((bit_count == 6'd39) & ~reading),
    .d       (1'b1),
    .q       (),
    .copy_a  (write_request_a),
    .copy_b  (write_request_b),
    .copy_c  (write_request_c),
    .disagree(write_request_disagree)
  );

  // Sample the core's answer during the turnaround bits
  sync_tmr #(.WIDTH(1)) u_answer_sync (
    .clk     (spi_sclk),
    .rst_n   (spi_rst_n),
    .copy_a  (answer_ready_a),
    .copy_b  (answer_ready_b),
    .copy_c  (answer_ready_c),
    .q       (answer_seen),
    .disagree(answer_sync_disagree)
  );

  // Shift write data in at edges 9 to 40, and read data out at edges 16 to 47
  assign shifting = reading ? (bit_count >= 6'd15) & (bit_count < 6'd47)
                            : (bit_count >= 6'd8) & (bit_count < 6'd40);
  assign sending = reading & (bit_count >= 6'd15) & (bit_count < 6'd47);

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift <= '0;
    end else if (reading & (bit_count == 6'd14) & answer_seen) begin
      shift <= answer;
    end else if (shifting) begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  assign write_data = shift;

  // Keep any SPI-side disagreement until the end of the transfer
  assign spi_disagree = count_disagree | header_disagree | read_request_disagree | write_request_disagree
                      | answer_sync_disagree;

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_upset <= 1'b0;
    end else if (spi_disagree) begin
      spi_upset <= 1'b1;
    end
  end

  // Drive spi_miso from one flip-flop, low outside the data phase
  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= sending & shift[31];
    end
  end

  // Take requests into the core clock
  sync_tmr #(.WIDTH(2)) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .copy_a  ({write_request_a, read_request_a}),
    .copy_b  ({write_request_b, read_request_b}),
    .copy_c  ({write_request_c, read_request_c}),
    .q       ({write_seen, read_seen}),
    .disagree(request_sync_disagree)
  );

  // Wait for the synchronizers to fill after a chip reset. Until then the
  // requests count as taken, so that one held on the SPI side through the
  // reset, or formed while it lasted, is never taken. Only a request that
  // rises after the core has seen it low is taken.
  logic [1:0] settle;
  logic       settled;
  logic       settle_disagree;

  tmr_reg #(.WIDTH(2)) u_settle (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       ({settle[0], 1'b1}),
    .q       (settle),
    .disagree(settle_disagree)
  );

  assign settled = settle[1];

  tmr_reg #(.WIDTH(2), .RESET_VALUE(2'b11)) u_taken (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (settled),
    .d       ({write_seen, read_seen}),
    .q       ({write_taken, read_taken}),
    .disagree(taken_disagree)
  );

  // Write once a request is seen, with address and data held since
  assign write_enable = write_seen & ~write_taken;
  assign read_enable = read_seen & ~read_taken;

  // Hold the answer, then signal it a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= '0;
    end else if (read_enable) begin
      answer <= read_data;
    end
  end

  logic answered;
  logic answered_disagree;

  tmr_reg #(.WIDTH(1)) u_answered (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (read_enable | (answered & read_seen)),
    .q       (answered),
    .disagree(answered_disagree)
  );

  tmr_launch #(.WIDTH(1)) u_answer_ready (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (answered),
    .q       (),
    .copy_a  (answer_ready_a),
    .copy_b  (answer_ready_b),
    .copy_c  (answer_ready_c),
    .disagree(answer_ready_disagree)
  );

  // Report the SPI side's disagreements with the request that carries them,
  // because its clock stops between transfers. Those after a read's request
  // are corrected but not reported.
  assign disagree = request_sync_disagree | settle_disagree | taken_disagree | answered_disagree
                  | answer_ready_disagree | ((write_enable | read_enable) & spi_upset);

endmodule
