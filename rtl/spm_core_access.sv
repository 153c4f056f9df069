// Core side of the register crossing

module spm_core_access
  import spm_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         scan_enable,

  // crossing, destination side
  input  logic         request_start,
  input  logic [138:0] request_data,
  output logic         request_done,
  output logic [31:0]  response_data,

  // configuration
  output logic         config_valid,
  output logic         config_enable,
  output logic [10:0]  config_width,
  output logic [10:0]  config_height,
  output logic [7:0]   config_position_threshold,
  output logic [15:0]  config_missing_threshold,

  // template store
  output logic         template_write_request,
  output logic         template_write_half,
  output logic [7:0]   template_write_number,
  output logic [127:0] template_write_data,
  input  logic         template_write_done,

  // result log
  output logic         log_read_request,
  output logic [7:0]   log_read_address,
  input  logic         log_read_done,
  input  logic [31:0]  log_read_data,

  // events and live bits
  input  logic         event_result,
  input  logic [2:0]   event_status,
  input  logic         event_frame_start,
  input  logic         event_line_size,
  input  logic         event_frame_size,
  input  logic         event_list_unsorted,
  input  logic         event_list_overflow,
  input  logic         event_frame_missed,
  input  logic         live_capturing,
  input  logic         live_searching
);

  // Request word, encoded in spm_apb
  localparam logic [1:0] REQUEST_CONFIG = 2'd0;
  localparam logic [1:0] REQUEST_TEMPLATE = 2'd1;
  localparam logic [1:0] REQUEST_READ = 2'd2;
  localparam logic [1:0] REQUEST_CLEAR = 2'd3;

  localparam int COUNTERS = 5;
  localparam int RESULT_COUNTER = 0;
  localparam int ERROR_COUNTER = 1;
  localparam int MISSING_COUNTER = 2;
  localparam int LOST_COUNTER = 3;
  localparam int FRAME_COUNTER = 4;

  logic [1:0] request_type;
  logic [8:0] request_address;
  logic [127:0] request_payload;

  logic config_load;
  logic config_clk;
  logic serve;
  logic register_read;
  logic clear_request;
  logic template_active;
  logic log_active;
  logic immediate_done;

  logic result_seen;
  logic [2:0] result_status;
  logic frame_seen;
  logic [4:0] sticky_set;
  logic [4:0] sticky;
  logic [4:0] sticky_clear;
  logic capturing;
  logic searching;

  logic [COUNTERS-1:0] counter_step;
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0] counter [COUNTERS];

  logic [31:0] status_word;
  logic [31:0] register_value;
  logic response_load;
  logic response_clk;

  // Request fields
  assign request_type = request_data[138:137];
  assign request_address = request_data[136:128];
  assign request_payload = request_data[127:0];

  // Configuration
  assign config_load = (request_start && request_type == REQUEST_CONFIG) || !core_reset_n;

  spm_clock_gate config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .scan_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_reset_n) begin
      config_enable <= 1'b0;
      config_width <= 11'd1024;
      config_height <= 11'd768;
      config_position_threshold <= 8'd8;
      config_missing_threshold <= 16'h2000;
    end else begin
      config_enable <= request_payload[0];
      config_width <= request_payload[11:1];
      config_height <= request_payload[22:12];
      config_position_threshold <= request_payload[30:23];
      config_missing_threshold <= request_payload[46:31];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      config_valid <= 1'b0;
    end else if (request_start && request_type == REQUEST_CONFIG) begin
      config_valid <= 1'b1;
    end
  end

  // Other requests take effect only once the core holds a configuration. Until then they come
  // from before a core reset, the APB side ends them with an error, and they are only acknowledged.
  assign serve = request_start && request_type != REQUEST_CONFIG && config_valid;
  assign register_read = serve && request_type == REQUEST_READ && !request_address[8];
  assign clear_request = serve && request_type == REQUEST_CLEAR;

  assign immediate_done = request_start && (request_type == REQUEST_CONFIG
                                            || !config_valid
                                            || request_type == REQUEST_CLEAR
                                            || register_read);

  // Template write, held until the store has written it
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      template_active <= 1'b0;
    end else if (serve && request_type == REQUEST_TEMPLATE) begin
      template_active <= 1'b1;
    end else if (template_write_done) begin
      template_active <= 1'b0;
    end
  end

  assign template_write_request = template_active;
  assign template_write_half = request_address[8];
  assign template_write_number = request_address[7:0];
  assign template_write_data = request_payload;

  // Log read, held until the result unit returns the entry
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      log_active <= 1'b0;
    end else if (serve && request_type == REQUEST_READ && request_address[8]) begin
      log_active <= 1'b1;
    end else if (log_read_done) begin
      log_active <= 1'b0;
    end
  end

  assign log_read_request = log_active;
  assign log_read_address = request_address[7:0];

  assign request_done = immediate_done
                     || (template_active && template_write_done)
                     || (log_active && log_read_done);

  // Register the events, which come from units across the block
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      result_seen <= 1'b0;
      frame_seen <= 1'b0;
      sticky_set <= '0;
      capturing <= 1'b0;
      searching <= 1'b0;
    end else begin
      result_seen <= event_result;
      frame_seen <= event_frame_start;
      sticky_set <= {event_frame_missed, event_frame_size, event_line_size,
                     event_list_overflow, event_list_unsorted};
      capturing <= live_capturing;
      searching <= live_searching;
    end
  end

  always_ff @(posedge clk_core) begin
    result_status <= event_status;
  end

  // Sticky status bits. An event in the cycle of a clear sets its bit all the same.
  assign sticky_clear = clear_request ? request_payload[4:0] : 5'd0;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Counters
  assign counter_step[RESULT_COUNTER] = result_seen;
  assign counter_step[ERROR_COUNTER] = result_seen && result_status == STATUS_POSITION_ERROR;
  assign counter_step[MISSING_COUNTER] = result_seen && result_status == STATUS_MISSING;
  assign counter_step[LOST_COUNTER] = result_seen && (result_status == STATUS_WINDOW_LOST
                                                      || result_status == STATUS_FRAME_MISSED);
  assign counter_step[FRAME_COUNTER] = frame_seen;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] counter_value;

    assign counter_load[i] = counter_step[i] || !core_reset_n;

    spm_clock_gate counter_gate (
      .clk         (clk_core),
      .enable      (counter_load[i]),
      .scan_enable (scan_enable),
      .gated_clk   (counter_clk[i])
    );

    always_ff @(posedge counter_clk[i]) begin
      if (!core_reset_n) begin
        counter_value <= '0;
      end else begin
        counter_value <= counter_value + 32'd1;
      end
    end

    assign counter[i] = counter_value;
  end

  // Register read
  assign status_word = {22'd0, searching, capturing, 3'd0, sticky};

  always_comb begin
    case (request_address[2:0])
      3'd0: register_value = status_word;
      3'd1: register_value = counter[RESULT_COUNTER];
      3'd2: register_value = counter[ERROR_COUNTER];
      3'd3: register_value = counter[MISSING_COUNTER];
      3'd4: register_value = counter[LOST_COUNTER];
      3'd5: register_value = counter[FRAME_COUNTER];
      default: register_value = '0;
    endcase
  end

  // Response, held while the acknowledge is up. Only a served read loads it, so a request
  // acknowledged again after a core reset leaves the value that the APB side may be sampling.
  assign response_load = register_read || (log_active && log_read_done);

  spm_clock_gate response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (log_active) begin
      response_data <= log_read_data;
    end else begin
      response_data <= register_value;
    end
  end

endmodule
