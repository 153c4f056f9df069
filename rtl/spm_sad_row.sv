// SAD array slice

module spm_sad_row
  import spm_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     scan_en,

  // own bank
  input  logic [63:0]                              read_data,
  input  logic [ROW_WORDS-1:0]                     row_load,

  // column stream
  input  logic [4:0]                               stream_position,
  input  logic [TEMPLATE_SIZE-1:0]                 stream_template,
  input  logic [COLUMNS-1:0][OFFSETS-1:0]          stream_column_mask,
  input  logic [7:0]                               stream_foreground,
  input  logic [7:0]                               stream_background,

  // per-offset sums over this slice's columns
  output logic [OFFSETS-1:0][PARTIAL_WIDTH-1:0]    partial_sums
);

  // row register, one gate per word
  logic [ROW_WORDS-1:0][63:0] row_words;

  for (genvar word = 0; word < ROW_WORDS; word++) begin : gen_word
    logic        word_clock;
    logic [63:0] word_register;

    spm_clock_gate word_gate (
      .clk         (clk_core),
      .enable      (row_load[word]),
      .scan_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_register <= read_data;
    end

    assign row_words[word] = word_register;
  end

  // stage A: one-hot position and template taps
  logic [31:0]              position_a;
  logic [TEMPLATE_SIZE-1:0] template_a;

  always_ff @(posedge clk_core) begin
    position_a <= 32'd1 << stream_position;
    template_a <= stream_template;
  end

  // stage B: column select and differences
  logic [WORD_PIXELS*ROW_WORDS-1:0][7:0] row_pixels;
  logic [COLUMNS-1:0][7:0]               difference_foreground_b;
  logic [COLUMNS-1:0][7:0]               difference_background_b;
  logic [TEMPLATE_SIZE-1:0]              template_b;

  assign row_pixels = row_words;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [31:0] position_select;
    logic [7:0]  pixel;
    logic [8:0]  above_foreground;
    logic [7:0]  below_foreground;
    logic [8:0]  above_background;
    logic [7:0]  below_background;

    // AND-OR select on the one-hot position
    assign position_select = position_a << column;

    always_comb begin
      pixel = '0;
      for (int position = 0; position < WORD_PIXELS * ROW_WORDS; position++) begin
        pixel = pixel | ({8{position_select[position]}} & row_pixels[position]);
      end
    end

    // both signs, keep the positive one
    assign above_foreground = {1'b0, pixel} - {1'b0, stream_foreground};
    assign below_foreground = stream_foreground - pixel;
    assign above_background = {1'b0, pixel} - {1'b0, stream_background};
    assign below_background = stream_background - pixel;

    always_ff @(posedge clk_core) begin
      difference_foreground_b[column] <= above_foreground[8] ? below_foreground : above_foreground[7:0];
      difference_background_b[column] <= above_background[8] ? below_background : above_background[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    template_b <= template_a;
  end

  // stage C: offset terms and the first level of the column sum
  logic [COLUMNS-1:0][OFFSETS-1:0][7:0] terms;

  // Offset k compares column i with template column i - k, taken modulo 16 from the taps.
  // The mask clears columns outside the template for that offset.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_term
    for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_offset
      localparam int TAP = (column - offset + TEMPLATE_SIZE) % TEMPLATE_SIZE;
      logic select_foreground;
      logic select_background;

      assign select_foreground = template_b[TAP] && stream_column_mask[column][offset];
      assign select_background = !template_b[TAP] && stream_column_mask[column][offset];
      assign terms[column][offset] = ({8{select_foreground}} & difference_foreground_b[column])
                                   | ({8{select_background}} & difference_background_b[column]);
    end
  end

  if (COLUMNS == 1) begin : gen_single
    always_ff @(posedge clk_core) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        partial_sums[offset] <= terms[0][offset];
      end
    end
  end else if (COLUMNS == 2) begin : gen_pair
    always_ff @(posedge clk_core) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        partial_sums[offset] <= {1'b0, terms[0][offset]} + {1'b0, terms[1][offset]};
      end
    end
  end else begin : gen_quad
    logic [OFFSETS-1:0][7:0] fourth_terms;
    logic [OFFSETS-1:0][8:0] low_pairs;
    logic [OFFSETS-1:0][8:0] high_pairs;

    for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_fourth
      if (COLUMNS == 4) begin : gen_used
        assign fourth_terms[offset] = terms[3][offset];
      end else begin : gen_empty
        assign fourth_terms[offset] = 8'd0;
      end
    end

    always_ff @(posedge clk_core) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        low_pairs[offset] <= {1'b0, terms[0][offset]} + {1'b0, terms[1][offset]};
        high_pairs[offset] <= {1'b0, terms[2][offset]} + {1'b0, fourth_terms[offset]};
      end
    end

    // stage D: second level
    always_ff @(posedge clk_core) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        partial_sums[offset] <= {1'b0, low_pairs[offset]} + {1'b0, high_pairs[offset]};
      end
    end
  end

endmodule
