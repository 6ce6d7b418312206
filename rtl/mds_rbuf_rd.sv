module mds_rbuf_rd (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ready,
  input  logic [2:0]  record_write_pointer,
  input  logic [34:0] region_read_data,
  input  logic [35:0] record_read_data,
  output logic [7:0]  region_read_pointer,
  output logic [6:0]  region_read_index,
  output logic [2:0]  record_read_pointer,
  output logic [1:0]  record_read_index,
  output logic        record_valid,
  output logic [19:0] record_track,
  output logic [8:0]  record_wedge,
  output logic [6:0]  record_count,
  input  logic        record_release,
  output logic        region_valid,
  output logic [34:0] region_data,
  input  logic        region_pop,
  output logic        queue_empty,
  output logic [2:0]  records_queued
);

  localparam int DEPTH = 4;

  logic [2:0]  write_pointer_sync;
  logic [2:0]  write_pointer;
  logic [2:0]  write_binary;
  logic [2:0]  record_binary;
  logic [2:0]  record_binary_next;
  logic [35:0] record;
  logic [6:0]  regions_to_fetch;
  logic [6:0]  fetch_index;
  logic        fetch;
  logic        capture;
  logic [7:0]  region_binary;
  logic [7:0]  region_binary_next;
  logic [DEPTH-1:0][34:0] fifo;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic [2:0]  credits_used;

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  // record write pointer, one stage behind the ready synchronizer so a sample reset is seen as ready low first
  mds_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (record_write_pointer),
    .data_out (write_pointer_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_sync;
    end
  end

  always_comb begin
    write_binary[2] = write_pointer[2];
    write_binary[1] = write_pointer[2] ^ write_pointer[1];
    write_binary[0] = write_pointer[2] ^ write_pointer[1] ^ write_pointer[0];
  end

  assign queue_empty = write_pointer == record_read_pointer;
  assign records_queued = write_binary - record_binary;

  // head record
  assign record_binary_next = record_binary + 3'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_binary <= '0;
      record_read_pointer <= '0;
      record_read_index <= '0;
      record_valid <= 1'b0;
      record <= '0;
    end else if (!ready) begin
      record_binary <= '0;
      record_read_pointer <= '0;
      record_read_index <= '0;
      record_valid <= 1'b0;
    end else if (record_valid) begin
      if (record_release) begin
        record_binary <= record_binary_next;
        record_read_pointer <= gray3(record_binary_next);
        record_read_index <= record_binary_next[1:0];
        record_valid <= 1'b0;
      end
    end else if (!queue_empty) begin
      record_valid <= 1'b1;
      record <= record_read_data;
    end
  end

  assign record_track = record[35:16];
  assign record_wedge = record[15:7];
  assign record_count = record[6:0];

  // region fetch, one cycle from index to capture
  assign fetch = record_valid & (regions_to_fetch != 0) & ((credits_used < 3'(DEPTH)) | region_pop);
  assign region_binary_next = region_binary + 8'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      regions_to_fetch <= '0;
      fetch_index <= '0;
      region_read_index <= '0;
      capture <= 1'b0;
      region_binary <= '0;
      region_read_pointer <= '0;
    end else if (!ready) begin
      regions_to_fetch <= '0;
      fetch_index <= '0;
      region_read_index <= '0;
      capture <= 1'b0;
      region_binary <= '0;
      region_read_pointer <= '0;
    end else begin
      if (!record_valid && !queue_empty) begin
        regions_to_fetch <= record_read_data[6:0];
      end else if (fetch) begin
        regions_to_fetch <= regions_to_fetch - 7'd1;
      end

      capture <= fetch;
      if (fetch) begin
        region_read_index <= fetch_index;
        fetch_index <= fetch_index + 7'd1;
      end

      // entries are freed as soon as they are copied
      if (capture) begin
        region_binary <= region_binary_next;
        region_read_pointer <= gray8(region_binary_next);
      end
    end
  end

  // prefetch buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      credits_used <= '0;
    end else if (!ready) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      credits_used <= '0;
    end else begin
      if (capture) begin
        fifo[fifo_write] <= region_read_data;
        fifo_write <= fifo_write + 2'd1;
      end
      if (region_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(capture) - 3'(region_pop);
      credits_used <= credits_used + 3'(fetch) - 3'(region_pop);
    end
  end

  assign region_valid = fifo_count != 0;
  assign region_data = fifo[fifo_read];

endmodule
