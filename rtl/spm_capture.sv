// Line capture

module spm_capture
  import spm_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_enable,

  // pixel tap
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // configuration
  input  logic        config_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] config_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] config_height,

  // line bank writes
  output logic        capture_write_valid,
  output logic [3:0]  capture_write_bank,
  output logic [7:0]  capture_write_address,
  output logic [63:0] capture_write_data,

  // progress
  output logic [15:0] capture_line,
  output logic [15:0] capture_lines_written,
  output logic        capture_frame_start,
  output logic [15:0] capture_frame_line,
  output logic [10:0] capture_frame_width,
  output logic [10:0] capture_frame_height,

  // events and live state
  output logic        event_frame_start,
  output logic        event_line_size,
  output logic        event_frame_size,
  output logic        live_capturing
);

  localparam int PIXELS = 4;

  // port registers
  logic [95:0] port_data;
  logic        port_valid;
  logic        port_line_start;
  logic        port_frame_start;

  always_ff @(posedge clk_core) begin
    port_data <= pix_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      port_valid <= 1'b0;
      port_line_start <= 1'b0;
      port_frame_start <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_line_start <= pix_line_start;
      port_frame_start <= pix_frame_start;
    end
  end

  // size limits
  // A frame keeps the size that the core holds at its start, so a SIZE write during a frame applies
  // from the next one and the ended frame is still judged by its own size. The sequencer takes the
  // same size with the frame start, for the entries of that frame.
  logic [8:0]  width_beats;
  logic [8:0]  width_beats_last;
  logic [10:0] height_last;
  logic        new_frame;

  always_ff @(posedge clk_core) begin
    if (new_frame) begin
      width_beats <= config_width[10:2];
      width_beats_last <= config_width[10:2] - 9'd1;
      height_last <= config_height - 11'd1;
    end
  end

  // luma stage 1: weighted channels
  logic [14:0] red_term   [PIXELS];
  logic [15:0] green_term [PIXELS];
  logic [12:0] blue_term  [PIXELS];
  logic        stage1_valid;
  logic        stage1_line_start;
  logic        stage1_frame_start;
  logic        stage1_clock;

  spm_clock_gate stage1_gate (
    .clk         (clk_core),
    .enable      (port_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage1_clock)
  );

  // 77 R, 150 G and 29 B + 128 as shifts and adds
  always_ff @(posedge stage1_clock) begin
    for (int i = 0; i < PIXELS; i++) begin
      red_term[i] <= (15'(port_data[24*i+16 +: 8]) << 6)
                   + (15'(port_data[24*i+16 +: 8]) << 3)
                   + (15'(port_data[24*i+16 +: 8]) << 2)
                   + 15'(port_data[24*i+16 +: 8]);
      green_term[i] <= (16'(port_data[24*i+8 +: 8]) << 7)
                     + (16'(port_data[24*i+8 +: 8]) << 4)
                     + (16'(port_data[24*i+8 +: 8]) << 2)
                     + (16'(port_data[24*i+8 +: 8]) << 1);
      blue_term[i] <= (13'(port_data[24*i +: 8]) << 4)
                    + (13'(port_data[24*i +: 8]) << 3)
                    + (13'(port_data[24*i +: 8]) << 2)
                    + 13'(port_data[24*i +: 8])
                    + 13'd128;
    end
  end

  // Drop beats while disabled
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stage1_valid <= 1'b0;
      stage1_line_start <= 1'b0;
      stage1_frame_start <= 1'b0;
    end else begin
      stage1_valid <= port_valid & config_enable;
      stage1_line_start <= port_line_start;
      stage1_frame_start <= port_frame_start;
    end
  end

  // luma stage 2: channel sum
  logic [31:0] luma;
  logic        stage2_valid;
  logic        stage2_line_start;
  logic        stage2_frame_start;
  logic        stage2_clock;

  spm_clock_gate stage2_gate (
    .clk         (clk_core),
    .enable      (stage1_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int i = 0; i < PIXELS; i++) begin
      luma[8*i +: 8] <= 8'((16'(red_term[i]) + green_term[i] + 16'(blue_term[i])) >> 8);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stage2_valid <= 1'b0;
      stage2_line_start <= 1'b0;
      stage2_frame_start <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_line_start <= stage1_line_start;
      stage2_frame_start <= stage1_frame_start;
    end
  end

  // beat classification
  logic        capturing;
  logic        line_open;
  logic [8:0]  beat_count;
  logic [10:0] frame_line;
  logic        beat_enabled;
  logic        new_line;
  logic        next_beat;
  logic        line_full;
  logic        line_short;
  logic        frame_full;
  logic        line_dropped;
  logic        beat_taken;
  logic        word_done;
  logic        line_done;
  logic [15:0] capture_line_next;

  assign beat_enabled = stage2_valid & config_enable;
  assign new_frame = beat_enabled & stage2_frame_start;
  assign new_line = beat_enabled & stage2_line_start & !stage2_frame_start & capturing;
  assign next_beat = beat_enabled & !stage2_line_start & !stage2_frame_start & capturing & line_open;
  assign line_full = beat_count == width_beats;
  assign line_short = capturing & line_open & !line_full;
  assign frame_full = frame_line >= height_last;
  assign line_dropped = new_line & frame_full;
  assign beat_taken = new_frame | (new_line & !frame_full) | (next_beat & !line_full);
  assign word_done = next_beat & !line_full & beat_count[0];
  assign line_done = word_done & (beat_count == width_beats_last);
  assign capture_line_next = capture_line + 16'd1;

  // line and frame counters
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      capturing <= 1'b0;
      line_open <= 1'b0;
      beat_count <= '0;
      frame_line <= '0;
      capture_line <= '1;
    end else if (!config_enable) begin
      capturing <= 1'b0;
      line_open <= 1'b0;
    end else if (new_frame) begin
      capturing <= 1'b1;
      line_open <= 1'b1;
      beat_count <= 9'd1;
      frame_line <= '0;
      capture_line <= capture_line_next;
    end else if (new_line) begin
      line_open <= !frame_full;
      beat_count <= 9'd1;
      if (!frame_full) begin
        frame_line <= frame_line + 11'd1;
        capture_line <= capture_line_next;
      end
    end else if (next_beat & !line_full) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // size events
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_line_size <= 1'b0;
      event_frame_size <= 1'b0;
    end else begin
      event_line_size <= ((new_frame | new_line) & line_short) | (next_beat & line_full);
      event_frame_size <= (new_frame & capturing & (frame_line < height_last)) | line_dropped;
    end
  end

  // first half of a word
  logic [31:0] first_half;
  logic        first_half_clock;

  spm_clock_gate first_half_gate (
    .clk         (clk_core),
    .enable      (beat_taken & !word_done),
    .scan_enable (scan_enable),
    .gated_clk   (first_half_clock)
  );

  always_ff @(posedge first_half_clock) begin
    first_half <= luma;
  end

  // write buffer
  logic write_clock;

  spm_clock_gate write_gate (
    .clk         (clk_core),
    .enable      (word_done),
    .scan_enable (scan_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    capture_write_data <= {luma, first_half};
    capture_write_bank <= capture_line[3:0];
    capture_write_address <= {capture_line[4], beat_count[7:1]};
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      capture_write_valid <= 1'b0;
    end else begin
      capture_write_valid <= word_done;
    end
  end

  // A line counts as written one cycle after its last word is presented, and a frame start is reported in
  // the same cycle as the line that it closed, so the sequencer never sees the start before that line.
  logic        written_pending;
  logic        frame_pending;
  logic [15:0] pending_line;
  logic        progress_clock;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      written_pending <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      written_pending <= line_done | ((new_frame | new_line) & line_short);
      frame_pending <= new_frame;
    end
  end

  always_ff @(posedge clk_core) begin
    pending_line <= capture_line_next;
  end

  spm_clock_gate progress_gate (
    .clk         (clk_core),
    .enable      (frame_pending),
    .scan_enable (scan_enable),
    .gated_clk   (progress_clock)
  );

  // W is a multiple of 8, so the beat count gives it whole.
  always_ff @(posedge progress_clock) begin
    capture_frame_line <= pending_line;
    capture_frame_width <= {width_beats, 2'b00};
    capture_frame_height <= height_last + 11'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      capture_lines_written <= '0;
      capture_frame_start <= 1'b0;
      event_frame_start <= 1'b0;
    end else begin
      if (written_pending) begin
        capture_lines_written <= pending_line;
      end
      capture_frame_start <= frame_pending;
      event_frame_start <= frame_pending;
    end
  end

  assign live_capturing = capturing;

endmodule
