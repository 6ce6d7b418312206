`timescale 1ns/1ps

// one cell reads inverted while its four neighbours hold the opposite value, a cell disturb fault as in
// Memory and Logic Chip Testing (checkerboard patterns). March C- writes solid rows, and a checkerboard
// without the row phase leaves the rows above and below equal, so only the full checkerboard finds it
module mds_neighbourhood_fault #(
  // the phase follows the parity of the whole address, so rows 1 and 2 share one, but rows 99 and 101
  // are even and row 100 odd
  parameter int ROW = 100,
  parameter int BIT = 21
) (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] memory [0:511]
);

  string target = "none";
  bit armed = 1'b0;
  logic stored;
  logic opposite;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // chosen by instance name, which flat netlists keep
  initial begin
    void'($value$plusargs("fault=%s", target));
    armed = contains($sformatf("%m"), {"u_", target, ".u_macro"});
    if (armed)
      $display("fault at row %0d bit %0d of %m", ROW, BIT);
  end

  assign stored = memory[ROW][BIT];
  assign opposite = memory[ROW][BIT-1] != stored && memory[ROW][BIT+1] != stored
                    && memory[ROW-1][BIT] != stored && memory[ROW+1][BIT] != stored;

  // the model loads dr_r at this edge with a nonblocking assignment, so the bit is inverted 1 ns later
  // through an upward reference to the model instance that this one is bound into
  always @(posedge clock) begin
    if (armed && enable && read && !write && address == ROW && opposite) begin
      $display("%0.1f ns fault activated, row %0d bit %0d reads %b", $realtime, ROW, BIT, !stored);
      #1;
      SRAM_1P_behavioral_bm_bist.dr_r[BIT] = !stored;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist mds_neighbourhood_fault u_fault (
  .clock   (CLK_MUX),
  .enable  (MEN_MUX),
  .write   (WEN_MUX),
  .read    (REN_MUX),
  .address (ADDR_MUX),
  .memory  (memory)
);

module mds_bist_fault_tb;

  import mds_bench_pkg::*;

  mds_bench_if bus ();

  // pins
  logic        sample_rst_n = 1'b1;
  logic [23:0] rc_data = '0;
  logic        rc_valid = 1'b0;
  logic        rc_wedge = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_sw_in = '0;
  logic [7:0]  scan_sw_out;
  logic [1:0]  scan_aon_in = '0;
  logic [1:0]  scan_aon_out;

  mds dut (
    .sample_clk    (bus.sample_clk),
    .sample_rst_n  (sample_rst_n),
    .rc_data       (rc_data),
    .rc_valid      (rc_valid),
    .rc_wedge      (rc_wedge),
    .fabric_clk    (bus.fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_sw_in    (scan_sw_in),
    .scan_sw_out   (scan_sw_out),
    .scan_aon_in   (scan_aon_in),
    .scan_aon_out  (scan_aon_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // inputs from the bench
  always begin
    @(bus.driven);
    sample_rst_n = bus.sample_rst_n;
    fabric_rst_n = bus.fabric_rst_n;
    rc_data = bus.rc_data;
    rc_valid = bus.rc_valid;
    rc_wedge = bus.rc_wedge;
    ahb_hsel = bus.ahb_hsel;
    ahb_haddr = bus.ahb_haddr;
    ahb_htrans = bus.ahb_htrans;
    ahb_hwrite = bus.ahb_hwrite;
    ahb_hsize = bus.ahb_hsize;
    ahb_hwdata = bus.ahb_hwdata;
    test_mode = bus.test_mode;
    scan_en = bus.scan_en;
    scan_sw_in = bus.scan_sw_in;
    scan_aon_in = bus.scan_aon_in;
  end

  // outputs to the bench
  assign bus.ahb_hready = ahb_hready;
  assign bus.ahb_hrdata = ahb_hrdata;
  assign bus.ahb_hreadyout = ahb_hreadyout;
  assign bus.ahb_hresp = ahb_hresp;
  assign bus.irq = irq;
  assign bus.scan_sw_out = scan_sw_out;
  assign bus.scan_aon_out = scan_aon_out;

  real sample_period = 8.333;
  real fabric_period = 10.0;
  string target = "none";
  mds_bench bench;

  // start in test mode, which takes both resets straight from the ports
  initial begin
    bus.sample_clk = 0;
    bus.fabric_clk = 0;
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("fault=%s", target));
    bus.drive_test_mode(1);
    bus.drive_sample_rst_n(1);
    bus.drive_fabric_rst_n(1);
    #0.2;
    bus.drive_sample_rst_n(0);
    bus.drive_fabric_rst_n(0);
    #50;
    bus.drive_test_mode(0);
  end

  initial begin
    #3.1;
    forever begin
      bus.sample_clk = 1;
      #(sample_period / 2.0);
      bus.sample_clk = 0;
      #(sample_period / 2.0);
    end
  end

  initial begin
    forever begin
      #(fabric_period / 2.0);
      bus.fabric_clk = 1;
      #(fabric_period / 2.0);
      bus.fabric_clk = 0;
    end
  end

  // watchdog
  initial begin
    #300us;
    $display("ERROR watchdog: run fault=%s still going after 300 us", target);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit [31:0] fabric_status;
    bit [31:0] sample_status;
    bit sample_fault;
    bit fabric_fault;

    #50.5;
    bench = new(bus, sample_period, {"fault=", target}, 1);
    mds_stimulus_pkg::seed(1);
    fork
      bench.drive();
    join_none
    bench.bus_reset();
    #2;
    sample_fault = target.len() == 2 && target[0] == "h";
    fabric_fault = target.len() == 2 && target[0] == "l";
    bench.check(target == "none" || sample_fault || fabric_fault, {"unknown macro ", target});

    // both controllers at once
    bench.bring_up();
    bench.write32(BIST_CTRL, 32'h1);
    bench.sample_write(SCAN_CTRL, 32'h8);
    for (int n = 0; n < 200; n++) begin
      bench.read32(BIST_STATUS, fabric_status);
      bench.read32(SCAN_STATUS, sample_status);
      if (fabric_status[0] && sample_status[4])
        break;
      bench.wait_fabric(50);
    end

    // results
    bench.check(fabric_status[0] && !fabric_status[2], $sformatf("BIST of L0 and L1 done, BIST_STATUS 0x%08h", fabric_status));
    bench.check(sample_status[4] && !sample_status[3], $sformatf("BIST of H0 to H7 done, SCAN_STATUS 0x%08h", sample_status));
    bench.check_value(fabric_status[1], fabric_fault, $sformatf("BIST_STATUS.FAIL with the fault in %s", target));
    bench.check_value(sample_status[5], sample_fault, $sformatf("SCAN_STATUS.BIST_FAIL with the fault in %s", target));

    bench.wait_fabric(10);
    bench.note($sformatf("%0d checks, %0d failed", bench.checks, bench.errors));
    if (bench.errors == 0 && bench.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
