module mds_merge (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             ready,
  input  logic             bist_block,
  input  logic             record_valid,
  input  logic [19:0]      record_track,
  input  logic [8:0]       record_wedge,
  input  logic [6:0]       record_count,
  output logic             record_release,
  input  logic             region_valid,
  input  logic [34:0]      region_data,
  output logic             region_pop,
  output logic [1:0]       memory_enable,
  output logic [1:0]       memory_write,
  output logic [1:0][8:0]  memory_address,
  output logic [63:0]      memory_write_data,
  input  logic [1:0][63:0] memory_read_data,
  output logic [1:0][63:0] macro_data,
  input  logic             list_read_request,
  input  logic [8:0]       list_read_index,
  output logic             list_read_acknowledge,
  output logic [63:0]      list_read_data,
  input  logic             list_clear_request,
  output logic             list_clear_acknowledge,
  output logic             pass_done,
  output logic             pass_abort,
  output logic [9:0]       pass_overflow,
  output logic [15:0]      pass_cycles,
  output logic [9:0]       list_count,
  output logic             active_bank,
  output logic             pass_active,
  output logic             busy
);

  localparam int DEPTH = 4;
  localparam int LIST_SIZE = 512;
  localparam logic [13:0] LENGTH_REACH = 14'd4094;

  // control
  logic        read_pending;
  logic        clear_pending;
  logic [2:0]  list_stage;
  logic        read_in_flight;
  logic        start_read;
  logic        start_clear;
  logic        start_pass;
  logic        abort;
  logic        finish;
  logic        flushed;
  logic [15:0] cycle_count;

  // old entries
  logic [63:0] old_data;
  logic [28:0] record_tw;
  logic        old_issue;
  logic [9:0]  old_issue_left;
  logic [8:0]  old_issue_address;
  logic [8:0]  old_read_address;
  logic [2:0]  old_credits;
  logic [2:0]  old_stage;
  logic [28:0] previous_tw;
  logic [DEPTH-1:0][63:0] old_fifo;
  logic [DEPTH-1:0]       old_fifo_tw_less;
  logic [DEPTH-1:0]       old_fifo_tw_equal;
  logic [DEPTH-1:0]       old_fifo_tw_equal_previous;
  logic [DEPTH-1:0][13:0] old_fifo_end;
  logic [DEPTH-1:0][13:0] old_fifo_limit;
  logic [1:0]  old_fifo_write;
  logic [1:0]  old_fifo_read;
  logic [2:0]  old_fifo_count;

  // candidate selection
  logic [9:0]  old_select_left;
  logic [6:0]  new_select_left;
  logic        old_remaining;
  logic        new_remaining;
  logic        old_available;
  logic [63:0] old_head;
  logic        old_head_tw_less;
  logic        old_head_tw_equal;
  logic        old_head_tw_equal_previous;
  logic [13:0] old_head_end;
  logic [13:0] old_head_limit;
  logic [13:0] new_head_end;
  logic [13:0] new_head_limit;
  logic        select;
  logic        choose_old;
  logic        old_pop;
  logic        last_from_new;
  logic        last_tw_equal;
  logic        candidate_equal_previous;
  logic [34:0] candidate_low;
  logic [28:0] candidate_tw;
  logic [13:0] candidate_end;
  logic [13:0] candidate_limit;

  // candidate register
  logic        c_valid;
  logic [28:0] c_tw;
  logic [12:0] c_offset;
  logic [11:0] c_length;
  logic [13:0] c_end;
  logic [13:0] c_limit;
  logic [3:0]  c_type;
  logic [5:0]  c_severity;
  logic        c_equal_previous;

  // held entry
  logic        h_valid;
  logic [28:0] h_tw;
  logic [12:0] h_offset;
  logic [11:0] h_length;
  logic [13:0] h_end;
  logic [13:0] h_limit;
  logic [3:0]  h_type;
  logic [5:0]  h_severity;
  logic        coalesce;
  logic        extend;
  logic [13:0] coalesced_length;
  logic        streams_done;
  logic        flush;
  logic        emit;
  logic [63:0] emit_entry;

  // output bank
  logic [9:0]  write_count;
  logic [9:0]  overflow_count;
  logic        write_issue;

  // bank ports
  logic [1:0]  read_issue_bank;
  logic [1:0]  write_issue_bank;
  logic [8:0]  read_address;

  // requests
  assign read_pending = list_read_request != list_read_acknowledge;
  assign clear_pending = list_clear_request != list_clear_acknowledge;
  assign read_in_flight = |list_stage;
  assign start_read = read_pending & !pass_active & !read_in_flight & !bist_block;
  assign start_clear = clear_pending & !pass_active & !read_in_flight;
  assign start_pass = record_valid & ready & !pass_active & !read_pending & !read_in_flight & !clear_pending & !bist_block;
  assign abort = pass_active & !ready;
  assign finish = pass_active & ready & flushed;
  assign record_release = finish;

  // macro outputs, captured before any logic
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_data <= '0;
    end else begin
      macro_data <= memory_read_data;
    end
  end

  assign old_data = macro_data[active_bank];
  assign record_tw = {record_track, record_wedge};

  // old bank prefetch, two cycles from issue to capture
  assign old_issue = ready & ((start_pass & (list_count != 0)) | (pass_active & (old_issue_left != 0) & ((old_credits < 3'(DEPTH)) | old_pop)));
  assign old_read_address = start_pass ? 9'd0 : old_issue_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_issue_left <= '0;
      old_issue_address <= '0;
      old_credits <= '0;
      old_stage <= '0;
    end else if (abort || finish) begin
      old_issue_left <= '0;
      old_issue_address <= '0;
      old_credits <= '0;
      old_stage <= '0;
    end else begin
      if (start_pass) begin
        old_issue_left <= list_count - 10'(old_issue);
      end else if (old_issue) begin
        old_issue_left <= old_issue_left - 10'd1;
      end
      if (old_issue) begin
        old_issue_address <= old_read_address + 9'd1;
      end
      old_credits <= old_credits + 3'(old_issue) - 3'(old_pop);
      old_stage <= {old_stage[1:0], old_issue};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_fifo <= '0;
      old_fifo_tw_less <= '0;
      old_fifo_tw_equal <= '0;
      old_fifo_tw_equal_previous <= '0;
      old_fifo_end <= '0;
      old_fifo_limit <= '0;
      old_fifo_write <= '0;
      old_fifo_read <= '0;
      old_fifo_count <= '0;
      previous_tw <= '0;
    end else if (abort || finish) begin
      old_fifo_write <= '0;
      old_fifo_read <= '0;
      old_fifo_count <= '0;
    end else begin
      if (old_stage[2]) begin
        old_fifo[old_fifo_write] <= old_data;
        old_fifo_tw_less[old_fifo_write] <= old_data[63:35] < record_tw;
        old_fifo_tw_equal[old_fifo_write] <= old_data[63:35] == record_tw;
        old_fifo_tw_equal_previous[old_fifo_write] <= old_data[63:35] == previous_tw;
        old_fifo_end[old_fifo_write] <= 14'(old_data[34:22]) + 14'(old_data[21:10]) - 14'd1;
        old_fifo_limit[old_fifo_write] <= 14'(old_data[34:22]) + LENGTH_REACH;
        old_fifo_write <= old_fifo_write + 2'd1;
        previous_tw <= old_data[63:35];
      end
      if (old_pop) begin
        old_fifo_read <= old_fifo_read + 2'd1;
      end
      old_fifo_count <= old_fifo_count + 3'(old_stage[2]) - 3'(old_pop);
    end
  end

  // candidate selection, old entry first on equal keys
  assign old_remaining = old_select_left != 0;
  assign new_remaining = new_select_left != 0;
  assign old_available = old_fifo_count != 0;
  assign old_head = old_fifo[old_fifo_read];
  assign old_head_tw_less = old_fifo_tw_less[old_fifo_read];
  assign old_head_tw_equal = old_fifo_tw_equal[old_fifo_read];
  assign old_head_tw_equal_previous = old_fifo_tw_equal_previous[old_fifo_read];
  assign old_head_end = old_fifo_end[old_fifo_read];
  assign old_head_limit = old_fifo_limit[old_fifo_read];

  // new region end and reach, formed beside the key compare
  assign new_head_end = 14'(region_data[34:22]) + 14'(region_data[21:10]) - 14'd1;
  assign new_head_limit = 14'(region_data[34:22]) + LENGTH_REACH;

  assign select = pass_active & ready & (old_remaining | new_remaining) & (!old_remaining | old_available) & (!new_remaining | region_valid);
  assign choose_old = old_remaining & (!new_remaining | old_head_tw_less | (old_head_tw_equal & (old_head[34:22] <= region_data[34:22])));
  assign old_pop = select & choose_old;
  assign region_pop = select & !choose_old;

  always_comb begin
    if (choose_old) begin
      candidate_equal_previous = last_from_new ? old_head_tw_equal : old_head_tw_equal_previous;
      candidate_tw = old_head[63:35];
      candidate_low = old_head[34:0];
      candidate_end = old_head_end;
      candidate_limit = old_head_limit;
    end else begin
      candidate_equal_previous = last_from_new | last_tw_equal;
      candidate_tw = record_tw;
      candidate_low = region_data;
      candidate_end = new_head_end;
      candidate_limit = new_head_limit;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_select_left <= '0;
      new_select_left <= '0;
      last_from_new <= 1'b0;
      last_tw_equal <= 1'b0;
      c_valid <= 1'b0;
      c_tw <= '0;
      c_offset <= '0;
      c_length <= '0;
      c_end <= '0;
      c_limit <= '0;
      c_type <= '0;
      c_severity <= '0;
      c_equal_previous <= 1'b0;
    end else if (abort || finish) begin
      old_select_left <= '0;
      new_select_left <= '0;
      c_valid <= 1'b0;
    end else begin
      if (start_pass) begin
        old_select_left <= list_count;
        new_select_left <= record_count;
      end else begin
        if (old_pop) begin
          old_select_left <= old_select_left - 10'd1;
        end
        if (region_pop) begin
          new_select_left <= new_select_left - 7'd1;
        end
      end

      c_valid <= select;
      if (select) begin
        last_from_new <= !choose_old;
        last_tw_equal <= old_head_tw_equal;
        c_tw <= candidate_tw;
        c_offset <= candidate_low[34:22];
        c_length <= candidate_low[21:10];
        c_end <= candidate_end;
        c_limit <= candidate_limit;
        c_type <= candidate_low[9:6];
        c_severity <= candidate_low[5:0];
        c_equal_previous <= candidate_equal_previous;
      end
    end
  end

  // coalesce with the held entry
  assign coalesce = h_valid & c_valid & c_equal_previous & (14'(c_offset) <= h_end) & (c_end <= h_limit);
  assign extend = c_end > h_end;
  assign coalesced_length = c_end - 14'(h_offset) + 14'd1;
  assign streams_done = !old_remaining & !new_remaining & !c_valid;
  assign flush = pass_active & ready & streams_done & !flushed & h_valid;
  assign emit = (c_valid & h_valid & !coalesce) | flush;
  assign emit_entry = {h_tw, h_offset, h_length, h_type, h_severity};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      h_valid <= 1'b0;
      h_tw <= '0;
      h_offset <= '0;
      h_length <= '0;
      h_end <= '0;
      h_limit <= '0;
      h_type <= '0;
      h_severity <= '0;
      flushed <= 1'b0;
    end else if (abort || finish) begin
      h_valid <= 1'b0;
      flushed <= 1'b0;
    end else begin
      if (pass_active && streams_done) begin
        flushed <= 1'b1;
      end

      if (flush) begin
        h_valid <= 1'b0;
      end else if (coalesce) begin
        if (extend) begin
          h_end <= c_end;
          h_length <= coalesced_length[11:0];
        end
        h_type <= h_type | c_type;
        if (c_severity > h_severity) begin
          h_severity <= c_severity;
        end
      end else if (c_valid) begin
        h_valid <= 1'b1;
        h_tw <= c_tw;
        h_offset <= c_offset;
        h_length <= c_length;
        h_end <= c_end;
        h_limit <= c_limit;
        h_type <= c_type;
        h_severity <= c_severity;
      end
    end
  end

  // output bank writes and truncation
  assign write_issue = emit & (write_count < 10'(LIST_SIZE));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_count <= '0;
      overflow_count <= '0;
    end else if (abort || finish || start_pass) begin
      write_count <= '0;
      overflow_count <= '0;
    end else if (emit) begin
      if (write_issue) begin
        write_count <= write_count + 10'd1;
      end else begin
        overflow_count <= overflow_count + 10'd1;
      end
    end
  end

  // bank ports, driven from flops
  assign read_address = start_read ? list_read_index : old_read_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_issue_bank[b] = (active_bank == b[0]) & (old_issue | start_read);
      write_issue_bank[b] = (active_bank != b[0]) & write_issue;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_address <= '0;
      memory_write_data <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        memory_enable[b] <= read_issue_bank[b] | (write_issue_bank[b] & !abort);
        memory_write[b] <= write_issue_bank[b];
        if (write_issue_bank[b]) begin
          memory_address[b] <= write_count[8:0];
        end else if (read_issue_bank[b]) begin
          memory_address[b] <= read_address;
        end
      end
      if (write_issue) begin
        memory_write_data <= emit_entry;
      end
    end
  end

  // list reads and clears between passes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      list_stage <= '0;
      list_read_acknowledge <= 1'b0;
      list_read_data <= '0;
      list_clear_acknowledge <= 1'b0;
    end else begin
      list_stage <= {list_stage[1:0], start_read};
      if (list_stage[2]) begin
        list_read_acknowledge <= list_read_request;
        list_read_data <= (10'(list_read_index) < list_count) ? old_data : 64'd0;
      end
      if (start_clear) begin
        list_clear_acknowledge <= list_clear_request;
      end
    end
  end

  // pass control, bank swap and results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      active_bank <= 1'b0;
      list_count <= '0;
      cycle_count <= '0;
      pass_done <= 1'b0;
      pass_abort <= 1'b0;
      pass_overflow <= '0;
      pass_cycles <= '0;
    end else begin
      if (start_pass) begin
        pass_active <= 1'b1;
        cycle_count <= 16'd1;
      end else if (pass_active && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (abort) begin
        pass_active <= 1'b0;
        pass_abort <= !pass_abort;
      end else if (finish) begin
        pass_active <= 1'b0;
        active_bank <= !active_bank;
        list_count <= write_count;
        pass_done <= !pass_done;
        pass_overflow <= overflow_count;
        pass_cycles <= cycle_count + 16'd1;
      end else if (start_clear) begin
        list_count <= '0;
      end
    end
  end

  assign busy = pass_active | read_in_flight | (|memory_enable);

endmodule
