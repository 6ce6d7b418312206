`timescale 1ns/1ps

package mds_bank_reset_pkg;

  // The setup window is the largest setup time of the kit's slow Liberty of the macro (0.97 ns at A_MEN and
  // A_WEN), rounded up, and it also covers the gate cell's largest (0.69 ns at GATE). The minimum high pulse
  // is the macro's min_pulse_width on A_CLK.
  localparam realtime SETUP = 1.0;
  localparam realtime MINIMUM_HIGH = 0.4;

  bit armed = 1'b0;
  int violations = 0;
  int macro_monitors = 0;
  int gate_monitors = 0;
  longint macro_edges = 0;
  longint macro_changes = 0;
  longint gate_changes = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void violation(string message);
    violations++;
    if (violations <= 20)
      $display("ERROR %0.3f ns [setup] %s", $realtime, message);
  endfunction

endpackage

// setup window and high pulse at each histogram macro
module mds_macro_setup_monitor (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] write_data
);

  import mds_bank_reset_pkg::*;

  localparam string NAMES[5] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"};

  bit histogram = 1'b0;
  string path;
  realtime changed[5] = '{-100.0, -100.0, -100.0, -100.0, -100.0};
  realtime rise = -100.0;

  initial begin
    path = $sformatf("%m");
    histogram = contains(path, "u_hist.");
    if (histogram)
      macro_monitors++;
  end

  // edges of each bit, since Verilator may treat a block on a level change as combinational logic
  always @(posedge enable or negedge enable) begin
    changed[0] = $realtime;
    if (histogram && armed)
      macro_changes++;
  end

  always @(posedge write or negedge write)
    changed[1] = $realtime;

  always @(posedge read or negedge read)
    changed[2] = $realtime;

  for (genvar b = 0; b < 9; b++) begin : g_address
    always @(posedge address[b] or negedge address[b])
      changed[3] = $realtime;
  end

  for (genvar b = 0; b < 64; b++) begin : g_write_data
    always @(posedge write_data[b] or negedge write_data[b])
      changed[4] = $realtime;
  end

  // a change in the edge's own time step comes after the edge, as a zero-delay clock-to-output
  always @(posedge clock) begin
    rise = $realtime;
    if (histogram && armed) begin
      macro_edges++;
      for (int i = 0; i < 5; i++)
        if (changed[i] < rise && rise - changed[i] < SETUP)
          violation($sformatf("%s changed %0.3f ns before a rising A_CLK at %s", NAMES[i], rise - changed[i], path));
    end
  end

  always @(negedge clock)
    if (histogram && armed && $realtime - rise < MINIMUM_HIGH)
      violation($sformatf("A_CLK high for %0.3f ns at %s", $realtime - rise, path));

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist mds_macro_setup_monitor u_setup (
  .clock      (A_CLK),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .address    (A_ADDR),
  .write_data (A_DIN)
);

// In zero-delay simulation a change of the gate's enable just before its clock rises drops or passes the whole
// A_CLK pulse, while the gate cell can give a clipped one, so the enable has the same setup window.
module mds_gate_setup_monitor (
  input logic clock,
  input logic enable
);

  import mds_bank_reset_pkg::*;

  bit bank = 1'b0;
  realtime changed = -100.0;

  initial begin
    bank = contains($sformatf("%m"), "u_cg_hist");
    if (bank)
      gate_monitors++;
  end

  always @(posedge enable or negedge enable) begin
    changed = $realtime;
    if (bank && armed)
      gate_changes++;
  end

  always @(posedge clock)
    if (bank && armed && changed < $realtime && $realtime - changed < SETUP)
      violation($sformatf("the bank clock gate's enable changed %0.3f ns before its clock rose, so A_CLK of every histogram macro may be clipped",
                          $realtime - changed));

endmodule

bind sg13g2_slgcp_1 mds_gate_setup_monitor u_setup (
  .clock  (CLK),
  .enable (GATE)
);

module mds_bank_reset_tb;

  import mds_bench_pkg::*;
  import mds_bank_reset_pkg::*;

  localparam logic [2:0] FLUSH_READ = 3'd1;
  localparam logic [2:0] FLUSH_WRITE = 3'd3;
  localparam logic [2:0] CLEARING = 3'd7;
  localparam int FLUSH_ROW = 5;
  localparam int FLUSH_NUMBER = 22;
  localparam int CLEAR_ROW = 300;
  localparam realtime LEAD = 0.2;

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
  string case_name = "flush_sample";
  mds_bench bench;

  bit fabric_held = 1'b0;
  realtime fabric_rise = 0.0;
  realtime sample_edge = 0.0;
  realtime sample_edge_previous = 0.0;
  realtime reset_fell = -100.0;
  int flush_reads = 0;
  bit flush_reading = 1'b0;

  logic [63:0] kept [0:7][0:511];

  // test mode resets every flop from any start state, as in the main testbench
  initial begin
    bus.sample_clk = 0;
    bus.fabric_clk = 0;
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("case=%s", case_name));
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

  // the fabric clock can be held low and its next rise placed
  initial begin
    forever begin
      #(fabric_period / 2.0);
      wait (!fabric_held);
      if (fabric_rise > $realtime)
        #(fabric_rise - $realtime);
      bus.fabric_clk = 1;
      #(fabric_period / 2.0);
      bus.fabric_clk = 0;
    end
  end

  // watchdog
  initial begin
    #300us;
    $display("ERROR watchdog: run %s still going after 300 us", case_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge bus.sample_clk) begin
    sample_edge_previous = sample_edge;
    sample_edge = $realtime;
  end

  always @(negedge dut.u_sw.reset_n)
    reset_fell = $realtime;

  // flushes, counted as the bank sequencer enters FLUSH_READ
  always @(posedge bus.sample_clk) begin
    #0.1;
    if (dut.u_sw.u_hist.bank_state == FLUSH_READ && !flush_reading)
      flush_reads++;
    flush_reading = dut.u_sw.u_hist.bank_state == FLUSH_READ;
  end

  function automatic logic [63:0] row_of(int macro, int row);
    case (macro)
      0: return dut.u_sw.u_hist.u_h0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      1: return dut.u_sw.u_hist.u_h1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      2: return dut.u_sw.u_hist.u_h2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      3: return dut.u_sw.u_hist.u_h3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      4: return dut.u_sw.u_hist.u_h4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      5: return dut.u_sw.u_hist.u_h5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      6: return dut.u_sw.u_hist.u_h6.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      default: return dut.u_sw.u_hist.u_h7.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
    endcase
  endfunction

  task automatic keep_rows();
    for (int m = 0; m < 8; m++)
      for (int r = 0; r < 512; r++)
        kept[m][r] = row_of(m, r);
  endtask

  // rows against the model, which holds every wedge closed so far
  task automatic compare_model(input int first, input int last, input int skip, input string what);
    int compared;
    compared = 0;
    for (int m = 0; m < 8; m++)
      for (int r = first; r <= last; r++)
        if (r != skip) begin
          bench.check_value(row_of(m, r), bench.model.histogram_row(m, r), $sformatf("%s: H%0d row %0d", what, m, r));
          compared++;
        end
    bench.note($sformatf("%s: %0d rows match the model", what, compared));
  endtask

  // the write transfer of HOLD waits in its data phase with the fabric clock held
  task automatic hold_ready();
    fork
      bench.write32(PWR_CTRL, 32'h2);
    join_none
    @(bench.address_taken);
    fabric_held = 1'b1;
  endtask

  // the sample domain's reset falls LEAD before the sample edge at due
  task automatic place_reset(input string origin, input realtime due);
    realtime edge_time;
    if (origin == "hold") begin
      fabric_rise = due - LEAD;
      fabric_held = 1'b0;
    end else begin
      #(due - LEAD - $realtime);
      if (origin == "fabric")
        bus.drive_fabric_rst_n(0);
      else
        bus.drive_sample_rst_n(0);
    end
    @(posedge bus.sample_clk);
    edge_time = $realtime;
    bench.check(edge_time - reset_fell > LEAD - 0.002 && edge_time - reset_fell < LEAD + 0.002,
                $sformatf("the sample domain's reset fell %0.3f ns before the write edge, expected %0.3f ns", edge_time - reset_fell, LEAD));
    bench.note($sformatf("reset from %s %0.3f ns before the write edge at %0.3f ns", origin, edge_time - reset_fell, edge_time));
    repeat (5) @(posedge bus.sample_clk);
    #1.3;
    bus.drive_sample_rst_n(1);
    repeat (4) @(posedge bus.fabric_clk);
    #1;
    bus.drive_fabric_rst_n(1);
    bench.stimulus.delete();
    repeat (40) @(posedge bus.sample_clk);
  endtask

  task automatic flush_case(input string origin);
    bit [63:0] full [0:7];
    realtime due;
    logic [7:0] counted;
    int missing;
    int written;

    bench.configure_slots(5, 0, 8);
    bench.start_scan();
    bench.queue_clean(20, 0);
    for (int w = 0; w < 32; w++)
      bench.queue_slot_wedge(4, 100, 1);

    // the flush of row 5 in the third revolution
    wait (flush_reads == FLUSH_NUMBER - 1);
    repeat (70) @(posedge bus.sample_clk);
    if (origin == "hold")
      hold_ready();
    wait (flush_reads == FLUSH_NUMBER);
    bench.check_value(dut.u_sw.u_hist.bank_address, FLUSH_ROW, "row of the interrupted flush");
    keep_rows();
    compare_model(0, 7, FLUSH_ROW, "rows accumulated over two revolutions and five wedges");
    counted = '0;
    for (int m = 0; m < 8; m++) begin
      full[m] = bench.model.histogram_row(m, FLUSH_ROW);
      counted[m] = full[m] != kept[m][FLUSH_ROW];
    end
    bench.check(counted[3:0] != '0 && counted[7:4] != '0, $sformatf("the interrupted wedge has counts in both histograms (macros 0x%02h)", counted));
    do begin
      @(posedge bus.sample_clk);
      #0.1;
    end while (dut.u_sw.u_hist.bank_state != FLUSH_WRITE);
    bench.check(dut.u_sw.u_hist.bank_write && dut.u_sw.u_hist.bank_enable == 8'hFF && dut.u_sw.u_hist.bank_address == FLUSH_ROW,
                "the next edge writes row 5 of every macro");
    due = sample_edge + (sample_edge - sample_edge_previous);
    place_reset(origin, due);

    // kept rows
    missing = 0;
    written = 0;
    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 512; r++) begin
        if (r == FLUSH_ROW && row_of(m, r) == full[m])
          written++;
        else if (r == FLUSH_ROW && row_of(m, r) == kept[m][r])
          missing++;
        else
          bench.check_value(row_of(m, r), kept[m][r], $sformatf("H%0d row %0d after the reset", m, r));
      end
    end
    bench.note($sformatf("row 5 holds the interrupted wedge's counts in %0d macros and lacks them in %0d", written, missing));
  endtask

  task automatic clear_case(input string origin);
    realtime due;

    // three scans over wedges 504 to 511
    bench.configure_slots(6, 504, 0);
    for (int pass = 0; pass < 3; pass++) begin
      bench.start_scan();
      bench.queue_clean(20, 0);
      for (int w = 0; w < 8; w++)
        bench.queue_slot_wedge(4, 100, 1);
      bench.stop_scan();
    end
    compare_model(0, 511, -1, "rows after three scans");
    keep_rows();
    bench.check(kept[0][504] != 0 && kept[4][504] != 0 && kept[0][511] != 0 && kept[4][511] != 0,
                "rows 504 and 511 of H0 and H4 hold counts");

    bench.sample_write(SCAN_CTRL, 32'h4);
    bench.check(dut.u_sw.u_hist.bank_state == CLEARING && dut.u_sw.u_hist.bank_address < CLEAR_ROW - 40,
                $sformatf("the clear is at row %0d, early enough", dut.u_sw.u_hist.bank_address));
    if (origin == "hold")
      hold_ready();
    do begin
      @(posedge bus.sample_clk);
      #0.1;
    end while (!(dut.u_sw.u_hist.bank_state == CLEARING && dut.u_sw.u_hist.bank_address == CLEAR_ROW));
    bench.check(dut.u_sw.u_hist.bank_write && dut.u_sw.u_hist.bank_enable == 8'hFF, "the next edge writes row 300 of every macro");
    due = sample_edge + (sample_edge - sample_edge_previous);
    place_reset(origin, due);

    // rows below the clear's address are zero, rows two past it are untouched
    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 512; r++) begin
        if (r < CLEAR_ROW)
          bench.check_value(row_of(m, r), 0, $sformatf("H%0d row %0d after the reset", m, r));
        else if (r <= CLEAR_ROW + 2)
          bench.check(row_of(m, r) == 0 || row_of(m, r) == kept[m][r],
                      $sformatf("H%0d row %0d after the reset is 0x%016h", m, r, row_of(m, r)));
        else
          bench.check_value(row_of(m, r), kept[m][r], $sformatf("H%0d row %0d after the reset", m, r));
      end
    end
  endtask

  initial begin
    string kind;
    string origin;

    #50.5;
    bench = new(bus, sample_period, case_name, 1);
    fork
      bench.drive();
    join_none
    bench.bus_reset();
    bench.bring_up();
    bench.check_value(macro_monitors, 8, "setup monitors on the histogram macros");
    bench.check_value(gate_monitors, 1, "setup monitor on the bank clock gate");
    armed = 1'b1;
    bench.hist_clear();

    kind = case_name.substr(0, 4);
    origin = case_name.substr(6, case_name.len() - 1);
    bench.check((kind == "flush" || kind == "clear") && (origin == "sample" || origin == "hold" || origin == "fabric"),
                {"unknown case ", case_name});
    if (kind == "flush")
      flush_case(origin);
    else if (kind == "clear")
      clear_case(origin);

    bench.check(macro_edges > 8 * 512 && macro_changes > 8 * 8 && gate_changes > 8,
                $sformatf("%0d rising A_CLK edges, %0d A_MEN changes and %0d gate enable changes monitored", macro_edges,
                          macro_changes, gate_changes));
    bench.check(violations == 0, $sformatf("%0d setup window violations", violations));
    bench.note($sformatf("%0d rising A_CLK edges monitored, %0d violations", macro_edges, violations));
    bench.note($sformatf("%0d checks, %0d failed", bench.checks, bench.errors));
    if (bench.errors == 0 && bench.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
