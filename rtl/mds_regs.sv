module mds_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request_valid,
  input  logic [1:0]  request_space,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,
  output logic        irq,
  output logic        power_control_write,
  output logic [1:0]  power_control_write_data,
  input  logic [1:0]  power_control,
  input  logic [3:0]  power_status,
  input  logic        ready,
  input  logic        isolated,
  input  logic        hold,
  input  logic        isolated_event,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [63:0] access_read_data,
  output logic        list_read_request,
  output logic [8:0]  list_read_index,
  input  logic        list_read_acknowledge,
  input  logic [63:0] list_read_data,
  output logic        list_clear_request,
  input  logic        list_clear_acknowledge,
  input  logic        pass_done,
  input  logic        pass_abort,
  input  logic [9:0]  pass_overflow,
  input  logic [15:0] pass_cycles,
  input  logic [9:0]  list_count,
  input  logic        active_bank,
  input  logic        pass_active,
  input  logic [2:0]  records_queued,
  input  logic        queue_empty,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] bist_cycles
);

  localparam logic [1:0] SPACE_ALWAYS_ON = 2'd0;
  localparam logic [1:0] SPACE_SAMPLE = 2'd1;
  localparam logic [1:0] SPACE_LIST = 2'd2;
  localparam logic [1:0] SPACE_HISTOGRAM = 2'd3;

  localparam logic [5:0] ID = 6'd0;
  localparam logic [5:0] CONFIG = 6'd1;
  localparam logic [5:0] PWR_CTRL = 6'd2;
  localparam logic [5:0] PWR_STATUS = 6'd3;
  localparam logic [5:0] IRQ_STATUS = 6'd4;
  localparam logic [5:0] IRQ_ENABLE = 6'd5;
  localparam logic [5:0] LIST_COUNT = 6'd6;
  localparam logic [5:0] LIST_GENERATION = 6'd7;
  localparam logic [5:0] LIST_OVERFLOW = 6'd8;
  localparam logic [5:0] LIST_CTRL = 6'd9;
  localparam logic [5:0] MERGE_LAST = 6'd10;
  localparam logic [5:0] MERGE_MAX = 6'd11;
  localparam logic [5:0] MERGE_STATUS = 6'd12;
  localparam logic [5:0] BIST_CTRL = 6'd13;
  localparam logic [5:0] BIST_STATUS = 6'd14;

  localparam logic [31:0] IDENTIFIER = 32'h4D445301;

  logic [5:0]  register_index;
  logic        always_on_space;
  logic        access_space;
  logic        list_space;
  logic        register_write;
  logic        clear_write;
  logic        available;
  logic        operation_active;
  logic        access_acknowledge_sync;
  logic        access_acknowledge_delayed;
  logic        access_acknowledge_late;
  logic        access_acknowledge_checked;
  logic [31:0] access_word;
  logic [8:0]  entry_index;
  logic        high_word;
  logic        latch_valid;
  logic [8:0]  latch_index;
  logic [31:0] latch_data;
  logic        latch_hit;

  logic        always_on_done;
  logic        clear_done;
  logic        access_refused;
  logic        access_failed;
  logic        access_done;
  logic        list_latched;
  logic        list_done;
  logic        start_clear;
  logic        start_access;
  logic        start_list_read;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_event;
  logic [4:0]  irq_clear;
  logic [31:0] list_generation;
  logic [15:0] list_overflow;
  logic [16:0] list_overflow_sum;
  logic [15:0] merge_last;
  logic [15:0] merge_max;
  logic        pass_done_seen;
  logic        clear_seen;
  logic        clear_event;
  logic        pass_abort_seen;
  logic        pass_done_event;
  logic        pass_abort_event;
  logic        bist_busy_previous;
  logic        bist_done_event;
  logic        bist_allowed;
  logic [31:0] register_read_data;

  // request decode
  assign register_index = request_address[7:2];
  assign always_on_space = request_space == SPACE_ALWAYS_ON;
  assign access_space = (request_space == SPACE_SAMPLE) | (request_space == SPACE_HISTOGRAM);
  assign list_space = request_space == SPACE_LIST;
  assign clear_write = always_on_space & request_write & (register_index == LIST_CTRL) & request_write_data[0];
  assign entry_index = request_address[11:3];
  assign high_word = request_address[2];
  assign available = ready & !isolated & !hold;
  assign latch_hit = high_word & latch_valid & (latch_index == entry_index);

  // acknowledge synchronizer and read data capture
  mds_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (access_acknowledge),
    .data_out (access_acknowledge_sync)
  );

  // A sample reset clears the read data at once but reaches the ready synchronizer's
  // output up to two cycles later. The data is captured in the cycle after the
  // acknowledge arrives, and the response tests ready as sampled one edge after that
  // capture, so data cleared before the capture always ends with ERROR.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_acknowledge_delayed <= 1'b0;
      access_acknowledge_late <= 1'b0;
      access_acknowledge_checked <= 1'b0;
      access_word <= '0;
    end else begin
      access_acknowledge_delayed <= access_acknowledge_sync;
      access_acknowledge_late <= access_acknowledge_delayed;
      access_acknowledge_checked <= access_acknowledge_late;
      if (access_acknowledge_sync != access_acknowledge_delayed) begin
        access_word <= (request_space == SPACE_HISTOGRAM) && high_word ? access_read_data[63:32] : access_read_data[31:0];
      end
    end
  end

  // responses
  assign always_on_done = request_valid & always_on_space & !clear_write;
  assign clear_done = request_valid & clear_write & operation_active & (list_clear_acknowledge == list_clear_request);
  assign access_refused = request_valid & access_space & !operation_active & !available;
  assign access_failed = request_valid & access_space & operation_active & !ready;
  assign access_done = request_valid & access_space & operation_active & ready & (access_acknowledge_checked == access_request);
  assign list_latched = request_valid & list_space & !operation_active & latch_hit;
  assign list_done = request_valid & list_space & operation_active & (list_read_acknowledge == list_read_request);

  assign response_valid = always_on_done | clear_done | access_refused | access_failed | access_done | list_latched | list_done;
  assign response_error = access_refused | access_failed;

  assign start_clear = request_valid & clear_write & !operation_active;
  assign start_access = request_valid & access_space & !operation_active & available;
  assign start_list_read = request_valid & list_space & !operation_active & !latch_hit;

  always_comb begin
    response_read_data = register_read_data;
    if (access_space) begin
      response_read_data = access_word;
    end else if (request_space == SPACE_LIST) begin
      if (list_latched) begin
        response_read_data = latch_data;
      end else begin
        response_read_data = high_word ? list_read_data[63:32] : list_read_data[31:0];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operation_active <= 1'b0;
    end else if (response_valid) begin
      operation_active <= 1'b0;
    end else if (start_clear || start_access || start_list_read) begin
      operation_active <= 1'b1;
    end
  end

  // sample-side access, fields held while the request is open
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else if (!ready) begin
      access_request <= 1'b0;
    end else if (start_access) begin
      access_request <= !access_request;
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  // list reads, clears and the latched high word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      list_read_request <= 1'b0;
      list_read_index <= '0;
      list_clear_request <= 1'b0;
      latch_valid <= 1'b0;
      latch_index <= '0;
      latch_data <= '0;
    end else begin
      if (start_list_read) begin
        list_read_request <= !list_read_request;
        list_read_index <= entry_index;
      end
      if (start_clear) begin
        list_clear_request <= !list_clear_request;
      end
      if (list_latched) begin
        latch_valid <= 1'b0;
      end else if (list_done && !high_word) begin
        latch_valid <= 1'b1;
        latch_index <= list_read_index;
        latch_data <= list_read_data[63:32];
      end
    end
  end

  // register writes
  assign register_write = always_on_done & request_write;
  assign power_control_write = register_write & (register_index == PWR_CTRL);
  assign power_control_write_data = request_write_data[1:0];
  assign bist_allowed = !pass_active & queue_empty & !bist_busy & !bist_start;

  // merge and bist events
  assign pass_done_event = pass_done != pass_done_seen;
  assign pass_abort_event = pass_abort != pass_abort_seen;
  assign clear_event = list_clear_acknowledge != clear_seen;
  assign bist_done_event = bist_busy_previous & !bist_busy;
  assign irq_event = {bist_done_event, pass_abort_event, isolated_event, pass_done_event & (pass_overflow != 0), pass_done_event};
  assign irq_clear = (register_write && (register_index == IRQ_STATUS)) ? request_write_data[4:0] : 5'd0;
  assign list_overflow_sum = 17'(list_overflow) + 17'(pass_overflow);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      list_generation <= '0;
      list_overflow <= '0;
      merge_last <= '0;
      merge_max <= '0;
      pass_done_seen <= 1'b0;
      clear_seen <= 1'b0;
      pass_abort_seen <= 1'b0;
      bist_busy_previous <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      pass_done_seen <= pass_done;
      clear_seen <= list_clear_acknowledge;
      pass_abort_seen <= pass_abort;
      bist_busy_previous <= bist_busy;

      // status bits, a new event wins over a clear
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);

      if (register_write && (register_index == IRQ_ENABLE)) begin
        irq_enable <= request_write_data[4:0];
      end

      list_generation <= list_generation + 32'(pass_done_event) + 32'(clear_event);

      if (register_write && (register_index == LIST_OVERFLOW)) begin
        list_overflow <= '0;
      end else if (pass_done_event) begin
        list_overflow <= list_overflow_sum[16] ? 16'hFFFF : list_overflow_sum[15:0];
      end

      if (pass_done_event) begin
        merge_last <= pass_cycles;
      end

      if (register_write && (register_index == MERGE_MAX)) begin
        merge_max <= '0;
      end else if (pass_done_event && (pass_cycles > merge_max)) begin
        merge_max <= pass_cycles;
      end

      bist_start <= register_write & (register_index == BIST_CTRL) & request_write_data[0] & bist_allowed;
    end
  end

  // register read
  always_comb begin
    register_read_data = '0;
    case (register_index)
      ID: register_read_data = IDENTIFIER;
      CONFIG: register_read_data = 32'(mds_pkg::TAPS);
      PWR_CTRL: register_read_data = 32'(power_control);
      PWR_STATUS: register_read_data = 32'(power_status);
      IRQ_STATUS: register_read_data = 32'(irq_status);
      IRQ_ENABLE: register_read_data = 32'(irq_enable);
      LIST_COUNT: register_read_data = 32'(list_count);
      LIST_GENERATION: register_read_data = list_generation;
      LIST_OVERFLOW: register_read_data = 32'(list_overflow);
      MERGE_LAST: register_read_data = 32'(merge_last);
      MERGE_MAX: register_read_data = 32'(merge_max);
      MERGE_STATUS: register_read_data = {27'd0, active_bank, records_queued, pass_active};
      BIST_STATUS: register_read_data = {bist_cycles, 13'd0, bist_busy, bist_fail, bist_done};
      default: register_read_data = '0;
    endcase
  end

endmodule
