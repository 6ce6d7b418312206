package mds_gate_pkg;

  localparam int DATAPATH = 0;
  localparam int BANK = 1;
  localparam int MERGE = 2;

  localparam string GATE_NAMES[3] = '{"u_cg_dp", "u_cg_hist", "u_cg_merge"};

  int unsigned probes[3];
  longint unsigned edges[3];

  // the name is matched anywhere in the path, because a flat netlist keeps
  // the hierarchy only inside one escaped instance name
  function automatic int gate_of(string path);
    string name;
    for (int g = 0; g < 3; g++) begin
      name = GATE_NAMES[g];
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return g;
    end
    return -1;
  endfunction

endpackage

module mds_gate_probe (
  input logic gated_clock
);

  import mds_gate_pkg::*;

  int gate = -1;

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0)
      probes[gate]++;
  end

  always @(posedge gated_clock)
    if (gate >= 0)
      edges[gate]++;

endmodule

bind sg13g2_slgcp_1 mds_gate_probe gate_probe (.gated_clock(GCLK));
