module mds_hist (
  input  logic         datapath_clock,
  input  logic         bank_clock,
  input  logic         reset_n,
  input  logic         bank_reset_n,

  input  logic         counted,
  input  logic         wedge_open,
  input  logic         wedge_close,
  input  logic [8:0]   wedge,
  input  logic [3:0]   energy_bin,
  input  logic [3:0]   envelope_bin,

  input  logic         clear_start,
  input  logic         read_start,
  input  logic [2:0]   read_macro,
  input  logic [8:0]   read_row,
  output logic         read_done,
  output logic [63:0]  read_data,
  output logic         flush_busy,
  output logic         clear_busy,
  output logic         bank_busy,

  input  logic         bist_busy,
  input  logic         bist_enable,
  input  logic         bist_memory_enable,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [511:0] bank_read_data
);

  localparam logic [2:0] BANK_IDLE = 3'd0;
  localparam logic [2:0] FLUSH_READ = 3'd1;
  localparam logic [2:0] FLUSH_WAIT = 3'd2;
  localparam logic [2:0] FLUSH_WRITE = 3'd3;
  localparam logic [2:0] READ_ISSUED = 3'd4;
  localparam logic [2:0] READ_WAIT = 3'd5;
  localparam logic [2:0] READ_FINISH = 3'd6;
  localparam logic [2:0] CLEARING = 3'd7;

  logic [12:0] count [0:31];
  logic [12:0] snapshot [0:31];
  logic [31:0] hit;

  logic [2:0]  bank_state;
  logic        snapshot_busy;
  logic        close_held;
  logic [8:0]  held_row;
  logic        snapshot_load;
  logic        flush_pending;
  logic        clear_pending;
  logic        read_pending;
  logic [8:0]  flush_row;
  logic [7:0]  bank_enable;
  logic        bank_write;
  logic        bank_zero;
  logic [8:0]  bank_address;

  logic [63:0] macro_data [0:7];
  logic [63:0] capture [0:7];
  logic [63:0] bank_write_data [0:7];
  logic [16:0] bin_sum [0:31];

  // per-wedge counters
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hit[i] = counted && (energy_bin == i[3:0]);
      hit[16 + i] = counted && (envelope_bin == i[3:0]);
    end
  end

  // A close that comes while the snapshot still waits for its flush (a STOP a few cycles after a
  // strobe) is held, with its counts left in the counters, until that flush has written its row.
  // The snapshot therefore never changes at an edge where a macro writes it.
  assign snapshot_busy = flush_pending || (bank_state == FLUSH_READ) || (bank_state == FLUSH_WAIT) || (bank_state == FLUSH_WRITE);
  assign snapshot_load = (wedge_close || close_held) && !snapshot_busy;

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 32; i++)
        count[i] <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (wedge_open || snapshot_load)
          count[i] <= {12'd0, hit[i]};
        else if (hit[i] && count[i] != 13'h1FFF)
          count[i] <= count[i] + 1'b1;
      end
    end
  end

  // The snapshot has no reset. It is read only after a load, and a reset must not change
  // the macros' write data inside their setup or hold window.
  always_ff @(posedge datapath_clock) begin
    if (snapshot_load) begin
      for (int i = 0; i < 32; i++)
        snapshot[i] <= count[i];
    end
  end

  // bank sequencer
  // Controls take the reset at a clock edge, so that a reset never changes them inside a
  // macro's setup window.
  always_ff @(posedge bank_clock) begin
    if (!bank_reset_n) begin
      bank_state <= BANK_IDLE;
      close_held <= 1'b0;
      held_row <= '0;
      flush_pending <= 1'b0;
      clear_pending <= 1'b0;
      read_pending <= 1'b0;
      flush_row <= '0;
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_zero <= 1'b0;
      bank_address <= '0;
    end else begin
      if (wedge_close && snapshot_busy) begin
        close_held <= 1'b1;
        held_row <= wedge;
      end else if (snapshot_load) begin
        close_held <= 1'b0;
      end
      if (snapshot_load) begin
        flush_pending <= 1'b1;
        flush_row <= close_held ? held_row : wedge;
      end
      if (clear_start)
        clear_pending <= 1'b1;
      if (read_start)
        read_pending <= 1'b1;

      case (bank_state)
        BANK_IDLE: begin
          if (flush_pending) begin
            flush_pending <= 1'b0;
            bank_enable <= '1;
            bank_write <= 1'b0;
            bank_address <= flush_row;
            bank_state <= FLUSH_READ;
          end else if (clear_pending) begin
            clear_pending <= 1'b0;
            bank_enable <= '1;
            bank_write <= 1'b1;
            bank_zero <= 1'b1;
            bank_address <= '0;
            bank_state <= CLEARING;
          end else if (read_pending && !bist_busy) begin
            read_pending <= 1'b0;
            bank_enable <= 8'd1 << read_macro;
            bank_write <= 1'b0;
            bank_address <= read_row;
            bank_state <= READ_ISSUED;
          end
        end
        FLUSH_READ: begin
          bank_enable <= '0;
          bank_state <= FLUSH_WAIT;
        end
        FLUSH_WAIT: begin
          bank_enable <= '1;
          bank_write <= 1'b1;
          bank_zero <= 1'b0;
          bank_state <= FLUSH_WRITE;
        end
        FLUSH_WRITE: begin
          bank_enable <= '0;
          bank_write <= 1'b0;
          bank_state <= BANK_IDLE;
        end
        READ_ISSUED: begin
          bank_enable <= '0;
          bank_state <= READ_WAIT;
        end
        READ_WAIT: begin
          bank_state <= READ_FINISH;
        end
        READ_FINISH: begin
          bank_state <= BANK_IDLE;
        end
        default: begin
          if (bank_address == 9'h1FF) begin
            bank_enable <= '0;
            bank_write <= 1'b0;
            bank_zero <= 1'b0;
            bank_state <= BANK_IDLE;
          end else begin
            bank_address <= bank_address + 1'b1;
          end
        end
      endcase
    end
  end

  assign flush_busy = close_held || snapshot_busy;
  assign clear_busy = clear_pending || (bank_state == CLEARING);
  assign bank_busy = close_held || flush_pending || clear_pending || read_pending || (bank_state != BANK_IDLE) || (bank_enable != '0);

  // the constraints check no hold from the snapshot to the macros' write data, which rests on these
  always_ff @(posedge bank_clock) begin
    if (bank_reset_n && (bank_enable != '0) && bank_write)
      assert (!snapshot_load);
    if (bank_reset_n && close_held)
      assert (!wedge_close && !wedge_open && !counted);
  end

  // Macro outputs are captured before any logic, with no reset, since a captured row is used only in
  // the cycles after its own read.
  always_ff @(posedge bank_clock) begin
    for (int m = 0; m < 8; m++)
      capture[m] <= macro_data[m];
  end

  // read-add-write with 16-bit saturation
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 4; j++) begin
        bin_sum[4*m + j] = {1'b0, capture[m][16*j +: 16]} + {4'd0, snapshot[4*m + j]};
        if (bank_zero)
          bank_write_data[m][16*j +: 16] = '0;
        else if (bin_sum[4*m + j][16])
          bank_write_data[m][16*j +: 16] = 16'hFFFF;
        else
          bank_write_data[m][16*j +: 16] = bin_sum[4*m + j][15:0];
      end
    end
  end

  // firmware read port
  assign read_done = (bank_state == READ_FINISH);
  assign read_data = capture[read_macro];

  assign bank_read_data = {capture[7], capture[6], capture[5], capture[4], capture[3], capture[2], capture[1], capture[0]};

  // banks
  mds_sram u_h0 (
    .clock              (bank_clock),
    .enable             (bank_enable[0]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[0]),
    .read_data          (macro_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h1 (
    .clock              (bank_clock),
    .enable             (bank_enable[1]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[1]),
    .read_data          (macro_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h2 (
    .clock              (bank_clock),
    .enable             (bank_enable[2]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[2]),
    .read_data          (macro_data[2]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h3 (
    .clock              (bank_clock),
    .enable             (bank_enable[3]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[3]),
    .read_data          (macro_data[3]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h4 (
    .clock              (bank_clock),
    .enable             (bank_enable[4]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[4]),
    .read_data          (macro_data[4]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h5 (
    .clock              (bank_clock),
    .enable             (bank_enable[5]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[5]),
    .read_data          (macro_data[5]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h6 (
    .clock              (bank_clock),
    .enable             (bank_enable[6]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[6]),
    .read_data          (macro_data[6]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_h7 (
    .clock              (bank_clock),
    .enable             (bank_enable[7]),
    .write              (bank_write),
    .address            (bank_address),
    .write_data         (bank_write_data[7]),
    .read_data          (macro_data[7]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

endmodule
