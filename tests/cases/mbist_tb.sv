`timescale 1ns / 10ps

module mbist_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CYCLE_LIMIT = 10000;
  localparam int OPERATIONS = 14 * 512;
  localparam int TIMEOUT_NS = 400_000;

  // registers
  localparam logic [15:0] PWR_CTRL = 16'h0008;
  localparam logic [15:0] PWR_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] BIST_CTRL = 16'h0034;
  localparam logic [15:0] BIST_STATUS = 16'h0038;
  localparam logic [15:0] SCAN_CTRL = 16'h0100;
  localparam logic [15:0] SCAN_STATUS = 16'h0104;
  localparam logic [15:0] BIST_CYCLES = 16'h0180;

  logic        sample_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire  [7:0]  scan_sw_out;
  wire  [1:0]  scan_aon_out;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  mds dut (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .rc_data       (24'd0),
    .rc_valid      (1'b0),
    .rc_wedge      (1'b0),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_sw_in    (8'd0),
    .scan_sw_out   (scan_sw_out),
    .scan_aon_in   (2'd0),
    .scan_aon_out  (scan_aon_out)
  );

  // generated from the database: MACROS, the BIST pins of each macro and macro_name()
  `include "mbist_macros.svh"

  initial begin
    #3.1;
    forever #4.1665 sample_clk = ~sample_clk;
  end
  always #5 fabric_clk = ~fabric_clk;

  int fabric_cycle = 0;
  always @(posedge fabric_clk) fabric_cycle++;

  // operations at each macro's BIST port, counted on the macro's own clock
  int enabled_cycles [MACROS];
  int writes [MACROS];
  int reads [MACROS];
  int zero_writes [MACROS];
  int one_writes [MACROS];
  int even_writes [MACROS];
  int odd_writes [MACROS];
  int unknown_cycles [MACROS];
  int switch_hazards [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    initial begin
      enabled_cycles[m] = 0;
      writes[m] = 0;
      reads[m] = 0;
      zero_writes[m] = 0;
      one_writes[m] = 0;
      even_writes[m] = 0;
      odd_writes[m] = 0;
      unknown_cycles[m] = 0;
      switch_hazards[m] = 0;
    end

    // A_BIST_EN may change only with both ports idle at the edges before and after the change
    logic enable_before;
    logic access_before;

    always @(posedge bist_clock[m]) begin
      if ((bist_enable[m] ^ enable_before) === 1'b1
          && (access_before !== 1'b0 || (memory_enable[m] | bist_memory_enable[m]) !== 1'b0))
        switch_hazards[m] = switch_hazards[m] + 1;
      enable_before = bist_enable[m];
      access_before = memory_enable[m] | bist_memory_enable[m];
    end

    always @(posedge bist_clock[m]) begin
      if (bist_enable[m] === 1'b1) begin
        enabled_cycles[m] = enabled_cycles[m] + 1;
        if ((bist_memory_enable[m] ^ bist_write_enable[m] ^ bist_read_enable[m]) === 1'bx)
          unknown_cycles[m] = unknown_cycles[m] + 1;
        if (bist_memory_enable[m] === 1'b1 && bist_write_enable[m] === 1'b1) begin
          writes[m] = writes[m] + 1;
          case (bist_data[64*m +: 64])
            64'h0000_0000_0000_0000: zero_writes[m] = zero_writes[m] + 1;
            64'hFFFF_FFFF_FFFF_FFFF: one_writes[m] = one_writes[m] + 1;
            64'h5555_5555_5555_5555: even_writes[m] = even_writes[m] + 1;
            64'hAAAA_AAAA_AAAA_AAAA: odd_writes[m] = odd_writes[m] + 1;
            default: unknown_cycles[m] = unknown_cycles[m] + 1;
          endcase
        end
        if (bist_memory_enable[m] === 1'b1 && bist_read_enable[m] === 1'b1)
          reads[m] = reads[m] + 1;
      end
    end
  end

  // one AHB-Lite transfer
  int transfer_errors = 0;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    @(posedge fabric_clk);
    #1;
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
    if (ahb_hresp !== 1'b0) begin
      $display("%s of 0x%04h answered hresp %b", write ? "write" : "read", address, ahb_hresp);
      transfer_errors++;
    end
  endtask

  logic [31:0] data;

  initial begin
    #TIMEOUT_NS;
    $display("FAIL mbist: no end after %0d ns", TIMEOUT_NS);
    $finish;
  end

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL mbist: %s", message);
    failures++;
  endtask

  logic [31:0] fabric_status;
  logic [31:0] sample_status;
  logic [31:0] sample_cycles;
  logic [31:0] interrupt_status;
  int start_cycle;
  int interrupt_cycles;
  int longest;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // both resets at their minimum length, from every flop unknown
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
    repeat (8) @(posedge fabric_clk);

    // power-up, then both controllers at once
    transfer(1'b1, PWR_CTRL, 32'h1, data);
    transfer(1'b1, PWR_CTRL, 32'h0, data);
    data = '0;
    for (int poll = 0; poll < 200 && data[1] !== 1'b1; poll++)
      transfer(1'b0, PWR_STATUS, '0, data);
    if (data[1] !== 1'b1)
      fail($sformatf("PWR_STATUS.READY never rose, PWR_STATUS 0x%08h", data));
    transfer(1'b1, IRQ_ENABLE, 32'h10, data);
    transfer(1'b1, BIST_CTRL, 32'h1, data);
    start_cycle = fabric_cycle;
    $display("BIST_CTRL.START written at %0t", $time);
    transfer(1'b1, SCAN_CTRL, 32'h8, data);
    $display("SCAN_CTRL.BIST_START written at %0t", $time);

    // the fabric controller's end by its interrupt, the sample controller's by polling
    while (irq !== 1'b1 && fabric_cycle - start_cycle < 2 * CYCLE_LIMIT)
      @(posedge fabric_clk);
    interrupt_cycles = fabric_cycle - start_cycle;
    fabric_status = '0;
    sample_status = '0;
    for (int poll = 0; poll < 2000; poll++) begin
      transfer(1'b0, BIST_STATUS, '0, fabric_status);
      transfer(1'b0, SCAN_STATUS, '0, sample_status);
      if (fabric_status[0] === 1'b1 && sample_status[4] === 1'b1)
        break;
      repeat (20) @(posedge fabric_clk);
    end
    transfer(1'b0, BIST_CYCLES, '0, sample_cycles);
    transfer(1'b0, IRQ_STATUS, '0, interrupt_status);

    // results
    $display("L0 and L1: BIST_STATUS 0x%08h, %0d fabric cycles by the controller, BIST_DONE interrupt %0d fabric cycles after START",
             fabric_status, fabric_status[31:16], interrupt_cycles);
    $display("H0 to H7: SCAN_STATUS 0x%08h, %0d sample cycles by the controller (BIST_CYCLES)", sample_status,
             sample_cycles[15:0]);
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %s: %0d cycles with A_BIST_EN high, %0d writes (%0d zeros, %0d ones, %0d checkerboard, %0d inverse checkerboard), %0d reads, %0d cycles with an unknown control or data pin, %0d changes of A_BIST_EN next to an access",
               macro_name(m), enabled_cycles[m], writes[m], zero_writes[m], one_writes[m], even_writes[m], odd_writes[m],
               reads[m], unknown_cycles[m], switch_hazards[m]);
    end
    longest = fabric_status[31:16] > sample_cycles[15:0] ? fabric_status[31:16] : sample_cycles[15:0];
    $display("FIGURE mbist_cycles %0d", longest);

    if ((^{fabric_status, sample_status, sample_cycles, interrupt_status}) === 1'bx)
      fail("a status register reads an unknown bit");
    if (fabric_status[0] !== 1'b1 || fabric_status[2] !== 1'b0)
      fail($sformatf("BIST of L0 and L1 did not finish, BIST_STATUS 0x%08h", fabric_status));
    if (sample_status[4] !== 1'b1 || sample_status[3] !== 1'b0)
      fail($sformatf("BIST of H0 to H7 did not finish, SCAN_STATUS 0x%08h", sample_status));
    if (fabric_status[1] !== 1'b0)
      fail("BIST of L0 and L1 reports a mismatch (BIST_STATUS.FAIL)");
    if (sample_status[5] !== 1'b0)
      fail("BIST of H0 to H7 reports a mismatch (SCAN_STATUS.BIST_FAIL)");
    if (fabric_status[31:16] < OPERATIONS || fabric_status[31:16] >= CYCLE_LIMIT)
      fail($sformatf("BIST of L0 and L1 took %0d fabric cycles, expected %0d to %0d", fabric_status[31:16], OPERATIONS,
                     CYCLE_LIMIT - 1));
    if (sample_cycles[15:0] < OPERATIONS || sample_cycles[15:0] >= CYCLE_LIMIT)
      fail($sformatf("BIST of H0 to H7 took %0d sample cycles, expected %0d to %0d", sample_cycles[15:0], OPERATIONS,
                     CYCLE_LIMIT - 1));
    if (interrupt_cycles >= CYCLE_LIMIT || interrupt_status[4] !== 1'b1)
      fail($sformatf("no BIST_DONE interrupt within %0d fabric cycles, IRQ_STATUS 0x%08h", CYCLE_LIMIT, interrupt_status));
    for (int m = 0; m < MACROS; m++) begin
      if (writes[m] != 7 * 512 || reads[m] != 7 * 512 || zero_writes[m] != 3 * 512 || one_writes[m] != 2 * 512
          || even_writes[m] != 512 || odd_writes[m] != 512 || unknown_cycles[m] != 0)
        fail($sformatf("macro %s did not see March C- and checkerboard at its BIST port", macro_name(m)));
      if (switch_hazards[m] != 0)
        fail($sformatf("macro %s changed A_BIST_EN next to an access", macro_name(m)));
      if (enabled_cycles[m] >= CYCLE_LIMIT)
        fail($sformatf("macro %s had A_BIST_EN high for %0d cycles", macro_name(m), enabled_cycles[m]));
    end
    if (transfer_errors > 0)
      fail($sformatf("%0d transfers answered ERROR", transfer_errors));

    if (failures == 0)
      $display("PASS mbist: March C- and checkerboard pass on %0d macros, longest run %0d cycles of the limit %0d",
               MACROS, longest, CYCLE_LIMIT);
    $finish;
  end

endmodule
