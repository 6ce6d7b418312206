module mds_det_env (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        word_valid,
  input  logic [23:0] word_data,
  input  logic [3:0]  decay,
  input  logic [7:0]  dropout_run,
  input  logic [9:0]  dropout_level,
  input  logic [9:0]  asperity_level,
  output logic        dropout,
  output logic        asperity,
  output logic [3:0]  bin
);

  localparam int DELAY = mds_pkg::DETECT_LATENCY - 2;

  logic [3:0][5:0]       magnitude;
  logic [5:0]            peak;
  logic                  valid_level;
  logic [9:0]            level;
  logic                  valid_envelope;
  logic [9:0]            envelope;
  logic [10:0]           decayed;
  logic [7:0]            run;
  logic [7:0]            run_next;
  logic [DELAY:1][5:0]   result;

  // word level
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      magnitude[k] = word_data[6*k+5] ? 6'(-$signed(word_data[6*k+:6])) : word_data[6*k+:6];
    end
    peak = magnitude[0];
    for (int k = 1; k < 4; k++) begin
      if (magnitude[k] > peak) begin
        peak = magnitude[k];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_level <= 1'b0;
      level <= '0;
    end else begin
      valid_level <= word_valid;
      level <= {peak, 4'b0};
    end
  end

  // peak-hold envelope with decay
  assign decayed = {1'b0, envelope} - {1'b0, envelope >> decay} - 11'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_envelope <= 1'b0;
      envelope <= '0;
    end else begin
      valid_envelope <= valid_level;
      if (start) begin
        envelope <= '0;
      end else if (valid_level) begin
        if (!decayed[10] && decayed[9:0] > level) begin
          envelope <= decayed[9:0];
        end else begin
          envelope <= level;
        end
      end
    end
  end

  // dropout run
  always_comb begin
    if (envelope >= dropout_level) begin
      run_next = '0;
    end else if (run == 8'd255) begin
      run_next = run;
    end else begin
      run_next = run + 8'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run <= '0;
    end else if (start) begin
      run <= '0;
    end else if (valid_envelope) begin
      run <= run_next;
    end
  end

  // results, delayed to the detector latency
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result[1] <= {run_next >= dropout_run, envelope > asperity_level, envelope[9:6]};
      result[DELAY:2] <= result[DELAY-1:1];
    end
  end

  assign dropout = result[DELAY][5];
  assign asperity = result[DELAY][4];
  assign bin = result[DELAY][3:0];

endmodule
