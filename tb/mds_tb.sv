`timescale 1ns/1ps

module mds_tb;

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

  // one master and one slave, so the slave's own ready closes the loop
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
  string test_name = "workload";
  int unsigned seed_value = 1;
  mds_bench bench;

  initial begin
    bus.sample_clk = 0;
    bus.fabric_clk = 0;
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));

    // the design starts in test mode, which takes both resets straight from
    // the ports and opens every clock gate, so every flop resets from any
    // start state, also one behind a gate or a reset synchronizer that
    // starts asserted and so gives no falling edge
    bus.drive_test_mode(1);
    bus.drive_sample_rst_n(1);
    bus.drive_fabric_rst_n(1);
    #0.2;
    bus.drive_sample_rst_n(0);
    bus.drive_fabric_rst_n(0);
    #50;
    bus.drive_test_mode(0);
  end

  // the sample clock starts at an odd phase to the fabric clock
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
    real limit_us;
    #1;
    limit_us = 2000.0;
    case (test_name)
      "workload": limit_us = 700.0;
      "idle": limit_us = 300.0;
      "mbist": limit_us = 700.0;
      "resets": limit_us = 1500.0;
      "power": limit_us = 500.0;
      "errors": limit_us = 200.0;
      "overflow": limit_us = 700.0;
      "long_wedges": limit_us = 800.0;
      "race": limit_us = 800.0;
      "numbering": limit_us = 500.0;
      "stop": limit_us = 600.0;
      "taps": limit_us = 200.0;
      default: limit_us = 100.0;
    endcase
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run %s still going after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50.5;
    bench = new(bus, sample_period, test_name, seed_value);
    fork
      bench.drive();
    join_none
    bench.run();
  end

endmodule
