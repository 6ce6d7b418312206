module mds_sw_ctrl #(
  parameter int TAPS = mds_pkg::TAPS
) (
  input  logic               clock,
  input  logic               datapath_clock,
  input  logic               sample_rst_n,
  input  logic               test_mode,
  input  logic               sw_hold,
  input  logic               fabric_ready,
  output logic               reset_n,
  output logic               bank_reset_n,
  output logic               sample_ready,
  output logic               sample_drained,

  input  logic [23:0]        rc_data,
  input  logic               rc_valid,
  input  logic               rc_wedge,
  output logic               word_valid,
  output logic [23:0]        word_data,
  output logic               scan_start,
  output logic               drift_snapshot,

  input  logic               access_request,
  input  logic               access_write,
  input  logic [15:0]        access_address,
  input  logic [31:0]        access_write_data,
  output logic               access_acknowledge,
  output logic [63:0]        access_read_data,

  output logic [19:0]        track,
  output logic               adapt,
  output logic [3:0]         mu_shift,
  output logic               tap_write,
  output logic [3:0]         tap_index,
  output logic [11:0]        tap_value,
  input  logic [TAPS*12-1:0] coefficients,
  output logic [20:0]        energy_threshold,
  output logic [4:0]         energy_shift,
  output logic [3:0]         envelope_decay,
  output logic [7:0]         dropout_run,
  output logic [9:0]         dropout_level,
  output logic [9:0]         asperity_level,
  output logic [16:0]        drift_threshold,
  output logic [7:0]         gap_limit,
  output logic [3:0]         flag_enable,

  output logic               counted,
  output logic               wedge_open,
  output logic               wedge_close,
  output logic [8:0]         wedge,

  output logic               clear_start,
  output logic               read_start,
  input  logic               read_done,
  input  logic [63:0]        read_data,
  input  logic               flush_busy,
  input  logic               clear_busy,
  input  logic               bank_busy,

  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic [15:0]        bist_cycles,

  input  logic [15:0]        region_drops,
  input  logic [7:0]         regions_queued,
  output logic               drops_clear,

  output logic               datapath_clock_enable,
  output logic               bank_clock_enable
);

  localparam int LATENCY = mds_pkg::DETECT_LATENCY;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] SCAN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // the strobe delay, the region close and the wedge record, with margin
  localparam int DRAIN_WAIT = LATENCY + 6;
  localparam logic [4:0] DRAIN_CYCLES = DRAIN_WAIT[4:0];
  localparam logic [4:0] TAP_COUNT = TAPS[4:0];
  localparam logic [7:0] CONFIG_LAST = 8'(8'h3C + 4 * TAPS);
  localparam logic [5:0] ACTIVITY_CYCLES = 6'd32;

  logic        port_reset_n;
  logic        fabric_ready_synced;
  logic        reset_sticky;
  logic        reset_request_n;
  logic        reset_synced_n;

  logic [1:0]  state;
  logic [4:0]  drain_count;
  logic [5:0]  activity;
  logic        wedge_strobe;
  logic        stop_close;
  logic        wedge_first;
  logic        banks_owned;
  logic        accepting;
  logic        first_strobe;
  logic        tap_settle;
  logic [3:0]  word_state [1:LATENCY];

  logic        request_synced;
  logic        request_seen;
  logic        access_busy;
  logic        access_phase;
  logic        histogram_waiting;
  logic        access_new;
  logic        register_access;
  logic        histogram_access;
  logic        access_complete;
  logic [7:0]  offset;
  logic        register_write;
  logic        config_write;
  logic        command_write;
  logic        start_command;
  logic        stop_command;
  logic        clear_command;
  logic        bist_command;
  logic [31:0] register_value;

  logic [8:0]  wedge_start;
  logic [9:0]  wedges_per_track;
  logic [9:0]  wedge_limit;
  logic [8:0]  wedge_next;
  logic [31:0] words;

  // reset request held until the fabric side has seen ready low
  assign port_reset_n = sample_rst_n && !sw_hold;

  mds_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_fabric_ready_sync (
    .clock    (clock),
    .reset_n  (port_reset_n),
    .data_in  (fabric_ready),
    .data_out (fabric_ready_synced)
  );

  always_ff @(posedge clock or negedge port_reset_n) begin
    if (!port_reset_n)
      reset_sticky <= 1'b1;
    else if (!fabric_ready_synced)
      reset_sticky <= 1'b0;
  end

  assign reset_request_n = test_mode ? sample_rst_n : (port_reset_n && !reset_sticky);

  mds_sync #(.WIDTH(1)) u_reset_sync (
    .clock    (clock),
    .reset_n  (reset_request_n),
    .data_in  (1'b1),
    .data_out (reset_synced_n)
  );

  assign reset_n = test_mode ? sample_rst_n : reset_synced_n;

  // The histogram macros' controls take the reset two edges late and only at an edge, since an
  // asynchronous clear could change them inside a macro's setup window and write a wrong row.
  mds_sync #(.WIDTH(1)) u_bank_reset_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (reset_n),
    .data_out (bank_reset_n)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      sample_ready <= 1'b0;
    else
      sample_ready <= 1'b1;
  end

  // access handshake
  mds_sync #(.WIDTH(1)) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (access_request),
    .data_out (request_synced)
  );

  assign access_new = (request_synced != request_seen) && !access_busy;
  assign register_access = access_phase && !access_address[15];
  assign histogram_access = access_phase && access_address[15];
  assign access_complete = register_access || (histogram_waiting && read_done);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      access_busy <= 1'b0;
      access_phase <= 1'b0;
      histogram_waiting <= 1'b0;
      read_start <= 1'b0;
      access_acknowledge <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_phase <= access_new;
      read_start <= histogram_access;
      if (access_new)
        access_busy <= 1'b1;
      if (histogram_access)
        histogram_waiting <= 1'b1;
      if (access_complete) begin
        histogram_waiting <= 1'b0;
        access_busy <= 1'b0;
        request_seen <= !request_seen;
        access_acknowledge <= !access_acknowledge;
        if (register_access)
          access_read_data <= {32'd0, register_value};
        else
          access_read_data <= read_data;
      end
    end
  end

  // register decode
  assign offset = access_address[7:0];
  assign register_write = register_access && access_write;
  assign config_write = register_write && (state == IDLE) && (offset >= 8'h08) && (offset <= CONFIG_LAST);
  assign command_write = register_write && (offset == 8'h00);

  assign banks_owned = clear_start || clear_busy || bist_start || bist_busy;
  assign start_command = command_write && access_write_data[0] && !access_write_data[1] && !access_write_data[2] && !access_write_data[3] && (state == IDLE) && !banks_owned;
  assign stop_command = command_write && access_write_data[1] && ((state == WAIT) || (state == SCAN));
  assign clear_command = command_write && access_write_data[2] && (state == IDLE) && !banks_owned;
  assign bist_command = command_write && access_write_data[3] && !access_write_data[2] && (state == IDLE) && !banks_owned;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_start <= 1'b0;
      clear_start <= 1'b0;
      bist_start <= 1'b0;
      tap_write <= 1'b0;
      tap_settle <= 1'b0;
      tap_index <= '0;
      tap_value <= '0;
    end else begin
      scan_start <= start_command;
      clear_start <= clear_command;
      bist_start <= bist_command;
      tap_write <= config_write && (offset[7:6] == 2'b01) && ({1'b0, offset[5:2]} < TAP_COUNT);
      tap_settle <= tap_write;
      if (config_write) begin
        tap_index <= offset[5:2];
        tap_value <= access_write_data[11:0];
      end
    end
  end

  assign drops_clear = config_write && (offset == 8'h30);

  // configuration
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      track <= '0;
      wedge_start <= '0;
      wedges_per_track <= 10'd512;
      mu_shift <= 4'd8;
      adapt <= 1'b0;
      energy_threshold <= 21'h4000;
      energy_shift <= 5'd10;
      envelope_decay <= 4'd4;
      dropout_run <= 8'h10;
      dropout_level <= 10'h040;
      asperity_level <= 10'h1C0;
      drift_threshold <= 17'h200;
      gap_limit <= 8'd8;
      flag_enable <= 4'hF;
    end else if (config_write) begin
      case (offset)
        8'h08: track <= access_write_data[19:0];
        8'h0C: wedge_start <= access_write_data[8:0];
        8'h10: wedges_per_track <= access_write_data[9:0];
        8'h14: begin
          mu_shift <= access_write_data[3:0];
          adapt <= access_write_data[8];
        end
        8'h18: energy_threshold <= access_write_data[20:0];
        8'h1C: energy_shift <= access_write_data[4:0];
        8'h20: begin
          envelope_decay <= access_write_data[3:0];
          dropout_run <= access_write_data[15:8];
        end
        8'h24: begin
          dropout_level <= access_write_data[9:0];
          asperity_level <= access_write_data[25:16];
        end
        8'h28: drift_threshold <= access_write_data[16:0];
        8'h2C: begin
          gap_limit <= access_write_data[7:0];
          flag_enable <= access_write_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    case (offset[7:2])
      6'h01: begin
        register_value[1:0] = state;
        register_value[2] = clear_busy;
        register_value[3] = bist_busy;
        register_value[4] = bist_done;
        register_value[5] = bist_fail;
        register_value[15:8] = regions_queued;
      end
      6'h02: register_value[19:0] = track;
      6'h03: register_value[8:0] = wedge_start;
      6'h04: register_value[9:0] = wedges_per_track;
      6'h05: begin
        register_value[3:0] = mu_shift;
        register_value[8] = adapt;
      end
      6'h06: register_value[20:0] = energy_threshold;
      6'h07: register_value[4:0] = energy_shift;
      6'h08: begin
        register_value[3:0] = envelope_decay;
        register_value[15:8] = dropout_run;
      end
      6'h09: begin
        register_value[9:0] = dropout_level;
        register_value[25:16] = asperity_level;
      end
      6'h0A: register_value[16:0] = drift_threshold;
      6'h0B: begin
        register_value[7:0] = gap_limit;
        register_value[11:8] = flag_enable;
      end
      6'h0C: register_value[15:0] = region_drops;
      6'h0D: register_value = words;
      6'h20: register_value[15:0] = bist_cycles;
      default: begin
        for (int i = 0; i < TAPS; i++)
          if ((offset[7:6] == 2'b01) && (offset[5:2] == i[3:0]))
            register_value[11:0] = coefficients[12*i +: 12];
      end
    endcase
  end

  // input capture on the free clock
  assign accepting = ((state == WAIT) || (state == SCAN)) && !stop_command;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      wedge_strobe <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= rc_valid && accepting;
      wedge_strobe <= rc_wedge && accepting;
      if (rc_valid && accepting)
        word_data <= rc_data;
    end
  end

  assign first_strobe = wedge_strobe && (state == WAIT);
  assign drift_snapshot = first_strobe;

  // scan state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      drain_count <= '0;
      stop_close <= 1'b0;
    end else begin
      stop_close <= stop_command && ((state == SCAN) || first_strobe);
      if (state == DRAIN) begin
        if (drain_count != DRAIN_CYCLES)
          drain_count <= drain_count + 1'b1;
      end else begin
        drain_count <= '0;
      end
      case (state)
        IDLE: begin
          if (start_command)
            state <= WAIT;
        end
        WAIT: begin
          if (stop_command)
            state <= DRAIN;
          else if (wedge_strobe)
            state <= SCAN;
        end
        SCAN: begin
          if (stop_command)
            state <= DRAIN;
        end
        default: begin
          if ((drain_count == DRAIN_CYCLES) && !flush_busy)
            state <= IDLE;
        end
      endcase
    end
  end

  // strobe and scan state down the detector latency
  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 1; i <= LATENCY; i++)
        word_state[i] <= '0;
    end else begin
      word_state[1][3] <= word_valid && ((state == SCAN) || first_strobe);
      word_state[1][2] <= wedge_strobe;
      word_state[1][1] <= first_strobe;
      word_state[1][0] <= (wedge_strobe && (state == SCAN)) || stop_close;
      for (int i = 2; i <= LATENCY; i++)
        word_state[i] <= word_state[i-1];
    end
  end

  assign counted = word_state[LATENCY][3];
  assign wedge_open = word_state[LATENCY][2];
  assign wedge_first = word_state[LATENCY][1];
  assign wedge_close = word_state[LATENCY][0];

  // wedge numbering at the delayed strobe
  assign wedge_limit = ((wedges_per_track == 10'd0) || (wedges_per_track > 10'd512)) ? 10'd512 : wedges_per_track;
  assign wedge_next = ({1'b0, wedge} + 10'd1 >= wedge_limit) ? 9'd0 : wedge + 1'b1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      wedge <= '0;
    else if (wedge_open)
      wedge <= wedge_first ? wedge_start : wedge_next;
  end

  // binned words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      words <= '0;
    else if (config_write && (offset == 8'h34))
      words <= '0;
    else if (counted)
      words <= words + 1'b1;
  end

  // clock gate enables
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      activity <= '0;
    else if (word_valid || wedge_strobe)
      activity <= ACTIVITY_CYCLES;
    else if (activity != 6'd0)
      activity <= activity - 1'b1;
  end

  // a tap write needs a second edge to reach the registered tap copies
  assign datapath_clock_enable = scan_start || tap_write || tap_settle || ((state != IDLE) && (word_valid || wedge_strobe || (activity != 6'd0) || (state == DRAIN)));
  // the bank reset reaches the sequencer only at a bank edge, and the sequencer's own state gates that
  // clock, so the gate stays open while the reset is asserted
  assign bank_clock_enable = !bank_reset_n || bank_busy || wedge_close || clear_start || read_start || bist_start || bist_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      sample_drained <= 1'b0;
    else
      sample_drained <= (state == IDLE) && !flush_busy && !clear_busy && !bist_busy;
  end

endmodule
