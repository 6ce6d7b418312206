module mds_pwr (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       control_write,
  input  logic [1:0] control_write_data,
  input  logic       sample_ready,
  input  logic       sample_drained,
  input  logic       queue_empty,
  input  logic       merge_idle,
  output logic       ready,
  output logic       fabric_ready,
  output logic       clamp_enable,
  output logic       hold,
  output logic       sw_hold,
  output logic [1:0] control,
  output logic [3:0] status,
  output logic       isolated_event
);

  logic clamp_request;
  logic hold_request;
  logic clamp_state;
  logic drained;
  logic quiet;
  logic quiet_previous;
  logic clamp_apply;

  // level synchronizers
  mds_sync u_ready_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (sample_ready),
    .data_out (ready)
  );

  mds_sync u_drained_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (sample_drained),
    .data_out (drained)
  );

  assign fabric_ready = ready;

  // The drained level and the record pointer cross in separate synchronizers, so the
  // quiet condition must hold for two cycles before a clamp request may take effect.
  assign quiet = drained & queue_empty & merge_idle;
  assign clamp_apply = !ready | (quiet & quiet_previous);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clamp_request <= 1'b1;
      hold_request <= 1'b1;
      clamp_state <= 1'b1;
      quiet_previous <= 1'b0;
      isolated_event <= 1'b0;
    end else begin
      quiet_previous <= quiet;
      isolated_event <= 1'b0;

      if (control_write) begin
        clamp_request <= control_write_data[0];
        hold_request <= control_write_data[1];
      end

      if (!clamp_request) begin
        clamp_state <= 1'b0;
      end else if (!clamp_state && clamp_apply) begin
        clamp_state <= 1'b1;
        isolated_event <= 1'b1;
      end
    end
  end

  // The sample domain is held in reset while clamped, because the fabric half of every
  // crossing is cleared while the clamped ready level reads low.
  assign clamp_enable = clamp_state & !test_mode;
  assign hold = hold_request & !test_mode;
  assign sw_hold = (hold_request | clamp_state) & !test_mode;

  // register view
  assign control = {hold_request, clamp_request};
  assign status = {drained, clamp_request & !clamp_state, ready, clamp_enable};

endmodule
