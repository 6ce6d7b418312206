module mds_det_drift #(
  parameter int TAPS = mds_pkg::TAPS
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               snapshot,
  input  logic [TAPS*12-1:0] coefficients,
  input  logic               word_valid,
  input  logic [16:0]        threshold,
  output logic               flag
);

  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int DELAY = mds_pkg::DETECT_LATENCY - 3;

  logic [TAPS-1:0][11:0]     reference;
  logic [TAPS-1:0][12:0]     difference;
  logic [TAPS-1:0][11:0]     magnitude;
  logic [4*GROUPS-1:0][11:0] magnitude_padded;
  logic [GROUPS-1:0][13:0]   partial_next;
  logic [GROUPS-1:0][13:0]   partial;
  logic [16:0]               distance_next;
  logic [16:0]               distance;
  logic [DELAY:1]            result;

  // snapshot of the coefficients
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference <= '0;
    end else if (snapshot) begin
      reference <= coefficients;
    end
  end

  // tap differences, zero for a word in the snapshot cycle
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      difference[i] = 13'($signed(coefficients[12*i+:12])) - 13'($signed(reference[i]));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude <= '0;
    end else if (word_valid) begin
      for (int i = 0; i < TAPS; i++) begin
        if (snapshot) begin
          magnitude[i] <= '0;
        end else if (difference[i][12]) begin
          magnitude[i] <= 12'(-$signed(difference[i]));
        end else begin
          magnitude[i] <= difference[i][11:0];
        end
      end
    end
  end

  // distance in two adder stages
  always_comb begin
    magnitude_padded = '0;
    for (int i = 0; i < TAPS; i++) begin
      magnitude_padded[i] = magnitude[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      partial_next[g] = (14'(magnitude_padded[4*g]) + 14'(magnitude_padded[4*g+1])) + (14'(magnitude_padded[4*g+2]) + 14'(magnitude_padded[4*g+3]));
    end
    distance_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      distance_next = distance_next + 17'(partial[g]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
      distance <= '0;
    end else begin
      partial <= partial_next;
      distance <= distance_next;
    end
  end

  // threshold and delay to the detector latency
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result[1] <= distance > threshold;
      result[DELAY:2] <= result[DELAY-1:1];
    end
  end

  assign flag = result[DELAY];

endmodule
