module mds_aon (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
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
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic        clamp_enable,
  output logic        sw_hold,
  output logic        fabric_ready,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  output logic [7:0]  region_read_pointer,
  output logic [6:0]  region_read_index,
  output logic [2:0]  record_read_pointer,
  output logic [1:0]  record_read_index,
  input  logic        sample_ready,
  input  logic        sample_drained,
  input  logic        access_acknowledge,
  input  logic [63:0] access_read_data,
  input  logic [2:0]  record_write_pointer,
  input  logic [34:0] region_read_data,
  input  logic [35:0] record_read_data
);

  // reset
  logic reset_sync;
  logic reset_n;

  // bus
  logic        request_valid;
  logic [1:0]  request_space;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;

  // power
  logic       ready;
  logic       hold;
  logic       power_control_write;
  logic [1:0] power_control_write_data;
  logic [1:0] power_control;
  logic [3:0] power_status;
  logic       isolated_event;
  logic       merge_idle;

  // region buffer
  logic        record_valid;
  logic [19:0] record_track;
  logic [8:0]  record_wedge;
  logic [6:0]  record_count;
  logic        record_release;
  logic        region_valid;
  logic [34:0] region_data;
  logic        region_pop;
  logic        queue_empty;
  logic [2:0]  records_queued;

  // merge
  logic             merge_clock;
  logic             merge_clock_enable;
  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0][8:0]  memory_address;
  logic [63:0]      memory_write_data;
  logic [1:0][63:0] memory_read_data;
  logic [1:0][63:0] macro_data;
  logic             list_read_request;
  logic [8:0]       list_read_index;
  logic             list_read_acknowledge;
  logic [63:0]      list_read_data;
  logic             list_clear_request;
  logic             list_clear_acknowledge;
  logic             pass_done;
  logic             pass_abort;
  logic [9:0]       pass_overflow;
  logic [15:0]      pass_cycles;
  logic [9:0]       list_count;
  logic             active_bank;
  logic             pass_active;
  logic             merge_busy;

  // list bist
  logic        bist_start;
  logic        bist_block;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_write_data;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] bist_cycles;

  // reset release, bypassed in test mode
  mds_sync u_reset_sync (
    .clock    (fabric_clk),
    .reset_n  (fabric_rst_n),
    .data_in  (1'b1),
    .data_out (reset_sync)
  );

  assign reset_n = test_mode ? fabric_rst_n : reset_sync;

  mds_ahb u_ahb (
    .clock              (fabric_clk),
    .reset_n            (fabric_rst_n),
    .core_ready         (reset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request_valid      (request_valid),
    .request_space      (request_space),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  mds_regs u_regs (
    .clock                    (fabric_clk),
    .reset_n                  (reset_n),
    .request_valid            (request_valid),
    .request_space            (request_space),
    .request_address          (request_address),
    .request_write            (request_write),
    .request_write_data       (request_write_data),
    .response_valid           (response_valid),
    .response_error           (response_error),
    .response_read_data       (response_read_data),
    .irq                      (irq),
    .power_control_write      (power_control_write),
    .power_control_write_data (power_control_write_data),
    .power_control            (power_control),
    .power_status             (power_status),
    .ready                    (ready),
    .isolated                 (clamp_enable),
    .hold                     (hold),
    .isolated_event           (isolated_event),
    .access_request           (access_request),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_write_data        (access_write_data),
    .access_acknowledge       (access_acknowledge),
    .access_read_data         (access_read_data),
    .list_read_request        (list_read_request),
    .list_read_index          (list_read_index),
    .list_read_acknowledge    (list_read_acknowledge),
    .list_read_data           (list_read_data),
    .list_clear_request       (list_clear_request),
    .list_clear_acknowledge   (list_clear_acknowledge),
    .pass_done                (pass_done),
    .pass_abort               (pass_abort),
    .pass_overflow            (pass_overflow),
    .pass_cycles              (pass_cycles),
    .list_count               (list_count),
    .active_bank              (active_bank),
    .pass_active              (pass_active),
    .records_queued           (records_queued),
    .queue_empty              (queue_empty),
    .bist_start               (bist_start),
    .bist_busy                (bist_busy),
    .bist_done                (bist_done),
    .bist_fail                (bist_fail),
    .bist_cycles              (bist_cycles)
  );

  assign merge_idle = !pass_active & !record_valid;

  mds_pwr u_pwr (
    .clock              (fabric_clk),
    .reset_n            (reset_n),
    .test_mode          (test_mode),
    .control_write      (power_control_write),
    .control_write_data (power_control_write_data),
    .sample_ready       (sample_ready),
    .sample_drained     (sample_drained),
    .queue_empty        (queue_empty),
    .merge_idle         (merge_idle),
    .ready              (ready),
    .fabric_ready       (fabric_ready),
    .clamp_enable       (clamp_enable),
    .hold               (hold),
    .sw_hold            (sw_hold),
    .control            (power_control),
    .status             (power_status),
    .isolated_event     (isolated_event)
  );

  mds_rbuf_rd u_rbuf_rd (
    .clock                (fabric_clk),
    .reset_n              (reset_n),
    .ready                (ready),
    .record_write_pointer (record_write_pointer),
    .region_read_data     (region_read_data),
    .record_read_data     (record_read_data),
    .region_read_pointer  (region_read_pointer),
    .region_read_index    (region_read_index),
    .record_read_pointer  (record_read_pointer),
    .record_read_index    (record_read_index),
    .record_valid         (record_valid),
    .record_track         (record_track),
    .record_wedge         (record_wedge),
    .record_count         (record_count),
    .record_release       (record_release),
    .region_valid         (region_valid),
    .region_data          (region_data),
    .region_pop           (region_pop),
    .queue_empty          (queue_empty),
    .records_queued       (records_queued)
  );

  // merge clock branch
  assign bist_block = bist_start | bist_busy;
  assign merge_clock_enable = !queue_empty | record_valid | merge_busy | (list_read_request != list_read_acknowledge) | (list_clear_request != list_clear_acknowledge) | bist_block;

  mds_clock_gate u_cg_merge (
    .clock       (fabric_clk),
    .enable      (merge_clock_enable),
    .test_enable (test_mode),
    .gated_clock (merge_clock)
  );

  mds_merge u_merge (
    .clock                  (merge_clock),
    .reset_n                (reset_n),
    .ready                  (ready),
    .bist_block             (bist_block),
    .record_valid           (record_valid),
    .record_track           (record_track),
    .record_wedge           (record_wedge),
    .record_count           (record_count),
    .record_release         (record_release),
    .region_valid           (region_valid),
    .region_data            (region_data),
    .region_pop             (region_pop),
    .memory_enable          (memory_enable),
    .memory_write           (memory_write),
    .memory_address         (memory_address),
    .memory_write_data      (memory_write_data),
    .memory_read_data       (memory_read_data),
    .macro_data             (macro_data),
    .list_read_request      (list_read_request),
    .list_read_index        (list_read_index),
    .list_read_acknowledge  (list_read_acknowledge),
    .list_read_data         (list_read_data),
    .list_clear_request     (list_clear_request),
    .list_clear_acknowledge (list_clear_acknowledge),
    .pass_done              (pass_done),
    .pass_abort             (pass_abort),
    .pass_overflow          (pass_overflow),
    .pass_cycles            (pass_cycles),
    .list_count             (list_count),
    .active_bank            (active_bank),
    .pass_active            (pass_active),
    .busy                   (merge_busy)
  );

  // list banks
  mds_sram u_l0 (
    .clock              (merge_clock),
    .enable             (memory_enable[0]),
    .write              (memory_write[0]),
    .address            (memory_address[0]),
    .write_data         (memory_write_data),
    .read_data          (memory_read_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  mds_sram u_l1 (
    .clock              (merge_clock),
    .enable             (memory_enable[1]),
    .write              (memory_write[1]),
    .address            (memory_address[1]),
    .write_data         (memory_write_data),
    .read_data          (memory_read_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // list bist, compared from the captured macro outputs
  mds_mbist #(
    .NUMBER_OF_MACROS (2)
  ) u_mbist (
    .clock         (merge_clock),
    .reset_n       (reset_n),
    .start         (bist_start),
    .bist_enable   (bist_enable),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .address       (bist_address),
    .write_data    (bist_write_data),
    .read_data     (macro_data),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .cycles        (bist_cycles)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
