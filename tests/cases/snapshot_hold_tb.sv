`timescale 1ns/1ps

// The histogram unit alone, with wedge closes a given number of cycles apart (+gap=N). The assertion beside
// the bank sequencer, which the constraints' false hold path from the snapshot to the macros' write data
// rests on, must hold at the interface's minimum strobe distance of 32 cycles and fail at 4, where a close
// falls on the edge at which the previous wedge's flush writes its row.
module snapshot_hold_tb;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic wedge_open = 1'b0;
  logic wedge_close = 1'b0;
  logic [8:0] wedge = '0;
  logic read_done;
  logic [63:0] read_data;
  logic flush_busy;
  logic clear_busy;
  logic bank_busy;
  logic [511:0] bank_read_data;
  int gap = 32;
  int flushes = 0;

  mds_hist dut (
    .datapath_clock     (clock),
    .bank_clock         (clock),
    .reset_n            (reset_n),
    .counted            (1'b1),
    .wedge_open         (wedge_open),
    .wedge_close        (wedge_close),
    .wedge              (wedge),
    .energy_bin         (4'd3),
    .envelope_bin       (4'd5),
    .clear_start        (1'b0),
    .read_start         (1'b0),
    .read_macro         (3'd0),
    .read_row           (9'd0),
    .read_done          (read_done),
    .read_data          (read_data),
    .flush_busy         (flush_busy),
    .clear_busy         (clear_busy),
    .bank_busy          (bank_busy),
    .bist_busy          (1'b0),
    .bist_enable        (1'b0),
    .bist_memory_enable (1'b0),
    .bist_write         (1'b0),
    .bist_address       (9'd0),
    .bist_write_data    (64'd0),
    .bank_read_data     (bank_read_data)
  );

  always #4.1665 clock = ~clock;

  // flushes that wrote a row
  always @(posedge clock)
    if (reset_n && dut.bank_write && (dut.bank_enable != '0))
      flushes <= flushes + 1;

  initial begin
    void'($value$plusargs("gap=%d", gap));
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    for (int w = 0; w < 6; w++) begin
      wedge = 9'(w);
      wedge_close = 1'b1;
      @(negedge clock);
      wedge_close = 1'b0;
      repeat (gap - 1) @(negedge clock);
    end
    repeat (40) @(negedge clock);
    $display("snapshot_hold: gap %0d cycles, %0d rows written", gap, flushes);
    if (flushes == 0)
      $display("SNAPSHOT HOLD FAIL: no flush wrote a row");
    else
      $display("SNAPSHOT HOLD DONE");
    $finish;
  end

endmodule
