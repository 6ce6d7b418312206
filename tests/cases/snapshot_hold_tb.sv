`timescale 1ns/1ps

module snapshot_hold_tb;

  localparam int PASSES = 2;
  localparam int STROBE_WEDGES = 3;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic bank_reset_n;
  logic bank_reset_first = 1'b0;
  logic counted = 1'b0;
  logic wedge_open = 1'b0;
  logic wedge_close = 1'b0;
  logic [8:0] wedge = '0;
  logic [8:0] opened = '0;
  logic [3:0] energy_bin = '0;
  logic [3:0] envelope_bin = '0;
  logic clear_start = 1'b0;
  logic read_start = 1'b0;
  logic read_done;
  logic [63:0] read_data;
  logic flush_busy;
  logic clear_busy;
  logic bank_busy;
  logic [511:0] bank_read_data;

  int gap = 32;
  int read_lead = 0;
  int flushes = 0;
  int reads = 0;
  int mismatches = 0;
  int unsigned random_state = 32'h2545_F491;

  int current [0:31];
  int expected [0:511][0:31];

  mds_hist dut (
    .datapath_clock     (clock),
    .bank_clock         (clock),
    .read_macro         (3'd2),
    .read_row           (9'd7),
    .bist_busy          (1'b0),
    .bist_enable        (1'b0),
    .bist_memory_enable (1'b0),
    .bist_write         (1'b0),
    .bist_address       (9'd0),
    .bist_write_data    (64'd0),
    .*
  );

  always #4.1665 clock = ~clock;

  // controls' reset, released in step with the clock
  always @(posedge clock) begin
    bank_reset_first <= reset_n;
    bank_reset_n <= bank_reset_first;
  end

  // wedge number as the scan control gives it
  always @(posedge clock)
    if (wedge_open)
      wedge <= opened;

  // each wedge's own counts
  always @(posedge clock) begin
    if (reset_n) begin
      if (wedge_close)
        for (int i = 0; i < 32; i++)
          expected[wedge][i] = expected[wedge][i] + current[i] > 16'hFFFF ? 16'hFFFF : expected[wedge][i] + current[i];
      for (int i = 0; i < 32; i++) begin
        if (wedge_open || wedge_close)
          current[i] = 0;
        if (counted && (i < 16 ? energy_bin == i[3:0] : envelope_bin == 4'(i - 16)))
          current[i]++;
      end
      if (dut.bank_write && (dut.bank_enable != '0) && !dut.bank_zero)
        flushes++;
      if (read_done)
        reads++;
    end
  end

  function automatic int unsigned random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic logic [63:0] row_of(int macro, int row);
    case (macro)
      0: return dut.u_h0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      1: return dut.u_h1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      2: return dut.u_h2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      3: return dut.u_h3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      4: return dut.u_h4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      5: return dut.u_h5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      6: return dut.u_h6.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      default: return dut.u_h7.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
    endcase
  endfunction

  // one sample cycle of inputs, changed at the falling edge
  task automatic step(bit word, bit open, bit close, int number, bit read = 1'b0);
    int unsigned draw;
    draw = random();
    counted = word && (draw[31:28] != 4'd0);
    energy_bin = draw[11:8];
    envelope_bin = draw[19:16];
    wedge_open = open;
    wedge_close = close;
    opened = 9'(number);
    read_start = read;
    @(negedge clock);
  endtask

  task automatic pass();
    int length;
    step(1, 1, 0, 0);
    for (int w = 0; w < STROBE_WEDGES; w++) begin
      length = 40 + 7 * w;
      for (int n = 1; n < length; n++)
        step(1, 0, 0, 0, w == STROBE_WEDGES - 1 && read_lead > 0 && n == length - read_lead);
      step(1, 1, 1, w + 1);
    end
    for (int n = 1; n < gap; n++)
      step(1, 0, 0, 0);
    step(0, 0, 1, 0);
    repeat (40)
      step(0, 0, 0, 0);
  endtask

  initial begin
    logic [63:0] value;
    logic [63:0] due;
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("read=%d", read_lead));
    for (int r = 0; r < 512; r++)
      for (int i = 0; i < 32; i++)
        expected[r][i] = 0;
    for (int i = 0; i < 32; i++)
      current[i] = 0;

    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    clear_start = 1'b1;
    @(negedge clock);
    clear_start = 1'b0;
    repeat (4) @(negedge clock);
    while (clear_busy)
      @(negedge clock);
    repeat (4) @(negedge clock);

    for (int p = 0; p < PASSES; p++)
      pass();

    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 512; r++) begin
        value = row_of(m, r);
        for (int j = 0; j < 4; j++)
          due[16*j +: 16] = 16'(expected[r][16 * (m / 4) + 4 * (m % 4) + j]);
        if (value !== due) begin
          mismatches++;
          if (mismatches <= 8)
            $display("SNAPSHOT HOLD FAIL: H%0d row %0d reads 0x%016h, expected 0x%016h", m, r, value, due);
        end
      end
    end
    $display("snapshot_hold: gap %0d, read lead %0d: %0d flushes, %0d reads, %0d rows differ", gap, read_lead, flushes, reads,
             mismatches);
    if (read_lead > 0 && reads != PASSES)
      $display("SNAPSHOT HOLD FAIL: %0d histogram reads finished, expected %0d", reads, PASSES);
    else if (mismatches == 0)
      $display("SNAPSHOT HOLD DONE");
    $finish;
  end

endmodule
