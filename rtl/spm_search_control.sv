// Search control

module spm_search_control
  import spm_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     core_reset_n,
  input  logic                                     scan_en,

  // job from the sequencer
  input  logic                                     job_valid,
  output logic                                     job_ready,
  input  logic [9:0]                               job_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                              job_ring_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]                             job_template,
  input  logic [7:0]                               job_foreground,
  input  logic [7:0]                               job_background,
  input  logic [OFFSETS-1:0]                       job_valid_x,
  input  logic [OFFSETS-1:0]                       job_valid_y,
  output logic                                     search_reading,

  // thresholds, latched with the job
  input  logic [7:0]                               config_position_threshold,
  input  logic [15:0]                              config_missing_threshold,

  // bank reads
  output logic [BANKS-1:0]                         read_request,
  output logic [BANKS-1:0][7:0]                    read_address,
  input  logic [BANKS-1:0]                         read_grant,

  // slices
  output logic [BANKS-1:0][ROW_WORDS-1:0]          row_load,
  output logic [4:0]                               stream_position,
  output logic [BANKS-1:0][TEMPLATE_SIZE-1:0]      stream_template,
  output logic [COLUMNS-1:0][OFFSETS-1:0]          stream_column_mask,
  output logic [7:0]                               stream_foreground,
  output logic [7:0]                               stream_background,

  // sum unit, aligned with the slices' partial sums
  output logic                                     partial_valid,
  output logic                                     partial_row_last,
  output logic [3:0]                               partial_row,
  output logic [OFFSETS-1:0]                       partial_row_valid,

  // fit thresholds of the job leaving the array
  output logic [7:0]                               fit_position_threshold,
  output logic [15:0]                              fit_missing_threshold
);

  localparam int LAST_ROW = OFFSETS - 1;
  localparam int LAST_COLUMN = WINDOW_COLUMNS - COLUMNS;

  // next job
  logic                                  next_valid;
  logic [3:0]                            next_rotation;
  logic [BANKS-1:0][TEMPLATE_SIZE-1:0]   next_template;
  logic [2:0]                            next_offset;
  logic [6:0]                            next_word;
  logic [4:0]                            next_base;
  logic [7:0]                            next_foreground;
  logic [7:0]                            next_background;
  logic [OFFSETS-1:0]                    next_valid_x;
  logic [OFFSETS-1:0]                    next_valid_y;
  logic [7:0]                            next_position_threshold;
  logic [15:0]                           next_missing_threshold;
  logic                                  job_take;
  logic                                  next_rotating;
  logic                                  next_startable;
  logic [9:0]                            job_window_left;
  logic                                  next_clock;

  assign job_ready = !next_valid;
  assign job_take = job_valid && !next_valid;
  assign next_rotating = next_valid && (next_rotation != 4'd0);
  assign next_startable = next_valid && (next_rotation == 4'd0);
  assign job_window_left = job_x - 10'd4;

  spm_clock_gate next_gate (
    .clk         (clk_core),
    .enable      (job_take || next_rotating),
    .scan_enable (scan_en),
    .gated_clk   (next_clock)
  );

  // Rotate the template by four rows or one a cycle until slot s holds row (s - ring line) mod 16.
  always_ff @(posedge next_clock) begin
    if (job_take) begin
      next_rotation <= job_ring_line[3:0];
      next_template <= job_template;
      next_offset <= job_window_left[2:0];
      next_word <= job_window_left[9:3];
      next_base <= job_ring_line[4:0];
      next_foreground <= job_foreground;
      next_background <= job_background;
      next_valid_x <= job_valid_x;
      next_valid_y <= job_valid_y;
      next_position_threshold <= config_position_threshold;
      next_missing_threshold <= config_missing_threshold;
    end else if (next_rotation[3:2] != 2'd0) begin
      next_rotation <= next_rotation - 4'd4;
      next_template <= {next_template[BANKS-5:0], next_template[BANKS-1:BANKS-4]};
    end else begin
      next_rotation <= next_rotation - 4'd1;
      next_template <= {next_template[BANKS-2:0], next_template[BANKS-1]};
    end
  end

  // current job
  logic                       current_active;
  logic [3:0]                 current_row;
  logic [4:0]                 current_column;
  logic [4:0]                 current_position;
  logic [2:0]                 current_offset;
  logic [4:0]                 current_base;
  logic [7:0]                 current_foreground;
  logic [7:0]                 current_background;
  logic [OFFSETS-1:0]         current_valid_x;
  logic [OFFSETS-1:0]         current_valid_y;
  logic [7:0]                 current_position_threshold;
  logic [15:0]                current_missing_threshold;
  logic [ROW_WORDS-1:0]       slot_busy;
  logic [1:0]                 first_slot;
  logic [1:0]                 last_slot;
  logic [4:0]                 following_position;
  logic                       stream_ready;
  logic                       advance;
  logic                       row_end;
  logic                       job_end;
  logic                       job_start;
  logic                       job_clock;
  logic                       counter_clock;

  assign first_slot = current_position[4:3];
  assign last_slot = 2'((current_position + 5'(COLUMNS - 1)) >> 3);
  assign following_position = current_position + 5'(COLUMNS);
  assign stream_ready = !slot_busy[first_slot] && !slot_busy[last_slot];
  assign advance = current_active && stream_ready;
  assign row_end = current_column == 5'(LAST_COLUMN);
  assign job_end = row_end && (current_row == 4'(LAST_ROW));
  assign job_start = next_startable && (!current_active || (advance && job_end));

  // job hand-over
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      current_active <= 1'b0;
    end else if (job_start) begin
      current_active <= 1'b1;
    end else if (advance && job_end) begin
      current_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      next_valid <= 1'b0;
    end else if (job_take) begin
      next_valid <= 1'b1;
    end else if (job_start) begin
      next_valid <= 1'b0;
    end
  end

  spm_clock_gate job_gate (
    .clk         (clk_core),
    .enable      (job_start),
    .scan_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    current_offset <= next_offset;
    current_base <= next_base;
    current_foreground <= next_foreground;
    current_background <= next_background;
    current_valid_x <= next_valid_x;
    current_valid_y <= next_valid_y;
    current_position_threshold <= next_position_threshold;
    current_missing_threshold <= next_missing_threshold;
  end

  // stream counters and templates
  spm_clock_gate counter_gate (
    .clk         (clk_core),
    .enable      (advance || job_start),
    .scan_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (job_start) begin
      current_row <= 4'd0;
      current_column <= 5'd0;
      current_position <= {2'b00, next_offset};
    end else if (row_end) begin
      current_row <= current_row + 4'd1;
      current_column <= 5'd0;
      current_position <= {2'b00, current_offset};
    end else begin
      current_column <= current_column + 5'(COLUMNS);
      current_position <= following_position;
    end
  end

  // Position p of a slice template holds column (p + streamed columns) mod 16, so each offset taps a fixed bit.
  // The last step of a row rotates by 8 more, which brings the row home, and hands it to the next slice.
  function automatic logic [TEMPLATE_SIZE-1:0] rotate(input logic [TEMPLATE_SIZE-1:0] value, input int amount);
    return (value >> amount) | (value << (TEMPLATE_SIZE - amount));
  endfunction

  for (genvar slice = 0; slice < BANKS; slice++) begin : gen_template
    localparam int PREVIOUS = (slice + BANKS - 1) % BANKS;

    always_ff @(posedge counter_clock) begin
      if (job_start) begin
        stream_template[slice] <= next_template[slice];
      end else if (row_end) begin
        stream_template[slice] <= rotate(stream_template[PREVIOUS], COLUMNS + 8);
      end else begin
        stream_template[slice] <= rotate(stream_template[slice], COLUMNS);
      end
    end
  end

  assign stream_position = current_position;

  // values aligned with the slice stages
  logic [COLUMNS-1:0][OFFSETS-1:0] column_mask;

  always_ff @(posedge clk_core) begin
    stream_foreground <= current_foreground;
    stream_background <= current_background;
    stream_column_mask <= column_mask;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_mask
    for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_offset
      logic [1:0] template_range;

      // Template column (streamed column - offset) lies in 0 to 15 when bits 5:4 of its 6-bit value are zero.
      assign template_range = 2'((6'(current_column) + 6'(column) - 6'(offset)) >> 4);

      always_ff @(posedge clk_core) begin
        column_mask[column][offset] <= template_range == 2'b00;
      end
    end
  end

  // slot passes
  logic [ROW_WORDS-1:0] slot_pass;
  logic [ROW_WORDS-1:0] slot_free;
  logic [ROW_WORDS-1:0] boundary_schedule;
  logic [ROW_WORDS-1:0] row_schedule;
  logic [ROW_WORDS-1:0] needed_current;
  logic [ROW_WORDS-1:0] needed_next;
  logic                 in_job;
  logic [3:0]           changing_slice;
  logic [4:0]           following_base;
  logic [ROW_WORDS-1:0] remaining_slots;

  assign in_job = current_row != 4'(LAST_ROW);
  assign changing_slice = current_base[3:0] + current_row;
  assign following_base = current_base + {1'b0, current_row} + 5'd1;
  assign remaining_slots = {ROW_WORDS{1'b1}} << first_slot;

  // A slot is passed when the stream leaves it for good in this row; the last step passes every remaining slot.
  for (genvar slot = 0; slot < ROW_WORDS; slot++) begin : gen_pass
    assign slot_pass[slot] = advance
                          && (row_end ? remaining_slots[slot]
                                      : ((2'(slot) == first_slot) && (following_position[4:3] != first_slot)));
    assign needed_current[slot] = (slot != ROW_WORDS - 1) || (current_offset != 3'd0);
    assign needed_next[slot] = (slot != ROW_WORDS - 1) || (next_offset != 3'd0);
    assign boundary_schedule[slot] = next_valid && (slot_free[slot] || (slot_pass[slot] && !in_job));
    assign row_schedule[slot] = slot_pass[slot] && in_job;
  end

  // Keep a slot passed in the last row free until the next job is known.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free | (slot_pass & {ROW_WORDS{!in_job}})) & {ROW_WORDS{!next_valid}};
    end
  end

  // Record the word and window base of each slot's next load row. A slot is reloaded only after the stream
  // has passed it, and the stream waits on a slot with a load outstanding, so one load row per slot is pending.
  logic [ROW_WORDS-1:0][6:0] slot_word;
  logic [ROW_WORDS-1:0][4:0] slot_base;

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < ROW_WORDS; slot++) begin
      if (boundary_schedule[slot]) begin
        slot_word[slot] <= next_word + 7'(slot);
        slot_base[slot] <= next_base;
      end else if (row_schedule[slot]) begin
        slot_base[slot] <= following_base;
      end
    end
  end

  // bank requests
  logic [BANKS-1:0][ROW_WORDS-1:0] pending;
  logic [BANKS-1:0][ROW_WORDS-1:0] outstanding;
  logic [BANKS-1:0][1:0]           request_slot;
  logic [BANKS-1:0]                request_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [ROW_WORDS-1:0] schedule;
    logic [ROW_WORDS-1:0] pick;
    logic [ROW_WORDS-1:0] granted;
    logic [1:0]           pick_slot;
    logic                 request_free;
    logic [4:0]           pick_base;
    logic                 line_bit;

    for (genvar slot = 0; slot < ROW_WORDS; slot++) begin : gen_schedule
      assign schedule[slot] = (boundary_schedule[slot] && needed_next[slot])
                           || (row_schedule[slot] && needed_current[slot] && (changing_slice == 4'(bank)));
      assign granted[slot] = read_grant[bank] && (request_slot[bank] == 2'(slot));
    end

    // lowest pending slot first
    always_comb begin
      pick_slot = 2'd0;
      for (int slot = ROW_WORDS - 1; slot >= 0; slot--) begin
        if (pending[bank][slot]) begin
          pick_slot = 2'(slot);
        end
      end
    end

    assign request_free = !request_valid[bank] || read_grant[bank];
    assign pick = (request_free && (pending[bank] != '0)) ? (ROW_WORDS'(1) << pick_slot) : '0;
    assign pick_base = slot_base[pick_slot];

    // ring line of this bank among the sixteen from base on
    assign line_bit = 1'((pick_base + {1'b0, 4'(bank) - pick_base[3:0]}) >> 4);

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        pending[bank] <= '0;
        outstanding[bank] <= '0;
        request_valid[bank] <= 1'b0;
        row_load[bank] <= '0;
      end else begin
        pending[bank] <= (pending[bank] & ~pick) | schedule;
        outstanding[bank] <= (outstanding[bank] & ~granted) | schedule;
        request_valid[bank] <= request_free ? (pending[bank] != '0) : 1'b1;
        row_load[bank] <= granted;
      end
    end

    always_ff @(posedge clk_core) begin
      if (request_free) begin
        request_slot[bank] <= pick_slot;
        read_address[bank] <= {line_bit, slot_word[pick_slot]};
      end
    end
  end

  assign read_request = request_valid;

  // slots still loading
  always_comb begin
    slot_busy = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_busy = slot_busy | outstanding[bank];
    end
  end

  // The job has read its window once the loads of its last row are granted, since the macro has then sampled them.
  assign search_reading = next_valid || (current_active && (in_job || (slot_busy != '0)));

  // markers for the sum unit
  logic [SLICE_LATENCY-1:0]                    marker_valid;
  logic [SLICE_LATENCY-1:0]                    marker_row_last;
  logic [SLICE_LATENCY-1:0][3:0]               marker_row;
  logic [SLICE_LATENCY-1:0][OFFSETS-1:0]       marker_row_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      marker_valid <= '0;
    end else begin
      marker_valid <= {marker_valid[SLICE_LATENCY-2:0], advance};
    end
  end

  always_ff @(posedge clk_core) begin
    marker_row_last <= {marker_row_last[SLICE_LATENCY-2:0], row_end};
    marker_row <= {marker_row[SLICE_LATENCY-2:0], current_row};
    marker_row_valid <= {marker_row_valid[SLICE_LATENCY-2:0], current_valid_x & {OFFSETS{current_valid_y[current_row]}}};
  end

  assign partial_valid = marker_valid[SLICE_LATENCY-1];
  assign partial_row_last = marker_row_last[SLICE_LATENCY-1];
  assign partial_row = marker_row[SLICE_LATENCY-1];
  assign partial_row_valid = marker_row_valid[SLICE_LATENCY-1];

  // thresholds of the job leaving the array
  logic fit_clock;

  spm_clock_gate fit_gate (
    .clk         (clk_core),
    .enable      (advance && job_end),
    .scan_enable (scan_en),
    .gated_clk   (fit_clock)
  );

  always_ff @(posedge fit_clock) begin
    fit_position_threshold <= current_position_threshold;
    fit_missing_threshold <= current_missing_threshold;
  end

endmodule
