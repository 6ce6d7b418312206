module mds_iso (
  input  logic        clamp_enable,
  input  logic        sw_sample_ready,
  input  logic        sw_sample_drained,
  input  logic        sw_access_acknowledge,
  input  logic [63:0] sw_access_read_data,
  input  logic [2:0]  sw_record_write_pointer,
  input  logic [34:0] sw_region_read_data,
  input  logic [35:0] sw_record_read_data,
  input  logic [7:0]  sw_scan_out,
  output logic        sample_ready,
  output logic        sample_drained,
  output logic        access_acknowledge,
  output logic [63:0] access_read_data,
  output logic [2:0]  record_write_pointer,
  output logic [34:0] region_read_data,
  output logic [35:0] record_read_data,
  output logic [7:0]  scan_out
);

  // control levels
  mds_iso_clamp u_clamp_sample_ready (
    .clamp    (clamp_enable),
    .data_in  (sw_sample_ready),
    .data_out (sample_ready)
  );

  mds_iso_clamp u_clamp_sample_drained (
    .clamp    (clamp_enable),
    .data_in  (sw_sample_drained),
    .data_out (sample_drained)
  );

  mds_iso_clamp u_clamp_access_acknowledge (
    .clamp    (clamp_enable),
    .data_in  (sw_access_acknowledge),
    .data_out (access_acknowledge)
  );

  // access read data
  for (genvar i = 0; i < 64; i++) begin : g_access_read_data
    mds_iso_clamp u_clamp (
      .clamp    (clamp_enable),
      .data_in  (sw_access_read_data[i]),
      .data_out (access_read_data[i])
    );
  end

  // region buffer
  for (genvar i = 0; i < 3; i++) begin : g_record_write_pointer
    mds_iso_clamp u_clamp (
      .clamp    (clamp_enable),
      .data_in  (sw_record_write_pointer[i]),
      .data_out (record_write_pointer[i])
    );
  end

  for (genvar i = 0; i < 35; i++) begin : g_region_read_data
    mds_iso_clamp u_clamp (
      .clamp    (clamp_enable),
      .data_in  (sw_region_read_data[i]),
      .data_out (region_read_data[i])
    );
  end

  for (genvar i = 0; i < 36; i++) begin : g_record_read_data
    mds_iso_clamp u_clamp (
      .clamp    (clamp_enable),
      .data_in  (sw_record_read_data[i]),
      .data_out (record_read_data[i])
    );
  end

  // scan chains
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    mds_iso_clamp u_clamp (
      .clamp    (clamp_enable),
      .data_in  (sw_scan_out[i]),
      .data_out (scan_out[i])
    );
  end

endmodule
