`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN = 96;
  localparam int MAX_CYCLES = 4096;

  logic        sample_clk = 1'b0;
  logic        fabric_clk = 1'b0;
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
    .sample_rst_n  (1'b1),
    .rc_data       (24'd0),
    .rc_valid      (1'b0),
    .rc_wedge      (1'b0),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_sw_in    (scan_sw_in),
    .scan_sw_out   (scan_sw_out),
    .scan_aon_in   (scan_aon_in),
    .scan_aon_out  (scan_aon_out)
  );

  // both shift clocks at 50 ns, in phase
  always #25 sample_clk = ~sample_clk;
  always #25 fabric_clk = ~fabric_clk;

  int length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int failed;
  int value;
  int first;
  logic [CHAINS-1:0] outputs;
  logic [CHAINS-1:0] inputs;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("FAIL no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      longest = length[c] > longest ? length[c] : longest;
      checked[c] = 0;
      errors[c] = 0;
    end

    // new scan data at each falling edge, chain outputs read just before it
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge sample_clk);
      outputs = {scan_aon_out, scan_sw_out};
      for (int c = 0; c < CHAINS; c++) begin
        first = cycle - length[c];
        if (first >= 0 && checked[c] < PATTERN) begin
          if (outputs[c] !== sent[c][first]) begin
            if (errors[c] < 4) begin
              $display("chain %0d cycle %0d: out %b, sent %b", c, cycle, outputs[c], sent[c][first]);
            end
            errors[c]++;
          end
          checked[c]++;
        end
        inputs[c] = $urandom;
        sent[c][cycle] = inputs[c];
      end
      {scan_aon_in, scan_sw_in} = inputs;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d: %0d of %0d bits out as shifted in", c, length[c], checked[c] - errors[c], checked[c]);
      if (errors[c] > 0 || checked[c] != PATTERN) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("FAIL scan shift: %0d chains wrong", failed);
    end else begin
      $display("PASS scan shift: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
