module mds_sw (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [23:0] rc_data,
  input  logic        rc_valid,
  input  logic        rc_wedge,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        sw_hold,
  input  logic        fabric_ready,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [7:0]  region_read_pointer,
  input  logic [6:0]  region_read_index,
  input  logic [2:0]  record_read_pointer,
  input  logic [1:0]  record_read_index,
  output logic        sample_ready,
  output logic        sample_drained,
  output logic        access_acknowledge,
  output logic [63:0] access_read_data,
  output logic [2:0]  record_write_pointer,
  output logic [34:0] region_read_data,
  output logic [35:0] record_read_data
);

  localparam int TAPS = mds_pkg::TAPS;

  logic               reset_n;
  logic               bank_reset_n;
  logic               datapath_clock;
  logic               bank_clock;
  logic               datapath_clock_enable;
  logic               bank_clock_enable;

  logic               word_valid;
  logic [23:0]        word_data;
  logic               scan_start;
  logic               drift_snapshot;

  logic [19:0]        track;
  logic               adapt;
  logic [3:0]         mu_shift;
  logic               tap_write;
  logic [3:0]         tap_index;
  logic [11:0]        tap_value;
  logic [TAPS*12-1:0] coefficients;
  logic [20:0]        energy_threshold;
  logic [4:0]         energy_shift;
  logic [3:0]         envelope_decay;
  logic [7:0]         dropout_run;
  logic [9:0]         dropout_level;
  logic [9:0]         asperity_level;
  logic [16:0]        drift_threshold;
  logic [7:0]         gap_limit;
  logic [3:0]         flag_enable;

  logic               error_valid;
  logic [31:0]        error;
  logic               energy_flag;
  logic [3:0]         energy_bin;
  logic [5:0]         severity;
  logic               dropout;
  logic               asperity;
  logic [3:0]         envelope_bin;
  logic               drift_flag;

  logic               counted;
  logic               wedge_open;
  logic               wedge_close;
  logic [8:0]         wedge;

  logic               clear_start;
  logic               read_start;
  logic               read_done;
  logic [63:0]        read_data;
  logic               flush_busy;
  logic               clear_busy;
  logic               bank_busy;

  logic               bist_start;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_fail;
  logic [15:0]        bist_cycles;
  logic               bist_enable;
  logic               bist_memory_enable;
  logic               bist_write;
  logic [8:0]         bist_address;
  logic [63:0]        bist_write_data;
  logic [511:0]       bank_read_data;

  logic               region_valid;
  logic [34:0]        region_entry;
  logic               wedge_end;
  logic [8:0]         wedge_end_number;
  logic [15:0]        region_drops;
  logic [7:0]         regions_queued;
  logic               drops_clear;

  // chains are stitched at scan insertion
  assign scan_out = '0;

  mds_sw_ctrl #(.TAPS(TAPS)) u_ctrl (
    .clock                 (sample_clk),
    .datapath_clock        (datapath_clock),
    .sample_rst_n          (sample_rst_n),
    .test_mode             (test_mode),
    .sw_hold               (sw_hold),
    .fabric_ready          (fabric_ready),
    .reset_n               (reset_n),
    .bank_reset_n          (bank_reset_n),
    .sample_ready          (sample_ready),
    .sample_drained        (sample_drained),
    .rc_data               (rc_data),
    .rc_valid              (rc_valid),
    .rc_wedge              (rc_wedge),
    .word_valid            (word_valid),
    .word_data             (word_data),
    .scan_start            (scan_start),
    .drift_snapshot        (drift_snapshot),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_acknowledge    (access_acknowledge),
    .access_read_data      (access_read_data),
    .track                 (track),
    .adapt                 (adapt),
    .mu_shift              (mu_shift),
    .tap_write             (tap_write),
    .tap_index             (tap_index),
    .tap_value             (tap_value),
    .coefficients          (coefficients),
    .energy_threshold      (energy_threshold),
    .energy_shift          (energy_shift),
    .envelope_decay        (envelope_decay),
    .dropout_run           (dropout_run),
    .dropout_level         (dropout_level),
    .asperity_level        (asperity_level),
    .drift_threshold       (drift_threshold),
    .gap_limit             (gap_limit),
    .flag_enable           (flag_enable),
    .counted               (counted),
    .wedge_open            (wedge_open),
    .wedge_close           (wedge_close),
    .wedge                 (wedge),
    .clear_start           (clear_start),
    .read_start            (read_start),
    .read_done             (read_done),
    .read_data             (read_data),
    .flush_busy            (flush_busy),
    .clear_busy            (clear_busy),
    .bank_busy             (bank_busy),
    .bist_start            (bist_start),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_cycles           (bist_cycles),
    .region_drops          (region_drops),
    .regions_queued        (regions_queued),
    .drops_clear           (drops_clear),
    .datapath_clock_enable (datapath_clock_enable),
    .bank_clock_enable     (bank_clock_enable)
  );

  // root clock gates
  mds_clock_gate u_cg_dp (
    .clock       (sample_clk),
    .enable      (datapath_clock_enable),
    .test_enable (test_mode),
    .gated_clock (datapath_clock)
  );

  mds_clock_gate u_cg_hist (
    .clock       (sample_clk),
    .enable      (bank_clock_enable),
    .test_enable (test_mode),
    .gated_clock (bank_clock)
  );

  // equalizer and detectors
  mds_eq #(.TAPS(TAPS)) u_eq (
    .clock        (datapath_clock),
    .reset_n      (reset_n),
    .start        (scan_start),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .adapt        (adapt),
    .mu_shift     (mu_shift),
    .tap_write    (tap_write),
    .tap_index    (tap_index),
    .tap_value    (tap_value),
    .coefficients (coefficients),
    .error_valid  (error_valid),
    .error        (error)
  );

  mds_det_energy u_det_energy (
    .clock       (datapath_clock),
    .reset_n     (reset_n),
    .start       (scan_start),
    .error_valid (error_valid),
    .error       (error),
    .threshold   (energy_threshold),
    .shift       (energy_shift),
    .flag        (energy_flag),
    .bin         (energy_bin),
    .severity    (severity)
  );

  mds_det_env u_det_env (
    .clock          (datapath_clock),
    .reset_n        (reset_n),
    .start          (scan_start),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .decay          (envelope_decay),
    .dropout_run    (dropout_run),
    .dropout_level  (dropout_level),
    .asperity_level (asperity_level),
    .dropout        (dropout),
    .asperity       (asperity),
    .bin            (envelope_bin)
  );

  mds_det_drift #(.TAPS(TAPS)) u_det_drift (
    .clock        (datapath_clock),
    .reset_n      (reset_n),
    .snapshot     (drift_snapshot),
    .coefficients (coefficients),
    .word_valid   (word_valid),
    .threshold    (drift_threshold),
    .flag         (drift_flag)
  );

  // histograms
  mds_hist u_hist (
    .datapath_clock     (datapath_clock),
    .bank_clock         (bank_clock),
    .reset_n            (reset_n),
    .bank_reset_n       (bank_reset_n),
    .counted            (counted),
    .wedge_open         (wedge_open),
    .wedge_close        (wedge_close),
    .wedge              (wedge),
    .energy_bin         (energy_bin),
    .envelope_bin       (envelope_bin),
    .clear_start        (clear_start),
    .read_start         (read_start),
    .read_macro         (access_address[14:12]),
    .read_row           (access_address[11:3]),
    .read_done          (read_done),
    .read_data          (read_data),
    .flush_busy         (flush_busy),
    .clear_busy         (clear_busy),
    .bank_busy          (bank_busy),
    .bist_busy          (bist_busy),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bank_read_data     (bank_read_data)
  );

  mds_mbist #(.NUMBER_OF_MACROS(8)) u_mbist (
    .clock         (bank_clock),
    .reset_n       (reset_n),
    .start         (bist_start),
    .bist_enable   (bist_enable),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .address       (bist_address),
    .write_data    (bist_write_data),
    .read_data     (bank_read_data),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .cycles        (bist_cycles)
  );

  // regions
  mds_region u_region (
    .clock            (datapath_clock),
    .reset_n          (reset_n),
    .counted          (counted),
    .wedge_open       (wedge_open),
    .wedge_close      (wedge_close),
    .wedge            (wedge),
    .energy_flag      (energy_flag),
    .dropout          (dropout),
    .asperity         (asperity),
    .drift_flag       (drift_flag),
    .severity         (severity),
    .gap_limit        (gap_limit),
    .flag_enable      (flag_enable),
    .region_valid     (region_valid),
    .region_entry     (region_entry),
    .wedge_end        (wedge_end),
    .wedge_end_number (wedge_end_number)
  );

  mds_rbuf u_rbuf (
    .clock                (sample_clk),
    .reset_n              (reset_n),
    .region_valid         (region_valid),
    .region_entry         (region_entry),
    .wedge_end            (wedge_end),
    .wedge_end_number     (wedge_end_number),
    .track                (track),
    .drops_clear          (drops_clear),
    .region_drops         (region_drops),
    .regions_queued       (regions_queued),
    .region_read_pointer  (region_read_pointer),
    .region_read_index    (region_read_index),
    .record_read_pointer  (record_read_pointer),
    .record_read_index    (record_read_index),
    .region_read_data     (region_read_data),
    .record_read_data     (record_read_data),
    .record_write_pointer (record_write_pointer)
  );

endmodule
