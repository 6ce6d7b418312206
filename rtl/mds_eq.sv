module mds_eq #(
  parameter int TAPS = mds_pkg::TAPS
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic               word_valid,
  input  logic [23:0]        word_data,
  input  logic               adapt,
  input  logic [3:0]         mu_shift,
  input  logic               tap_write,
  input  logic [3:0]         tap_index,
  input  logic [11:0]        tap_value,
  output logic [TAPS*12-1:0] coefficients,
  output logic               error_valid,
  output logic [31:0]        error
);

  function automatic int operands_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int l = 0; l < levels; l++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_for(int count);
    int levels;
    levels = 0;
    while (operands_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int WINDOW = TAPS + 3;
  localparam int GROUP = 4;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;
  localparam int OPERANDS = 4 * GROUP;
  localparam int LEVELS = levels_for(OPERANDS);
  localparam int TAP_BIAS = (1 << 12) + (1 << 14) + (1 << 16);
  localparam logic [21:0] FULL_BIAS = 22'(128 - TAPS * TAP_BIAS);

  logic [TAPS-1:1][5:0]                        history;
  logic [WINDOW-1:0][5:0]                      window;
  logic [TAPS-1:0][11:0]                       copy_lower;
  logic [TAPS-1:0][11:0]                       copy_upper;
  logic                                        refresh;
  logic [TAPS-1:0][19:0]                       accumulator;

  logic [WINDOW-1:0][2:0]                      digit_one;
  logic [WINDOW-1:0][2:0]                      digit_two;
  logic [WINDOW-1:0][2:0]                      digit_negative;
  logic [2:0]                                  triple;
  logic [11:0]                                 coefficient;
  logic [12:0]                                 selected;
  logic [12:0]                                 inverted;
  logic [3:0][GROUPS-1:0][OPERANDS-1:0][19:0]  operand;
  logic [3:0][GROUPS-1:0][1:0][19:0]           carry_save_next;

  logic                                        valid_product;
  logic [3:0][GROUPS-1:0][1:0][19:0]           carry_save;
  logic [WINDOW-1:0]                           sign_product;
  logic [3:0][21:0]                            full_next;

  logic                                        valid_partial;
  logic [3:0][13:0]                            rounded;
  logic [WINDOW-1:0]                           sign_partial;
  logic [3:0][7:0]                             equalized_next;

  logic                                        valid_equalized;
  logic [3:0][7:0]                             equalized;
  logic [WINDOW-1:0]                           sign_equalized;
  logic [3:0][8:0]                             difference;
  logic [3:0][7:0]                             error_next;
  logic [9:0]                                  first_term;
  logic [9:0]                                  second_term;
  logic [1:0][3:0][9:0]                        pair_term;
  logic [TAPS-1:0][1:0][9:0]                   tap_pair_next;

  logic [TAPS-1:0][1:0][9:0]                   tap_pair;
  logic [TAPS-1:0][10:0]                       tap_sum;
  logic [TAPS-1:0][18:0]                       delta_next;

  logic                                        update;
  logic [3:0]                                  step_shift;
  logic [TAPS-1:0][18:0]                       delta;
  logic [TAPS-1:0][20:0]                       accumulator_next;

  // sample window, newest first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window[p] = word_data[6*(3-p)+:6];
    end
    for (int p = 4; p < WINDOW; p++) begin
      window[p] = history[p-3];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history <= '0;
    end else if (start) begin
      history <= '0;
    end else if (word_valid) begin
      for (int h = 1; h < TAPS; h++) begin
        history[h] <= window[h-1];
      end
    end
  end

  // booth digits of the window samples
  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      for (int j = 0; j < 3; j++) begin
        triple = (j == 0) ? {window[p][1:0], 1'b0} : window[p][2*j+1-:3];
        digit_one[p][j] = triple[1] ^ triple[0];
        digit_two[p][j] = (triple == 3'b100) || (triple == 3'b011);
        digit_negative[p][j] = triple[2];
      end
    end
  end

  // stage 1: booth rows with inverted sign bits, carry-save sums by groups of taps
  always_comb begin
    operand = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < TAPS; i++) begin
        coefficient = (k < 2) ? copy_lower[i] : copy_upper[i];
        for (int j = 0; j < 3; j++) begin
          if (digit_one[3-k+i][j]) begin
            selected = {coefficient[11], coefficient};
          end else if (digit_two[3-k+i][j]) begin
            selected = {coefficient, 1'b0};
          end else begin
            selected = '0;
          end
          inverted = selected ^ {13{digit_negative[3-k+i][j]}};
          operand[k][i/GROUP][GROUP*j+i%GROUP] = 20'({~inverted[12], inverted[11:0]}) << (2*j);
        end
        operand[k][i/GROUP][3*GROUP+i%GROUP] = 20'({digit_negative[3-k+i][2], 1'b0, digit_negative[3-k+i][1], 1'b0, digit_negative[3-k+i][0]});
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lane
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [LEVELS:0][OPERANDS-1:0][19:0] term;

      assign term[0] = operand[k][g];

      for (genvar l = 0; l < LEVELS; l++) begin : level
        localparam int COUNT = operands_after(OPERANDS, l);
        localparam int TRIPLES = COUNT / 3;
        localparam int NEXT = operands_after(OPERANDS, l + 1);

        for (genvar t = 0; t < TRIPLES; t++) begin : counter
          assign term[l+1][2*t] = term[l][3*t] ^ term[l][3*t+1] ^ term[l][3*t+2];
          assign term[l+1][2*t+1] = ((term[l][3*t] & term[l][3*t+1]) | (term[l][3*t] & term[l][3*t+2]) | (term[l][3*t+1] & term[l][3*t+2])) << 1;
        end

        for (genvar r = 2 * TRIPLES; r < NEXT; r++) begin : pass
          assign term[l+1][r] = term[l][r+TRIPLES];
        end

        for (genvar u = NEXT; u < OPERANDS; u++) begin : empty
          assign term[l+1][u] = '0;
        end
      end

      assign carry_save_next[k][g][0] = term[LEVELS][0];
      assign carry_save_next[k][g][1] = term[LEVELS][1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_product <= 1'b0;
      carry_save <= '0;
      sign_product <= '0;
    end else begin
      valid_product <= word_valid;
      carry_save <= carry_save_next;
      for (int p = 0; p < WINDOW; p++) begin
        sign_product[p] <= window[p][5];
      end
    end
  end

  // stage 2: adder tree and rounding
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      full_next[k] = FULL_BIAS;
      for (int g = 0; g < GROUPS; g++) begin
        full_next[k] = full_next[k] + 22'(carry_save[k][g][0]) + 22'(carry_save[k][g][1]);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_partial <= 1'b0;
      rounded <= '0;
      sign_partial <= '0;
    end else begin
      valid_partial <= valid_product;
      for (int k = 0; k < 4; k++) begin
        rounded[k] <= full_next[k][21:8];
      end
      sign_partial <= sign_product;
    end
  end

  // stage 3: saturation
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ($signed(rounded[k]) > 14'sd127) begin
        equalized_next[k] = 8'sd127;
      end else if ($signed(rounded[k]) < -14'sd128) begin
        equalized_next[k] = -8'sd128;
      end else begin
        equalized_next[k] = rounded[k][7:0];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_equalized <= 1'b0;
      equalized <= '0;
      sign_equalized <= '0;
    end else begin
      valid_equalized <= valid_partial;
      equalized <= equalized_next;
      sign_equalized <= sign_partial;
    end
  end

  // stage 4: slicer and error
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ($signed(equalized[k]) > 8'sd8) begin
        difference[k] = 9'($signed(equalized[k])) - 9'sd16;
      end else if ($signed(equalized[k]) < -8'sd8) begin
        difference[k] = 9'($signed(equalized[k])) + 9'sd16;
      end else begin
        difference[k] = 9'($signed(equalized[k]));
      end
      if ($signed(difference[k]) > 9'sd127) begin
        error_next[k] = 8'sd127;
      end else if ($signed(difference[k]) < -9'sd128) begin
        error_next[k] = -8'sd128;
      end else begin
        error_next[k] = difference[k][7:0];
      end
    end
  end

  // sign-data terms of each lane pair for every tap, so stage 5 only adds and shifts
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++) begin
        first_term = j[1] ? -10'($signed(error_next[2*p])) : 10'($signed(error_next[2*p]));
        second_term = j[0] ? -10'($signed(error_next[2*p+1])) : 10'($signed(error_next[2*p+1]));
        pair_term[p][j] = first_term + second_term;
      end
    end
    for (int i = 0; i < TAPS; i++) begin
      tap_pair_next[i][0] = pair_term[0][{sign_equalized[3+i], sign_equalized[2+i]}];
      tap_pair_next[i][1] = pair_term[1][{sign_equalized[1+i], sign_equalized[i]}];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
      error <= '0;
      tap_pair <= '0;
    end else begin
      error_valid <= valid_equalized;
      error <= error_next;
      tap_pair <= tap_pair_next;
    end
  end

  // stage 5: sign-data sums, scaled by the step size
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_sum[i] = 11'($signed(tap_pair[i][0])) + 11'($signed(tap_pair[i][1]));
      delta_next[i] = $signed({tap_sum[i], 8'b0}) >>> step_shift;
    end
  end

  // the shift reads a local copy of MU_SHIFT to keep the control register off this path, which is
  // safe because MU_SHIFT takes writes only in IDLE, when no word is in the pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update <= 1'b0;
      step_shift <= 4'd8;
      delta <= '0;
    end else begin
      update <= error_valid && adapt;
      step_shift <= mu_shift;
      delta <= delta_next;
    end
  end

  // stage 6: accumulators
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      accumulator_next[i] = 21'($signed(accumulator[i])) - 21'($signed(delta[i]));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < TAPS; i++) begin
        accumulator[i] <= (i == 0) ? 20'h10000 : 20'h00000;
      end
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (tap_write && tap_index == 4'(i)) begin
          accumulator[i] <= {tap_value, 8'b0};
        end else if (update) begin
          if (accumulator_next[i][20] != accumulator_next[i][19]) begin
            accumulator[i] <= accumulator_next[i][20] ? 20'h80000 : 20'h7FFFF;
          end else begin
            accumulator[i] <= accumulator_next[i][19:0];
          end
        end
      end
    end
  end

  // stage 7: tap copies, one set per lane pair
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refresh <= 1'b0;
    end else begin
      refresh <= update || tap_write;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < TAPS; i++) begin
        copy_lower[i] <= (i == 0) ? 12'd256 : 12'd0;
      end
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        copy_lower[i] <= accumulator[i][19:8];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < TAPS; i++) begin
        copy_upper[i] <= (i == 0) ? 12'd256 : 12'd0;
      end
    end else if (refresh) begin
      for (int i = 0; i < TAPS; i++) begin
        copy_upper[i] <= accumulator[i][19:8];
      end
    end
  end

  assign coefficients = copy_lower;

endmodule
