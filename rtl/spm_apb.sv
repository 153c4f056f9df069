// APB3 register slave

module spm_apb (
  input  logic         pclk,
  input  logic         apb_reset_n,
  input  logic         scan_enable,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core state, clk_core domain
  input  logic         config_valid,

  // crossing, source side
  output logic         request_start,
  output logic [138:0] request_data,
  input  logic         request_ready,
  input  logic         request_done,
  input  logic [31:0]  response_data
);

  // Request word, decoded again in spm_core_access
  localparam logic [1:0] REQUEST_CONFIG = 2'd0;
  localparam logic [1:0] REQUEST_TEMPLATE = 2'd1;
  localparam logic [1:0] REQUEST_READ = 2'd2;
  localparam logic [1:0] REQUEST_CLEAR = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;

  logic select_id;
  logic select_ctrl;
  logic select_size;
  logic select_threshold;
  logic select_sync;
  logic [3:0] select_data;
  logic select_template_write;
  logic select_status;
  logic select_counter;
  logic select_log;
  logic core_access;

  logic setup;
  logic in_transfer;
  logic complete;
  logic write_complete;

  logic valid_synced;
  logic valid_previous;
  logic config_pending;
  logic config_in_flight;
  logic config_synced;
  logic access_waiting;
  logic access_launched;
  logic access_error;
  logic access_finish;
  logic launch_config;
  logic launch_access;

  logic ctrl_enable;
  logic [10:0] size_width;
  logic [10:0] size_height;
  logic [7:0] threshold_position;
  logic [15:0] threshold_missing;
  logic [31:0] staging [4];

  logic ctrl_load;
  logic size_load;
  logic threshold_load;
  logic [3:0] staging_load;
  logic ctrl_clk;
  logic size_clk;
  logic threshold_clk;
  logic [3:0] staging_clk;

  logic [31:0] local_read_data;
  logic [31:0] finish_data;
  logic read_data_load;
  logic read_data_clk;
  logic pready;
  logic pslverr;
  logic [31:0] prdata;

  logic [138:0] config_request;
  logic [138:0] access_request;
  logic [8:0] read_index;

  // Address decode, on the word address since accesses are word-aligned
  assign select_id = apb_paddr == 10'h000;
  assign select_ctrl = apb_paddr == 10'h001;
  assign select_size = apb_paddr == 10'h002;
  assign select_threshold = apb_paddr == 10'h003;
  assign select_sync = apb_paddr == 10'h004;
  assign select_data[0] = apb_paddr == 10'h008;
  assign select_data[1] = apb_paddr == 10'h009;
  assign select_data[2] = apb_paddr == 10'h00A;
  assign select_data[3] = apb_paddr == 10'h00B;
  assign select_template_write = apb_paddr == 10'h00C;
  assign select_status = apb_paddr == 10'h010;
  assign select_counter = apb_paddr >= 10'h011 && apb_paddr <= 10'h015;
  assign select_log = apb_paddr[11:10] == 2'b01;

  // Writes to read-only core registers are ignored locally
  assign core_access = (select_template_write && apb_pwrite)
                    || select_status
                    || ((select_counter || select_log) && !apb_pwrite);

  // APB phases
  // A transfer starts at its setup phase, or at an access phase whose setup phase fell in reset.
  assign setup = apb_psel && !in_transfer;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      in_transfer <= 1'b0;
    end else if (setup) begin
      in_transfer <= 1'b1;
    end else if (complete) begin
      in_transfer <= 1'b0;
    end
  end

  assign complete = apb_psel && apb_penable && pready;
  assign write_complete = complete && apb_pwrite;

  // Core state
  spm_sync valid_sync (
    .clk      (pclk),
    .data_in  (config_valid),
    .data_out (valid_synced)
  );

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      valid_previous <= 1'b0;
    end else begin
      valid_previous <= valid_synced;
    end
  end

  assign config_synced = valid_synced && !config_pending && !config_in_flight;

  // Configuration registers
  assign ctrl_load = (write_complete && select_ctrl) || !apb_reset_n;
  assign size_load = (write_complete && select_size) || !apb_reset_n;
  assign threshold_load = (write_complete && select_threshold) || !apb_reset_n;

  spm_clock_gate ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_load),
    .scan_enable (scan_enable),
    .gated_clk   (ctrl_clk)
  );

  spm_clock_gate size_gate (
    .clk         (pclk),
    .enable      (size_load),
    .scan_enable (scan_enable),
    .gated_clk   (size_clk)
  );

  spm_clock_gate threshold_gate (
    .clk         (pclk),
    .enable      (threshold_load),
    .scan_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!apb_reset_n) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge size_clk) begin
    if (!apb_reset_n) begin
      size_width <= 11'd1024;
      size_height <= 11'd768;
    end else begin
      size_width <= apb_pwdata[10:0];
      size_height <= apb_pwdata[26:16];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (!apb_reset_n) begin
      threshold_position <= 8'd8;
      threshold_missing <= 16'h2000;
    end else begin
      threshold_position <= apb_pwdata[7:0];
      threshold_missing <= apb_pwdata[31:16];
    end
  end

  // Template staging registers
  for (genvar i = 0; i < 4; i++) begin : g_staging
    logic [31:0] staging_word;

    assign staging_load[i] = (write_complete && select_data[i]) || !apb_reset_n;

    spm_clock_gate staging_gate (
      .clk         (pclk),
      .enable      (staging_load[i]),
      .scan_enable (scan_enable),
      .gated_clk   (staging_clk[i])
    );

    always_ff @(posedge staging_clk[i]) begin
      if (!apb_reset_n) begin
        staging_word <= '0;
      end else begin
        staging_word <= apb_pwdata;
      end
    end

    assign staging[i] = staging_word;
  end

  // Configuration resend after reset, after a write, and after the core lost its copy.
  // A trigger that comes while a transfer is in flight sends the registers once more.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      config_pending <= 1'b1;
    end else if (write_complete && (select_ctrl || select_size || select_threshold)) begin
      config_pending <= 1'b1;
    end else if (valid_previous && !valid_synced) begin
      config_pending <= 1'b1;
    end else if (launch_config) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      config_in_flight <= 1'b0;
    end else if (launch_config) begin
      config_in_flight <= 1'b1;
    end else if (request_done) begin
      config_in_flight <= 1'b0;
    end
  end

  // Crossing arbitration. A pending configuration goes first and a waiting access follows it.
  // While the access waits the bus is held, so only a core reset can make the configuration
  // pending again, and that ends the access with an error.
  assign launch_config = config_pending && request_ready;
  assign launch_access = access_waiting && !access_launched && !config_pending && valid_synced && request_ready;
  assign request_start = launch_config || launch_access;
  assign request_data = launch_config ? config_request : access_request;

  // Request words
  assign config_request = {REQUEST_CONFIG, 9'd0, 81'd0,
                           threshold_missing, threshold_position,
                           size_height, size_width, ctrl_enable};

  assign read_index = select_log ? {1'b1, apb_paddr[9:2]} : {6'd0, apb_paddr[4:2]};

  always_comb begin
    if (select_template_write) begin
      access_request = {REQUEST_TEMPLATE, apb_pwdata[8:0],
                        staging[3], staging[2], staging[1], staging[0]};
    end else if (apb_pwrite) begin
      access_request = {REQUEST_CLEAR, 9'd0, 96'd0, apb_pwdata};
    end else begin
      access_request = {REQUEST_READ, read_index, 128'd0};
    end
  end

  // Core access in progress
  assign access_error = access_waiting && !valid_synced;
  assign access_finish = access_waiting && access_launched && request_done && valid_synced;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      access_waiting <= 1'b0;
    end else if (setup) begin
      access_waiting <= core_access && valid_synced;
    end else if (access_error || access_finish) begin
      access_waiting <= 1'b0;
    end
  end

  // The transfer of an access that ended with an error runs on to its acknowledge, unobserved
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      access_launched <= 1'b0;
    end else if (launch_access) begin
      access_launched <= 1'b1;
    end else if (access_error || access_finish) begin
      access_launched <= 1'b0;
    end
  end

  // Ready and error
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready <= 1'b0;
    end else if (setup) begin
      pready <= !(core_access && valid_synced);
    end else if (complete) begin
      pready <= 1'b0;
    end else if (access_error || access_finish) begin
      pready <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pslverr <= 1'b0;
    end else if (setup) begin
      pslverr <= core_access && !valid_synced;
    end else if (complete) begin
      pslverr <= 1'b0;
    end else if (access_error) begin
      pslverr <= 1'b1;
    end
  end

  // Local read data
  always_comb begin
    local_read_data = '0;
    if (!apb_pwrite) begin
      if (select_id) begin
        local_read_data = ID_VALUE;
      end else if (select_ctrl) begin
        local_read_data = {31'd0, ctrl_enable};
      end else if (select_size) begin
        local_read_data = {5'd0, size_height, 5'd0, size_width};
      end else if (select_threshold) begin
        local_read_data = {threshold_missing, 8'd0, threshold_position};
      end else if (select_sync) begin
        local_read_data = {30'd0, valid_synced, config_synced};
      end else if (select_data[0]) begin
        local_read_data = staging[0];
      end else if (select_data[1]) begin
        local_read_data = staging[1];
      end else if (select_data[2]) begin
        local_read_data = staging[2];
      end else if (select_data[3]) begin
        local_read_data = staging[3];
      end
    end
  end

  // Read data. The response is sampled only with request_done, while the core holds it.
  assign finish_data = (access_finish && !apb_pwrite) ? response_data : '0;
  assign read_data_load = setup || access_error || access_finish || !apb_reset_n;

  spm_clock_gate read_data_gate (
    .clk         (pclk),
    .enable      (read_data_load),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!apb_reset_n) begin
      prdata <= '0;
    end else if (setup) begin
      prdata <= local_read_data;
    end else begin
      prdata <= finish_data;
    end
  end

  assign apb_prdata = prdata;
  assign apb_pready = pready;
  assign apb_pslverr = pslverr;

endmodule
