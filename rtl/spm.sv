// Irkut-SPM symbology position monitor

module spm
  import spm_pkg::*;
(
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // pixel tap
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // command port
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // result port
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  spm_reset_sync core_reset (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  spm_reset_sync apb_reset (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .scan_mode   (scan_mode),
    .reset_n     (apb_reset_n)
  );

  // configuration in the core
  logic        config_valid;
  logic        config_enable;
  logic [10:0] config_width;
  logic [10:0] config_height;
  logic [7:0]  config_position_threshold;
  logic [15:0] config_missing_threshold;

  // register crossing
  logic         apb_request_start;
  logic [138:0] apb_request_data;
  logic         apb_request_ready;
  logic         apb_request_done;
  logic [31:0]  apb_response_data;
  logic         core_request_start;
  logic [138:0] core_request_data;
  logic         core_request_done;
  logic [31:0]  core_response_data;

  spm_apb apb (
    .pclk          (pclk),
    .apb_reset_n   (apb_reset_n),
    .scan_enable   (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:2]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .config_valid  (config_valid),
    .request_start (apb_request_start),
    .request_data  (apb_request_data),
    .request_ready (apb_request_ready),
    .request_done  (apb_request_done),
    .response_data (apb_response_data)
  );

  spm_cdc_handshake #(
    .REQUEST_WIDTH  (139),
    .RESPONSE_WIDTH (32)
  ) register_crossing (
    .scan_enable          (scan_en),
    .source_clk           (pclk),
    .source_reset_n       (apb_reset_n),
    .source_reset_pin_n   (presetn),
    .source_start         (apb_request_start),
    .source_data          (apb_request_data),
    .source_ready         (apb_request_ready),
    .source_done          (apb_request_done),
    .source_response      (apb_response_data),
    .destination_clk      (clk_core),
    .destination_reset_n  (core_reset_n),
    .destination_start    (core_request_start),
    .destination_data     (core_request_data),
    .destination_done     (core_request_done),
    .destination_response (core_response_data)
  );

  // core side of the registers
  logic         template_write_request;
  logic         template_write_half;
  logic [7:0]   template_write_number;
  logic [127:0] template_write_data;
  logic         template_write_done;
  logic         log_read_request;
  logic [7:0]   log_read_address;
  logic         log_read_done;
  logic [31:0]  log_read_data;
  logic         event_result;
  logic [2:0]   event_status;
  logic         event_frame_start;
  logic         event_line_size;
  logic         event_frame_size;
  logic         event_list_unsorted;
  logic         event_list_overflow;
  logic         event_frame_missed;
  logic         live_capturing;
  logic         live_searching;

  spm_core_access core_access (
    .clk_core                  (clk_core),
    .core_reset_n              (core_reset_n),
    .scan_enable               (scan_en),
    .request_start             (core_request_start),
    .request_data              (core_request_data),
    .request_done              (core_request_done),
    .response_data             (core_response_data),
    .config_valid              (config_valid),
    .config_enable             (config_enable),
    .config_width              (config_width),
    .config_height             (config_height),
    .config_position_threshold (config_position_threshold),
    .config_missing_threshold  (config_missing_threshold),
    .template_write_request    (template_write_request),
    .template_write_half       (template_write_half),
    .template_write_number     (template_write_number),
    .template_write_data       (template_write_data),
    .template_write_done       (template_write_done),
    .log_read_request          (log_read_request),
    .log_read_address          (log_read_address),
    .log_read_done             (log_read_done),
    .log_read_data             (log_read_data),
    .event_result              (event_result),
    .event_status              (event_status),
    .event_frame_start         (event_frame_start),
    .event_line_size           (event_line_size),
    .event_frame_size          (event_frame_size),
    .event_list_unsorted       (event_list_unsorted),
    .event_list_overflow       (event_list_overflow),
    .event_frame_missed        (event_frame_missed),
    .live_capturing            (live_capturing),
    .live_searching            (live_searching)
  );

  // line capture
  logic        capture_write_valid;
  logic [3:0]  capture_write_bank;
  logic [7:0]  capture_write_address;
  logic [63:0] capture_write_data;
  logic [15:0] capture_line;
  logic [15:0] capture_lines_written;
  logic        capture_frame_start;
  logic [15:0] capture_frame_line;
  logic [10:0] capture_frame_width;
  logic [10:0] capture_frame_height;

  spm_capture capture (
    .clk_core              (clk_core),
    .core_reset_n          (core_reset_n),
    .scan_enable           (scan_en),
    .pix_data              (pix_data),
    .pix_valid             (pix_valid),
    .pix_line_start        (pix_line_start),
    .pix_frame_start       (pix_frame_start),
    .config_enable         (config_enable),
    .config_width          (config_width),
    .config_height         (config_height),
    .capture_write_valid   (capture_write_valid),
    .capture_write_bank    (capture_write_bank),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data),
    .capture_line          (capture_line),
    .capture_lines_written (capture_lines_written),
    .capture_frame_start   (capture_frame_start),
    .capture_frame_line    (capture_frame_line),
    .capture_frame_width   (capture_frame_width),
    .capture_frame_height  (capture_frame_height),
    .event_frame_start     (event_frame_start),
    .event_line_size       (event_line_size),
    .event_frame_size      (event_frame_size),
    .live_capturing        (live_capturing)
  );

  // command port
  logic        list_write_valid;
  logic        list_write_ready;
  logic [7:0]  list_write_address;
  logic [63:0] list_write_data;
  logic        list_write_last;
  logic        list_retire;
  logic        list_retire_half;
  logic [1:0]  port_list_closed;
  logic [1:0]  port_list_holding;

  spm_cmd_in cmd_in (
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .scan_enable         (scan_en),
    .cmd_data            (cmd_data),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .list_write_valid    (list_write_valid),
    .list_write_ready    (list_write_ready),
    .list_write_address  (list_write_address),
    .list_write_data     (list_write_data),
    .list_write_last     (list_write_last),
    .list_retire         (list_retire),
    .list_retire_half    (list_retire_half),
    .port_list_closed    (port_list_closed),
    .port_list_holding   (port_list_holding),
    .event_list_overflow (event_list_overflow)
  );

  // template store
  logic         template_fetch_valid;
  logic [7:0]   template_fetch_number;
  logic [255:0] template_fetch_data;

  spm_template_store template_store (
    .clk_core               (clk_core),
    .core_reset_n           (core_reset_n),
    .template_fetch_valid   (template_fetch_valid),
    .template_fetch_number  (template_fetch_number),
    .template_fetch_data    (template_fetch_data),
    .template_write_request (template_write_request),
    .template_write_half    (template_write_half),
    .template_write_number  (template_write_number),
    .template_write_data    (template_write_data),
    .template_write_done    (template_write_done)
  );

  // sequencer
  logic                job_valid;
  logic                job_ready;
  logic [9:0]          job_x;
  logic [15:0]         job_ring_line;
  logic [255:0]        job_template;
  logic [7:0]          job_foreground;
  logic [7:0]          job_background;
  logic [OFFSETS-1:0]  job_valid_x;
  logic [OFFSETS-1:0]  job_valid_y;
  logic                search_reading;
  logic                measure_taken;
  logic                desc_valid;
  logic                desc_ready;
  logic [15:0]         desc_tag;
  logic [1:0]          desc_kind;
  logic                desc_unsorted;
  logic [6:0]          desc_index;
  logic                desc_half;
  logic                desc_final;
  logic                desc_measured;
  logic [2:0]          desc_status;

  spm_sequencer sequencer (
    .clk_core              (clk_core),
    .core_reset_n          (core_reset_n),
    .scan_enable           (scan_en),
    .capture_line          (capture_line),
    .capture_lines_written (capture_lines_written),
    .capture_frame_start   (capture_frame_start),
    .capture_frame_line    (capture_frame_line),
    .capture_frame_width   (capture_frame_width),
    .capture_frame_height  (capture_frame_height),
    .port_list_closed      (port_list_closed),
    .port_list_holding     (port_list_holding),
    .list_write_valid      (list_write_valid),
    .list_write_ready      (list_write_ready),
    .list_write_address    (list_write_address),
    .list_write_data       (list_write_data),
    .list_write_last       (list_write_last),
    .list_retire           (list_retire),
    .list_retire_half      (list_retire_half),
    .template_fetch_valid  (template_fetch_valid),
    .template_fetch_number (template_fetch_number),
    .template_fetch_data   (template_fetch_data),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_x                 (job_x),
    .job_ring_line         (job_ring_line),
    .job_template          (job_template),
    .job_foreground        (job_foreground),
    .job_background        (job_background),
    .job_valid_x           (job_valid_x),
    .job_valid_y           (job_valid_y),
    .search_reading        (search_reading),
    .measure_taken         (measure_taken),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_tag              (desc_tag),
    .desc_kind             (desc_kind),
    .desc_unsorted         (desc_unsorted),
    .desc_index            (desc_index),
    .desc_half             (desc_half),
    .desc_final            (desc_final),
    .desc_measured         (desc_measured),
    .desc_status           (desc_status),
    .event_list_unsorted   (event_list_unsorted),
    .event_frame_missed    (event_frame_missed),
    .live_searching        (live_searching)
  );

  // line banks
  logic [BANKS-1:0]        bank_read_request;
  logic [BANKS-1:0][7:0]   bank_read_address;
  logic [BANKS-1:0]        bank_read_grant;
  logic [BANKS-1:0][63:0]  bank_read_data;

  spm_line_banks line_banks (
    .clk_core              (clk_core),
    .capture_write_valid   (capture_write_valid),
    .capture_write_bank    (capture_write_bank),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data),
    .read_request          (bank_read_request),
    .read_address          (bank_read_address),
    .read_grant            (bank_read_grant),
    .read_data             (bank_read_data)
  );

  // search control
  logic [BANKS-1:0][ROW_WORDS-1:0]       row_load;
  logic [4:0]                            stream_position;
  logic [BANKS-1:0][TEMPLATE_SIZE-1:0]   stream_template;
  logic [COLUMNS-1:0][OFFSETS-1:0]       stream_column_mask;
  logic [7:0]                            stream_foreground;
  logic [7:0]                            stream_background;
  logic                                  partial_valid;
  logic                                  partial_row_last;
  logic [3:0]                            partial_row;
  logic [OFFSETS-1:0]                    partial_row_valid;
  logic [7:0]                            fit_position_threshold;
  logic [15:0]                           fit_missing_threshold;

  spm_search_control search_control (
    .clk_core                  (clk_core),
    .core_reset_n              (core_reset_n),
    .scan_en                   (scan_en),
    .job_valid                 (job_valid),
    .job_ready                 (job_ready),
    .job_x                     (job_x),
    .job_ring_line             (job_ring_line),
    .job_template              (job_template),
    .job_foreground            (job_foreground),
    .job_background            (job_background),
    .job_valid_x               (job_valid_x),
    .job_valid_y               (job_valid_y),
    .search_reading            (search_reading),
    .config_position_threshold (config_position_threshold),
    .config_missing_threshold  (config_missing_threshold),
    .read_request              (bank_read_request),
    .read_address              (bank_read_address),
    .read_grant                (bank_read_grant),
    .row_load                  (row_load),
    .stream_position           (stream_position),
    .stream_template           (stream_template),
    .stream_column_mask        (stream_column_mask),
    .stream_foreground         (stream_foreground),
    .stream_background         (stream_background),
    .partial_valid             (partial_valid),
    .partial_row_last          (partial_row_last),
    .partial_row               (partial_row),
    .partial_row_valid         (partial_row_valid),
    .fit_position_threshold    (fit_position_threshold),
    .fit_missing_threshold     (fit_missing_threshold)
  );

  // SAD slices, one beside each bank
  logic [BANKS-1:0][OFFSETS-1:0][PARTIAL_WIDTH-1:0] partial_sums;

  for (genvar slice = 0; slice < BANKS; slice++) begin : sad_slice
    spm_sad_row sad_row (
      .clk_core           (clk_core),
      .scan_en            (scan_en),
      .read_data          (bank_read_data[slice]),
      .row_load           (row_load[slice]),
      .stream_position    (stream_position),
      .stream_template    (stream_template[slice]),
      .stream_column_mask (stream_column_mask),
      .stream_foreground  (stream_foreground),
      .stream_background  (stream_background),
      .partial_sums       (partial_sums[slice])
    );
  end

  // SAD map and minimum
  logic                         minimum_ready;
  logic                         minimum_valid;
  logic [SAD_WIDTH-1:0]         minimum_sad;
  logic [3:0]                   minimum_column;
  logic [3:0]                   minimum_row;
  logic [3:0][SAD_WIDTH-1:0]    neighbour_sad;
  logic [3:0]                   neighbour_valid;

  spm_sad_sum sad_sum (
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .partial_sums      (partial_sums),
    .partial_valid     (partial_valid),
    .partial_row_last  (partial_row_last),
    .partial_row       (partial_row),
    .partial_row_valid (partial_row_valid),
    .minimum_ready     (minimum_ready),
    .minimum_valid     (minimum_valid),
    .minimum_sad       (minimum_sad),
    .minimum_column    (minimum_column),
    .minimum_row       (minimum_row),
    .neighbour_sad     (neighbour_sad),
    .neighbour_valid   (neighbour_valid)
  );

  // fit and flags
  logic        measure_valid;
  logic [2:0]  measure_status;
  logic [7:0]  measure_offset_x;
  logic [7:0]  measure_offset_y;
  logic [15:0] measure_sad;

  spm_fit fit (
    .clk_core               (clk_core),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .minimum_ready          (minimum_ready),
    .minimum_valid          (minimum_valid),
    .minimum_sad            (minimum_sad),
    .minimum_column         (minimum_column),
    .minimum_row            (minimum_row),
    .neighbour_sad          (neighbour_sad),
    .neighbour_valid        (neighbour_valid),
    .fit_position_threshold (fit_position_threshold),
    .fit_missing_threshold  (fit_missing_threshold),
    .measure_valid          (measure_valid),
    .measure_status         (measure_status),
    .measure_offset_x       (measure_offset_x),
    .measure_offset_y       (measure_offset_y),
    .measure_sad            (measure_sad)
  );

  // results
  spm_result result (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_enable      (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_tag         (desc_tag),
    .desc_kind        (desc_kind),
    .desc_unsorted    (desc_unsorted),
    .desc_index       (desc_index),
    .desc_half        (desc_half),
    .desc_final       (desc_final),
    .desc_measured    (desc_measured),
    .desc_status      (desc_status),
    .measure_valid    (measure_valid),
    .measure_status   (measure_status),
    .measure_offset_x (measure_offset_x),
    .measure_offset_y (measure_offset_y),
    .measure_sad      (measure_sad),
    .measure_taken    (measure_taken),
    .list_retire      (list_retire),
    .list_retire_half (list_retire_half),
    .log_read_request (log_read_request),
    .log_read_address (log_read_address),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .event_result     (event_result),
    .event_status     (event_status),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready)
  );

  // Chains are stitched after placement; the ports stand here so the RTL and the layout agree.
  assign scan_out = '0;

endmodule
