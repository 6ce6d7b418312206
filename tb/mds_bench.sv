`timescale 1ns/1ps

interface mds_bench_if;

  logic        sample_clk;
  logic        sample_rst_n;
  logic [23:0] rc_data;
  logic        rc_valid;
  logic        rc_wedge;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_sw_in;
  logic [7:0]  scan_sw_out;
  logic [1:0]  scan_aon_in;
  logic [1:0]  scan_aon_out;

  event        driven;
  int          sample_resets = 0;

  // inputs are driven through these functions, and the testbench module copies
  // them to the pins; the simulator does not re-evaluate logic behind a
  // variable that only class code writes, so no pin is written from a class
  function automatic void drive_sample_rst_n(logic value);
    if (!value && sample_rst_n !== 1'b0)
      sample_resets++;
    sample_rst_n = value;
    -> driven;
  endfunction

  function automatic void drive_fabric_rst_n(logic value);
    fabric_rst_n = value;
    -> driven;
  endfunction

  function automatic void drive_rc_data(logic [23:0] value);
    rc_data = value;
    -> driven;
  endfunction

  function automatic void drive_rc_valid(logic value);
    rc_valid = value;
    -> driven;
  endfunction

  function automatic void drive_rc_wedge(logic value);
    rc_wedge = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_hsel(logic value);
    ahb_hsel = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_haddr(logic [15:0] value);
    ahb_haddr = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_htrans(logic [1:0] value);
    ahb_htrans = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_hwrite(logic value);
    ahb_hwrite = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_hsize(logic [2:0] value);
    ahb_hsize = value;
    -> driven;
  endfunction

  function automatic void drive_ahb_hwdata(logic [31:0] value);
    ahb_hwdata = value;
    -> driven;
  endfunction

  function automatic void drive_test_mode(logic value);
    test_mode = value;
    -> driven;
  endfunction

  function automatic void drive_scan_en(logic value);
    scan_en = value;
    -> driven;
  endfunction

  function automatic void drive_scan_sw_in(logic [7:0] value);
    scan_sw_in = value;
    -> driven;
  endfunction

  function automatic void drive_scan_aon_in(logic [1:0] value);
    scan_aon_in = value;
    -> driven;
  endfunction

endinterface

package mds_bench_pkg;

  import mds_model_pkg::*;
  import mds_stimulus_pkg::*;

  // always-on registers
  localparam bit [15:0] ID = 16'h000;
  localparam bit [15:0] CONFIG = 16'h004;
  localparam bit [15:0] PWR_CTRL = 16'h008;
  localparam bit [15:0] PWR_STATUS = 16'h00C;
  localparam bit [15:0] IRQ_STATUS = 16'h010;
  localparam bit [15:0] IRQ_ENABLE = 16'h014;
  localparam bit [15:0] LIST_COUNT = 16'h018;
  localparam bit [15:0] LIST_GENERATION = 16'h01C;
  localparam bit [15:0] LIST_OVERFLOW = 16'h020;
  localparam bit [15:0] LIST_CTRL = 16'h024;
  localparam bit [15:0] MERGE_LAST = 16'h028;
  localparam bit [15:0] MERGE_MAX = 16'h02C;
  localparam bit [15:0] MERGE_STATUS = 16'h030;
  localparam bit [15:0] BIST_CTRL = 16'h034;
  localparam bit [15:0] BIST_STATUS = 16'h038;

  // sample-side registers
  localparam bit [15:0] SCAN_CTRL = 16'h100;
  localparam bit [15:0] SCAN_STATUS = 16'h104;
  localparam bit [15:0] TRACK = 16'h108;
  localparam bit [15:0] WEDGE_START = 16'h10C;
  localparam bit [15:0] WEDGES_PER_TRACK = 16'h110;
  localparam bit [15:0] EQ_CTRL = 16'h114;
  localparam bit [15:0] ENERGY_THRESHOLD = 16'h118;
  localparam bit [15:0] ENERGY_SHIFT = 16'h11C;
  localparam bit [15:0] ENVELOPE_CTRL = 16'h120;
  localparam bit [15:0] ENVELOPE_LEVELS = 16'h124;
  localparam bit [15:0] DRIFT_THRESHOLD = 16'h128;
  localparam bit [15:0] REGION_CTRL = 16'h12C;
  localparam bit [15:0] REGION_DROPS = 16'h130;
  localparam bit [15:0] WORDS = 16'h134;
  localparam bit [15:0] TAP0 = 16'h140;
  localparam bit [15:0] BIST_CYCLES = 16'h180;

  localparam bit [15:0] LIST_BASE = 16'h1000;
  localparam bit [15:0] HIST_BASE = 16'h8000;

  localparam bit [31:0] ID_VALUE = 32'h4D445301;

  localparam int PASS_DONE = 0;
  localparam int OVERFLOW_IRQ = 1;
  localparam int ISOLATED_IRQ = 2;
  localparam int PASS_ABORT = 3;
  localparam int BIST_DONE = 4;

  typedef struct {
    bit valid;
    bit wedge;
    bit [23:0] data;
  } item_t;

  typedef struct {
    longint cycle;
    item_t item;
  } held_t;

  class mds_bench;

  virtual mds_bench_if bus;
  real sample_period = 8.333;
  real fabric_period = 10.0;
  string test_name = "workload";
  int unsigned seed_value = 1;

  function new(virtual mds_bench_if bus, real sample_period, string test_name, int unsigned seed_value);
    this.bus = bus;
    this.sample_period = sample_period;
    this.test_name = test_name;
    this.seed_value = seed_value;
  endfunction

    // checks

    int errors = 0;
    int checks = 0;

    function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        errors++;
        $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
      end
    endfunction

    function void check_value(longint got, longint expected, string message);
      check(got == expected, $sformatf("%s: expected 0x%0h, got 0x%0h", message, expected, got));
    endfunction

    function void note(string message);
      $display("%0.1f ns [%s] %s", $realtime, test_name, message);
    endfunction

    // read channel driver

    item_t stimulus[$];
    longint sample_cycle = 0;
    realtime sample_edge_time = 0;
    longint words_offered = 0;
    bit junk_enable = 1;
    mds_model model;

    // while held, the driven items wait for the bench to hand them to the model
    bit model_held = 0;
    held_t held[$];

    function void feed_model(longint cycle, item_t item);
      model.now = cycle;
      if (item.wedge)
        model.strobe(cycle);
      if (item.valid) begin
        if (model.state == SCAN)
          words_offered++;
        model.word(cycle, item.data);
      end
    endfunction

    task drive();
      item_t item;
      held_t entry;
      bus.drive_rc_data(0);
      bus.drive_rc_valid(0);
      bus.drive_rc_wedge(0);
      forever begin
        @(posedge bus.sample_clk);
        sample_cycle++;
        sample_edge_time = $realtime;
        #0.5;
        if (stimulus.size() > 0) begin
          item = stimulus.pop_front();
        end else begin
          item.valid = 0;
          item.wedge = 0;
          item.data = 0;
        end
        bus.drive_rc_valid(item.valid);
        bus.drive_rc_wedge(item.wedge);
        if (item.valid)
          bus.drive_rc_data(item.data);
        else if (junk_enable)
          bus.drive_rc_data(24'(random()));
        if (model != null && model_held) begin
          entry.cycle = sample_cycle;
          entry.item = item;
          held.push_back(entry);
        end else if (model != null) begin
          feed_model(sample_cycle, item);
        end
      end
    endtask

    task queue_words(bit [23:0] words[$], bit strobe_first);
      item_t item;
      for (int n = 0; n < words.size(); n++) begin
        item.valid = 1;
        item.wedge = strobe_first && n == 0;
        item.data = words[n];
        stimulus.push_back(item);
      end
    endtask

    task queue_idle(int cycles, bit strobe_first);
      item_t item;
      for (int n = 0; n < cycles; n++) begin
        item.valid = 0;
        item.wedge = strobe_first && n == 0;
        item.data = 0;
        stimulus.push_back(item);
      end
    endtask

    task queue_clean(int count, bit strobe_first);
      bit [23:0] words[$];
      for (int n = 0; n < count; n++)
        words.push_back(clean());
      queue_words(words, strobe_first);
    endtask

    task drain_stimulus(int extra_cycles);
      while (stimulus.size() > 0)
        @(posedge bus.sample_clk);
      repeat (extra_cycles) @(posedge bus.sample_clk);
    endtask

    // AHB-Lite master



    event address_taken;
    bit last_aborted;
    int last_waits;

    // wait states of sample-side accesses

    // the ranges that the Interface chapter gives while no flush or clear pass runs, for register accesses
    // and for histogram reads
    localparam int QUIET_WAITS_MIN[2] = '{9, 13};
    localparam int QUIET_WAITS_MAX[2] = '{10, 14};

    // Each is set by the command that the bench writes and cleared by a SCAN_STATUS read that shows it ended.
    // A scan can flush a histogram row from START until STATE reads IDLE, since DRAIN ends after the last flush.
    bit scan_armed = 0;
    bit clear_running = 0;
    bit bist_running = 0;

    int quiet_accesses = 0;
    int quiet_waits_min = 0;
    int quiet_waits_max = 0;
    int busy_accesses = 0;
    int busy_waits_max = 0;

    // register accesses at 0, histogram reads at 1
    int kind_accesses[2];
    int kind_waits_min[2];
    int kind_waits_max[2];

    function void record_access(bit write, bit [15:0] address, bit [31:0] write_data, bit [31:0] read_data, bit error,
                                int waits, bit reset_seen);
      bit histogram;
      string direction;
      histogram = address[15];
      if ((histogram || address[15:8] == 8'h01) && !error && !last_aborted && !reset_seen) begin
        if (scan_armed || clear_running || bist_running) begin
          busy_accesses++;
          if (waits > busy_waits_max)
            busy_waits_max = waits;
        end else begin
          if (quiet_accesses == 0 || waits < quiet_waits_min)
            quiet_waits_min = waits;
          if (quiet_accesses == 0 || waits > quiet_waits_max)
            quiet_waits_max = waits;
          quiet_accesses++;
          if (kind_accesses[histogram] == 0 || waits < kind_waits_min[histogram])
            kind_waits_min[histogram] = waits;
          if (kind_accesses[histogram] == 0 || waits > kind_waits_max[histogram])
            kind_waits_max[histogram] = waits;
          kind_accesses[histogram]++;
          direction = write ? "write" : "read";
          check(waits >= QUIET_WAITS_MIN[histogram] && waits <= QUIET_WAITS_MAX[histogram],
                $sformatf("%s of 0x%04h held %0d wait states with no flush or clear pass running, documented %0d to %0d",
                          direction, address, waits, QUIET_WAITS_MIN[histogram], QUIET_WAITS_MAX[histogram]));
        end
      end

      if (!error && write && address == SCAN_CTRL) begin
        if (write_data[0])
          scan_armed = 1;
        if (write_data[2])
          clear_running = 1;
        if (write_data[3])
          bist_running = 1;
      end
      if (!error && !last_aborted && !write && address == SCAN_STATUS) begin
        if (read_data[1:0] == IDLE)
          scan_armed = 0;
        if (!read_data[2])
          clear_running = 0;
        if (!read_data[3])
          bist_running = 0;
      end
    endfunction

    function void report_access_waits();
      check(quiet_accesses > 0, "stimulus: a sample-side access with no flush or clear pass running");
      if (quiet_accesses == 0)
        return;
      $display("FIGURE access_waits_min %0d", quiet_waits_min);
      $display("FIGURE access_waits_max %0d", quiet_waits_max);
      note($sformatf("wait states: %0d register accesses %0d to %0d, %0d histogram reads %0d to %0d, %0d accesses beside a pass up to %0d",
                     kind_accesses[0], kind_waits_min[0], kind_waits_max[0], kind_accesses[1], kind_waits_min[1],
                     kind_waits_max[1], busy_accesses, busy_waits_max));
    endfunction

    task bus_reset();
      bus.drive_ahb_hsel(0);
      bus.drive_ahb_haddr(0);
      bus.drive_ahb_htrans(0);
      bus.drive_ahb_hwrite(0);
      bus.drive_ahb_hsize(3'd2);
      bus.drive_ahb_hwdata(0);
      bus.drive_test_mode(0);
      bus.drive_scan_en(0);
      bus.drive_scan_sw_in(0);
      bus.drive_scan_aon_in(0);
    endtask

    task bus_idle();
      bus.drive_ahb_hsel(0);
      bus.drive_ahb_htrans(0);
      bus.drive_ahb_haddr(0);
      bus.drive_ahb_hwrite(0);
      bus.drive_ahb_hsize(3'd2);
    endtask

    // immediate starts the address phase in the current cycle, for the cycle
    // right after a reset release; a fabric reset abandons the transfer, as it
    // would the master's
    task ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                      input bit [2:0] size, input bit immediate,
                      output bit [31:0] read_data, output bit error);
      int waits;
      int address_waits;
      int resets;
      read_data = 0;
      error = 0;
      waits = 0;
      address_waits = 0;
      last_aborted = 0;
      resets = bus.sample_resets;
      if (!immediate) begin
        @(posedge bus.fabric_clk);
        #1;
      end
      bus.drive_ahb_hsel(1);
      bus.drive_ahb_htrans(2'b10);
      bus.drive_ahb_haddr(address);
      bus.drive_ahb_hwrite(write);
      bus.drive_ahb_hsize(size);
      #0.5;
      while (!bus.ahb_hreadyout) begin
        @(posedge bus.fabric_clk);
        #1.5;
        waits++;
        if (!bus.fabric_rst_n) begin
          last_aborted = 1;
          bus_idle();
          return;
        end
        if (waits > 20000) begin
          check(0, $sformatf("bus hang before the address phase of 0x%04h", address));
          bus_idle();
          return;
        end
      end
      @(posedge bus.fabric_clk);
      -> address_taken;
      address_waits = waits;
      #1;
      bus_idle();
      bus.drive_ahb_hwdata(data);
      #0.5;
      forever begin
        if (!bus.fabric_rst_n) begin
          last_aborted = 1;
          break;
        end
        if (bus.ahb_hreadyout) begin
          read_data = bus.ahb_hrdata;
          check(!bus.ahb_hresp, $sformatf("ERROR of one cycle at 0x%04h", address));
          break;
        end
        if (bus.ahb_hresp) begin
          @(posedge bus.fabric_clk);
          #1.5;
          if (!bus.fabric_rst_n) begin
            last_aborted = 1;
            break;
          end
          check(bus.ahb_hresp && bus.ahb_hreadyout, $sformatf("second ERROR cycle at 0x%04h has hresp %b hreadyout %b",
                                                       address, bus.ahb_hresp, bus.ahb_hreadyout));
          error = 1;
          break;
        end
        waits++;
        if (waits > 50000) begin
          check(0, $sformatf("bus hang in the data phase of 0x%04h", address));
          break;
        end
        @(posedge bus.fabric_clk);
        #1.5;
      end
      last_waits = waits;
      record_access(write, address, data, read_data, error, waits - address_waits, bus.sample_resets != resets);
    endtask

    task read32(input bit [15:0] address, output bit [31:0] value);
      bit error;
      ahb_transfer(0, address, 0, 3'd2, 0, value, error);
      check(!error && !last_aborted, $sformatf("read of 0x%04h answered ERROR", address));
    endtask

    task write32(input bit [15:0] address, input bit [31:0] value);
      bit [31:0] unused;
      bit error;
      ahb_transfer(1, address, value, 3'd2, 0, unused, error);
      check(!error && !last_aborted, $sformatf("write of 0x%04h answered ERROR", address));
    endtask

    task expect_error(input bit write, input bit [15:0] address, input bit [2:0] size, input string what);
      bit [31:0] unused;
      bit error;
      ahb_transfer(write, address, 32'hA5A5_5A5A, size, 0, unused, error);
      check(error, $sformatf("%s (%s of 0x%04h, size %0d) did not answer ERROR", what, write ? "write" : "read", address, size));
    endtask

    task read_check(input bit [15:0] address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      read32(address, value);
      check_value(value, expected, what);
    endtask

    // sample-side write, mirrored into the model
    task sample_write(input bit [15:0] address, input bit [31:0] value);
      write32(address, value);
      model.now = sample_cycle;
      model.write_register(address, value);
    endtask

    task poll(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value,
              input int limit, input string what, output bit seen);
      bit [31:0] data;
      seen = 0;
      for (int n = 0; n < limit; n++) begin
        read32(address, data);
        if ((data & mask) == value) begin
          seen = 1;
          return;
        end
        repeat (4) @(posedge bus.fabric_clk);
      end
      check(0, $sformatf("%s: 0x%04h & 0x%0h never read 0x%0h (last 0x%0h)", what, address, mask, value, data));
    endtask

    task wait_fabric(int cycles);
      repeat (cycles) @(posedge bus.fabric_clk);
    endtask

    // resets

    int taps;

    task power_on();
      bus.drive_sample_rst_n(0);
      bus.drive_fabric_rst_n(0);
      // minimum length for both domains, with both clocks running
      repeat (4) @(posedge bus.sample_clk);
      #2.7;
      bus.drive_sample_rst_n(1);
      repeat (4) @(posedge bus.fabric_clk);
      #1;
      bus.drive_fabric_rst_n(1);
    endtask

    task start_model();
      bit [31:0] value;
      read32(CONFIG, value);
      check_value(value, mds_pkg::TAPS, "CONFIG gives the package's TAPS");
      taps = value[3:0];
      if (taps < 1 || taps > 16)
        taps = mds_pkg::TAPS;
      model = new(taps);
    endtask

    task fabric_reset_pulse(input int cycles, input bit first_cycle_read);
      bit [31:0] value;
      bit error;
      realtime start;
      #0.3;
      bus.drive_fabric_rst_n(0);
      start = $realtime;
      model.now = sample_cycle;
      model.sample_reset_at(sample_cycle);
      model.fabric_reset();
      do
        @(posedge bus.fabric_clk);
      while ($realtime - start < cycles * fabric_period);
      #1;
      bus.drive_fabric_rst_n(1);
      bus_idle();
      if (first_cycle_read) begin
        ahb_transfer(0, ID, 0, 3'd2, 1, value, error);
        check(!error && value == ID_VALUE,
              $sformatf("transfer in the first cycle after fabric reset: error %b data 0x%08h", error, value));
      end
    endtask

    task sample_reset_pulse(input int cycles);
      realtime start;
      #0.9;
      bus.drive_sample_rst_n(0);
      start = $realtime;
      model.now = sample_cycle;
      model.sample_reset_at(sample_cycle);
      do
        @(posedge bus.sample_clk);
      while ($realtime - start < cycles * sample_period);
      #3.3;
      bus.drive_sample_rst_n(1);
    endtask

    // power sequences

    task power_up();
      bit seen;
      write32(PWR_CTRL, 32'h1);
      write32(PWR_CTRL, 32'h0);
      poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY with the clamps off", seen);
    endtask

    task hist_clear();
      bit seen;
      sample_write(SCAN_CTRL, 32'h4);
      poll(SCAN_STATUS, 32'h4, 32'h0, 200, "histogram clear finishes", seen);
      model.banks_done();
    endtask

    task start_scan();
      bit seen;
      sample_write(SCAN_CTRL, 32'h1);
      poll(SCAN_STATUS, 32'h3, 32'h1, 50, "START enters WAIT", seen);
    endtask

    task stop_scan();
      bit seen;
      drain_stimulus(40);
      sample_write(SCAN_CTRL, 32'h2);
      poll(SCAN_STATUS, 32'h3, 32'h0, 100, "STOP returns to IDLE", seen);
      model.settle();
    endtask

    task wait_merges();
      bit [31:0] value;
      bit seen;
      int expected;
      expected = model.generation + model.pending.size();
      poll(LIST_GENERATION, 32'hFFFF_FFFF, expected, 2000, "every queued pass completes", seen);
      poll(MERGE_STATUS, 32'hF, 32'h0, 100, "merge idle with an empty queue", seen);
      model.merge_all();
    endtask

    // configurations

    // slot workload: energy, dropout, asperity and drift all flag
    task configure_slots(int track, int wedge_start, int wedges_per_track);
      sample_write(TRACK, track);
      sample_write(WEDGE_START, wedge_start);
      sample_write(WEDGES_PER_TRACK, wedges_per_track);
      sample_write(EQ_CTRL, 32'h104);
      sample_write(ENERGY_THRESHOLD, 1000);
      sample_write(ENERGY_SHIFT, 5);
      sample_write(ENVELOPE_CTRL, 32'h0602);
      sample_write(ENVELOPE_LEVELS, 32'h01C0_0040);
      sample_write(DRIFT_THRESHOLD, 4);
      sample_write(REGION_CTRL, 32'hF02);
    endtask

    task check_configuration();
      bit [31:0] value;
      longint expected;
      bit [15:0] address;
      for (int n = 0; n < 10; n++) begin
        address = TRACK + 4 * n;
        read32(address, value);
        expected = model.read_register(address);
        check_value(value, expected, $sformatf("register 0x%03h reads back", address));
      end
    endtask

    // list and histogram comparison

    task list_read(input int index, output bit [63:0] entry);
      bit [31:0] low;
      bit [31:0] high;
      read32(LIST_BASE + 16'(8 * index), low);
      read32(LIST_BASE + 16'(8 * index + 4), high);
      entry = {high, low};
    endtask

    task check_list(input string what);
      bit [31:0] value;
      bit [63:0] entry;
      int count;
      int mismatches;
      read32(LIST_COUNT, value);
      count = value;
      check_value(value, model.list.size(), {what, ": LIST_COUNT"});
      read32(LIST_GENERATION, value);
      check_value(value, model.generation, {what, ": LIST_GENERATION"});
      read32(LIST_OVERFLOW, value);
      check_value(value, model.list_overflow, {what, ": LIST_OVERFLOW"});
      mismatches = 0;
      for (int n = 0; n < model.list.size() && n < 512; n++) begin
        list_read(n, entry);
        if (entry != model.list[n]) begin
          mismatches++;
          if (mismatches <= 5)
            check(0, $sformatf("%s: entry %0d is %s, expected %s", what, n, entry_text(entry), entry_text(model.list[n])));
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d of %0d list entries differ from the model", what, mismatches, model.list.size()));
      if (model.list.size() < 512) begin
        list_read(model.list.size(), entry);
        check_value(entry, 0, {what, ": entry at LIST_COUNT reads 0"});
      end
      note($sformatf("%s: list of %0d entries, generation %0d, overflow %0d compared", what, model.list.size(),
                     model.generation, model.list_overflow));
    endtask

    task hist_read(input int macro, input int row, output bit [63:0] value, output bit error);
      bit [31:0] low;
      bit [31:0] high;
      bit error_low;
      bit error_high;
      ahb_transfer(0, HIST_BASE + 16'(4096 * macro + 8 * row), 0, 3'd2, 0, low, error_low);
      ahb_transfer(0, HIST_BASE + 16'(4096 * macro + 8 * row + 4), 0, 3'd2, 0, high, error_high);
      value = {high, low};
      error = error_low || error_high;
    endtask

    // returns the words binned in the rows, from the energy histogram
    task check_histograms(input int rows[$], input string what, output longint binned);
      bit [63:0] value;
      bit error;
      int compared;
      binned = 0;
      compared = 0;
      foreach (rows[r]) begin
        for (int m = 0; m < 8; m++) begin
          hist_read(m, rows[r], value, error);
          check(!error, $sformatf("%s: histogram read of H%0d row %0d answered ERROR", what, m, rows[r]));
          if (m < 4)
            for (int j = 0; j < 4; j++)
              binned += value[16*j +: 16];
          if (model.row_known[rows[r]])
            check_value(value, model.histogram_row(m, rows[r]), $sformatf("%s: H%0d row %0d", what, m, rows[r]));
        end
      end

      // counted apart from the reads, since Verilator 5.046 loses a local's increments made in nested loops
      // around a wait
      foreach (rows[r])
        if (model.row_known[rows[r]])
          compared += 8;
      note($sformatf("%s: %0d histogram rows compared", what, compared));
    endtask

    task check_taps(input string what);
      bit [31:0] value;
      for (int i = 0; i < taps; i++) begin
        read32(TAP0 + 16'(4 * i), value);
        check_value(value, model.read_register(TAP0 + 4 * i), $sformatf("%s: TAP[%0d]", what, i));
      end
    endtask

    task check_counters(input string what);
      bit [31:0] value;
      read32(REGION_DROPS, value);
      check_value(value, model.region_drops, {what, ": REGION_DROPS"});
      read32(WORDS, value);
      check_value(value, model.words, {what, ": WORDS"});
    endtask

    task check_irq_pin(input string what);
      bit [31:0] status;
      bit [31:0] enable;
      read32(IRQ_STATUS, status);
      read32(IRQ_ENABLE, enable);
      #0.5;
      check(bus.irq == |(status[4:0] & enable[4:0]),
            $sformatf("%s: irq %b with status 0x%0h and enable 0x%0h", what, bus.irq, status, enable));
    endtask

    task bring_up();
      power_on();
      start_model();
      power_up();
    endtask

    // a wedge of slots: every slot kind in turn
    task queue_slot_wedge(int regions, int length, bit strobe_first);
      bit [23:0] words[$];
      add_workload_wedge(words, regions, length);
      queue_words(words, strobe_first);
    endtask

    // runs

    task power_up_checked(input string what);
      bit seen;
      expect_error(0, HIST_BASE, 3'd2, {what, ": histogram read with CLAMP and HOLD set"});
      expect_error(0, SCAN_STATUS, 3'd2, {what, ": sample register with CLAMP and HOLD set"});
      write32(PWR_CTRL, 32'h1);
      expect_error(0, HIST_BASE + 16'h1008, 3'd2, {what, ": histogram read with CLAMP set after HOLD cleared"});
      read_check(PWR_STATUS, 32'h1, {what, ": READY reads 0 while the clamps are on"});
      write32(PWR_CTRL, 32'h0);
      expect_error(0, HIST_BASE + 16'h2010, 3'd2, {what, ": histogram read in the first cycles after CLAMP cleared"});
      poll(PWR_STATUS, 32'h3, 32'h2, 100, {what, ": READY with the clamps off"}, seen);
    endtask

    task check_always_on_reset(input string what);
      read_check(ID, ID_VALUE, {what, ": ID"});
      read_check(CONFIG, taps, {what, ": CONFIG"});
      read_check(PWR_CTRL, 32'h3, {what, ": PWR_CTRL"});
      read_check(PWR_STATUS, 32'h1, {what, ": PWR_STATUS"});
      read_check(IRQ_STATUS, 0, {what, ": IRQ_STATUS"});
      read_check(IRQ_ENABLE, 0, {what, ": IRQ_ENABLE"});
      read_check(LIST_COUNT, 0, {what, ": LIST_COUNT"});
      read_check(LIST_GENERATION, 0, {what, ": LIST_GENERATION"});
      read_check(LIST_OVERFLOW, 0, {what, ": LIST_OVERFLOW"});
      read_check(MERGE_LAST, 0, {what, ": MERGE_LAST"});
      read_check(MERGE_MAX, 0, {what, ": MERGE_MAX"});
      read_check(MERGE_STATUS, 0, {what, ": MERGE_STATUS"});
      read_check(BIST_STATUS, 0, {what, ": BIST_STATUS"});
    endtask

    task check_sample_reset(input string what);
      read_check(SCAN_CTRL, 0, {what, ": SCAN_CTRL"});
      read_check(SCAN_STATUS, 0, {what, ": SCAN_STATUS"});
      check_configuration();
      check_counters(what);
      check_taps(what);
    endtask

    task test_workload();
      bit [31:0] value;
      longint binned;
      int rows[$];
      real ratio;
      bring_up();
      hist_clear();
      configure_slots(21, 0, 512);
      check_configuration();
      write32(IRQ_ENABLE, 32'h1F);
      start_scan();

      // every cycle valid from here to the last wedge
      queue_clean(20, 0);
      for (int w = 0; w < 12; w++)
        queue_slot_wedge(64, 1000, 1);
      $display("FIGURE workload_start_ns %0d", longint'($realtime));

      // firmware polls while the scan runs
      while (stimulus.size() > 0) begin
        read32(MERGE_STATUS, value);
        read32(LIST_GENERATION, value);
        wait_fabric(16);
      end
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      stop_scan();
      wait_merges();

      check(model.region_drops == 0, "stimulus: the model drops no region");
      for (int f = 0; f < 4; f++)
        check(model.flag_words[f] > 0, $sformatf("stimulus: flag %0d fires", f));
      check_counters("workload");
      check_value(words_offered, model.words, "words offered equal words the model bins");
      check_list("workload");

      read32(MERGE_MAX, value);
      $display("FIGURE merge_cycles %0d", value);
      check(value > 0 && value <= 600, $sformatf("longest merge pass %0d fabric cycles, limit 600", value));
      read32(MERGE_LAST, value);
      check(value > 0 && value <= 600, $sformatf("last merge pass %0d fabric cycles", value));

      for (int w = 0; w < 12; w++)
        rows.push_back(w);
      check_histograms(rows, "workload", binned);
      ratio = words_offered > 0 ? real'(binned) / real'(words_offered) : 0.0;
      $display("FIGURE words_per_cycle %0.4f", ratio);
      check(binned == words_offered, $sformatf("histograms hold %0d words of %0d offered", binned, words_offered));

      check_taps("workload");
      read32(IRQ_STATUS, value);
      check(value[PASS_DONE] && value[OVERFLOW_IRQ], $sformatf("IRQ_STATUS 0x%0h has PASS_DONE and LIST_OVERFLOW", value));
      check_irq_pin("workload");
      write32(IRQ_STATUS, 32'h3);
      read_check(IRQ_STATUS, 0, "IRQ_STATUS after W1C");
      wait_fabric(3);
      check(!bus.irq, "irq falls after W1C");
    endtask

    task test_idle();
      bit [31:0] value;
      bit [23:0] words[$];
      longint binned;
      int rows[$];
      bring_up();
      hist_clear();
      configure_slots(3, 100, 512);
      write32(IRQ_ENABLE, 32'h1F);
      start_scan();

      // armed, clocks running, no word, no strobe and no bus traffic
      junk_enable = 0;
      wait_fabric(10);
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      repeat (3000) @(posedge bus.sample_clk);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      check(!bus.irq, "irq stays low while idle");
      read_check(SCAN_STATUS, 32'h1, "still in WAIT after the idle stretch");

      // the first word after the stretch comes with the strobe and is flagged
      words.push_back(uniform(31));
      words.push_back(uniform(9));
      words.push_back(uniform(9));
      words.push_back(pack(12, 16, 16, 16));
      for (int n = 0; n < 6; n++)
        words.push_back(0);
      for (int n = 0; n < 20; n++)
        words.push_back(clean());
      add_slot(words, SLOT_DRIFT);
      add_slot(words, SLOT_DROPOUT);
      queue_words(words, 1);
      queue_slot_wedge(40, 700, 1);

      // a gap past the drain count inside a wedge, then a flagged word
      queue_idle(300, 0);
      words.delete();
      add_slot(words, SLOT_ASPERITY);
      for (int n = 0; n < 30; n++)
        words.push_back(clean());
      queue_words(words, 0);
      queue_idle(200, 0);
      queue_slot_wedge(20, 400, 1);

      // strobes alone in gaps on both sides of the 32-cycle drain count
      for (int gap = 28; gap <= 38; gap++) begin
        queue_idle(gap, 0);
        queue_idle(1, 1);
        queue_idle(gap, 0);
        queue_slot_wedge(2, 60, 0);
      end

      // a dropout whose words are spread over idle cycles: its run counts words
      for (int n = 0; n < 14; n++) begin
        words.delete();
        words.push_back(0);
        queue_words(words, 0);
        queue_idle(2, 0);
      end
      queue_clean(20, 0);
      junk_enable = 1;
      stop_scan();
      wait_merges();

      check(model.wedge_entries.size() == 0, "model wedge closed");
      check(model.images[1].entries.size() > 0 && model.images[1].entries[0][34:22] == 0,
            "stimulus: the first wedge opens with a region at offset 0");
      check_list("idle");
      check_counters("idle");
      check_value(words_offered, model.words, "words offered equal words the model bins");
      for (int w = 100; w < 114; w++)
        rows.push_back(w);
      check_histograms(rows, "idle", binned);
      check_value(binned, words_offered, "every word after the idle stretch is binned");
      check_taps("idle");
    endtask

    // words and strobes while a clear or BIST runs, which the idle scanner ignores
    task queue_ignored_wedges();
      for (int w = 0; w < 16; w++)
        queue_slot_wedge(2, 40, 1);
    endtask

    // once the banks are free after a START that must not be taken: the words and strobes meanwhile changed
    // nothing, and a STOP returns a scanner that took the START to IDLE, so that each case stands apart
    task end_ignored_start(input string what);
      bit [31:0] value;
      bit seen;
      drain_stimulus(40);
      read32(SCAN_STATUS, value);
      check_value(value[1:0], IDLE, {what, ": STATE once the banks are free"});
      check_counters(what);
      sample_write(SCAN_CTRL, 32'h2);
      poll(SCAN_STATUS, 32'h3, 32'h0, 100, {what, ": IDLE after STOP"}, seen);
    endtask

    // 16 wedges of 40 words on a track of 8 wedges, so most rows are flushed twice. A first wedge numbered
    // above the track's last wedge is followed by wedge 0
    task scan_short_wedges(input int track, input int wedge_start, input string what);
      bit [31:0] value;
      longint binned;
      int rows[$];
      configure_slots(track, wedge_start, 8);
      sample_write(WORDS, 0);
      start_scan();
      queue_clean(20, 0);
      for (int w = 0; w < 16; w++)
        queue_slot_wedge(2, 40, 1);
      stop_scan();
      wait_merges();
      read_check(WORDS, 640, {what, ": WORDS"});
      check_counters(what);
      for (int w = 0; w < 8; w++)
        rows.push_back(w);
      if (wedge_start >= 8)
        rows.push_back(wedge_start);
      check_histograms(rows, what, binned);
      check_list(what);
    endtask

    // a histogram read issued while CLEAR_BUSY (bit 2) or BIST_BUSY (bit 3) reads 1 is held until the pass
    // ends, and after a clear the row reads 0
    task read_during_pass(input int busy_bit, input int macro, input int row, input string what);
      bit [31:0] status;
      bit [31:0] value;
      bit error;
      int waits;
      string busy;
      string response;
      busy = "BIST_BUSY";
      if (busy_bit == 2)
        busy = "CLEAR_BUSY";
      read32(SCAN_STATUS, status);
      check(status[busy_bit], $sformatf("%s: stimulus: %s reads 1 before the histogram read", what, busy));
      ahb_transfer(0, HIST_BASE + 16'(4096 * macro + 8 * row), 0, 3'd2, 0, value, error);
      waits = last_waits;
      response = "OKAY";
      if (error)
        response = "ERROR";
      if (busy_bit == 2)
        check(!error && !last_aborted && value == 0,
              $sformatf("%s: histogram read of H%0d row %0d issued while CLEAR_BUSY read 1 ended %s with 0x%08h, expected OKAY with 0 after the clear",
                        what, macro, row, response, value));
      else
        check(!error && !last_aborted,
              $sformatf("%s: histogram read of H%0d row %0d issued while BIST_BUSY read 1 answered ERROR, expected OKAY after the BIST",
                        what, macro, row));
      read32(SCAN_STATUS, status);
      check(!status[busy_bit], $sformatf("%s: SCAN_STATUS read right after the histogram read shows %s 1, expected 0", what, busy));
      note($sformatf("%s: H%0d row %0d read 0x%08h after %0d wait states", what, macro, row, value, waits));
    endtask

    task test_mbist();
      bit [31:0] fabric_status;
      bit [31:0] sample_status;
      bit [31:0] value;
      int fabric_cycles;
      int sample_cycles;
      int longest;
      bit seen;
      longint binned;
      int rows[$];
      bit [63:0] stale;
      bring_up();
      write32(IRQ_ENABLE, 32'h1 << BIST_DONE);
      write32(BIST_CTRL, 32'h1);

      // START in the write that starts BIST is not taken
      sample_write(SCAN_CTRL, 32'h9);
      read32(SCAN_STATUS, sample_status);
      read32(BIST_STATUS, fabric_status);
      check(sample_status[3] || sample_status[4], "SCAN_STATUS shows BIST busy or done after BIST_START");
      check_value(sample_status[1:0], IDLE, "STATE after START with BIST_START");
      check(fabric_status[2] || fabric_status[0], "BIST_STATUS shows busy or done after START");
      queue_ignored_wedges();

      // both runs in parallel; poll slowly
      for (int n = 0; n < 400; n++) begin
        read32(BIST_STATUS, fabric_status);
        read32(SCAN_STATUS, sample_status);
        if (fabric_status[0] && sample_status[4])
          break;
        wait_fabric(50);
      end
      check(fabric_status[0] && !fabric_status[2], $sformatf("BIST of L0 and L1 done, BIST_STATUS 0x%08h", fabric_status));
      check(sample_status[4] && !sample_status[3], $sformatf("BIST of H0 to H7 done, SCAN_STATUS 0x%08h", sample_status));
      check(!fabric_status[1], "BIST of L0 and L1 passes");
      check(!sample_status[5], "BIST of H0 to H7 passes");
      model.banks_done();
      end_ignored_start("START with BIST_START");
      fabric_cycles = fabric_status[31:16];
      read32(BIST_CYCLES, value);
      sample_cycles = value[15:0];
      note($sformatf("BIST cycles: L0 and L1 %0d fabric, H0 to H7 %0d sample", fabric_cycles, sample_cycles));
      longest = fabric_cycles > sample_cycles ? fabric_cycles : sample_cycles;
      $display("FIGURE mbist_cycles %0d", longest);
      check(fabric_cycles >= 14 * 512 && fabric_cycles < 10000, $sformatf("L0 and L1 BIST in %0d cycles", fabric_cycles));
      check(sample_cycles >= 14 * 512 && sample_cycles < 10000, $sformatf("H0 to H7 BIST in %0d cycles", sample_cycles));
      read32(IRQ_STATUS, value);
      check(value[BIST_DONE], "BIST_DONE interrupt");
      check_irq_pin("mbist");
      write32(IRQ_STATUS, 32'h1F);

      // START while BIST_BUSY reads 1
      sample_write(SCAN_CTRL, 32'h8);
      read32(SCAN_STATUS, sample_status);
      check(sample_status[3], "stimulus: BIST_BUSY reads 1 before START");
      sample_write(SCAN_CTRL, 32'h1);
      read32(SCAN_STATUS, sample_status);
      check_value(sample_status[1:0], IDLE, "STATE after START while BIST_BUSY reads 1");
      check(sample_status[3], "stimulus: BIST_BUSY still reads 1 after START");
      queue_ignored_wedges();
      read_during_pass(3, 5, 300, "second BIST");
      poll(SCAN_STATUS, 32'h18, 32'h10, 1000, "second BIST of H0 to H7 finishes", seen);
      read32(SCAN_STATUS, sample_status);
      check(!sample_status[5], "second BIST of H0 to H7 passes");
      model.banks_done();
      end_ignored_start("START while BIST_BUSY reads 1");

      // START in the write that starts a histogram clear is not taken
      write32(LIST_CTRL, 32'h1);
      model.list_clear();
      sample_write(SCAN_CTRL, 32'h5);
      read32(SCAN_STATUS, sample_status);
      check_value(sample_status[1:0], IDLE, "STATE after START with HIST_CLEAR");
      check(sample_status[2], "CLEAR_BUSY after HIST_CLEAR with START");
      queue_ignored_wedges();
      poll(SCAN_STATUS, 32'h4, 32'h0, 200, "histogram clear with START finishes", seen);
      model.banks_done();
      end_ignored_start("START with HIST_CLEAR");
      scan_short_wedges(1, 0, "after START with HIST_CLEAR");

      // START while CLEAR_BUSY reads 1, then a read of a row with counts
      stale = model.histogram_row(0, 5);
      check(stale[31:0] != 0, "stimulus: H0 row 5 holds counts before the clear");
      sample_write(SCAN_CTRL, 32'h4);
      read32(SCAN_STATUS, sample_status);
      check(sample_status[2], "stimulus: CLEAR_BUSY reads 1 before START");
      sample_write(SCAN_CTRL, 32'h1);
      read32(SCAN_STATUS, sample_status);
      check_value(sample_status[1:0], IDLE, "STATE after START while CLEAR_BUSY reads 1");
      check(sample_status[2], "stimulus: CLEAR_BUSY still reads 1 after START");
      queue_ignored_wedges();
      read_during_pass(2, 0, 5, "clear with START");
      poll(SCAN_STATUS, 32'h4, 32'h0, 200, "histogram clear finishes", seen);
      model.banks_done();
      end_ignored_start("START while CLEAR_BUSY reads 1");
      scan_short_wedges(2, 511, "after START during a histogram clear");

      // the macros work normally after BIST. The Interface chapter gives no row order for the clear, so this
      // clear's read takes the last row and the one above took row 5
      write32(LIST_CTRL, 32'h1);
      model.list_clear();
      stale = model.histogram_row(0, 511);
      check(stale[31:0] != 0, "stimulus: H0 row 511 holds counts before the clear");
      sample_write(SCAN_CTRL, 32'h4);
      read_during_pass(2, 0, 511, "last clear");
      poll(SCAN_STATUS, 32'h4, 32'h0, 200, "histogram clear finishes", seen);
      model.banks_done();
      configure_slots(1, 0, 512);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(64, 1000, 1);
      queue_slot_wedge(30, 600, 1);
      stop_scan();
      wait_merges();
      check_list("after BIST");
      rows.push_back(0);
      rows.push_back(1);
      rows.push_back(2);
      check_histograms(rows, "after BIST", binned);
    endtask

    // short wedges of isolated asperity words at the reset values of the registers
    task queue_asperity_wedge(int length, int count, bit strobe_first, bit last_at_end);
      bit [23:0] words[$];
      int spacing;
      spacing = length / (count + 1);
      for (int n = 0; n < length; n++) begin
        if ((n % spacing == spacing / 2 && n / spacing < count) || (last_at_end && n == length - 1))
          words.push_back(uniform(31));
        else
          words.push_back(clean());
      end
      queue_words(words, strobe_first);
    endtask

    task resolve_after_reset(input string what);
      bit [31:0] value;
      read32(LIST_GENERATION, value);
      check(model.resolve(value), $sformatf("%s: generation %0d is reachable from the model's %0d", what, value, model.generation));
      read32(LIST_COUNT, value);
      check_value(value, model.list.size(), {what, ": LIST_COUNT"});
    endtask

    task wait_for_wedge(int number, int words_into);
      while (!(model.state == SCAN && model.wedge == number && model.offset >= words_into))
        @(posedge bus.sample_clk);
    endtask

    task test_resets();
      bit [31:0] value;
      bit [31:0] expected;
      bit [63:0] row;
      bit error;
      bit seen;
      longint binned;
      int rows[$];
      int delay;

      // power-on at the minimum reset length, transfer in the first cycle after release
      bus.drive_sample_rst_n(0);
      bus.drive_fabric_rst_n(0);
      repeat (4) @(posedge bus.sample_clk);
      #2.7;
      bus.drive_sample_rst_n(1);
      repeat (4) @(posedge bus.fabric_clk);
      #1;
      bus.drive_fabric_rst_n(1);
      ahb_transfer(0, ID, 0, 3'd2, 1, value, error);
      check(!error && value == ID_VALUE, $sformatf("first-cycle transfer after power-on reset: error %b data 0x%08h", error, value));
      start_model();
      check_always_on_reset("power-on");
      power_up_checked("power-on");
      check_sample_reset("power-on");
      hist_clear();
      for (int w = 0; w < 4; w++)
        rows.push_back(w);

      // fabric reset alone in mid-traffic
      configure_slots(7, 0, 512);
      start_scan();
      queue_clean(20, 0);
      for (int w = 0; w < 3; w++)
        queue_slot_wedge(32, 600, 1);
      queue_slot_wedge(32, 2000, 1);
      wait_for_wedge(3, 300 + random_below(200));
      fabric_reset_pulse(4, 1);
      check_always_on_reset("fabric reset");

      // clamps released before the hold bit: the histogram read must not hang
      write32(PWR_CTRL, 32'h2);
      expect_error(0, HIST_BASE, 3'd2, "histogram read with the clamps off and HOLD set");
      expect_error(0, SCAN_STATUS, 3'd2, "sample register with the clamps off and HOLD set");
      write32(PWR_CTRL, 32'h3);
      power_up_checked("fabric reset");
      check_sample_reset("fabric reset");
      check_histograms(rows, "fabric reset", binned);
      stimulus.delete();

      // sample reset alone in mid-traffic; the first access after release meets the reset
      configure_slots(8, 0, 512);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(32, 600, 1);
      queue_slot_wedge(32, 3000, 1);
      wait_for_wedge(1, 1000 + random_below(500));
      sample_reset_pulse(4);
      expect_error(0, SCAN_STATUS, 3'd2, "sample register in the first cycle after sample reset");
      read_check(ID, ID_VALUE, "always-on register after sample reset");
      poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY after sample reset", seen);
      read_check(SCAN_STATUS, 0, "first access after READY");
      stimulus.delete();
      resolve_after_reset("sample reset");
      check_sample_reset("sample reset");
      check_list("sample reset");
      check_histograms(rows, "sample reset", binned);

      // a histogram read while the sample domain is held in reset
      fork
        sample_reset_pulse(40);
        begin
          wait_fabric(8);
          expect_error(0, HIST_BASE + 16'h0008, 3'd2, "histogram read during sample reset");
        end
      join
      poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY after long sample reset", seen);

      // both resets together, from a random offset between them
      configure_slots(9, 0, 512);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(32, 600, 1);
      queue_slot_wedge(32, 2000, 1);
      wait_for_wedge(1, 500 + random_below(500));
      delay = random_below(8);
      fork
        begin
          repeat (delay) @(posedge bus.sample_clk);
          sample_reset_pulse(4);
        end
        fabric_reset_pulse(4, 1);
      join
      stimulus.delete();
      check_always_on_reset("both resets");
      power_up_checked("both resets");
      check_sample_reset("both resets");
      check_histograms(rows, "both resets", binned);

      // sample reset swept over the cycles of a histogram read handshake
      for (int k = 0; k < 16; k++) begin
        fork
          begin
            ahb_transfer(0, HIST_BASE + 16'(4096 * (k % 8) + 8 * (k % 4) + 4 * (k % 2)), 0, 3'd2, 0, value, error);
            row = model.histogram_row(k % 8, k % 4);
            expected = (k % 2) ? row[63:32] : row[31:0];
            check(error || value == expected,
                  $sformatf("histogram read cut by sample reset %0d cycles in: data 0x%08h, expected 0x%08h or ERROR", k, value, expected));
          end
          begin
            @(address_taken);
            repeat (k) @(posedge bus.fabric_clk);
            #0.4;
            sample_reset_pulse(4);
          end
        join
        poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY after a reset in a histogram read", seen);
        read32(HIST_BASE + 16'(4096 * ((k + 3) % 8) + 8 * ((k + 1) % 4)), value);
        row = model.histogram_row((k + 3) % 8, (k + 1) % 4);
        check_value(value, row[31:0], $sformatf("first histogram read after a reset %0d cycles into a read", k));
      end
      read_check(TAP0, 256, "sample registers after the histogram sweep");

      // fabric reset swept over the cycles of a histogram read handshake
      for (int k = 0; k < 12; k++) begin
        fork
          begin
            ahb_transfer(0, HIST_BASE + 16'(4096 * (k % 8) + 8 * (k % 4)), 0, 3'd2, 0, value, error);
            row = model.histogram_row(k % 8, k % 4);
            check(last_aborted || error || value == row[31:0],
                  $sformatf("histogram read cut by fabric reset %0d cycles in: data 0x%08h", k, value));
          end
          begin
            @(address_taken);
            repeat (k) @(posedge bus.fabric_clk);
            fabric_reset_pulse(4, 1);
          end
        join
        power_up();
        read32(HIST_BASE + 16'(4096 * ((k + 5) % 8) + 8 * ((k + 2) % 4) + 4), value);
        row = model.histogram_row((k + 5) % 8, (k + 2) % 4);
        check_value(value, row[63:32], $sformatf("first histogram read after a fabric reset %0d cycles into a read", k));
      end

      // sample reset swept over the cycles of a region buffer transfer
      for (int k = 0; k < 32; k++) begin
        start_scan();
        queue_clean(8, 0);
        queue_asperity_wedge(120, 3, 1, 0);
        queue_asperity_wedge(60, 2, 1, 1);
        queue_asperity_wedge(200, 1, 1, 0);
        wait_for_wedge(2, 0);
        repeat (k) @(posedge bus.sample_clk);
        sample_reset_pulse(4);
        stimulus.delete();
        poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY after a reset in a buffer transfer", seen);
        read_check(SCAN_STATUS, 0, $sformatf("first access after READY, reset %0d cycles after the strobe", k));
        resolve_after_reset($sformatf("reset %0d cycles after the strobe", k));
      end
      check_list("buffer transfer sweep");

      // a clean scan afterwards shows no stale region or record
      start_scan();
      queue_clean(8, 0);
      queue_asperity_wedge(200, 5, 1, 0);
      queue_asperity_wedge(100, 2, 1, 0);
      stop_scan();
      wait_merges();
      check_list("scan after the sweeps");
      rows.delete();
      rows.push_back(0);
      rows.push_back(1);
      check_histograms(rows, "scan after the sweeps", binned);
    endtask

    task test_power();
      bit [31:0] value;
      bit [23:0] words[$];
      bit seen;
      longint binned;
      int rows[$];
      item_t item;
      bring_up();
      hist_clear();
      configure_slots(11, 0, 512);
      write32(IRQ_ENABLE, 32'h1 << ISOLATED_IRQ);
      start_scan();
      queue_clean(20, 0);
      for (int w = 0; w < 4; w++)
        queue_slot_wedge(64, 1000, 1);

      // last wedge ends inside a region: its flags run to the last word
      add_workload_wedge(words, 10, 300);
      add_slot(words, SLOT_DRIFT);
      words.push_back(0);
      words.push_back(0);
      words.push_back(0);
      words.push_back(uniform(31));
      words.push_back(uniform(9));
      words.push_back(uniform(9));
      words.push_back(pack(12, 16, 16, 16));
      for (int n = 0; n < 6; n++)
        words.push_back(0);
      queue_words(words, 1);
      drain_stimulus(20);
      check(model.region_open, "stimulus: a region is open at STOP");

      // STOP and the clamp request at once; the request waits for the drain and the merge
      sample_write(SCAN_CTRL, 32'h2);
      write32(PWR_CTRL, 32'h1);
      read32(PWR_STATUS, value);
      check(value[2] || value[0], $sformatf("clamp request pending or applied, PWR_STATUS 0x%0h", value));
      if (value[2])
        note("clamp request seen pending");
      poll(PWR_STATUS, 32'h1, 32'h1, 500, "clamps on after the request", seen);
      model.merge_all();
      read32(MERGE_STATUS, value);
      check_value(value[3:0], 0, "merge idle once isolated: MERGE_STATUS.BUSY and QUEUED");
      read_check(LIST_GENERATION, model.generation, "every pass done once isolated");
      write32(PWR_CTRL, 32'h3);
      model.sample_reset_at(sample_cycle);
      model.histogram_lost();
      read32(PWR_STATUS, value);
      check_value(value[3:0], 4'h1, "PWR_STATUS with the scanner off");
      read32(IRQ_STATUS, value);
      check(value[ISOLATED_IRQ], "ISOLATED interrupt");
      check_irq_pin("power-down");

      // scanner off: the read channel toggles and nothing reaches the block
      for (int n = 0; n < 400; n++) begin
        item.valid = random_below(2);
        item.wedge = n % 97 == 0;
        item.data = 24'(random());
        stimulus.push_back(item);
      end
      check_list("clamps on");
      expect_error(0, HIST_BASE + 16'h0018, 3'd2, "histogram read with the scanner off");
      expect_error(0, SCAN_STATUS, 3'd2, "sample register read with the scanner off");
      expect_error(1, TRACK, 3'd2, "sample register write with the scanner off");
      drain_stimulus(10);

      // power-up
      write32(IRQ_STATUS, 32'h1F);
      power_up_checked("power-up");
      check_sample_reset("power-up");
      hist_clear();
      configure_slots(11, 5, 512);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(64, 1000, 1);
      stop_scan();
      wait_merges();
      check_list("after power-up");
      rows.push_back(5);
      rows.push_back(4);
      check_histograms(rows, "after power-up", binned);
    endtask

    task idle_transfer(input bit [1:0] kind);
      @(posedge bus.fabric_clk);
      #1;
      bus.drive_ahb_hsel(1);
      bus.drive_ahb_htrans(kind);
      bus.drive_ahb_haddr(IRQ_ENABLE);
      bus.drive_ahb_hwrite(1);
      @(posedge bus.fabric_clk);
      #1;
      bus_idle();
      #0.5;
      check(bus.ahb_hreadyout && !bus.ahb_hresp, $sformatf("HTRANS %0d answers a zero-wait OKAY", kind));
    endtask

    // every tap that CONFIG reports, in IDLE
    task tap_round_trip();
      for (int i = 0; i < taps; i++)
        sample_write(TAP0 + 16'(4 * i), (32'h12B + 32'h101 * i) & 32'hFFF);
      check_taps("a distinct value in every tap");
      for (int i = 0; i < taps; i++)
        sample_write(TAP0 + 16'(4 * i), i == 0 ? 32'h100 : 32'h0);
      check_taps("taps back at their reset values");
    endtask

    task test_taps();
      bring_up();
      tap_round_trip();
    endtask

    task test_errors();
      bit [31:0] value;
      bit [63:0] entry;
      bit [15:0] address;
      bit seen;
      bit [15:0] unmapped[$];
      power_on();
      start_model();
      check_always_on_reset("reset values");

      // sample domain unavailable
      expect_error(0, SCAN_STATUS, 3'd2, "sample register while held");
      expect_error(1, TRACK, 3'd2, "sample register write while held");
      expect_error(0, HIST_BASE, 3'd2, "histogram while held");
      expect_error(0, TAP0, 3'd2, "tap while held");
      read_check(LIST_BASE, 0, "list read of an empty list");
      read_check(LIST_BASE + 16'hFFC, 0, "last list word of an empty list");
      power_up();
      check_sample_reset("sample reset values");
      read_check(BIST_CYCLES, 0, "BIST_CYCLES reset value");

      // addresses that no table lists
      unmapped = '{16'h003C, 16'h0040, 16'h00FC, 16'h0138, 16'h013C, 16'h0184, 16'h01FC, 16'h0200,
                   16'h0FFC, 16'h2000, 16'h4000, 16'h7FFC};
      if (taps < 16)
        unmapped.push_back(TAP0 + 16'(4 * taps));
      unmapped.push_back(16'h017C);
      foreach (unmapped[n]) begin
        expect_error(0, unmapped[n], 3'd2, "unmapped read");
        expect_error(1, unmapped[n], 3'd2, "unmapped write");
      end
      read_check(TAP0 + 16'(4 * (taps - 1)), 0, "last tap is mapped");

      // sizes, alignment and writes to read-only spaces
      expect_error(0, ID, 3'd0, "byte read");
      expect_error(0, ID, 3'd1, "halfword read");
      expect_error(0, ID, 3'd3, "doubleword read");
      expect_error(1, IRQ_ENABLE, 3'd0, "byte write");
      expect_error(0, LIST_BASE, 3'd1, "halfword list read");
      expect_error(0, HIST_BASE, 3'd0, "byte histogram read");
      expect_error(0, 16'h0002, 3'd2, "misaligned register read");
      expect_error(1, 16'h0015, 3'd2, "misaligned register write");
      expect_error(0, 16'h0106, 3'd2, "misaligned sample register read");
      expect_error(0, 16'h1002, 3'd2, "misaligned list read");
      expect_error(0, 16'h8001, 3'd2, "misaligned histogram read");
      expect_error(1, LIST_BASE, 3'd2, "write to the list");
      expect_error(1, 16'h1FFC, 3'd2, "write to the list");
      expect_error(1, HIST_BASE, 3'd2, "write to the histograms");
      expect_error(1, 16'hFFFC, 3'd2, "write to the histograms");
      idle_transfer(2'b00);
      idle_transfer(2'b01);
      read_check(IRQ_ENABLE, 0, "IDLE and BUSY transfers write nothing");

      // always-on registers
      write32(ID, 32'h0);
      read_check(ID, ID_VALUE, "ID ignores writes");
      write32(LIST_COUNT, 32'h55);
      read_check(LIST_COUNT, 0, "LIST_COUNT ignores writes");
      write32(IRQ_ENABLE, 32'hFFFF_FFFF);
      read_check(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE width");
      write32(IRQ_ENABLE, 32'h0);
      write32(IRQ_STATUS, 32'h1F);
      read_check(IRQ_STATUS, 0, "IRQ_STATUS W1C of clear bits");
      read_check(BIST_CTRL, 0, "BIST_CTRL reads 0");
      read_check(LIST_CTRL, 0, "LIST_CTRL reads 0");
      write32(PWR_CTRL, 32'hFFFF_FFFC);
      read_check(PWR_CTRL, 0, "PWR_CTRL width");
      write32(LIST_CTRL, 32'h1);
      model.list_clear();
      read_check(LIST_GENERATION, 1, "LIST_CTRL.CLEAR counts a generation");
      read_check(LIST_COUNT, 0, "LIST_CTRL.CLEAR empties the list");

      // sample-side registers: field widths
      for (int n = 0; n < 10; n++) begin
        address = TRACK + 16'(4 * n);
        sample_write(address, 32'hFFFF_FFFF);
      end
      check_configuration();
      for (int n = 0; n < 10; n++) begin
        address = TRACK + 16'(4 * n);
        sample_write(address, 0);
      end
      check_configuration();
      tap_round_trip();
      sample_write(TAP0 + 16'h4, 32'hFFF);
      sample_write(TAP0, 32'h7FF);
      check_taps("tap writes");

      // commands
      sample_write(SCAN_CTRL, 32'h3);
      read_check(SCAN_STATUS, 0, "START with STOP in one write stays IDLE");
      sample_write(SCAN_CTRL, 32'h2);
      read_check(SCAN_STATUS, 0, "STOP in IDLE is ignored");
      start_scan();
      sample_write(SCAN_CTRL, 32'h1);
      read_check(SCAN_STATUS, 32'h1, "START outside IDLE is ignored");
      sample_write(TRACK, 32'h123);
      sample_write(TAP0, 32'h100);
      sample_write(WORDS, 0);
      check_configuration();
      check_taps("tap write while scanning is ignored");
      sample_write(SCAN_CTRL, 32'h4);
      read32(SCAN_STATUS, value);
      check(!value[2], "HIST_CLEAR outside IDLE is ignored");
      sample_write(SCAN_CTRL, 32'h8);
      read32(SCAN_STATUS, value);
      check(!value[3] && !value[4], "BIST_START outside IDLE is ignored");
      sample_write(SCAN_CTRL, 32'h2);
      poll(SCAN_STATUS, 32'h3, 32'h0, 50, "STOP in WAIT", seen);
      read_check(LIST_COUNT, 0, "STOP in WAIT writes no wedge");
      sample_write(TAP0, 32'h100);
      sample_write(TAP0 + 16'h4, 32'h0);
      check_taps("taps restored");

      // interrupt pin and W1C with a real pass
      hist_clear();
      configure_slots(2, 7, 512);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(10, 200, 1);
      stop_scan();
      wait_merges();
      read32(IRQ_STATUS, value);
      check(value[PASS_DONE], "PASS_DONE after a pass");
      wait_fabric(3);
      check(!bus.irq, "irq low while PASS_DONE is not enabled");
      write32(IRQ_ENABLE, 32'h1);
      wait_fabric(3);
      check(bus.irq, "irq high once PASS_DONE is enabled");
      write32(IRQ_STATUS, 32'h1);
      wait_fabric(3);
      check(!bus.irq, "irq low after W1C");
      write32(IRQ_ENABLE, 0);
      check_list("errors");
      check_counters("errors");
      sample_write(REGION_DROPS, 0);
      sample_write(WORDS, 0);
      check_counters("counters cleared by writes");
      write32(MERGE_MAX, 32'h0);
      read_check(MERGE_MAX, 0, "MERGE_MAX cleared by a write");
      list_read(model.list.size() + 3, entry);
      check_value(entry, 0, "list read past LIST_COUNT");

      // fabric reset in the first cycle of an ERROR response
      reset_in_error();
      check_always_on_reset("fabric reset in an ERROR response");
    endtask

    // the reset takes the slave's outputs to OKAY at once, before the next clock edge
    task reset_in_error();
      bit started;
      @(posedge bus.fabric_clk);
      #1;
      bus.drive_ahb_hsel(1);
      bus.drive_ahb_htrans(2'b10);
      bus.drive_ahb_haddr(16'h0040);
      bus.drive_ahb_hwrite(0);
      bus.drive_ahb_hsize(3'd2);
      @(posedge bus.fabric_clk);
      #1;
      bus_idle();
      started = 0;
      for (int n = 0; n < 8 && !started; n++) begin
        @(posedge bus.fabric_clk);
        #1.5;
        started = bus.ahb_hresp && !bus.ahb_hreadyout;
      end
      check(started, "unmapped read starts its ERROR response");
      fork
        fabric_reset_pulse(4, 1);
        begin
          #1;
          check(!bus.ahb_hresp && bus.ahb_hreadyout,
                $sformatf("fabric reset in the first ERROR cycle: hresp %b hreadyout %b before the next edge",
                          bus.ahb_hresp, bus.ahb_hreadyout));
        end
      join
    endtask

    task test_overflow();
      bit [31:0] value;
      bit [23:0] words[$];
      longint binned;
      int rows[$];
      int overflow;
      bring_up();
      hist_clear();
      configure_slots(5, 0, 512);
      write32(IRQ_ENABLE, 32'h1 << OVERFLOW_IRQ);
      start_scan();
      queue_clean(20, 0);
      for (int w = 0; w < 8; w++)
        queue_slot_wedge(64, 1000, 1);
      stop_scan();
      wait_merges();
      check_list("full list");
      read32(IRQ_STATUS, value);
      check(!value[OVERFLOW_IRQ], "no overflow at exactly 512 entries");

      // 70 regions into wedge 3, shifted so some interleave and some join
      configure_slots(5, 3, 512);
      start_scan();
      queue_clean(20, 0);
      for (int n = 0; n < 5; n++)
        words.push_back(clean());
      add_workload_wedge(words, 70, 1150);
      queue_words(words, 1);
      stop_scan();
      wait_merges();
      check_value(model.region_drops, 6, "model drops the regions past 64");
      check(model.list_overflow > 0, "stimulus overfills the list");
      check_counters("overflow");
      check_list("overflow");
      read32(IRQ_STATUS, value);
      check(value[OVERFLOW_IRQ], "LIST_OVERFLOW interrupt");
      check_irq_pin("overflow");

      // the same wedge again only joins entries, and the count stays
      overflow = model.list_overflow;
      configure_slots(5, 3, 512);
      start_scan();
      queue_clean(20, 0);
      queue_words(words, 1);
      stop_scan();
      wait_merges();
      check_list("sticky overflow");
      read_check(LIST_OVERFLOW, model.list_overflow, "LIST_OVERFLOW is sticky");
      note($sformatf("overflow count %0d then %0d", overflow, model.list_overflow));
      write32(LIST_OVERFLOW, 32'h0);
      model.list_overflow = 0;
      read_check(LIST_OVERFLOW, 0, "LIST_OVERFLOW cleared by a write");
      write32(IRQ_STATUS, 32'h1 << OVERFLOW_IRQ);
      wait_fabric(3);
      check(!bus.irq, "irq low after LIST_OVERFLOW W1C");
      for (int w = 0; w < 8; w++)
        rows.push_back(w);
      check_histograms(rows, "overflow", binned);
    endtask

    task test_long_wedges();
      bit [23:0] words[$];
      longint binned;
      int rows[$];
      bring_up();
      hist_clear();
      sample_write(TRACK, 77);
      sample_write(WEDGE_START, 10);
      sample_write(EQ_CTRL, 32'h008);
      sample_write(ENERGY_THRESHOLD, 1000);
      sample_write(ENERGY_SHIFT, 5);
      sample_write(ENVELOPE_CTRL, 32'h0602);
      sample_write(REGION_CTRL, 32'hF08);
      start_scan();
      queue_clean(20, 0);

      // wedge 10: 8,191 words with a dropout of 5,000
      for (int n = 0; n < 8191; n++)
        words.push_back(n >= 300 && n < 5300 ? 24'h0 : clean());
      queue_words(words, 1);

      // wedge 11: 8,191 words, flagged at the middle and at the last word
      words.delete();
      for (int n = 0; n < 8191; n++)
        words.push_back(n == 4000 || n == 8190 ? uniform(31) : clean());
      queue_words(words, 1);

      // wedge 12: flagged in the strobe's cycle and just before the next strobe
      words.delete();
      words.push_back(uniform(31));
      for (int n = 0; n < 60; n++)
        words.push_back(clean());
      words.push_back(uniform(31));
      queue_words(words, 1);

      // wedge 13 opens with the strobe in an idle cycle, its dropout runs across the next strobe
      queue_idle(1, 1);
      words.delete();
      for (int n = 0; n < 40; n++)
        words.push_back(clean());
      for (int n = 0; n < 40; n++)
        words.push_back(0);
      queue_words(words, 0);
      words.delete();
      for (int n = 0; n < 40; n++)
        words.push_back(0);
      for (int n = 0; n < 40; n++)
        words.push_back(clean());
      queue_words(words, 1);

      // wedge 15: a strobe alone in a gap longer than the drain count
      queue_idle(100, 0);
      queue_idle(100, 1);
      words.delete();
      words.push_back(uniform(31));
      for (int n = 0; n < 50; n++)
        words.push_back(clean());
      queue_words(words, 0);
      queue_idle(100, 0);
      stop_scan();
      wait_merges();
      check_list("long wedges");
      check_counters("long wedges");
      for (int w = 10; w < 16; w++)
        rows.push_back(w);
      check_histograms(rows, "long wedges", binned);
      check_value(binned, model.words, "long wedges: every word binned");

      // a second pass over wedge 10: a join would pass 4,095 words on one side only
      sample_write(WEDGE_START, 10);
      start_scan();
      queue_clean(20, 0);
      words.delete();
      for (int n = 0; n < 5000; n++)
        words.push_back(n >= 4180 && n < 4700 ? 24'h0 : clean());
      queue_words(words, 1);
      stop_scan();
      wait_merges();
      check_list("joins limited to 4,095 words");
      rows.delete();
      rows.push_back(10);
      check_histograms(rows, "second pass", binned);

      // wedge 20: steady error energy in the top three energy bins, each past 2,048 words of the counter
      sample_write(WEDGE_START, 20);
      start_scan();
      queue_clean(20, 0);
      words.delete();
      for (int n = 0; n < 8191; n++)
        words.push_back(pack(21, n < 2730 ? 17 : n < 5460 ? 18 : 19, 16, 16));
      queue_words(words, 1);
      stop_scan();
      wait_merges();
      for (int b = 13; b < 16; b++)
        check(model.energy_bins[20][b] > 2048, $sformatf("stimulus: energy bin %0d counts %0d words in one wedge", b,
                                                         model.energy_bins[20][b]));
      rows.delete();
      rows.push_back(20);
      check_histograms(rows, "steady energy", binned);
      check_counters("steady energy");
    endtask

    task list_entry_check(input int index, input string what);
      bit [31:0] first_generation;
      bit [31:0] last_generation;
      bit [31:0] low;
      bit [31:0] high;
      int low_waits;
      bit [63:0] entry;
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      read32(LIST_GENERATION, first_generation);
      read32(LIST_BASE + 16'(8 * index), low);
      low_waits = last_waits;
      read32(LIST_BASE + 16'(8 * index + 4), high);
      read32(LIST_GENERATION, last_generation);
      entry = {high, low};
      old_entry = model.image_entry(first_generation, index);
      new_entry = model.image_entry(last_generation, index);
      if (first_generation == last_generation)
        check_value(entry, old_entry, $sformatf("%s: entry %0d in generation %0d", what, index, first_generation));
      else if (low_waits > 30)
        check_value(entry, new_entry, $sformatf("%s: entry %0d held by a pass, generation %0d", what, index, last_generation));
      else
        check(entry == old_entry || entry == new_entry,
              $sformatf("%s: entry %0d across generations %0d and %0d is %s", what, index, first_generation, last_generation, entry_text(entry)));
    endtask

    task test_race();
      bit [31:0] value;
      bit [31:0] latched;
      bit [63:0] entry;
      bit [23:0] words[$];
      bit seen;
      int generation;
      bring_up();
      hist_clear();
      configure_slots(9, 0, 8);
      write32(IRQ_ENABLE, 32'h1 << PASS_ABORT);
      start_scan();
      queue_clean(20, 0);
      for (int w = 0; w < 7; w++)
        queue_slot_wedge(64, 1000, 1);
      queue_clean(1500, 1);
      wait_for_wedge(7, 10);
      wait_merges();
      check_list("before the races");

      // low word read, then a pass that moves the entry, then its high word
      read32(LIST_BASE + 16'(8 * 80), value);
      check_value(value, model.list[80][31:0], "low word of entry 80");
      latched = model.list[80][63:32];
      words.delete();
      for (int n = 0; n < 5; n++)
        words.push_back(clean());
      add_workload_wedge(words, 64, 1000);
      queue_words(words, 1);
      words.delete();
      for (int n = 0; n < 9; n++)
        words.push_back(clean());
      add_workload_wedge(words, 64, 1000);
      queue_words(words, 1);
      queue_clean(2500, 1);

      // no list read between the low word and the high word
      wait_for_wedge(1, 0);
      model.merge_all();
      poll(LIST_GENERATION, 32'hFFFF_FFFF, 8, 200, "pass of the second revolution", seen);
      read32(LIST_BASE + 16'(8 * 80 + 4), value);
      check_value(value, latched, "high word after a swap returns the latched word");
      check(latched != model.list[80][63:32], "stimulus: the swap moved entry 80");
      read32(LIST_BASE + 16'(8 * 81 + 4), value);
      check_value(value, model.list[81][63:32], "high word without its low word reads the new bank");
      list_read(80, entry);
      check_value(entry, model.list[80], "entry 80 read again");

      // reads racing the next pass
      wait_for_wedge(2, 0);
      model.merge_all();
      for (int n = 0; n < 12; n++)
        list_entry_check(3 + 37 * n, "race");
      wait_merges();

      // sample reset in the middle of a pass
      queue_slot_wedge(64, 1000, 1);
      queue_clean(3000, 1);
      wait_for_wedge(4, 0);
      poll(MERGE_STATUS, 32'h1, 32'h1, 100, "pass running", seen);
      generation = model.generation;
      fork
        list_read(100, entry);
        begin
          wait_fabric(30);
          sample_reset_pulse(4);
        end
      join
      stimulus.delete();
      read32(IRQ_STATUS, value);
      check(value[PASS_ABORT], $sformatf("PASS_ABORT after a sample reset in a pass, IRQ_STATUS 0x%0h", value));
      check_irq_pin("pass abort");
      resolve_after_reset("reset in a pass");
      check_value(model.generation, generation, "aborted pass leaves the generation");
      check_value(entry, model.list[100], "list read held by the aborted pass");
      check_list("after the aborted pass");
      poll(PWR_STATUS, 32'h3, 32'h2, 100, "READY after the reset in a pass", seen);

      // a new scan after the abort, and a list clear held by its pass
      configure_slots(9, 4, 8);
      start_scan();
      queue_clean(20, 0);
      queue_slot_wedge(64, 1000, 1);
      drain_stimulus(40);
      sample_write(SCAN_CTRL, 32'h2);
      poll(MERGE_STATUS, 32'h1, 32'h1, 200, "pass running before the clear", seen);
      write32(LIST_CTRL, 32'h1);
      model.merge_all();
      model.list_clear();
      read_check(LIST_GENERATION, model.generation, "pass and clear both counted once the clear's write completes");
      read_check(LIST_COUNT, 0, "list empty once the clear's write completes");
      check_list("clear after a pass");
    endtask

    task test_numbering();
      bit [23:0] words[$];
      longint binned;
      int rows[$];
      item_t item;
      bring_up();
      hist_clear();
      sample_write(TRACK, 32'h12345);
      sample_write(WEDGE_START, 3);
      sample_write(WEDGES_PER_TRACK, 5);
      sample_write(EQ_CTRL, 32'h106);
      sample_write(ENERGY_THRESHOLD, 1500);
      sample_write(ENERGY_SHIFT, 6);
      sample_write(ENVELOPE_CTRL, 32'h0402);
      sample_write(DRIFT_THRESHOLD, 14);
      sample_write(REGION_CTRL, 32'hF04);
      check_configuration();
      start_scan();

      // adaptation in WAIT moves the taps before the snapshot
      for (int n = 0; n < 300; n++)
        words.push_back(noisy(6));
      for (int n = 0; n < 24; n++)
        words.push_back(0);
      queue_words(words, 0);

      // seven wedges across the wrap, with idle cycles among the words
      for (int w = 0; w < 7; w++) begin
        words.delete();
        add_noisy(words, 360, 6);
        for (int n = 0; n < 360; n++) begin
          item.valid = n == 0 ? (w % 3 != 2) : random_below(5) != 0;
          item.wedge = n == 0;
          item.data = (w == 0 && n == 0) ? pack(16, 0, 0, 0) : words[n];
          stimulus.push_back(item);
        end
      end
      stop_scan();
      wait_merges();
      check_taps("adapted taps");
      check_list("numbering");
      check_counters("numbering");
      for (int w = 0; w < 5; w++)
        rows.push_back(w);
      check_histograms(rows, "numbering", binned);
      check_value(binned, model.words, "numbering: every word binned");

      // a second scan keeps the taps and takes a new snapshot
      sample_write(TRACK, 32'h54321);
      sample_write(WEDGE_START, 1);
      start_scan();
      words.delete();
      for (int n = 0; n < 100; n++)
        words.push_back(noisy(8));
      for (int n = 0; n < 24; n++)
        words.push_back(0);
      queue_words(words, 0);
      words.delete();
      words.push_back(pack(0, 16, 0, 0));
      add_noisy(words, 400, 6);
      queue_words(words, 1);
      queue_words(words, 1);
      stop_scan();
      wait_merges();
      check_taps("second scan");
      check_list("second scan");
      check_counters("second scan");
    endtask

    // STOP close to a strobe

    // sample cycles from the STOP write's first fabric edge to the first word that it cuts off, measured by
    // every scan
    int stop_latency = 5;

    // the offset of a fabric edge after the last sample edge grows by 1.667 ns from edge to edge, so one edge
    // in five falls in a band of that width. A transfer started there meets the synchronizers at the same
    // phase in every scan, since the offset drifts by 0.04 ns per microsecond
    task fabric_edge_in_band();
      realtime offset;
      do begin
        @(posedge bus.fabric_clk);
        offset = $realtime - sample_edge_time;
      end while (offset < 3.4 || offset >= 3.4 + fabric_period - sample_period);
    endtask

    task mark_strobe(longint cycle);
      longint index;
      index = cycle - sample_cycle - 1;
      check(index >= 0 && index < stimulus.size(), $sformatf("stimulus: strobe at cycle %0d is still queued", cycle));
      if (index >= 0 && index < stimulus.size())
        stimulus[index].wedge = 1;
    endtask

    // the held items up to the first word that the STOP cut off
    function void release_model(longint cut);
      held_t entry;
      while (held.size() > 0) begin
        entry = held.pop_front();
        if (entry.cycle < cut)
          feed_model(entry.cycle, entry.item);
      end
      model.now = cut;
      model.stop();
      model.settle();
    endfunction

    // a scan of wedge w and w+1 with a valid word in every cycle. The strobe of w+1 is placed so that the
    // STOP takes effect target cycles after it, or with a read, so that the strobe's close comes read_lead
    // cycles after the read is served. WORDS then gives the cycle of the STOP's effect
    task stop_near_strobe(input int target, input int wedge, input bit with_read, input int read_lead,
                          output int distance);
      bit [23:0] words[$];
      bit [31:0] value;
      bit [63:0] row;
      bit error;
      bit seen;
      longint first_strobe;
      longint second_strobe;
      longint issue_cycle;
      longint cut;
      longint binned;
      int rows[$];
      int strobes;
      int read_row;
      int read_macro;
      int read_waits;
      bit [31:0] read_value;
      bit read_error;
      bit [63:0] unflushed;
      string cycles;
      string what;

      sample_write(WEDGE_START, wedge);
      sample_write(WORDS, 0);
      start_scan();

      // wait words, slots, then zeros whose dropout runs across the strobe of w+1 and the cut
      for (int n = 0; n < 30; n++)
        words.push_back(clean());
      add_slot(words, SLOT_ASPERITY);
      add_slot(words, SLOT_DRIFT);
      add_slot(words, SLOT_DROPOUT);
      add_slot(words, SLOT_ASPERITY);
      while (words.size() < 180)
        words.push_back(clean());
      while (words.size() < 500)
        words.push_back(0);
      @(posedge bus.sample_clk);
      #1;
      held.delete();
      model_held = 1;
      queue_words(words, 0);
      stimulus[20].wedge = 1;
      first_strobe = sample_cycle + 21;

      // the band comes back every five fabric cycles and six sample cycles, and the transfer starts at its
      // second return, so that the strobe can still be placed before it
      if (!with_read) begin
        while (sample_cycle < first_strobe + 201 + target - stop_latency - 18)
          @(posedge bus.sample_clk);
        fabric_edge_in_band();
        issue_cycle = sample_cycle + 12;
        second_strobe = issue_cycle + stop_latency - target;
      end else begin
        while (sample_cycle < first_strobe + 201 + 9 - read_lead - stop_latency - 18)
          @(posedge bus.sample_clk);
        fabric_edge_in_band();
        issue_cycle = sample_cycle + 12;
        second_strobe = issue_cycle + stop_latency + read_lead - 9;
      end
      mark_strobe(second_strobe);
      repeat (10) @(posedge bus.fabric_clk);
      #1;
      check_value(sample_cycle, issue_cycle, "stimulus: sample cycle of the transfer's start");

      if (!with_read) begin
        ahb_transfer(1, SCAN_CTRL, 32'h2, 3'd2, 1, value, error);
        check(!error, "STOP write answered ERROR");
      end else begin
        // a read placed after the close takes the row that the close flushes, checked once the model has the flush
        read_row = read_lead < 0 ? wedge : wedge - 2;
        read_macro = read_lead < 0 ? 0 : 3;
        ahb_transfer(0, HIST_BASE + 16'(4096 * read_macro + 8 * read_row), 0, 3'd2, 1, value, error);
        read_value = value;
        read_error = error;
        read_waits = last_waits;
        row = model.histogram_row(read_macro, read_row);
        unflushed = row;
        if (read_lead >= 0)
          check(!error && value == row[31:0], $sformatf("histogram read at the strobe: H3 row %0d reads 0x%08h, expected 0x%08h",
                                                        read_row, value, row[31:0]));
        ahb_transfer(1, SCAN_CTRL, 32'h2, 3'd2, 1, value, error);
        check(!error, "STOP write after the histogram read answered ERROR");
      end
      poll(SCAN_STATUS, 32'h3, 32'h0, 100, "STOP returns to IDLE", seen);
      drain_stimulus(20);
      model_held = 0;

      read32(WORDS, value);
      cut = first_strobe + value;
      strobes = 0;
      foreach (held[n])
        if (held[n].item.wedge) begin
          check_value(held[n].cycle, strobes == 0 ? first_strobe : second_strobe, "stimulus: strobe cycle as driven");
          strobes++;
        end
      check_value(strobes, 2, "stimulus: strobes driven");
      release_model(cut);
      distance = cut - second_strobe;
      if (!with_read)
        stop_latency = cut - issue_cycle;
      what = with_read ? $sformatf("histogram read, STOP %0d cycles after the strobe", distance)
                       : $sformatf("STOP %0d cycles after the strobe", distance);
      note($sformatf("%s: wedge %0d of %0d words, %0d cycles from the write", what, wedge, second_strobe - first_strobe,
                     cut - issue_cycle));
      if (with_read && read_lead < 0) begin
        row = model.histogram_row(0, wedge);
        cycles = "cycles";
        if (read_lead == -1)
          cycles = "cycle";
        check(unflushed[31:0] != row[31:0], $sformatf("stimulus: the flush changes the low word of H0 row %0d", wedge));
        check(!read_error && read_value == row[31:0],
              $sformatf("%s: histogram read of H0 row %0d, placed %0d %s after its flush starts, read 0x%08h, expected 0x%08h after the flush (0x%08h before it)",
                        what, wedge, -read_lead, cycles, read_value, row[31:0], unflushed[31:0]));
        note($sformatf("%s: H0 row %0d read 0x%08h after %0d wait states", what, wedge, read_value, read_waits));
      end

      check_counters(what);
      wait_merges();
      rows.push_back(wedge);
      rows.push_back(wedge + 1);
      check_histograms(rows, what, binned);
    endtask

    task test_stop();
      int covered[7];
      int distance;
      int wedge;
      bring_up();
      hist_clear();
      configure_slots(31, 0, 64);

      // each distance in a scan of its own; a scan that lands elsewhere counts for the distance it gave
      wedge = 2;
      for (int target = 0; target <= 6; target++)
        for (int attempt = 0; attempt < 3 && covered[target] == 0; attempt++) begin
          stop_near_strobe(target, wedge, 0, 0, distance);
          if (distance >= 0 && distance <= 6)
            covered[distance]++;
          wedge += 2;
        end
      for (int d = 0; d <= 6; d++)
        check(covered[d] > 0, $sformatf("stimulus: a scan with STOP %0d cycles after the strobe", d));
      check_list("STOP after a strobe");

      // a histogram read served in each of the cycles around the strobe's close
      for (int lead = -2; lead < 4; lead++) begin
        stop_near_strobe(0, wedge, 1, lead, distance);
        wedge += 2;
      end
      check_list("STOP after a histogram read");
    endtask

    task run();
      seed(seed_value);
      bus_reset();
      #2;
      note($sformatf("run %s, sample period %0.3f ns, fabric period %0.3f ns", test_name, sample_period, fabric_period));
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "mbist": test_mbist();
        "resets": test_resets();
        "power": test_power();
        "errors": test_errors();
        "overflow": test_overflow();
        "long_wedges": test_long_wedges();
        "race": test_race();
        "numbering": test_numbering();
        "stop": test_stop();
        "taps": test_taps();
        default: check(0, {"unknown run ", test_name});
      endcase
      wait_fabric(10);
      report_access_waits();
      note($sformatf("%0d checks, %0d failed", checks, errors));
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
