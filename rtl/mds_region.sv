module mds_region (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        counted,
  input  logic        wedge_open,
  input  logic        wedge_close,
  input  logic [8:0]  wedge,
  input  logic        energy_flag,
  input  logic        dropout,
  input  logic        asperity,
  input  logic        drift_flag,
  input  logic [5:0]  severity,
  input  logic [7:0]  gap_limit,
  input  logic [3:0]  flag_enable,

  output logic        region_valid,
  output logic [34:0] region_entry,
  output logic        wedge_end,
  output logic [8:0]  wedge_end_number
);

  localparam logic [12:0] OFFSET_MAX = 13'h1FFF;
  localparam logic [12:0] LENGTH_MAX = 13'd4095;

  logic [12:0] offset_count;
  logic        region_active;
  logic [12:0] region_first;
  logic [12:0] region_last;
  logic [3:0]  region_type;
  logic [5:0]  region_severity;
  logic [7:0]  region_gap;

  logic [3:0]  word_type;
  logic        flagged;
  logic [12:0] offset;
  logic [12:0] span;
  logic        too_long;
  logic [7:0]  limit;
  logic        gap_reached;
  logic        continues;
  logic        extend;
  logic        emit;
  logic        open_new;

  // word classification
  assign word_type = {drift_flag, asperity, dropout, energy_flag} & flag_enable;
  assign flagged = counted && (word_type != 4'd0);
  assign offset = wedge_open ? 13'd0 : offset_count;
  assign span = offset - region_first;
  assign too_long = (span >= LENGTH_MAX);
  assign limit = (gap_limit == 8'd0) ? 8'd1 : gap_limit;
  assign gap_reached = ({1'b0, region_gap} + 9'd1 >= {1'b0, limit});

  // region decisions
  assign continues = region_active && !wedge_open && !wedge_close;
  assign extend = continues && flagged && !too_long;
  assign emit = region_active && (wedge_close || (continues && flagged && too_long) || (continues && counted && !flagged && gap_reached));
  assign open_new = flagged && !extend;

  // word offset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offset_count <= '0;
    end else if (wedge_open) begin
      offset_count <= {12'd0, counted};
    end else if (counted && offset_count != OFFSET_MAX) begin
      offset_count <= offset_count + 1'b1;
    end
  end

  // open region
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      region_active <= 1'b0;
      region_first <= '0;
      region_last <= '0;
      region_type <= '0;
      region_severity <= '0;
      region_gap <= '0;
    end else begin
      if (open_new) begin
        region_active <= 1'b1;
        region_first <= offset;
        region_last <= offset;
        region_type <= word_type;
        region_severity <= severity;
        region_gap <= '0;
      end else if (extend) begin
        region_last <= offset;
        region_type <= region_type | word_type;
        if (severity > region_severity)
          region_severity <= severity;
        region_gap <= '0;
      end else if (emit || wedge_open) begin
        region_active <= 1'b0;
      end else if (continues && counted) begin
        region_gap <= region_gap + 1'b1;
      end
    end
  end

  // closed region and wedge end
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      region_valid <= 1'b0;
      region_entry <= '0;
      wedge_end <= 1'b0;
      wedge_end_number <= '0;
    end else begin
      region_valid <= emit;
      if (emit) begin
        region_entry[34:22] <= region_first;
        region_entry[21:10] <= region_last[11:0] - region_first[11:0] + 12'd1;
        region_entry[9:6] <= region_type;
        region_entry[5:0] <= region_severity;
      end
      wedge_end <= wedge_close;
      if (wedge_close)
        wedge_end_number <= wedge;
    end
  end

endmodule
