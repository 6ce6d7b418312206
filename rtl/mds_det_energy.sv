module mds_det_energy (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        error_valid,
  input  logic [31:0] error,
  input  logic [20:0] threshold,
  input  logic [4:0]  shift,
  output logic        flag,
  output logic [3:0]  bin,
  output logic [5:0]  severity
);

  localparam int LENGTH = 16;

  logic                    valid_square;
  logic [3:0][14:0]        square;
  logic                    valid_energy;
  logic [16:0]             energy;
  logic [LENGTH-1:0][16:0] energy_history;
  logic [20:0]             window;
  logic [20:0]             window_next;
  logic [4:0]              shift_limited;
  logic [20:0]             scaled;
  logic                    flag_window;
  logic [5:0]              severity_window;

  // squares and word energy
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_square <= 1'b0;
      square <= '0;
      valid_energy <= 1'b0;
      energy <= '0;
    end else begin
      valid_square <= error_valid;
      for (int k = 0; k < 4; k++) begin
        square[k] <= $signed(error[8*k+:8]) * $signed(error[8*k+:8]);
      end
      valid_energy <= valid_square;
      energy <= (17'(square[0]) + 17'(square[1])) + (17'(square[2]) + 17'(square[3]));
    end
  end

  // sliding window over sixteen valid words
  assign window_next = window + 21'(energy) - 21'(energy_history[LENGTH-1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      energy_history <= '0;
      window <= '0;
    end else if (start) begin
      energy_history <= '0;
      window <= '0;
    end else if (valid_energy) begin
      energy_history <= {energy_history[LENGTH-2:0], energy};
      window <= window_next;
    end
  end

  // threshold and scaling
  assign shift_limited = (shift > 5'd20) ? 5'd20 : shift;
  assign scaled = window >> shift_limited;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flag_window <= 1'b0;
      severity_window <= '0;
      flag <= 1'b0;
      bin <= '0;
      severity <= '0;
    end else begin
      flag_window <= window > threshold;
      severity_window <= (scaled > 21'd63) ? 6'd63 : scaled[5:0];
      flag <= flag_window;
      bin <= (severity_window > 6'd15) ? 4'd15 : severity_window[3:0];
      severity <= severity_window;
    end
  end

endmodule
