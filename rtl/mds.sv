module mds (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [23:0] rc_data,
  input  logic        rc_valid,
  input  logic        rc_wedge,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_sw_in,
  output logic [7:0]  scan_sw_out,
  input  logic [1:0]  scan_aon_in,
  output logic [1:0]  scan_aon_out
);

  // always-on to switched
  logic        sw_hold;
  logic        fabric_ready;
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic [7:0]  region_read_pointer;
  logic [6:0]  region_read_index;
  logic [2:0]  record_read_pointer;
  logic [1:0]  record_read_index;

  // switched to always-on, before the clamps
  logic        sw_sample_ready;
  logic        sw_sample_drained;
  logic        sw_access_acknowledge;
  logic [63:0] sw_access_read_data;
  logic [2:0]  sw_record_write_pointer;
  logic [34:0] sw_region_read_data;
  logic [35:0] sw_record_read_data;
  logic [7:0]  sw_scan_out;

  // after the clamps
  logic        sample_ready;
  logic        sample_drained;
  logic        access_acknowledge;
  logic [63:0] access_read_data;
  logic [2:0]  record_write_pointer;
  logic [34:0] region_read_data;
  logic [35:0] record_read_data;

  logic        clamp_enable;

  mds_sw u_sw (
    .sample_clk              (sample_clk),
    .sample_rst_n            (sample_rst_n),
    .rc_data                 (rc_data),
    .rc_valid                (rc_valid),
    .rc_wedge                (rc_wedge),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_sw_in),
    .scan_out                (sw_scan_out),
    .sw_hold                 (sw_hold),
    .fabric_ready            (fabric_ready),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .region_read_pointer     (region_read_pointer),
    .region_read_index       (region_read_index),
    .record_read_pointer     (record_read_pointer),
    .record_read_index       (record_read_index),
    .sample_ready            (sw_sample_ready),
    .sample_drained          (sw_sample_drained),
    .access_acknowledge      (sw_access_acknowledge),
    .access_read_data        (sw_access_read_data),
    .record_write_pointer    (sw_record_write_pointer),
    .region_read_data        (sw_region_read_data),
    .record_read_data        (sw_record_read_data)
  );

  mds_iso u_iso (
    .clamp_enable            (clamp_enable),
    .sw_sample_ready         (sw_sample_ready),
    .sw_sample_drained       (sw_sample_drained),
    .sw_access_acknowledge   (sw_access_acknowledge),
    .sw_access_read_data     (sw_access_read_data),
    .sw_record_write_pointer (sw_record_write_pointer),
    .sw_region_read_data     (sw_region_read_data),
    .sw_record_read_data     (sw_record_read_data),
    .sw_scan_out             (sw_scan_out),
    .sample_ready            (sample_ready),
    .sample_drained          (sample_drained),
    .access_acknowledge      (access_acknowledge),
    .access_read_data        (access_read_data),
    .record_write_pointer    (record_write_pointer),
    .region_read_data        (region_read_data),
    .record_read_data        (record_read_data),
    .scan_out                (scan_sw_out)
  );

  mds_aon u_aon (
    .fabric_clk              (fabric_clk),
    .fabric_rst_n            (fabric_rst_n),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .irq                     (irq),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_aon_in),
    .scan_out                (scan_aon_out),
    .clamp_enable            (clamp_enable),
    .sw_hold                 (sw_hold),
    .fabric_ready            (fabric_ready),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .region_read_pointer     (region_read_pointer),
    .region_read_index       (region_read_index),
    .record_read_pointer     (record_read_pointer),
    .record_read_index       (record_read_index),
    .sample_ready            (sample_ready),
    .sample_drained          (sample_drained),
    .access_acknowledge      (access_acknowledge),
    .access_read_data        (access_read_data),
    .record_write_pointer    (record_write_pointer),
    .region_read_data        (region_read_data),
    .record_read_data        (record_read_data)
  );

endmodule
