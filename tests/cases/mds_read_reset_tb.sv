`timescale 1ns/1ps

module mds_read_reset_tb;

  import mds_bench_pkg::*;

  localparam bit [31:0] TRACK_VALUE = 32'h0000_02A5;
  localparam int MACRO = 5;
  localparam int ROW = 9;
  localparam bit [63:0] ROW_VALUE = 64'h8D2C_417B_36E9_A05F;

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
  string test_name = "read_reset";
  mds_bench bench;

  // The read data and the ready level take separate paths from the reset through the clamps. The fabric
  // side here sees ready fall one fabric cycle after the data clears, which a zero-delay run would not show.
  logic ready_clamped;
  logic ready_late = 1'b0;

  assign ready_clamped = !(dut.clamp_enable | !dut.sw_sample_ready);

  always @(posedge ready_clamped)
    ready_late = 1'b1;

  always @(negedge ready_clamped) begin
    #(fabric_period);
    ready_late = ready_clamped;
  end

  // test mode resets every flop from any start state, as in the main testbench
  initial begin
    bus.sample_clk = 0;
    bus.fabric_clk = 0;
    void'($value$plusargs("period_ns=%f", sample_period));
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
    $display("ERROR watchdog: run %s still going after 300 us", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // F1 is the fabric edge at which the acknowledge enters its synchronizer, and F3 captures the read data
  task automatic acknowledge_edge(output realtime first);
    @(dut.u_aon.u_regs.u_acknowledge_sync.first_stage);
    first = $realtime;
  endtask

  // the sample reset falls lead ns before edge F<index>, and is held for 5 sample cycles
  task automatic place_reset(input int index, input real lead);
    realtime first;
    acknowledge_edge(first);
    #(first + (index - 1) * fabric_period - lead - $realtime);
    bus.drive_sample_rst_n(0);
    repeat (5) @(posedge bus.sample_clk);
    #1.3;
    bus.drive_sample_rst_n(1);
  endtask

  task automatic read_once(input bit histogram, output bit [31:0] value, output bit error);
    if (histogram)
      bench.ahb_transfer(0, HIST_BASE + 16'(4096 * MACRO + 8 * ROW + 4), 0, 3'd2, 0, value, error);
    else
      bench.ahb_transfer(0, TRACK, 0, 3'd2, 0, value, error);
  endtask

  initial begin
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit seen;
    bit captured;
    realtime first;
    int errors_seen;
    int correct_seen;
    real lead;
    string what;
    string kinds[2] = '{"register", "histogram"};

    #50.5;
    bench = new(bus, sample_period, test_name, 1);
    fork
      bench.drive();
    join_none
    bench.bus_reset();
    bench.bring_up();
    dut.u_sw.u_hist.u_h5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[ROW] = ROW_VALUE;
    force dut.sample_ready = ready_late;

    // without a reset the data is captured at F3
    bench.sample_write(TRACK, TRACK_VALUE);
    for (int histogram = 0; histogram < 2; histogram++) begin
      captured = 0;
      fork
        read_once(histogram, value, error);
        begin
          acknowledge_edge(first);
          #(first + 2 * fabric_period - 0.1 - $realtime);
          captured = dut.u_aon.u_regs.access_acknowledge_sync != dut.u_aon.u_regs.access_acknowledge_delayed;
        end
      join
      expected = histogram ? ROW_VALUE[63:32] : TRACK_VALUE;
      bench.check(!error && value == expected, $sformatf("read without a reset: error %b data 0x%08h", error, value));
      bench.check(captured, "read data not captured at F3, two fabric edges after the acknowledge enters its synchronizer");
    end

    // the sweep
    errors_seen = 0;
    correct_seen = 0;
    for (int histogram = 0; histogram < 2; histogram++) begin
      for (int index = 2; index <= 5; index++) begin
        for (int placement = 0; placement < 2; placement++) begin
          lead = placement == 0 ? 0.5 : 4.0;
          what = $sformatf("%s read, sample reset %0.1f ns before F%0d", histogram ? kinds[1] : kinds[0], lead, index);
          if (!histogram)
            bench.sample_write(TRACK, TRACK_VALUE);
          expected = histogram ? ROW_VALUE[63:32] : TRACK_VALUE;
          fork
            read_once(histogram, value, error);
            place_reset(index, lead);
          join
          bench.model.sample_reset();
          if (error) begin
            errors_seen++;
            bench.note($sformatf("%s: ERROR", what));
          end else if (value == expected) begin
            correct_seen++;
            bench.note($sformatf("%s: OKAY with 0x%08h", what, value));
          end
          bench.check(error || value == expected, $sformatf("%s: OKAY with 0x%08h, expected 0x%08h or ERROR", what, value, expected));
          bench.poll(PWR_STATUS, 32'h3, 32'h2, 100, {what, ": READY again"}, seen);
        end
      end
    end
    bench.check(errors_seen > 0 && correct_seen > 0,
                $sformatf("the sweep gave %0d ERROR and %0d correct OKAY responses, expected some of both", errors_seen, correct_seen));
    release dut.sample_ready;

    bench.wait_fabric(10);
    bench.note($sformatf("%0d checks, %0d failed", bench.checks, bench.errors));
    if (bench.errors == 0 && bench.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
