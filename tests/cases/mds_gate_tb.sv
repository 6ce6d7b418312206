`timescale 1ns/1ps

package mds_gate_bench_pkg;

  import mds_stimulus_pkg::*;
  import mds_bench_pkg::*;
  import mds_gate_pkg::*;

  // figures of the specification
  localparam int DRAIN_COUNT = 32;
  localparam int DETECT_LATENCY = 9;
  localparam int FLUSH_CYCLES = 4;
  localparam int CLEAR_ROWS = 512;
  localparam int BIST_OPERATIONS = 14 * 512;

  // the margin is the bench's own, not a figure of the specification
  localparam int MARGIN = 8;
  localparam int SETTLE = DRAIN_COUNT + DETECT_LATENCY + MARGIN;
  localparam int QUIET = 200;

  class mds_gate_bench extends mds_bench;

    longint base;

    function new(virtual mds_bench_if bus, real sample_period, string test_name, int unsigned seed_value);
      super.new(bus, sample_period, test_name, seed_value);
    endfunction

    // after this, the counts hold every gated edge up to the edge of that sample cycle
    task at_cycle(longint cycle);
      while (sample_cycle < cycle) begin
        @(posedge bus.sample_clk);
        #1;
      end
    endtask

    // with the read-channel queue empty, item n goes out in cycle base + 1 + n
    task align();
      drain_stimulus(0);
      @(posedge bus.sample_clk);
      #1;
      base = sample_cycle;
    endtask

    function longint capture(int item);
      return base + 2 + item;
    endfunction

    task window(input longint first, input longint last, output longint counted[3]);
      longint unsigned earlier[3];
      at_cycle(first - 1);
      earlier = edges;
      at_cycle(last);
      for (int g = 0; g < 3; g++)
        counted[g] = longint'(edges[g] - earlier[g]);
    endtask

    function void expect_edges(longint counted[3], int gate, longint low, longint high, longint first, longint last,
                               string what);
      check(counted[gate] >= low && counted[gate] <= high,
            $sformatf("%s: %s gave %0d edges in sample cycles %0d to %0d, expected %0d to %0d", what, GATE_NAMES[gate],
                      counted[gate], first, last, low, high));
      if (low != high)
        note($sformatf("%s: %s gave %0d edges in sample cycles %0d to %0d", what, GATE_NAMES[gate], counted[gate], first, last));
    endfunction

    function void expect_stopped(longint counted[3], int gate, longint first, longint last, string what);
      expect_edges(counted, gate, 0, 0, first, last, what);
    endfunction

    function void expect_running(longint counted[3], int gate, longint first, longint last, string what);
      expect_edges(counted, gate, last - first + 1, last - first + 1, first, last, what);
    endfunction

    function void expect_since(longint unsigned earlier[3], int gate, longint low, string what);
      longint counted;
      counted = longint'(edges[gate] - earlier[gate]);
      if (low == 0)
        check(counted == 0, $sformatf("%s: %s gave %0d edges, expected none", what, GATE_NAMES[gate], counted));
      else
        check(counted >= low, $sformatf("%s: %s gave %0d edges, expected at least %0d", what, GATE_NAMES[gate], counted, low));
      note($sformatf("%s: %s gave %0d edges", what, GATE_NAMES[gate], counted));
    endfunction

    // no input and no bus transfer in the window
    task quiet_window(input longint first, input string what);
      longint counted[3];
      window(first, first + QUIET - 1, counted);
      expect_stopped(counted, DATAPATH, first, first + QUIET - 1, what);
      expect_stopped(counted, BANK, first, first + QUIET - 1, what);
      expect_stopped(counted, MERGE, first, first + QUIET - 1, what);
    endtask

    task test_gates();
      bit [31:0] value;
      bit [63:0] row;
      bit [63:0] entry;
      bit error;
      bit seen;
      longint counted[3];
      longint unsigned earlier[3];
      longint first;
      longint last;

      for (int g = 0; g < 3; g++)
        check_value(probes[g], 1, $sformatf("one probe on %s", GATE_NAMES[g]));
      bring_up();

      // idle after power-up
      align();
      quiet_window(base + 1, "IDLE after power-up");

      // words and strobes are ignored in IDLE
      align();
      queue_clean(75, 1);
      queue_clean(75, 1);
      window(capture(0), capture(149) + SETTLE, counted);
      expect_stopped(counted, DATAPATH, capture(0), capture(149) + SETTLE, "words and strobes in IDLE");
      expect_stopped(counted, BANK, capture(0), capture(149) + SETTLE, "words and strobes in IDLE");

      // histogram clear
      earlier = edges;
      hist_clear();
      expect_since(earlier, BANK, CLEAR_ROWS, "HIST_CLEAR");
      align();
      quiet_window(base + MARGIN, "IDLE after HIST_CLEAR");

      // histogram and register reads
      earlier = edges;
      hist_read(3, 17, row, error);
      check(!error, "histogram read of H3 row 17");
      expect_since(earlier, BANK, 2, "two histogram reads");
      align();
      quiet_window(base + MARGIN, "IDLE after a histogram read");
      earlier = edges;
      read32(SCAN_STATUS, value);
      read32(WORDS, value);
      expect_since(earlier, DATAPATH, 0, "two register reads in IDLE");
      expect_since(earlier, BANK, 0, "two register reads in IDLE");
      earlier = edges;
      list_read(0, entry);
      expect_since(earlier, MERGE, 2, "list read of both words of entry 0");
      expect_since(earlier, BANK, 0, "list read of both words of entry 0");

      // armed in WAIT with no input
      configure_slots(6, 40, 512);
      start_scan();
      align();
      quiet_window(base + MARGIN, "WAIT with no input");

      // words in WAIT, then a gap
      align();
      queue_clean(100, 0);
      first = capture(0) + 1;
      last = capture(99) + DRAIN_COUNT;
      window(first, last, counted);
      expect_running(counted, DATAPATH, first, last, "words in WAIT and the drain count after them");
      expect_stopped(counted, BANK, first, last, "words in WAIT");
      quiet_window(capture(99) + SETTLE, "gap after words in WAIT");

      // two wedges of words without a gap; the first strobe closes no wedge
      align();
      queue_clean(300, 1);
      queue_clean(300, 1);
      first = capture(0) + 1;
      last = capture(300);
      window(first, last, counted);
      expect_running(counted, DATAPATH, first, last, "first wedge");
      expect_stopped(counted, BANK, first, last, "first wedge, opened from WAIT");
      first = last + 1;
      last = capture(300) + DETECT_LATENCY + FLUSH_CYCLES + MARGIN;
      window(first, last, counted);
      expect_running(counted, DATAPATH, first, last, "second strobe");
      expect_edges(counted, BANK, FLUSH_CYCLES, last - first + 1, first, last, "flush at the second strobe");
      first = last + 1;
      last = capture(599) + DRAIN_COUNT;
      window(first, last, counted);
      expect_running(counted, DATAPATH, first, last, "second wedge and the drain count after it");
      expect_stopped(counted, BANK, first, last, "second wedge after its flush");
      quiet_window(capture(599) + SETTLE, "gap in SCAN");

      // a strobe alone in the gap
      align();
      queue_idle(1, 1);
      first = capture(0) + 1;
      last = capture(0) + DRAIN_COUNT;
      window(first, last, counted);
      expect_running(counted, DATAPATH, first, last, "strobe alone and the drain count after it");
      expect_edges(counted, BANK, FLUSH_CYCLES, DRAIN_COUNT, first, last, "flush at a strobe alone");
      quiet_window(capture(0) + SETTLE, "gap after a strobe alone");

      // STOP drains the pipeline and flushes the open wedge
      align();
      earlier = edges;
      sample_write(SCAN_CTRL, 32'h2);
      poll(SCAN_STATUS, 32'h3, 32'h0, 100, "STOP returns to IDLE", seen);
      expect_since(earlier, DATAPATH, DETECT_LATENCY, "STOP, DRAIN");
      expect_since(earlier, BANK, FLUSH_CYCLES, "STOP, flush of the open wedge");
      align();
      quiet_window(base + MARGIN, "IDLE after STOP");
      wait_merges();
      check_counters("gates");
      check_list("gates");

      // BIST of H0 to H7
      earlier = edges;
      sample_write(SCAN_CTRL, 32'h8);
      poll(SCAN_STATUS, 32'h18, 32'h10, 1000, "BIST of H0 to H7 done", seen);
      expect_since(earlier, BANK, BIST_OPERATIONS, "BIST of H0 to H7");
      expect_since(earlier, DATAPATH, 0, "BIST of H0 to H7 in IDLE");
      align();
      quiet_window(base + MARGIN, "IDLE after BIST");
    endtask

    task run_gates();
      seed(seed_value);
      bus_reset();
      #2;
      note($sformatf("run %s, sample period %0.3f ns, fabric period %0.3f ns", test_name, sample_period, fabric_period));
      case (test_name)
        "gates": test_gates();
        default: check(0, {"unknown run ", test_name});
      endcase
      wait_fabric(10);
      note($sformatf("%0d checks, %0d failed", checks, errors));
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage

module mds_gate_tb;

  import mds_bench_pkg::*;
  import mds_gate_bench_pkg::*;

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
  string test_name = "gates";
  int unsigned seed_value = 1;
  mds_gate_bench bench;

  // test mode resets every flop from any start state, as in the main testbench
  initial begin
    bus.sample_clk = 0;
    bus.fabric_clk = 0;
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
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

  initial begin
    #50.5;
    bench = new(bus, sample_period, test_name, seed_value);
    fork
      bench.drive();
    join_none
    bench.run_gates();
  end

endmodule
