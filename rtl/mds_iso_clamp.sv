module mds_iso_clamp (
  input  logic clamp,
  input  logic data_in,
  output logic data_out
);

  // kit gate kept by name so the floorplan can find and place every clamp
  sg13g2_nor2b_1 u_gate (
    .A   (clamp),
    .B_N (data_in),
    .Y   (data_out)
  );

endmodule
