module mds_ahb (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_ready,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request_valid,
  output logic [1:0]  request_space,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] SPACE_ALWAYS_ON = 2'd0;
  localparam logic [1:0] SPACE_SAMPLE = 2'd1;
  localparam logic [1:0] SPACE_LIST = 2'd2;
  localparam logic [1:0] SPACE_HISTOGRAM = 2'd3;

  localparam logic [5:0] LAST_ALWAYS_ON_INDEX = 6'd14;
  localparam logic [5:0] LAST_SAMPLE_INDEX = 6'd13;
  localparam logic [5:0] FIRST_TAP_INDEX = 6'd16;
  localparam logic [5:0] BIST_CYCLES_INDEX = 6'd32;

  logic       transfer;
  logic [5:0] word_index;
  logic       tap_listed;
  logic       always_on_listed;
  logic       sample_listed;
  logic       list_space;
  logic       histogram_space;
  logic [1:0] space;
  logic       mapped;
  logic       read_only;
  logic       decode_error;

  logic       data_phase;
  logic       data_phase_error;
  logic       error_second;
  logic [1:0] data_phase_space;
  logic [15:0] data_phase_address;
  logic       data_phase_write;

  // address decode
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_index = ahb_haddr[7:2];
  assign tap_listed = (word_index >= FIRST_TAP_INDEX) && (word_index < FIRST_TAP_INDEX + 6'(mds_pkg::TAPS));
  assign always_on_listed = (ahb_haddr[15:8] == 8'h00) && (word_index <= LAST_ALWAYS_ON_INDEX);
  assign sample_listed = (ahb_haddr[15:8] == 8'h01) && ((word_index <= LAST_SAMPLE_INDEX) || tap_listed || (word_index == BIST_CYCLES_INDEX));
  assign list_space = ahb_haddr[15:12] == 4'h1;
  assign histogram_space = ahb_haddr[15];
  assign mapped = always_on_listed | sample_listed | list_space | histogram_space;
  assign read_only = list_space | histogram_space;
  assign decode_error = !mapped || (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || (read_only && ahb_hwrite);

  always_comb begin
    space = SPACE_ALWAYS_ON;
    if (histogram_space) begin
      space = SPACE_HISTOGRAM;
    end else if (list_space) begin
      space = SPACE_LIST;
    end else if (sample_listed) begin
      space = SPACE_SAMPLE;
    end
  end

  // address phase and response, reset straight from the port
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_phase <= 1'b0;
      data_phase_error <= 1'b0;
      data_phase_space <= SPACE_ALWAYS_ON;
      data_phase_address <= '0;
      data_phase_write <= 1'b0;
      error_second <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
      end

      if (error_second) begin
        ahb_hreadyout <= 1'b1;
        error_second <= 1'b0;
      end

      if (data_phase && core_ready) begin
        if (data_phase_error) begin
          data_phase <= 1'b0;
          ahb_hresp <= 1'b1;
          error_second <= 1'b1;
        end else if (response_valid) begin
          data_phase <= 1'b0;
          if (response_error) begin
            ahb_hresp <= 1'b1;
            error_second <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_read_data;
          end
        end
      end

      if (transfer) begin
        data_phase <= 1'b1;
        data_phase_error <= decode_error;
        data_phase_space <= space;
        data_phase_address <= ahb_haddr;
        data_phase_write <= ahb_hwrite;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // request to the register block
  assign request_valid = data_phase & core_ready & !data_phase_error;
  assign request_space = data_phase_space;
  assign request_address = data_phase_address;
  assign request_write = data_phase_write;
  assign request_write_data = ahb_hwdata;

endmodule
