// Data column

module sram_data
  import cache_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // P0 access
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] bit_mask,

  // P1 capture and P2 way selects, the second select serving only two scrub lanes
  input  logic        capture,
  input  logic        select_load,
  input  logic [3:0]  select,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        second_load,
  input  logic [3:0]  second_select,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0][WIDTH/4-1:0] selected,

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_row,
  input  logic        bist_data,
  input  logic        bist_capture,
  input  logic        bist_check,
  input  logic        bist_expected,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic        disagree
);

  logic [WIDTH-1:0]   column;
  logic               column_clk;
  logic               select_clk;
  logic [WIDTH/4-1:0] select_next;

  // Drive the macro pins by name
  wire              A_MEN       = read | write;
  wire              A_WEN       = write;
  wire              A_REN       = read;
  wire [9:0]        A_ADDR      = row;
  wire [WIDTH-1:0]  A_DIN       = write_data;
  wire              A_DLY       = 1'b1;
  wire [WIDTH-1:0]  A_BM        = bit_mask;
  wire              A_BIST_EN   = bist_enable;
  wire              A_BIST_MEN  = bist_access;
  wire              A_BIST_WEN  = bist_write;
  wire              A_BIST_REN  = bist_read;
  wire [9:0]        A_BIST_ADDR = bist_row;
  wire [WIDTH-1:0]  A_BIST_DIN  = {WIDTH{bist_data}};
  wire [WIDTH-1:0]  A_BIST_BM   = {WIDTH{1'b1}};
  wire [WIDTH-1:0]  A_DOUT;

  // Pick the kit macro of this width
  // The clocks are connected by hand rather than through alias nets, so that
  // the macro and the P1 register see the same clock edge in simulation.
  // Every signal pin is named, since a model with supply pins (VDD, VDDARRAY,
  // VSS) leaves nothing for an implicit .* to connect them to.
  if (WIDTH == 64) begin : gen_macro
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
      .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(clk), .A_BIST_EN(A_BIST_EN),
      .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
    );
  end else begin : gen_macro
    RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
      .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(clk), .A_BIST_EN(A_BIST_EN),
      .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
    );
  end

  // P1 output register, nothing between it and the macro
  clock_gate u_column_gate (
    .clk      (clk),
    .enable   (capture | bist_capture),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= A_DOUT;
  end

  // Select one way for lane 0, column j holds way j%4
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH / 4; bit_index++) begin
      select_next[bit_index] = |(select & column[4*bit_index +: 4]);
    end
  end

  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (select_load),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  logic [WIDTH/4-1:0] first;

  always_ff @(posedge select_clk) begin
    first <= select_next;
  end

  assign selected[0] = first;

  // Second select for the scrubber's second lane
  if (LANES == 2) begin : gen_second
    logic               second_clk;
    logic [WIDTH/4-1:0] second_next;

    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH / 4; bit_index++) begin
        second_next[bit_index] = |(second_select & column[4*bit_index +: 4]);
      end
    end

    clock_gate u_second_gate (
      .clk      (clk),
      .enable   (second_load),
      .scan_en  (scan_en),
      .gated_clk(second_clk)
    );

    logic [WIDTH/4-1:0] second;

    always_ff @(posedge second_clk) begin
      second <= second_next;
    end

    assign selected[LANES-1] = second;
  end

  // Compare a BIST read against the background
  logic mismatch;
  logic fail_next;

  assign mismatch = bist_check && (column != {WIDTH{bist_expected}});
  assign fail_next = !bist_clear && (bist_fail || mismatch);

  tmr_reg #(.WIDTH(1)) u_fail (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (1'b1),
    .d       (fail_next),
    .q       (bist_fail),
    .disagree(disagree)
  );

endmodule
