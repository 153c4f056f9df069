// SAD sums and running minimum

module spm_sad_sum
  import spm_pkg::*;
(
  input  logic                                                 clk_core,
  input  logic                                                 core_reset_n,
  input  logic                                                 scan_en,

  // slices
  input  logic [BANKS-1:0][OFFSETS-1:0][PARTIAL_WIDTH-1:0]     partial_sums,
  input  logic                                                 partial_valid,
  input  logic                                                 partial_row_last,
  input  logic [3:0]                                           partial_row,
  input  logic [OFFSETS-1:0]                                   partial_row_valid,

  // minimum of a finished search, with its four neighbours (dx-1, dx+1, dy-1, dy+1)
  output logic                                                 minimum_ready,
  output logic                                                 minimum_valid,
  output logic [SAD_WIDTH-1:0]                                 minimum_sad,
  output logic [3:0]                                           minimum_column,
  output logic [3:0]                                           minimum_row,
  output logic [3:0][SAD_WIDTH-1:0]                            neighbour_sad,
  output logic [3:0]                                           neighbour_valid
);

  localparam int LAST_ROW = OFFSETS - 1;
  localparam int CENTRE = SEARCH_RANGE;
  localparam int QUAD_WIDTH = PARTIAL_WIDTH + 2;
  localparam int TOTAL_WIDTH = PARTIAL_WIDTH + 4;

  // tree stage 1: sixteen slices to four
  logic [OFFSETS-1:0][3:0][QUAD_WIDTH-1:0] quad_sums;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_quad
    for (genvar quad = 0; quad < 4; quad++) begin : gen_member
      logic [PARTIAL_WIDTH:0] low_pair;
      logic [PARTIAL_WIDTH:0] high_pair;

      assign low_pair = {1'b0, partial_sums[4*quad][offset]} + {1'b0, partial_sums[4*quad+1][offset]};
      assign high_pair = {1'b0, partial_sums[4*quad+2][offset]} + {1'b0, partial_sums[4*quad+3][offset]};

      always_ff @(posedge clk_core) begin
        quad_sums[offset][quad] <= {1'b0, low_pair} + {1'b0, high_pair};
      end
    end
  end

  // tree stage 2: four to one
  logic [OFFSETS-1:0][TOTAL_WIDTH-1:0] total_sums;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_total
    logic [QUAD_WIDTH:0] low_pair;
    logic [QUAD_WIDTH:0] high_pair;

    assign low_pair = {1'b0, quad_sums[offset][0]} + {1'b0, quad_sums[offset][1]};
    assign high_pair = {1'b0, quad_sums[offset][2]} + {1'b0, quad_sums[offset][3]};

    always_ff @(posedge clk_core) begin
      total_sums[offset] <= {1'b0, low_pair} + {1'b0, high_pair};
    end
  end

  // markers through the tree
  logic [1:0]                    tree_valid;
  logic [1:0]                    tree_row_last;
  logic [1:0][3:0]               tree_row;
  logic [1:0][OFFSETS-1:0]       tree_row_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[0], partial_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    tree_row_last <= {tree_row_last[0], partial_row_last};
    tree_row <= {tree_row[0], partial_row};
    tree_row_valid <= {tree_row_valid[0], partial_row_valid};
  end

  // accumulators, one add in the loop
  logic [OFFSETS-1:0][SAD_WIDTH-1:0] accumulators;
  logic [OFFSETS-1:0][SAD_WIDTH-1:0] row_totals;
  logic                              accumulator_clock;
  logic                              row_done;

  assign row_done = tree_valid[1] && tree_row_last[1];

  spm_clock_gate accumulator_gate (
    .clk         (clk_core),
    .enable      (tree_valid[1] || !core_reset_n),
    .scan_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_accumulator
    assign row_totals[offset] = accumulators[offset] + SAD_WIDTH'(total_sums[offset]);

    always_ff @(posedge accumulator_clock) begin
      if (!core_reset_n || tree_row_last[1]) begin
        accumulators[offset] <= '0;
      end else begin
        accumulators[offset] <= row_totals[offset];
      end
    end
  end

  // map rows: the row just finished and the one before
  logic [OFFSETS-1:0][SAD_WIDTH-1:0] map_sad;
  logic [OFFSETS-1:0]                map_valid;
  logic [3:0]                        map_row;
  logic [OFFSETS-1:0][SAD_WIDTH-1:0] previous_sad;
  logic [OFFSETS-1:0]                previous_valid;
  logic                              map_clock;

  spm_clock_gate map_gate (
    .clk         (clk_core),
    .enable      (row_done),
    .scan_enable (scan_en),
    .gated_clk   (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_sad <= row_totals;
    map_valid <= tree_row_valid[1];
    map_row <= tree_row[1];
    previous_sad <= map_sad;
    previous_valid <= map_valid;
  end

  // minimum stages after a map row lands
  logic [2:0] search_stage;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      search_stage <= '0;
    end else begin
      search_stage <= {search_stage[1:0], row_done};
    end
  end

  // A valid candidate beats an excluded one, then the smaller SAD wins, then the smaller |dx|.
  // The left candidate, which comes first in scan order, wins a full tie.
  typedef struct packed {
    logic                 valid;
    logic [SAD_WIDTH-1:0] sad;
    logic [3:0]           column;
  } candidate_t;

  function automatic logic [3:0] distance(input logic [3:0] index);
    return (index >= 4'(CENTRE)) ? (index - 4'(CENTRE)) : (4'(CENTRE) - index);
  endfunction

  function automatic candidate_t better(input candidate_t left, input candidate_t right);
    logic left_wins;
    left_wins = left.valid
             && (!right.valid
                 || (left.sad < right.sad)
                 || ((left.sad == right.sad) && (distance(left.column) <= distance(right.column))));
    return left_wins ? left : right;
  endfunction

  candidate_t [OFFSETS-1:0] row_candidates;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_candidate
    assign row_candidates[offset] = {map_valid[offset], map_sad[offset], 4'(offset)};
  end

  // row minimum, first half: nine to three
  candidate_t left_group;
  candidate_t centre_group;
  candidate_t right_group;

  always_ff @(posedge clk_core) begin
    left_group <= better(better(row_candidates[0], row_candidates[1]), better(row_candidates[2], row_candidates[3]));
    centre_group <= row_candidates[CENTRE];
    right_group <= better(better(row_candidates[5], row_candidates[6]), better(row_candidates[7], row_candidates[8]));
  end

  // row minimum, second half: three to one
  candidate_t row_winner;

  always_ff @(posedge clk_core) begin
    row_winner <= better(better(left_group, centre_group), right_group);
  end

  // Keep the running minimum. On an equal SAD an earlier row keeps its place unless the new offset is closer.
  // The down neighbour is taken when the next map row lands, which is after this row's record update.
  logic                 first_row;
  logic [4:0]           winner_distance;
  logic [4:0]           record_distance;
  logic                 winner_takes;
  logic                 down_pending;
  logic                 record_clock;
  logic                 down_capture;
  logic                 record_update;

  assign first_row = map_row == 4'd0;
  assign winner_distance = {1'b0, distance(row_winner.column)} + {1'b0, distance(map_row)};
  assign record_distance = {1'b0, distance(minimum_column)} + {1'b0, distance(minimum_row)};
  assign winner_takes = row_winner.valid
                     && (first_row
                         || !minimum_valid
                         || (row_winner.sad < minimum_sad)
                         || ((row_winner.sad == minimum_sad) && (winner_distance < record_distance)));
  assign record_update = search_stage[2];
  assign down_capture = search_stage[0] && down_pending;

  spm_clock_gate record_gate (
    .clk         (clk_core),
    .enable      (record_update || down_capture || !core_reset_n),
    .scan_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (!core_reset_n) begin
      minimum_valid <= 1'b0;
      down_pending <= 1'b0;
    end else if (record_update) begin
      if (winner_takes) begin
        minimum_valid <= 1'b1;
        down_pending <= map_row != 4'(LAST_ROW);
      end else if (first_row) begin
        minimum_valid <= 1'b0;
        down_pending <= 1'b0;
      end
    end else begin
      down_pending <= 1'b0;
    end
  end

  always_ff @(posedge record_clock) begin
    if (record_update && winner_takes) begin
      minimum_sad <= row_winner.sad;
      minimum_column <= row_winner.column;
      minimum_row <= map_row;
      neighbour_sad[0] <= map_sad[row_winner.column - 4'd1];
      neighbour_valid[0] <= (row_winner.column != 4'd0) && map_valid[row_winner.column - 4'd1];
      neighbour_sad[1] <= map_sad[row_winner.column + 4'd1];
      neighbour_valid[1] <= (row_winner.column != 4'(OFFSETS - 1)) && map_valid[row_winner.column + 4'd1];
      neighbour_sad[2] <= previous_sad[row_winner.column];
      neighbour_valid[2] <= !first_row && previous_valid[row_winner.column];
      neighbour_valid[3] <= 1'b0;
    end else if (down_capture) begin
      neighbour_sad[3] <= map_sad[minimum_column];
      neighbour_valid[3] <= map_valid[minimum_column];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      minimum_ready <= 1'b0;
    end else begin
      minimum_ready <= record_update && (map_row == 4'(LAST_ROW));
    end
  end

endmodule
