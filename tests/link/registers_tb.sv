// Register file testbench

module registers_tb;

  import l2c_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_data;
  events_t     events = '0;
  status_t     status = '0;
  config_t     cfg;
  logic        core_in_reset = 1'b0;
  logic        link_in_reset = 1'b0;
  logic        core_upset = 1'b0;
  logic [2:0]  link_upsets = '0;
  logic [3:0]  core_discards = 4'd0;
  logic [2:0]  link_discards = '0;

  registers dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .events       (events),
    .status       (status),
    .cfg          (cfg),
    .core_in_reset(core_in_reset),
    .link_in_reset(link_in_reset),
    .core_upset   (core_upset),
    .link_upsets  (link_upsets),
    .core_discards(core_discards),
    .link_discards(link_discards)
  );

  always #4.854ns clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("  error at %0t ns: %s", $time, message);
    end
  endtask

  // Write one register in one cycle
  task automatic write(input logic [6:0] target, input logic [31:0] value);
    @(negedge clk);
    address = target;
    write_data = value;
    write_enable = 1'b1;
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  // Read one register between edges
  task automatic expect_read(input logic [6:0] target, input logic [31:0] expected, input string name);
    @(negedge clk);
    address = target;
    #1ns;
    checks++;
    if (read_data !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, target, read_data, expected));
    end
  endtask

  // Pulse events for one cycle
  task automatic pulse(input events_t pulsed);
    @(negedge clk);
    events = pulsed;
    @(negedge clk);
    events = '0;
  endtask

  // Set one event field by name, for the counters in address order
  function automatic events_t counter_event(input int index);
    events_t pulsed;
    pulsed = '0;
    case (index)
      0:  pulsed.read = 1'b1;
      1:  pulsed.read_hit = 1'b1;
      2:  pulsed.write = 1'b1;
      3:  pulsed.write_hit = 1'b1;
      4:  pulsed.fill = 1'b1;
      5:  pulsed.fill_dropped = 1'b1;
      6:  pulsed.invalidate = 1'b1;
      7:  pulsed.corrected = 1'b1;
      8:  pulsed.uncorrectable = 1'b1;
      9:  pulsed.tag_repair = 1'b1;
      10: pulsed.scrub_pass = 1'b1;
      11: pulsed.retire_valid = 1'b1;
      13: pulsed.protocol_error = 1'b1;
      default: pulsed = '0;
    endcase
    return pulsed;
  endfunction

  // Writable registers and their named bits
  localparam logic [6:0] WRITABLE [8] = '{7'h01, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A};
  localparam logic [31:0] MASKS [8] = '{32'h1F, 32'hFFFF, 32'hF, 32'hF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7FFF,
                                        32'hFFFF};

  initial begin
    logic [31:0] values [8];
    logic [15:0] entry [5];

    $display("registers");
    #(30ns);
    rst_n = 1'b1;

    // Reset values
    expect_read(7'h00, {24'hC0FA00, 4'(SCRUB_LANES), 4'h1}, "ID");
    expect_read(7'h01, 32'h18, "CONTROL");
    expect_read(7'h05, 32'h4, "RETIRE_THRESHOLD");
    for (int target = 2; target < 128; target++) begin
      if (target != 5) begin
        expect_read(7'(target), 32'h0, "reset value");
      end
    end
    if (cfg.scrub_enable !== 1'b1 || cfg.retire_enable !== 1'b1 || cfg.retire_threshold !== 4'd4
        || cfg.core_reset !== 1'b0 || cfg.link_reset !== 1'b0 || cfg.mbist_start !== 1'b0) begin
      fail("configuration after reset");
    end
    $display("  reset values                     checks %4d", checks);

    // Writable registers keep only their named bits
    for (int round = 0; round < 20; round++) begin
      for (int index = 0; index < 8; index++) begin
        values[index] = $urandom();
        if (index == 0) begin
          values[index][2] = 1'b0;
        end
        write(WRITABLE[index], values[index]);
      end
      for (int index = 0; index < 8; index++) begin
        expect_read(WRITABLE[index], values[index] & MASKS[index], "read back");
      end
      if (cfg.core_reset !== values[0][0] || cfg.link_reset !== values[0][1] || cfg.scrub_enable !== values[0][3]
          || cfg.retire_enable !== values[0][4] || cfg.scrub_gap !== values[1][15:0]
          || cfg.retire_threshold !== values[2][3:0] || cfg.inject_data_arm !== values[3][0]
          || cfg.inject_tag_arm !== values[3][1] || cfg.inject_tag_copy !== values[3][3:2]
          || cfg.inject_data_mask !== {values[5], values[4]} || cfg.inject_check_mask !== values[6][14:0]
          || cfg.inject_tag_mask !== values[7][15:0]) begin
        fail("configuration differs from the registers");
      end
    end
    $display("  writable registers               checks %4d", checks);

    // Read-only and unnamed addresses ignore writes
    write(7'h00, 32'hFFFF_FFFF);
    write(7'h02, 32'hFFFF_FFFF);
    write(7'h03, 32'hFFFF_FFFF);
    write(7'h0B, 32'hFFFF_FFFF);
    write(7'h20, 32'hFFFF_FFFF);
    write(7'h24, 32'hFFFF_FFFF);
    write(7'h7F, 32'hFFFF_FFFF);
    expect_read(7'h00, {24'hC0FA00, 4'(SCRUB_LANES), 4'h1}, "ID after a write");
    expect_read(7'h02, 32'h0, "STATUS after a write");
    expect_read(7'h03, 32'h0, "MBIST_RESULT after a write");
    expect_read(7'h0B, 32'h0, "unnamed address");
    expect_read(7'h1F, 32'h0, "unnamed address");
    expect_read(7'h20, 32'h0, "ERROR_LOG0 after a write");
    expect_read(7'h24, 32'h0, "RETIRE_LOG after a write");
    expect_read(7'h7F, 32'h0, "unnamed address");
    for (int index = 0; index < 8; index++) begin
      expect_read(WRITABLE[index], values[index] & MASKS[index], "after writes elsewhere");
    end

    // MBIST_START and the arm bits clear when the cache reports them
    write(7'h01, 32'h1C);
    write(7'h06, 32'hB);
    expect_read(7'h01, 32'h1C, "CONTROL with MBIST_START");
    pulse('{mbist_started: 1'b1, default: '0});
    expect_read(7'h01, 32'h18, "CONTROL after the test started");
    pulse('{data_injected: 1'b1, default: '0});
    expect_read(7'h06, 32'hA, "INJECT_CONTROL after the data injection");
    pulse('{tag_injected: 1'b1, default: '0});
    expect_read(7'h06, 32'h8, "INJECT_CONTROL after the tag injection");
    $display("  self-clearing bits               checks %4d", checks);

    // Status fields
    status = '{clearing: 1'b1, mbist_busy: 1'b1, mbist_done: 1'b0, mbist_fail: 11'h401, pending_count: 4'd7};
    expect_read(7'h02, 32'h0000_0715, "STATUS");
    expect_read(7'h03, 32'h0000_0401, "MBIST_RESULT");
    status = '{clearing: 1'b0, mbist_busy: 1'b0, mbist_done: 1'b1, mbist_fail: 11'h0, pending_count: 4'd8};
    core_in_reset = 1'b1;
    link_in_reset = 1'b1;
    expect_read(7'h02, 32'h0000_080B, "STATUS in reset");
    core_in_reset = 1'b0;
    link_in_reset = 1'b0;
    status = '0;

    // Every counter counts its event and clears on a write of any value
    for (int index = 0; index < 15; index++) begin
      if (index == 12 || index == 14) begin
        continue;
      end
      for (int count = 0; count < 5; count++) begin
        pulse(counter_event(index));
      end
      expect_read(7'h10 + 7'(index), 32'd5, "counter");
      write(7'h10 + 7'(index), $urandom());
      expect_read(7'h10 + 7'(index), 32'd0, "counter after a clear");
    end

    // An event in the cycle of the clear is kept
    @(negedge clk);
    events.read = 1'b1;
    address = 7'h10;
    write_data = 32'hDEAD;
    write_enable = 1'b1;
    @(negedge clk);
    events.read = 1'b0;
    write_enable = 1'b0;
    expect_read(7'h10, 32'd1, "READS after a clear with an event");
    write(7'h10, 32'd0);

    // Voter upsets from both domains
    @(negedge clk);
    core_upset = 1'b1;
    link_upsets = 3'd3;
    @(negedge clk);
    core_upset = 1'b0;
    link_upsets = 3'd2;
    @(negedge clk);
    link_upsets = 3'd0;
    @(negedge clk);
    expect_read(7'h1C, 32'd6, "VOTER_UPSETS");

    // Discarded flits from both domains
    @(negedge clk);
    core_discards = 4'd1;
    link_discards = 3'd7;
    @(negedge clk);
    core_discards = 4'd0;
    link_discards = 3'd0;
    expect_read(7'h1E, 32'd8, "FLITS_DISCARDED");

    // Saturation
    @(negedge clk);
    events.read_hit = 1'b1;
    repeat (65540) @(negedge clk);
    events.read_hit = 1'b0;
    expect_read(7'h11, 32'hFFFF, "READ_HITS saturated");
    @(negedge clk);
    link_discards = 3'd7;
    repeat (9400) @(negedge clk);
    link_discards = 3'd0;
    expect_read(7'h1E, 32'hFFFF, "FLITS_DISCARDED saturated");
    $display("  counters                         checks %4d", checks);

    // Error log shifts, newest first
    for (int index = 0; index < 5; index++) begin
      events_t pulsed;
      pulsed = '0;
      pulsed.error_valid = 1'b1;
      pulsed.error_scrub = 1'($urandom());
      pulsed.error_kind = 2'($urandom_range(3, 1));
      pulsed.error_way = 2'($urandom());
      pulsed.error_row = 10'($urandom());
      entry[index] = {pulsed.error_scrub, pulsed.error_kind, pulsed.error_way, pulsed.error_row, 1'b0};
      pulse(pulsed);
    end
    for (int log = 0; log < 4; log++) begin
      logic [15:0] logged;
      logged = entry[4 - log];
      expect_read(7'h20 + 7'(log), {1'b1, logged[15], logged[14:13], 2'd0, logged[12:11], 14'd0, logged[10:1]},
                  "ERROR_LOG");
    end
    pulse('{retire_valid: 1'b1, retire_way: 2'd2, retire_set: 8'hA5, default: '0});
    expect_read(7'h24, 32'h8200_00A5, "RETIRE_LOG");
    $display("  logs                             checks %4d", checks);

    // A chip reset returns everything to its reset value
    rst_n = 1'b0;
    #(20ns);
    rst_n = 1'b1;
    expect_read(7'h01, 32'h18, "CONTROL after reset");
    expect_read(7'h11, 32'h0, "READ_HITS after reset");
    expect_read(7'h20, 32'h0, "ERROR_LOG0 after reset");

    if (errors != 0) begin
      $display("FAIL: registers, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: registers, %0d checks", checks);
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL: registers, watchdog");
    $fatal(1);
  end

endmodule
