// Request decode and head register

module request
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RX FIFO
  input  logic        rx_empty,
  input  logic [32:0] rx_flit,
  output logic        rx_pop,

  // Head request, held until the arbiter is done with it
  input  logic        head_done,
  output logic        head_read,
  output logic        head_write,
  output logic        head_invalidate,
  output logic        head_fill,
  output logic [23:0] head_address,
  output logic [7:0]  head_mask,
  output logic [3:0][63:0] head_words,
  output logic [3:0][14:0] head_checks,
  output logic [21:0] next_line,

  output logic        idle,
  output logic [3:0]  held_flits,
  output logic        protocol_error,
  output logic        disagree
);

  typedef struct packed {
    logic        valid;
    logic        read;
    logic        write;
    logic        invalidate;
    logic        fill;
    logic        assembling;
    logic [3:0]  opcode;
    logic [3:0]  flit_index;
    logic [23:0] address;
  } head_t;

  head_t head;
  head_t head_next;
  logic  header;
  logic  known;
  logic  single;
  logic  word_address;
  logic  write_data_flit;
  logic  fill_data_flit;
  logic [2:0] half_index;
  logic       last_flit;

  assign rx_pop = !rx_empty && !head.valid;
  assign header = rx_flit[32];
  assign known = rx_flit[31:28] == OP_READ || rx_flit[31:28] == OP_WRITE
                 || rx_flit[31:28] == OP_FILL || rx_flit[31:28] == OP_INVALIDATE;
  assign single = rx_flit[31:28] == OP_READ || rx_flit[31:28] == OP_INVALIDATE;
  assign word_address = rx_flit[31:28] == OP_READ || rx_flit[31:28] == OP_WRITE;

  // Data flits of a write start at flit 2, those of a fill at flit 1
  assign write_data_flit = head.assembling && head.opcode == OP_WRITE && head.flit_index >= 4'd2;
  assign fill_data_flit = head.assembling && head.opcode == OP_FILL;
  assign half_index = head.opcode == OP_WRITE ? 3'(head.flit_index - 4'd2) : 3'(head.flit_index - 4'd1);
  assign last_flit = (head.opcode == OP_WRITE && head.flit_index == 4'd3)
                     || (head.opcode == OP_FILL && head.flit_index == 4'd8);

  always_comb begin
    head_next = head;
    protocol_error = 1'b0;

    if (head_done) begin
      head_next.valid = 1'b0;
    end

    if (rx_pop && header) begin
      // A header always starts a new message
      head_next.assembling = 1'b0;
      if (!known) begin
        protocol_error = 1'b1;
      end else begin
        head_next.opcode = rx_flit[31:28];
        head_next.flit_index = 4'd1;
        head_next.address = word_address ? rx_flit[23:0] : {rx_flit[21:0], 2'b00};
        if (single) begin
          head_next.valid = 1'b1;
        end else begin
          head_next.assembling = 1'b1;
        end
      end
    end else if (rx_pop && head.assembling) begin
      head_next.flit_index = head.flit_index + 4'd1;
      if (last_flit) begin
        head_next.assembling = 1'b0;
        head_next.valid = 1'b1;
      end
    end

    // Decode the kind of a held head as it is loaded
    // The arbiter's choice waits on these, so they come straight from the voter.
    head_next.read = head_next.valid && head_next.opcode == OP_READ;
    head_next.write = head_next.valid && head_next.opcode == OP_WRITE;
    head_next.invalidate = head_next.valid && head_next.opcode == OP_INVALIDATE;
    head_next.fill = head_next.valid && head_next.opcode == OP_FILL;
  end

  logic head_disagree;

  tmr_reg #(.WIDTH($bits(head_t))) u_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (head_next),
    .q       (head),
    .disagree(head_disagree)
  );

  // Byte mask of a write
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk      (clk),
    .enable   (rx_pop && !header && head.assembling && head.opcode == OP_WRITE && head.flit_index == 4'd1),
    .scan_en  (scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    head_mask <= rx_flit[7:0];
  end

  // Data words, low half first
  for (genvar half = 0; half < 8; half++) begin : gen_half
    logic        half_clk;
    logic [31:0] stored;

    clock_gate u_half_gate (
      .clk      (clk),
      .enable   (rx_pop && !header && (write_data_flit || fill_data_flit) && half_index == 3'(half)),
      .scan_en  (scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= rx_flit[31:0];
    end

    assign head_words[half / 2][32*(half % 2) +: 32] = stored;
  end

  // Encode each fill word as its high half arrives, keeping the check bits
  // verilator lint_off UNUSEDSIGNAL
  logic [78:0] fill_codeword;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] low_half;

  assign low_half = head_words[half_index[2:1]][31:0];

  bch_encode u_encode (
    .data    ({rx_flit[31:0], low_half}),
    .codeword(fill_codeword)
  );

  for (genvar word = 0; word < 4; word++) begin : gen_check
    logic        check_clk;
    logic [14:0] stored;

    clock_gate u_check_gate (
      .clk      (clk),
      .enable   (rx_pop && !header && fill_data_flit && half_index == 3'(2*word + 1)),
      .scan_en  (scan_en),
      .gated_clk(check_clk)
    );

    always_ff @(posedge check_clk) begin
      stored <= fill_codeword[78:64];
    end

    assign head_checks[word] = stored;
  end

  assign next_line = head_next.address[23:2];
  assign head_read = head.read;
  assign head_write = head.write;
  assign head_invalidate = head.invalidate;
  assign head_fill = head.fill;
  assign head_address = head.address;
  assign idle = !head.valid && !head.assembling;

  // Count the flits of the message held or being assembled, with any flit
  // popped this cycle, for a reset that cuts it
  assign held_flits = (head.valid || head.assembling ? head.flit_index : 4'd0) + {3'd0, rx_pop};
  assign disagree = head_disagree;

endmodule
