`timescale 1ns / 10ps

module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 400;
  localparam int TIMEOUT_NS = 2_000_000;

  // registers
  localparam logic [15:0] PWR_CTRL = 16'h0008;
  localparam logic [15:0] PWR_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] LIST_COUNT = 16'h0018;
  localparam logic [15:0] LIST_CTRL = 16'h0024;
  localparam logic [15:0] MERGE_STATUS = 16'h0030;
  localparam logic [15:0] BIST_CTRL = 16'h0034;
  localparam logic [15:0] BIST_STATUS = 16'h0038;
  localparam logic [15:0] LAST_REGISTER = 16'h0038;
  localparam logic [15:0] SCAN_CTRL = 16'h0100;
  localparam logic [15:0] SCAN_STATUS = 16'h0104;
  localparam logic [15:0] TRACK = 16'h0108;
  localparam logic [15:0] WEDGES_PER_TRACK = 16'h0110;
  localparam logic [15:0] TAP0 = 16'h0140;
  localparam logic [15:0] LIST_BASE = 16'h1000;
  localparam logic [15:0] HISTOGRAM_BASE = 16'h8000;

  logic        sample_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [23:0] rc_data = '0;
  logic        rc_valid = 1'b0;
  logic        rc_wedge = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [7:0]  scan_sw_in = '0;
  logic [1:0]  scan_aon_in = '0;
  wire  [7:0]  scan_sw_out;
  wire  [1:0]  scan_aon_out;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  mds dut (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .rc_data       (rc_data),
    .rc_valid      (rc_valid),
    .rc_wedge      (rc_wedge),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_sw_in    (scan_sw_in),
    .scan_sw_out   (scan_sw_out),
    .scan_aon_in   (scan_aon_in),
    .scan_aon_out  (scan_aon_out)
  );

  // generated from the database: aon_state, state_name(), first_switched, cut_rail, raise_rail, fill_macros
  // and refill_switched_macros
  `include "four_state_watch.svh"

  // 8.333 ns against 10 ns, the sample clock offset so the edges keep moving
  initial begin
    #3.1;
    forever #4.1665 sample_clk = ~sample_clk;
  end
  always #5 fabric_clk = ~fabric_clk;

  wire [44:0] outputs = {ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, scan_sw_out, scan_aon_out};

  function automatic string output_name(input int index);
    if (index >= 13) return $sformatf("ahb_hrdata[%0d]", index - 13);
    if (index >= 2 && index < 10) return $sformatf("scan_sw_out[%0d]", index - 2);
    case (index)
      12: return "ahb_hreadyout";
      11: return "ahb_hresp";
      10: return "irq";
      default: return $sformatf("scan_aon_out[%0d]", index);
    endcase
  endfunction

  // unknown values, checked in the middle of every fabric cycle
  string phase = "reset";
  logic watch_outputs = 1'b0;
  logic watch_state = 1'b0;
  int checked_cycles = 0;
  string last_transfer = "none";

  always @(negedge fabric_clk) begin
    if (watch_outputs) begin
      checked_cycles++;
      if ($isunknown(outputs)) begin
        for (int i = $bits(outputs) - 1; i >= 0; i--) begin
          if ($isunknown(outputs[i])) begin
            $display("FAIL four-state %s: output %s is %b at %0t, last transfer %s", phase, output_name(i), outputs[i],
                     $time, last_transfer);
            $finish;
          end
        end
      end
    end
    if (watch_state && $isunknown(aon_state)) begin
      for (int i = 0; i < STATES; i++) begin
        if ($isunknown(aon_state[i])) begin
          $display("FAIL four-state %s: always-on %s is %b at %0t, last transfer %s", phase, state_name(i), aon_state[i],
                   $time, last_transfer);
          $finish;
        end
      end
    end
  end

  // one AHB-Lite transfer, with the slave's outputs read at the clock edge before its flops move
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    @(posedge fabric_clk);
    #1;
    last_transfer = $sformatf("0x%04h", address);
    last_transfer = {write ? "write " : "read ", last_transfer};
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  logic [31:0] data;
  logic error;
  int unexpected = 0;

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    transfer(1'b1, address, value, data, error);
    if (error) begin
      $display("write of 0x%04h answered ERROR", address);
      unexpected++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    transfer(1'b0, address, '0, value, error);
    if (error) begin
      $display("read of 0x%04h answered ERROR", address);
      unexpected++;
    end
  endtask

  task automatic wait_status(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(address, status);
      if ((status & mask) == value) return;
    end
    $display("FAIL four-state %s: register 0x%04h never reached 0x%08h under mask 0x%08h", phase, address, value, mask);
    $finish;
  endtask

  // read channel, driven 1 ns after the sample edge
  int words_left = 0;
  int wedge_gap = 0;
  logic random_inputs = 1'b0;

  always @(posedge sample_clk) begin
    #1;
    rc_wedge = 1'b0;
    if (random_inputs) begin
      rc_data = $urandom;
      rc_valid = $urandom;
      rc_wedge = ($urandom % 50) == 0;
      scan_sw_in = $urandom;
      scan_aon_in = $urandom;
    end else if (words_left > 0) begin
      words_left--;
      rc_valid = 1'b1;
      wedge_gap++;
      if (wedge_gap == 300) begin
        rc_wedge = 1'b1;
        wedge_gap = 0;
      end
      // random words flag energy, a stretch of zeros is a dropout
      rc_data = (wedge_gap % 100) < 80 ? 24'd0 : 24'($urandom);
    end else begin
      rc_valid = 1'b0;
      rc_data = '0;
    end
  end

  logic [31:0] list_before [1024];
  logic [31:0] count;
  int errors_seen;

  task automatic expect_value(input logic [15:0] address, input logic [31:0] expected);
    read_register(address, data);
    if (data !== expected) begin
      $display("register 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected);
      unexpected++;
    end
  endtask

  task automatic expect_error(input logic [15:0] address);
    transfer(1'b0, address, '0, data, error);
    if (!error) begin
      $display("read of 0x%04h answered OKAY in %s, expected ERROR", address, phase);
      unexpected++;
    end
  endtask

  task automatic expect_irq(input logic value, input string what);
    repeat (2) @(posedge fabric_clk);
    #1;
    if (irq !== value) begin
      $display("irq is %b %s, expected %b", irq, what, value);
      unexpected++;
    end
  endtask

  initial begin
    #TIMEOUT_NS;
    $display("FAIL four-state %s: no end after %0d ns", phase, TIMEOUT_NS);
    $finish;
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("watching %0d always-on state elements", STATES);

    // a macro powers up with some content, not with unknown bits, so an unknown read from an unwritten
    // row is not taken for a clamp fault
    fill_macros;

    // reset at the minimum length, from all flops unknown
    repeat (3) @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge sample_clk);
        #1;
        sample_rst_n = 1'b1;
      end
    join
    watch_outputs = 1'b1;
    repeat (64) @(posedge fabric_clk);
    watch_state = 1'b1;
    @(negedge fabric_clk);
    $display("PASS four-state reset: every output and always-on state element known for %0d fabric cycles after both resets of %0d cycles",
             checked_cycles, RESET_CYCLES);

    // rail up, a short scan, then the power-down order of the Interface chapter
    phase = "scan";
    write_register(PWR_CTRL, 32'h1);
    write_register(PWR_CTRL, 32'h0);
    wait_status(PWR_STATUS, 32'h2, 32'h2);
    write_register(SCAN_CTRL, 32'h4);
    wait_status(SCAN_STATUS, 32'h4, 32'h0);
    write_register(TRACK, 32'h5);
    write_register(SCAN_CTRL, 32'h1);
    words_left = 1500;
    wait (words_left == 0);
    repeat (20) @(posedge sample_clk);
    phase = "power-down";
    write_register(SCAN_CTRL, 32'h2);
    wait_status(SCAN_STATUS, 32'h3, 32'h0);
    write_register(PWR_CTRL, 32'h1);
    wait_status(PWR_STATUS, 32'h1, 32'h1);
    write_register(PWR_CTRL, 32'h3);
    read_register(LIST_COUNT, count);
    $display("list holds %0d entries after the scan", count);
    for (int i = 0; i < 1024; i++) begin
      list_before[i] = '0;
      if (i < 2 * count + 4) begin
        read_register(LIST_BASE + 16'(4 * i), list_before[i]);
      end
    end
    if (unexpected > 0) begin
      $display("FAIL four-state %s: %0d transfers answered ERROR with the rail up", phase, unexpected);
      $finish;
    end

    // rail cut, every switched net unknown from here on
    phase = "isolation";
    cut_rail;
    #1;
    if (first_switched !== 1'bx) begin
      $display("FAIL four-state isolation: the forces did not take, first switched net reads %b", first_switched);
      $finish;
    end
    checked_cycles = 0;
    random_inputs = 1'b1;
    for (logic [15:0] address = 0; address <= LAST_REGISTER; address += 4) begin
      read_register(address, data);
    end
    errors_seen = 0;
    for (logic [15:0] address = SCAN_CTRL; address < 16'h0200; address += 4) begin
      transfer(1'b0, address, '0, data, error);
      errors_seen += error;
    end
    transfer(1'b1, SCAN_CTRL, 32'h1, data, error);
    errors_seen += error;
    transfer(1'b1, TRACK, 32'h3, data, error);
    errors_seen += error;
    for (int macro = 0; macro < 8; macro++) begin
      for (int row = 0; row < 512; row += 73) begin
        transfer(1'b0, HISTOGRAM_BASE + 16'(4096 * macro + 8 * row), '0, data, error);
        errors_seen += error;
        transfer(1'b0, HISTOGRAM_BASE + 16'(4096 * macro + 8 * row + 4), '0, data, error);
        errors_seen += error;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      read_register(LIST_BASE + 16'(4 * i), data);
      if (data !== list_before[i]) begin
        $display("list word %0d reads 0x%08h with the rail off, 0x%08h before", i, data, list_before[i]);
        unexpected++;
      end
    end

    // interrupt with the rail off: ISOLATED is already set, and a BIST of L0 and L1 raises BIST_DONE
    write_register(IRQ_ENABLE, 32'h1F);
    expect_irq(1'b1, "with ISOLATED set and enabled");
    write_register(IRQ_STATUS, 32'h1F);
    expect_irq(1'b0, "after ISOLATED was cleared");
    write_register(BIST_CTRL, 32'h1);
    for (int cycle = 0; cycle < 10000 && irq !== 1'b1; cycle++)
      @(posedge fabric_clk);
    read_register(BIST_STATUS, data);
    $display("BIST of L0 and L1 with the rail off: BIST_STATUS 0x%08h, irq %b", data, irq);
    if (data[2:0] !== 3'b001 || irq !== 1'b1) begin
      $display("BIST of L0 and L1 did not pass or raised no interrupt with the rail off");
      unexpected++;
    end
    write_register(IRQ_STATUS, 32'h1F);
    expect_irq(1'b0, "after BIST_DONE was cleared");

    // BIST leaves the list banks undefined, so the list is cleared
    write_register(LIST_CTRL, 32'h1);
    expect_value(LIST_COUNT, 32'h0);
    expect_value(LIST_BASE, 32'h0);
    repeat (QUIET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);

    if (errors_seen != 64 + 2 + 8 * 2 * 8) begin
      $display("FAIL four-state isolation: %0d of %0d sample-side and histogram transfers answered ERROR",
               errors_seen, 64 + 2 + 8 * 2 * 8);
      $finish;
    end
    if (unexpected > 0) begin
      $display("FAIL four-state isolation: %0d always-on transfers or interrupts wrong with the rail off", unexpected);
      $finish;
    end
    $display("PASS four-state isolation: no unknown at %0d outputs or %0d always-on state elements over %0d fabric cycles with the rail off",
             $bits(outputs), STATES, checked_cycles);

    // the rail returns with CLAMP and HOLD set and every switched flop unknown; the histogram macros come
    // back with arbitrary contents, as at the first power-up
    phase = "power-up";
    checked_cycles = 0;
    random_inputs = 1'b0;
    raise_rail;
    refill_switched_macros;
    repeat (20) @(posedge fabric_clk);
    expect_error(SCAN_STATUS);
    write_register(PWR_CTRL, 32'h1);
    expect_error(HISTOGRAM_BASE + 16'h0008);
    write_register(PWR_CTRL, 32'h0);
    wait_status(PWR_STATUS, 32'h3, 32'h2);

    // sample-side reset values, then a histogram clear before any histogram read
    expect_value(SCAN_STATUS, 32'h0);
    expect_value(TRACK, 32'h0);
    expect_value(WEDGES_PER_TRACK, 32'h200);
    expect_value(TAP0, 32'h100);
    write_register(SCAN_CTRL, 32'h4);
    wait_status(SCAN_STATUS, 32'h4, 32'h0);
    for (int macro = 0; macro < 8; macro++) begin
      expect_value(HISTOGRAM_BASE + 16'(4096 * macro), 32'h0);
      expect_value(HISTOGRAM_BASE + 16'(4096 * macro + 8 * 511 + 4), 32'h0);
    end

    // a scan whose regions reach the list, and its interrupt
    write_register(IRQ_ENABLE, 32'h1);
    write_register(TRACK, 32'h6);
    write_register(SCAN_CTRL, 32'h1);
    words_left = 1500;
    wait (words_left == 0);
    repeat (20) @(posedge sample_clk);
    write_register(SCAN_CTRL, 32'h2);
    wait_status(SCAN_STATUS, 32'h3, 32'h0);
    wait_status(IRQ_STATUS, 32'h1, 32'h1);
    wait_status(MERGE_STATUS, 32'hF, 32'h0);
    expect_irq(1'b1, "with PASS_DONE set and enabled");
    read_register(LIST_COUNT, count);
    $display("list holds %0d entries after the scan that follows power-up", count);
    if (count == 0) begin
      $display("the scan after power-up left no entry in the list");
      unexpected++;
    end
    for (int i = 0; i < 2 * count; i++)
      read_register(LIST_BASE + 16'(4 * i), data);
    repeat (QUIET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);

    if (unexpected > 0) begin
      $display("FAIL four-state power-up: %0d transfers or interrupts wrong after the rail returned", unexpected);
    end else begin
      $display("PASS four-state power-up: no unknown at %0d outputs or %0d always-on state elements over %0d fabric cycles from the rail's return to a scan of %0d entries",
               $bits(outputs), STATES, checked_cycles, count);
    end
    $finish;
  end

endmodule
