module mds_mbist #(
  parameter int NUMBER_OF_MACROS = 8,
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   start,
  output logic                                   bist_enable,
  output logic                                   memory_enable,
  output logic                                   write,
  output logic [ADDRESS_WIDTH-1:0]               address,
  output logic [DATA_WIDTH-1:0]                  write_data,
  input  logic [NUMBER_OF_MACROS*DATA_WIDTH-1:0] read_data,
  output logic                                   busy,
  output logic                                   done,
  output logic                                   fail,
  output logic [15:0]                            cycles
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [2:0] LEAVE = 3'd5;

  localparam logic [3:0] LAST_ELEMENT = 4'd9;
  localparam logic [ADDRESS_WIDTH-1:0] TOP_ADDRESS = '1;

  // pattern codes
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] EVEN = 2'd2;
  localparam logic [1:0] ODD = 2'd3;

  logic [2:0]               state;
  logic [3:0]               element;
  logic                     operation;
  logic [ADDRESS_WIDTH-1:0] position;
  logic [1:0]               finish_count;

  logic                     element_down;
  logic                     element_double;
  logic                     operation_write;
  logic [1:0]               operation_value;
  logic                     parity;
  logic [1:0]               pattern;
  logic [1:0]               pattern_bits;
  logic                     last_operation;
  logic                     last_address;

  logic                     read_issued;
  logic                     read_pending;
  logic                     read_compare;
  logic [1:0]               pattern_issued;
  logic [1:0]               pattern_pending;
  logic [1:0]               pattern_compare;
  logic [DATA_WIDTH-1:0]    expected;
  logic [NUMBER_OF_MACROS-1:0] mismatch;

  // march c- then checkerboard
  always_comb begin
    element_down = 1'b0;
    element_double = 1'b0;
    operation_write = 1'b0;
    operation_value = ZEROS;
    case (element)
      4'd0: begin
        operation_write = 1'b1;
      end
      4'd1: begin
        element_double = 1'b1;
        operation_write = operation;
        operation_value = operation ? ONES : ZEROS;
      end
      4'd2: begin
        element_double = 1'b1;
        operation_write = operation;
        operation_value = operation ? ZEROS : ONES;
      end
      4'd3: begin
        element_down = 1'b1;
        element_double = 1'b1;
        operation_write = operation;
        operation_value = operation ? ONES : ZEROS;
      end
      4'd4: begin
        element_down = 1'b1;
        element_double = 1'b1;
        operation_write = operation;
        operation_value = operation ? ZEROS : ONES;
      end
      4'd5: begin
        operation_value = ZEROS;
      end
      4'd6: begin
        operation_write = 1'b1;
        operation_value = EVEN;
      end
      4'd7: begin
        operation_value = EVEN;
      end
      4'd8: begin
        operation_write = 1'b1;
        operation_value = ODD;
      end
      default: begin
        operation_value = ODD;
      end
    endcase
  end

  // checkerboard phase from the address parity
  assign parity = ^position;

  always_comb begin
    pattern = operation_value;
    if (operation_value[1])
      pattern = {1'b1, operation_value[0] ^ parity};
  end

  always_comb begin
    case (pattern)
      ZEROS: pattern_bits = 2'b00;
      ONES: pattern_bits = 2'b11;
      EVEN: pattern_bits = 2'b01;
      default: pattern_bits = 2'b10;
    endcase
  end

  assign last_operation = !element_double || operation;
  assign last_address = element_down ? (position == '0) : (position == TOP_ADDRESS);

  // sequencer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= '0;
      operation <= 1'b0;
      position <= '0;
      finish_count <= '0;
      bist_enable <= 1'b0;
      memory_enable <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
      pattern_issued <= ZEROS;
    end else begin
      memory_enable <= 1'b0;
      write <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= ENTER;
        end
        ENTER: begin
          bist_enable <= 1'b1;
          element <= '0;
          operation <= 1'b0;
          position <= '0;
          state <= SETTLE;
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          memory_enable <= 1'b1;
          write <= operation_write;
          address <= position;
          write_data <= {(DATA_WIDTH / 2){pattern_bits}};
          pattern_issued <= pattern;
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              position <= element_down ? position - 1'b1 : position + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              finish_count <= '0;
              state <= FINISH;
            end else begin
              element <= element + 1'b1;
              position <= (element == 4'd2 || element == 4'd3) ? TOP_ADDRESS : '0;
            end
          end
        end
        FINISH: begin
          finish_count <= finish_count + 1'b1;
          if (finish_count == 2'd3) begin
            bist_enable <= 1'b0;
            state <= LEAVE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // read compare, two cycles after the read is issued
  assign read_issued = memory_enable && !write;

  always_comb begin
    case (pattern_compare)
      ZEROS: expected = '0;
      ONES: expected = '1;
      EVEN: expected = {(DATA_WIDTH / 2){2'b01}};
      default: expected = {(DATA_WIDTH / 2){2'b10}};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_compare <= 1'b0;
      pattern_pending <= ZEROS;
      pattern_compare <= ZEROS;
      mismatch <= '0;
    end else begin
      read_pending <= read_issued;
      read_compare <= read_pending;
      pattern_pending <= pattern_issued;
      pattern_compare <= pattern_pending;
      for (int m = 0; m < NUMBER_OF_MACROS; m++)
        mismatch[m] <= read_compare && (read_data[m*DATA_WIDTH +: DATA_WIDTH] != expected);
    end
  end

  // result
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      cycles <= '0;
    end else begin
      if (state == IDLE && start) begin
        done <= 1'b0;
        fail <= 1'b0;
        cycles <= '0;
      end else begin
        if (busy && cycles != 16'hFFFF)
          cycles <= cycles + 1'b1;
        if (|mismatch)
          fail <= 1'b1;
        if (state == LEAVE)
          done <= 1'b1;
      end
    end
  end

endmodule
