// Symbol sequencer

module spm_sequencer
  import spm_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         scan_enable,

  // capture progress
  input  logic [15:0]  capture_line,
  input  logic [15:0]  capture_lines_written,
  input  logic         capture_frame_start,
  input  logic [15:0]  capture_frame_line,
  input  logic [10:0]  capture_frame_width,
  input  logic [10:0]  capture_frame_height,

  // half status at the command port
  input  logic [1:0]   port_list_closed,
  input  logic [1:0]   port_list_holding,

  // command list writes
  input  logic         list_write_valid,
  output logic         list_write_ready,
  input  logic [7:0]   list_write_address,
  input  logic [63:0]  list_write_data,
  input  logic         list_write_last,

  // half retired
  input  logic         list_retire,
  input  logic         list_retire_half,

  // template fetch
  output logic         template_fetch_valid,
  output logic [7:0]   template_fetch_number,
  input  logic [255:0] template_fetch_data,

  // search job
  output logic         job_valid,
  input  logic         job_ready,
  output logic [9:0]   job_x,
  output logic [15:0]  job_ring_line,
  output logic [255:0] job_template,
  output logic [7:0]   job_foreground,
  output logic [7:0]   job_background,
  output logic [8:0]   job_valid_x,
  output logic [8:0]   job_valid_y,
  input  logic         search_reading,

  // result path
  input  logic         measure_taken,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [15:0]  desc_tag,
  output logic [1:0]   desc_kind,
  output logic         desc_unsorted,
  output logic [6:0]   desc_index,
  output logic         desc_half,
  output logic         desc_final,
  output logic         desc_measured,
  output logic [2:0]   desc_status,

  // events and live state
  output logic         event_list_unsorted,
  output logic         event_frame_missed,
  output logic         live_searching
);

  localparam int CREDIT_BITS = $clog2(MEASURE_DEPTH + 1);
  localparam int FRAME_START_DELAY = 4;

  // list writes
  logic fetch_request;
  logic write_fire;
  logic write_half;
  logic close_fire;

  assign list_write_ready = !fetch_request;
  assign write_fire = list_write_valid & !fetch_request;
  assign write_half = list_write_address[7];
  assign close_fire = write_fire & list_write_last;

  // half states
  logic [1:0]  half_closed;
  logic [1:0]  half_assigned;
  logic [1:0]  half_missed;
  logic [1:0]  half_frame_ended;
  logic [7:0]  half_count      [2];
  logic [15:0] half_first_line [2];
  logic [15:0] half_end_written [2];
  logic [11:0] half_width_margin [2];
  logic [11:0] half_height_margin [2];
  logic [10:0] half_height [2];
  logic [1:0]  half_closing;
  logic [1:0]  half_assigning;
  logic [1:0]  half_missing;
  logic [1:0]  half_ending;
  logic [1:0]  half_clearing;
  logic [1:0]  half_expired;
  logic [1:0]  half_fetched;

  // port status at the frame start
  // The capture reports a frame start four edges after the pixel port took the frame's first beat, and
  // the command port's status of each half is delayed by as many edges. A frame start therefore sees
  // the commands accepted up to the edge of its first beat, that edge included, however long their
  // list writes wait. A retire clears the half in every stage, as it does at the port.
  logic [1:0] retire_mask;
  logic [1:0] closed_delay  [FRAME_START_DELAY];
  logic [1:0] holding_delay [FRAME_START_DELAY];
  logic [1:0] closed_at_start;
  logic [1:0] holding_at_start;

  assign retire_mask = ~({1'b0, list_retire} << list_retire_half);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      for (int d = 0; d < FRAME_START_DELAY; d++) begin
        closed_delay[d] <= '0;
        holding_delay[d] <= '0;
      end
    end else begin
      closed_delay[0] <= port_list_closed & retire_mask;
      holding_delay[0] <= port_list_holding & retire_mask;
      for (int d = 1; d < FRAME_START_DELAY; d++) begin
        closed_delay[d] <= closed_delay[d-1] & retire_mask;
        holding_delay[d] <= holding_delay[d-1] & retire_mask;
      end
    end
  end

  assign closed_at_start = closed_delay[FRAME_START_DELAY-1];
  assign holding_at_start = holding_delay[FRAME_START_DELAY-1];

  // A half takes the first frame that starts after its list closed at the port, with that frame's
  // first line and size, and keeps the lines written when the frame ends.
  for (genvar h = 0; h < 2; h++) begin : half
    logic half_clock;

    assign half_closing[h] = close_fire & (write_half == 1'(h));
    assign half_assigning[h] = capture_frame_start & closed_at_start[h] & !half_assigned[h] & !half_missed[h];
    assign half_missing[h] = capture_frame_start & holding_at_start[h] & !closed_at_start[h];
    assign half_ending[h] = capture_frame_start & half_assigned[h] & !half_frame_ended[h];
    assign half_clearing[h] = list_retire & (list_retire_half == 1'(h));

    spm_clock_gate half_gate (
      .clk         (clk_core),
      .enable      (half_closing[h] | half_assigning[h] | half_ending[h]),
      .scan_enable (scan_enable),
      .gated_clk   (half_clock)
    );

    logic [7:0]  count;
    logic [15:0] first;
    logic [15:0] end_written;
    logic [11:0] width_margin;
    logic [11:0] height_margin;
    logic [10:0] height;

    always_ff @(posedge half_clock) begin
      if (half_closing[h]) begin
        count <= {1'b0, list_write_address[6:0]} + 8'd1;
      end
      if (half_assigning[h]) begin
        first <= capture_frame_line;
        width_margin <= {1'b0, capture_frame_width} - 12'd12;
        height_margin <= {1'b0, capture_frame_height} - 12'd12;
        height <= capture_frame_height;
      end
      if (half_ending[h]) begin
        end_written <= capture_lines_written;
      end
    end

    assign half_count[h] = count;
    assign half_first_line[h] = first;
    assign half_end_written[h] = end_written;
    assign half_width_margin[h] = width_margin;
    assign half_height_margin[h] = height_margin;
    assign half_height[h] = height;

    // The ring-line compare wraps after 2^15 lines, so a half stalled that long would read its windows as
    // present again. Mark the half expired once the capture is 2,079 lines past its first line, which
    // overwrites the window of any entry at any height, and keep the mark until the half is freed.
    logic [15:0] lines_since_first;

    assign lines_since_first = capture_line - first;

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        half_expired[h] <= 1'b0;
      end else if (half_clearing[h] | half_assigning[h]) begin
        half_expired[h] <= 1'b0;
      end else if (half_assigned[h] & (lines_since_first >= 16'd2079) & (lines_since_first < 16'h8000)) begin
        half_expired[h] <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        half_closed[h] <= 1'b0;
        half_assigned[h] <= 1'b0;
        half_missed[h] <= 1'b0;
        half_frame_ended[h] <= 1'b0;
      end else if (half_clearing[h]) begin
        half_closed[h] <= 1'b0;
        half_assigned[h] <= 1'b0;
        half_missed[h] <= 1'b0;
        half_frame_ended[h] <= 1'b0;
      end else begin
        if (half_closing[h]) begin
          half_closed[h] <= 1'b1;
        end
        if (half_assigning[h]) begin
          half_assigned[h] <= 1'b1;
        end
        if (half_missing[h]) begin
          half_missed[h] <= 1'b1;
        end
        if (half_ending[h]) begin
          half_frame_ended[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_frame_missed <= 1'b0;
    end else begin
      event_frame_missed <= |half_missing;
    end
  end

  // entry fetch
  logic       read_half;
  logic [6:0] read_index;
  logic       read_last;
  logic       half_ready;
  logic       fetch_go;
  logic       fetch_landing;
  logic       entry_valid;
  logic       entry_half;
  logic [6:0] entry_index;
  logic       entry_final;
  logic       entry_missed;
  logic       fetch_clock;

  assign half_ready = half_closed[read_half] & (half_assigned[read_half] | half_missed[read_half]) & !half_fetched[read_half];
  assign read_last = ({1'b0, read_index} + 8'd1) == half_count[read_half];
  assign fetch_go = half_ready & !entry_valid & !fetch_request & !fetch_landing;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      read_half <= 1'b0;
      read_index <= '0;
      fetch_request <= 1'b0;
      fetch_landing <= 1'b0;
    end else begin
      fetch_request <= fetch_go;
      fetch_landing <= fetch_request;
      if (fetch_go) begin
        read_half <= read_half ^ read_last;
        read_index <= read_last ? 7'd0 : read_index + 7'd1;
      end
    end
  end

  // A half whose last entry is fetched waits for its retire before it is read again.
  for (genvar h = 0; h < 2; h++) begin : fetched
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        half_fetched[h] <= 1'b0;
      end else if (half_clearing[h]) begin
        half_fetched[h] <= 1'b0;
      end else if (fetch_go & read_last & (read_half == 1'(h))) begin
        half_fetched[h] <= 1'b1;
      end
    end
  end

  // The entry's place is kept from the fetch, since no fetch starts before the entry is released.
  spm_clock_gate fetch_gate (
    .clk         (clk_core),
    .enable      (fetch_go),
    .scan_enable (scan_enable),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    entry_half <= read_half;
    entry_index <= read_index;
    entry_final <= read_last;
    entry_missed <= half_missed[read_half];
  end

  // command list
  logic [63:0] list_read_data;

  spm_sram_256x64 list (
    .clk          (clk_core),
    .chip_enable  (fetch_request | list_write_valid),
    .write_enable (!fetch_request & list_write_valid),
    .address      (fetch_request ? {entry_half, entry_index} : list_write_address),
    .write_data   (list_write_data),
    .read_data    (list_read_data)
  );

  // entry register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_clock;
  logic [1:0]  entry_age;
  logic        entry_ready;
  logic        entry_release;

  spm_clock_gate entry_gate (
    .clk         (clk_core),
    .enable      (fetch_landing),
    .scan_enable (scan_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_command <= list_read_data;
  end

  logic [9:0]  entry_x;
  logic [10:0] entry_y;
  logic [15:0] entry_tag;
  logic [1:0]  entry_kind;

  assign entry_x = entry_command[CMD_X_LSB +: 10];
  assign entry_y = entry_command[CMD_Y_LSB +: 11];
  assign entry_tag = entry_command[CMD_TAG_LSB +: 16];
  assign entry_kind = entry_command[CMD_KIND_LSB +: 2];
  assign job_x = entry_x;
  assign job_foreground = entry_command[CMD_FOREGROUND_LSB +: 8];
  assign job_background = entry_command[CMD_BACKGROUND_LSB +: 8];
  assign template_fetch_number = entry_command[CMD_TEMPLATE_LSB +: 8];

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      entry_valid <= 1'b0;
      entry_age <= '0;
    end else begin
      if (fetch_landing) begin
        entry_valid <= 1'b1;
      end else if (entry_release) begin
        entry_valid <= 1'b0;
      end
      if (fetch_landing) begin
        entry_age <= '0;
      end else if (entry_age != 2'd2) begin
        entry_age <= entry_age + 2'd1;
      end
    end
  end

  assign entry_ready = entry_valid & (entry_age == 2'd2) & !job_valid;

  // template fetch
  logic template_landing;
  logic template_clock;

  assign template_fetch_valid = entry_valid & (entry_age == 2'd0) & !entry_missed;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      template_landing <= 1'b0;
    end else begin
      template_landing <= template_fetch_valid;
    end
  end

  spm_clock_gate template_gate (
    .clk         (clk_core),
    .enable      (template_landing),
    .scan_enable (scan_enable),
    .gated_clk   (template_clock)
  );

  always_ff @(posedge template_clock) begin
    job_template <= template_fetch_data;
  end

  // window stage 1: frame lines
  logic        issue;
  logic        window_clock;
  logic [11:0] line_after_window;
  logic [11:0] overwrite_offset;
  logic [11:0] top_offset;
  logic [11:0] right_room;
  logic [11:0] bottom_room;
  logic        unsorted;
  logic [10:0] previous_y;
  logic [11:0] y_after;
  logic [10:0] frame_height;

  assign y_after = {1'b0, entry_y} + 12'd20;
  assign frame_height = half_height[entry_half];

  // The window stages run while the entry waits, on the size of the entry's frame.
  spm_clock_gate window_gate (
    .clk         (clk_core),
    .enable      (entry_valid & !job_valid),
    .scan_enable (scan_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    line_after_window <= (y_after > {1'b0, frame_height}) ? {1'b0, frame_height} : y_after;
    overwrite_offset <= (entry_y < 11'd4) ? 12'd32 : {1'b0, entry_y} + 12'd28;
    top_offset <= {1'b0, entry_y} - 12'd4;
    right_room <= half_width_margin[entry_half] - {2'b0, entry_x};
    bottom_room <= half_height_margin[entry_half] - {1'b0, entry_y};
    unsorted <= (entry_index != 7'd0) & (entry_y < previous_y);
  end

  // window stage 2: ring lines and exclusions
  logic [15:0] first_line;
  logic [15:0] written_target;
  logic [15:0] overwrite_line;

  assign first_line = half_first_line[entry_half];

  always_ff @(posedge window_clock) begin
    written_target <= first_line + {4'b0, line_after_window};
    overwrite_line <= first_line + {4'b0, overwrite_offset};
    job_ring_line <= first_line + {{4{top_offset[11]}}, top_offset};
    for (int k = 0; k < OFFSETS; k++) begin
      job_valid_x[k] <= ({1'b0, entry_x} + 11'(k) >= 11'd4) & ($signed(right_room) >= $signed(12'(k)));
      job_valid_y[k] <= ({1'b0, entry_y} + 12'(k) >= 12'd4) & ($signed(bottom_room) >= $signed(12'(k)));
    end
  end

  // search slot state
  logic        slot_reading;
  logic        slot_done;
  logic        slot_lost;
  logic [15:0] slot_tag;
  logic [1:0]  slot_kind;
  logic        slot_unsorted;
  logic [6:0]  slot_index;
  logic        slot_half;
  logic        slot_final;
  logic [15:0] slot_overwrite_line;
  logic        slot_gone;
  logic        slot_finish;
  logic        slot_push;
  logic        slot_clock;

  // The target is one past the last line needed, so the line is written once the count reaches it.
  // Once the entry's frame has ended, only the lines written up to its end count.
  logic [15:0] lines_counted;
  logic        line_written;
  logic        window_gone;
  logic        frame_over;
  logic        slot_idle;
  logic        credit_free;
  logic        lose_now;
  logic        immediate;

  assign frame_over = half_frame_ended[entry_half];
  assign lines_counted = frame_over ? half_end_written[entry_half] : capture_lines_written;
  assign line_written = (lines_counted - written_target) < 16'h8000;
  assign window_gone = ((capture_line - overwrite_line) < 16'h8000) | half_expired[entry_half];
  assign lose_now = line_written ? window_gone : frame_over;
  assign immediate = entry_ready & slot_idle & !desc_valid & (entry_missed | lose_now);
  assign issue = entry_ready & (slot_idle | slot_push) & credit_free & !entry_missed & line_written & !window_gone;
  assign entry_release = immediate | (job_valid & job_ready);

  always_ff @(posedge clk_core) begin
    if (immediate | issue) begin
      previous_y <= entry_y;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_list_unsorted <= 1'b0;
    end else begin
      event_list_unsorted <= (immediate | issue) & unsorted;
    end
  end

  // The next job may issue in the cycle that the current one finishes reading and hands over its descriptor.
  assign slot_idle = !job_valid & !slot_reading & !slot_done;
  assign slot_gone = (capture_line - slot_overwrite_line) < 16'h8000;
  assign slot_finish = slot_reading & !search_reading;
  assign slot_push = (slot_done | slot_finish) & !desc_valid;

  spm_clock_gate slot_gate (
    .clk         (clk_core),
    .enable      (issue),
    .scan_enable (scan_enable),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_tag <= entry_tag;
    slot_kind <= entry_kind;
    slot_unsorted <= unsorted;
    slot_index <= entry_index;
    slot_half <= entry_half;
    slot_final <= entry_final;
    slot_overwrite_line <= overwrite_line;
  end

  // Watch for the overwrite from issue until the last window line has been read.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      job_valid <= 1'b0;
      slot_reading <= 1'b0;
      slot_done <= 1'b0;
      slot_lost <= 1'b0;
    end else begin
      if (issue) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      if (job_valid & job_ready) begin
        slot_reading <= 1'b1;
      end else if (!search_reading) begin
        slot_reading <= 1'b0;
      end
      if (slot_push) begin
        slot_done <= 1'b0;
      end else if (slot_finish) begin
        slot_done <= 1'b1;
      end
      if (issue) begin
        slot_lost <= 1'b0;
      end else if ((job_valid | slot_reading) & slot_gone) begin
        slot_lost <= 1'b1;
      end
    end
  end

  // measurement credits
  logic [CREDIT_BITS-1:0] credits_used;

  assign credit_free = credits_used != CREDIT_BITS'(MEASURE_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + CREDIT_BITS'(issue) - CREDIT_BITS'(measure_taken);
    end
  end

  // result descriptor
  logic desc_clock;

  spm_clock_gate desc_gate (
    .clk         (clk_core),
    .enable      (slot_push | immediate),
    .scan_enable (scan_enable),
    .gated_clk   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (slot_push) begin
      desc_tag <= slot_tag;
      desc_kind <= slot_kind;
      desc_unsorted <= slot_unsorted;
      desc_index <= slot_index;
      desc_half <= slot_half;
      desc_final <= slot_final;
      desc_measured <= 1'b1;
      desc_status <= slot_lost ? STATUS_WINDOW_LOST : STATUS_OK;
    end else begin
      desc_tag <= entry_tag;
      desc_kind <= entry_kind;
      desc_unsorted <= unsorted;
      desc_index <= entry_index;
      desc_half <= entry_half;
      desc_final <= entry_final;
      desc_measured <= 1'b0;
      desc_status <= entry_missed ? STATUS_FRAME_MISSED : STATUS_WINDOW_LOST;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      desc_valid <= 1'b0;
    end else if (slot_push | immediate) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  assign live_searching = job_valid | slot_reading;

endmodule
