module mds_rbuf (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        region_valid,
  input  logic [34:0] region_entry,
  input  logic        wedge_end,
  input  logic [8:0]  wedge_end_number,
  input  logic [19:0] track,
  input  logic        drops_clear,
  output logic [15:0] region_drops,
  output logic [7:0]  regions_queued,

  input  logic [7:0]  region_read_pointer,
  input  logic [6:0]  region_read_index,
  input  logic [2:0]  record_read_pointer,
  input  logic [1:0]  record_read_index,
  output logic [34:0] region_read_data,
  output logic [35:0] record_read_data,
  output logic [2:0]  record_write_pointer
);

  localparam logic [6:0] WEDGE_REGIONS = 7'd64;

  logic [34:0] region_store [0:127];
  logic [35:0] record_store [0:3];

  logic [7:0]  region_pointer_synced;
  logic [2:0]  record_pointer_synced;
  logic [7:0]  region_read_binary;
  logic [2:0]  record_read_binary;
  logic [7:0]  region_write_binary;
  logic [2:0]  record_write_binary;
  logic [7:0]  wedge_first_pointer;
  logic [6:0]  wedge_count;

  logic        region_full;
  logic [2:0]  records_queued;
  logic        record_full;
  logic        accept;
  logic        drop_one;
  logic [6:0]  wedge_total;
  logic        withdraw;
  logic        enqueue;
  logic [7:0]  region_write_next;
  logic [2:0]  record_write_next;
  logic [6:0]  drop_amount;
  logic [16:0] drops_sum;

  // read pointers from the fabric side
  mds_sync #(.WIDTH(8)) u_region_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (region_read_pointer),
    .data_out (region_pointer_synced)
  );

  mds_sync #(.WIDTH(3)) u_record_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (record_read_pointer),
    .data_out (record_pointer_synced)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      region_read_binary <= '0;
      record_read_binary <= '0;
    end else begin
      for (int i = 0; i < 8; i++)
        region_read_binary[i] <= ^(region_pointer_synced >> i);
      for (int i = 0; i < 3; i++)
        record_read_binary[i] <= ^(record_pointer_synced >> i);
    end
  end

  // occupancy
  assign regions_queued = region_write_binary - region_read_binary;
  assign region_full = regions_queued[7];
  assign records_queued = record_write_binary - record_read_binary;
  assign record_full = records_queued[2];

  // write decisions
  assign accept = region_valid && !region_full && (wedge_count != WEDGE_REGIONS);
  assign drop_one = region_valid && !accept;
  assign wedge_total = wedge_count + {6'd0, accept};
  assign withdraw = wedge_end && (wedge_total != 7'd0) && record_full;
  assign enqueue = wedge_end && (wedge_total != 7'd0) && !record_full;
  assign region_write_next = region_write_binary + {7'd0, accept};
  assign record_write_next = record_write_binary + 3'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      region_write_binary <= '0;
      wedge_first_pointer <= '0;
      wedge_count <= '0;
    end else begin
      if (withdraw)
        region_write_binary <= wedge_first_pointer;
      else
        region_write_binary <= region_write_next;
      if (wedge_end) begin
        wedge_count <= '0;
        if (!withdraw)
          wedge_first_pointer <= region_write_next;
      end else begin
        wedge_count <= wedge_total;
      end
    end
  end

  // the gray pointer is written with the record, after every region of its wedge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_write_binary <= '0;
      record_write_pointer <= '0;
    end else if (enqueue) begin
      record_write_binary <= record_write_next;
      record_write_pointer <= record_write_next ^ (record_write_next >> 1);
    end
  end

  // dropped regions
  assign drop_amount = (withdraw ? wedge_total : 7'd0) + {6'd0, drop_one};
  assign drops_sum = {1'b0, region_drops} + {10'd0, drop_amount};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      region_drops <= '0;
    else if (drops_clear)
      region_drops <= '0;
    else if (drops_sum[16])
      region_drops <= 16'hFFFF;
    else
      region_drops <= drops_sum[15:0];
  end

  // storage
  for (genvar i = 0; i < 128; i++) begin : gen_region
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        region_store[i] <= '0;
      else if (accept && (region_write_binary[6:0] == i))
        region_store[i] <= region_entry;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_record
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        record_store[i] <= '0;
      else if (enqueue && (record_write_binary[1:0] == i))
        record_store[i] <= {track, wedge_end_number, wedge_total};
    end
  end

  assign region_read_data = region_store[region_read_index];
  assign record_read_data = record_store[record_read_index];

endmodule
