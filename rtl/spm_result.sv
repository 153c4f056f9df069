// Result queue, result log and result port

module spm_result
  import spm_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_enable,

  // result descriptors in command order
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [15:0] desc_tag,
  input  logic [1:0]  desc_kind,
  input  logic        desc_unsorted,
  input  logic [6:0]  desc_index,
  input  logic        desc_half,
  input  logic        desc_final,
  input  logic        desc_measured,
  input  logic [2:0]  desc_status,

  // measurements in job order
  input  logic        measure_valid,
  input  logic [2:0]  measure_status,
  input  logic [7:0]  measure_offset_x,
  input  logic [7:0]  measure_offset_y,
  input  logic [15:0] measure_sad,
  output logic        measure_taken,

  // half retired
  output logic        list_retire,
  output logic        list_retire_half,

  // log read
  input  logic        log_read_request,
  input  logic [7:0]  log_read_address,
  output logic        log_read_done,
  output logic [31:0] log_read_data,

  // events
  output logic        event_result,
  output logic [2:0]  event_status,

  // result port
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  localparam int DESC_DEPTH = 2;
  localparam int QUEUE_DEPTH = 2;
  localparam int MEASURE_BITS = $clog2(MEASURE_DEPTH);

  typedef struct packed {
    logic        final_entry;
    logic        half;
    logic [6:0]  index;
    logic        unsorted;
    logic [1:0]  kind;
    logic        measured;
    logic [2:0]  status;
    logic [15:0] tag;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]  status;
    logic [7:0]  offset_x;
    logic [7:0]  offset_y;
    logic [15:0] sad;
  } measurement_t;

  logic merge;

  // descriptor queue
  descriptor_t desc_store [DESC_DEPTH];
  descriptor_t desc_head;
  logic [1:0]  desc_count;
  logic        desc_read;
  logic        desc_write;
  logic        desc_push;

  assign desc_ready = desc_count != 2'(DESC_DEPTH);
  assign desc_push = desc_valid & desc_ready;
  assign desc_head = desc_store[desc_read];

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : desc_entry
    logic entry_clock;

    spm_clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (desc_push & (desc_write == 1'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    descriptor_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= {desc_final, desc_half, desc_index, desc_unsorted, desc_kind, desc_measured, desc_status, desc_tag};
    end

    assign desc_store[i] = stored;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      desc_count <= '0;
      desc_read <= 1'b0;
      desc_write <= 1'b0;
    end else begin
      desc_count <= desc_count + 2'(desc_push) - 2'(merge);
      desc_read <= desc_read ^ merge;
      desc_write <= desc_write ^ desc_push;
    end
  end

  // measurement queue
  measurement_t              measure_store [MEASURE_DEPTH];
  measurement_t              measure_head;
  logic [MEASURE_BITS:0]     measure_count;
  logic [MEASURE_BITS-1:0]   measure_read;
  logic [MEASURE_BITS-1:0]   measure_write;
  logic                      measure_pop;

  assign measure_head = measure_store[measure_read];
  assign measure_pop = merge & desc_head.measured;

  // The sequencer holds a credit for every job in flight, so a measurement always finds a free entry.
  for (genvar i = 0; i < MEASURE_DEPTH; i++) begin : measure_entry
    logic entry_clock;

    spm_clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (measure_valid & (measure_write == MEASURE_BITS'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    measurement_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= {measure_status, measure_offset_x, measure_offset_y, measure_sad};
    end

    assign measure_store[i] = stored;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      measure_count <= '0;
      measure_read <= '0;
      measure_write <= '0;
    end else begin
      measure_count <= measure_count + (MEASURE_BITS+1)'(measure_valid) - (MEASURE_BITS+1)'(measure_pop);
      if (measure_pop) begin
        measure_read <= (measure_read == MEASURE_BITS'(MEASURE_DEPTH - 1)) ? '0 : measure_read + 1'b1;
      end
      if (measure_valid) begin
        measure_write <= (measure_write == MEASURE_BITS'(MEASURE_DEPTH - 1)) ? '0 : measure_write + 1'b1;
      end
    end
  end

  // result assembly
  logic [1:0]  queue_count;
  logic        report;
  logic [2:0]  status;
  logic [7:0]  offset_x;
  logic [7:0]  offset_y;
  logic [15:0] sad;
  logic [63:0] word;

  assign merge = (desc_count != 2'd0) & (!desc_head.measured | (measure_count != '0)) & (queue_count != 2'(QUEUE_DEPTH));
  assign report = desc_head.measured & (desc_head.status == STATUS_OK);
  assign status = report ? measure_head.status : desc_head.status;
  assign offset_x = report ? measure_head.offset_x : 8'd0;
  assign offset_y = report ? measure_head.offset_y : 8'd0;
  assign sad = report ? measure_head.sad : 16'hffff;
  assign word = {1'b0, desc_head.half, desc_head.index, 1'b0, desc_head.unsorted, desc_head.kind, status, sad, offset_y, offset_x, desc_head.tag};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_result <= 1'b0;
      measure_taken <= 1'b0;
      list_retire <= 1'b0;
    end else begin
      event_result <= merge;
      measure_taken <= measure_pop;
      list_retire <= merge & desc_head.final_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    event_status <= status;
    list_retire_half <= desc_head.half;
  end

  // result queue
  logic [63:0] queue_store [QUEUE_DEPTH];
  logic        queue_read;
  logic        queue_write;
  logic        output_valid;
  logic        output_load;
  logic        queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic entry_clock;

    spm_clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (merge & (queue_write == 1'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= word;
    end

    assign queue_store[i] = stored;
  end

  // The output registers load from the res_ready pin itself, so a result is taken exactly once.
  assign output_load = res_ready | !output_valid;
  assign queue_pop = output_load & (queue_count != 2'd0);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(merge) - 2'(queue_pop);
      queue_read <= queue_read ^ queue_pop;
      queue_write <= queue_write ^ merge;
      if (output_load) begin
        output_valid <= queue_count != 2'd0;
      end
    end
  end

  logic output_clock;

  spm_clock_gate output_gate (
    .clk         (clk_core),
    .enable      (queue_pop),
    .scan_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= queue_store[queue_read];
  end

  assign res_valid = output_valid & core_reset_n;

  // result log
  logic [7:0]  log_count;
  logic        read_served;
  logic        read_go;
  logic        read_landing;
  logic [31:0] log_read_word;

  // Serve each read once, in a cycle without a log write, however long the request stays high after done.
  assign read_go = log_read_request & !read_served & !merge;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      log_count <= '0;
      read_served <= 1'b0;
      read_landing <= 1'b0;
      log_read_done <= 1'b0;
    end else begin
      if (merge) begin
        log_count <= log_count + 8'd1;
      end
      read_served <= log_read_request & (read_served | read_go);
      read_landing <= read_go;
      log_read_done <= read_landing;
    end
  end

  spm_sram_256x32 result_log (
    .clk          (clk_core),
    .chip_enable  (merge | read_go),
    .write_enable (merge),
    .address      (merge ? log_count : log_read_address),
    .write_data   ({5'b0, status, offset_y, offset_x, desc_head.tag[7:0]}),
    .read_data    (log_read_word)
  );

  logic read_clock;

  spm_clock_gate read_gate (
    .clk         (clk_core),
    .enable      (read_landing),
    .scan_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    log_read_data <= log_read_word;
  end

endmodule
