// Data columns and way selects

module data_path
  import cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // P0 access, pair being read only with two scrub lanes
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [3:0]  ways,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        pair,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][78:0] codeword,

  // P1 capture and P2 way selects
  input  logic        capture,
  input  logic        select_load,
  input  logic [3:0]  select,
  input  logic        second_load,
  input  logic [3:0]  second_select,
  output logic [LANES-1:0][78:0] selected,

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
  output logic [7:0]  bist_fail,
  output logic        disagree
);

  // Codeword of each way, with spare bit 79 written 0
  logic [3:0][79:0] way_word;

  for (genvar way = 0; way < 4; way++) begin : gen_way
    if (LANES == 2 && way % 2 == 1) begin : gen_pair
      assign way_word[way] = {1'b0, pair ? codeword[LANES-1] : codeword[0]};
    end else begin : gen_single
      assign way_word[way] = {1'b0, codeword[0]};
    end
  end

  // Selected bits of each lane, bit 79 being the spare column
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][79:0] selected_columns;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0] fail_wide;
  logic [3:0] fail_narrow;
  logic [3:0] disagree_wide;
  logic [3:0] disagree_narrow;

  // Pair i holds codeword bits 20i to 20i+19 of every way, bit c/4 of way c%4 in column c
  for (genvar i = 0; i < 4; i++) begin : gen_column
    logic [63:0] wide_data;
    logic [63:0] wide_mask;
    logic [15:0] narrow_data;
    logic [15:0] narrow_mask;
    logic [LANES-1:0][15:0] wide_selected;
    logic [LANES-1:0][3:0]  narrow_selected;

    for (genvar j = 0; j < 64; j++) begin : gen_wide_bit
      assign wide_data[j] = way_word[j % 4][20*i + j/4];
      assign wide_mask[j] = ways[j % 4];
    end

    for (genvar j = 0; j < 16; j++) begin : gen_narrow_bit
      assign narrow_data[j] = way_word[j % 4][20*i + 16 + j/4];
      assign narrow_mask[j] = ways[j % 4];
    end

    sram_data #(.WIDTH(64)) u_wide (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read         (read),
      .write        (write),
      .row          (row),
      .write_data   (wide_data),
      .bit_mask     (wide_mask),
      .capture      (capture),
      .select_load  (select_load),
      .select       (select),
      .second_load  (second_load),
      .second_select(second_select),
      .selected     (wide_selected),
      .bist_enable  (bist_enable),
      .bist_access  (bist_access),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_row     (bist_row),
      .bist_data    (bist_data),
      .bist_capture (bist_capture),
      .bist_check   (bist_check),
      .bist_expected(bist_expected),
      .bist_clear   (bist_clear),
      .bist_fail    (fail_wide[i]),
      .disagree     (disagree_wide[i])
    );

    sram_data #(.WIDTH(16)) u_narrow (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read         (read),
      .write        (write),
      .row          (row),
      .write_data   (narrow_data),
      .bit_mask     (narrow_mask),
      .capture      (capture),
      .select_load  (select_load),
      .select       (select),
      .second_load  (second_load),
      .second_select(second_select),
      .selected     (narrow_selected),
      .bist_enable  (bist_enable),
      .bist_access  (bist_access),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_row     (bist_row),
      .bist_data    (bist_data),
      .bist_capture (bist_capture),
      .bist_check   (bist_check),
      .bist_expected(bist_expected),
      .bist_clear   (bist_clear),
      .bist_fail    (fail_narrow[i]),
      .disagree     (disagree_narrow[i])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign selected_columns[lane][20*i +: 20] = {narrow_selected[lane], wide_selected[lane]};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign selected[lane] = selected_columns[lane][78:0];
  end

  assign bist_fail = {fail_narrow, fail_wide};
  assign disagree = |{disagree_wide, disagree_narrow};

endmodule
