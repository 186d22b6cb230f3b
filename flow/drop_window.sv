// Workload window activity counter

`timescale 1ps / 1ps

module drop_window #(
  parameter int NETS = 32
) (
  input logic            open,
  input logic [NETS-1:0] nets
);

  string           path;
  int              file;
  bit              counting = 1'b0;
  logic [NETS-1:0] last;
  logic [NETS-1:0] changed;
  longint          open_ps;
  longint          close_ps;
  longint          toggles[NETS];
  longint          high_ps[NETS];
  longint          rise_ps[NETS];

  // Keep time in whole picoseconds, the unit of this module
  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  // Count the toggles and the high time of every net while the window is open
  // The nets are scanned 32 at a time and only changed groups are opened up,
  // since the list has one entry for every net of the netlist.
  always @(nets) begin
    if (counting) begin
      changed = nets ^ last;
      for (int word = 0; word < NETS; word += 32) begin
        if (changed[word +: 32] != 32'd0) begin
          for (int index = word; index < word + 32; index++) begin
            if (changed[index]) begin
              toggles[index]++;
              if (nets[index]) rise_ps[index] = now_ps();
              else high_ps[index] += now_ps() - rise_ps[index];
            end
          end
        end
      end
    end
    last = nets;
  end

  // Open and close the window with the bench, then write the counts
  initial begin
    if (!$value$plusargs("drop_counts=%s", path)) path = "counts.txt";
    @(posedge open);
    open_ps = now_ps();
    last = nets;
    for (int index = 0; index < NETS; index++) begin
      toggles[index] = 0;
      high_ps[index] = 0;
      rise_ps[index] = open_ps;
    end
    counting = 1'b1;
    $display("drop_window: open at %0.3f ns, %0d nets", $realtime / 1000.0, NETS);

    @(negedge open);
    counting = 1'b0;
    close_ps = now_ps();
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("drop_window: cannot write %s", path);
      $finish;
    end
    $fdisplay(file, "window %0d %0d", open_ps, close_ps);
    for (int index = 0; index < NETS; index++) begin
      if (nets[index]) high_ps[index] += close_ps - rise_ps[index];
      $fdisplay(file, "%0d %0d %0d", index, toggles[index], high_ps[index]);
    end
    $fclose(file);
    $display("drop_window: closed at %0.3f ns, counts in %s", $realtime / 1000.0, path);
  end

endmodule
