// Sub-pixel fit and flags

module spm_fit
  import spm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        core_reset_n,
  input  logic                        scan_en,

  // minimum and neighbours (dx-1, dx+1, dy-1, dy+1)
  input  logic                        minimum_ready,
  input  logic                        minimum_valid,
  input  logic [SAD_WIDTH-1:0]        minimum_sad,
  input  logic [3:0]                  minimum_column,
  input  logic [3:0]                  minimum_row,
  input  logic [3:0][SAD_WIDTH-1:0]   neighbour_sad,
  input  logic [3:0]                  neighbour_valid,

  // thresholds of that job
  input  logic [7:0]                  fit_position_threshold,
  input  logic [15:0]                 fit_missing_threshold,

  // measurement
  output logic                        measure_valid,
  output logic [2:0]                  measure_status,
  output logic [7:0]                  measure_offset_x,
  output logic [7:0]                  measure_offset_y,
  output logic [15:0]                 measure_sad
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SUMS,
    STEP_DENOMINATOR,
    STEP_NUMERATOR,
    STEP_DIVIDE,
    STEP_FRACTION,
    STEP_FINISH
  } step_t;

  step_t      step;
  logic       axis;
  logic       high_half;
  logic [1:0] divide_count;

  // latched search result
  logic                      found;
  logic [SAD_WIDTH-1:0]      centre_sad;
  logic [1:0][3:0]           centre_index;
  logic [3:0][SAD_WIDTH-1:0] side_sad;
  logic [3:0]                side_valid;
  logic [7:0]                position_threshold;
  logic [15:0]               missing_threshold;
  logic                      input_clock;

  spm_clock_gate input_gate (
    .clk         (clk_core),
    .enable      (minimum_ready),
    .scan_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    found <= minimum_valid;
    centre_sad <= minimum_sad;
    centre_index <= {minimum_row, minimum_column};
    side_sad <= neighbour_sad;
    side_valid <= neighbour_valid;
    position_threshold <= fit_position_threshold;
    missing_threshold <= fit_missing_threshold;
  end

  // axis operands, N = S- - S+ and D = S- - 2 S0 + S+
  logic [SAD_WIDTH-1:0] minus_sad;
  logic [SAD_WIDTH-1:0] plus_sad;
  logic [SAD_WIDTH:0]   centre_double;
  logic                 axis_flat;
  logic [3:0]           axis_index;

  assign minus_sad = side_sad[{axis, 1'b0}];
  assign plus_sad = side_sad[{axis, 1'b1}];
  assign centre_double = {centre_sad, 1'b0};
  assign axis_index = centre_index[axis];
  assign axis_flat = (axis_index == 4'd0)
                  || (axis_index == 4'(OFFSETS - 1))
                  || !side_valid[{axis, 1'b0}]
                  || !side_valid[{axis, 1'b1}];

  // Every add takes two cycles, bits 10:0 first with the carry kept, because a 22-bit ripple add misses a cycle.
  logic [16:0] outer_sum;
  logic [16:0] numerator;
  logic [17:0] denominator;
  logic [15:0] numerator_magnitude;
  logic        numerator_negative;
  logic        edge_flag;
  logic [21:0] remainder;
  logic [21:0] divisor;
  logic [19:0] numerator_scaled;
  logic        first_carry;
  logic        second_carry;
  logic [11:0] low_first;
  logic [11:0] low_second;
  logic [11:0] high_difference;
  logic [10:0] trial_low;
  logic [3:0]  quotient;
  logic        fraction_zero;
  logic [7:0]  fraction;
  logic [7:0]  coarse_offset;
  logic [7:0]  axis_offset;
  logic        datapath_clock;

  assign numerator_scaled = {numerator_magnitude, 4'd0};
  assign high_difference = {1'b0, remainder[21:11]} - {1'b0, divisor[21:11]} - {11'd0, first_carry};
  assign fraction_zero = edge_flag || (denominator == '0);
  assign fraction = fraction_zero ? 8'd0 : (numerator_negative ? (8'd0 - {4'd0, quotient}) : {4'd0, quotient});
  assign coarse_offset = {axis_index, 4'd0} - 8'd64;
  assign axis_offset = coarse_offset + fraction;

  // low halves
  always_comb begin
    low_first = '0;
    low_second = '0;
    case (step)
      STEP_SUMS: begin
        low_first = {1'b0, minus_sad[10:0]} + {1'b0, plus_sad[10:0]};
        low_second = {1'b0, minus_sad[10:0]} - {1'b0, plus_sad[10:0]};
      end
      STEP_DENOMINATOR: begin
        low_first = {1'b0, outer_sum[10:0]} - {1'b0, centre_double[10:0]};
        low_second = 12'd0 - {1'b0, numerator[10:0]};
      end
      STEP_NUMERATOR: begin
        low_first = {1'b0, numerator_scaled[10:0]} + {1'b0, denominator[10:0]};
      end
      STEP_DIVIDE: begin
        low_first = {1'b0, remainder[10:0]} - {1'b0, divisor[10:0]};
      end
      default: begin
      end
    endcase
  end

  spm_clock_gate datapath_gate (
    .clk         (clk_core),
    .enable      (step != STEP_IDLE),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // The quotient q = floor((16 |N| + D) / (2 D)) needs four restoring steps, because |N| <= D bounds q by 8.
  always_ff @(posedge datapath_clock) begin
    case (step)
      STEP_SUMS: begin
        if (!high_half) begin
          outer_sum[10:0] <= low_first[10:0];
          numerator[10:0] <= low_second[10:0];
          first_carry <= low_first[11];
          second_carry <= low_second[11];
          edge_flag <= axis_flat;
        end else begin
          outer_sum[16:11] <= {1'b0, minus_sad[15:11]} + {1'b0, plus_sad[15:11]} + {5'd0, first_carry};
          numerator[16:11] <= {1'b0, minus_sad[15:11]} - {1'b0, plus_sad[15:11]} - {5'd0, second_carry};
        end
      end
      STEP_DENOMINATOR: begin
        if (!high_half) begin
          denominator[10:0] <= low_first[10:0];
          first_carry <= low_first[11];
          second_carry <= low_second[11];
          numerator_negative <= numerator[16];
          numerator_magnitude[10:0] <= numerator[16] ? low_second[10:0] : numerator[10:0];
        end else begin
          denominator[17:11] <= {1'b0, outer_sum[16:11]} - {1'b0, centre_double[16:11]} - {6'd0, first_carry};
          numerator_magnitude[15:11] <= numerator_negative ? (5'd0 - numerator[15:11] - {4'd0, second_carry}) : numerator[15:11];
        end
      end
      STEP_NUMERATOR: begin
        if (!high_half) begin
          remainder[10:0] <= low_first[10:0];
          first_carry <= low_first[11];
        end else begin
          remainder[21:11] <= {2'b00, numerator_scaled[19:11]} + {4'd0, denominator[17:11]} + {10'd0, first_carry};
          divisor <= {1'b0, denominator[16:0], 4'd0};
          quotient <= '0;
        end
      end
      STEP_DIVIDE: begin
        if (!high_half) begin
          trial_low <= low_first[10:0];
          first_carry <= low_first[11];
        end else begin
          if (!high_difference[11]) begin
            remainder <= {high_difference[10:0], trial_low};
          end
          quotient <= {quotient[2:0], !high_difference[11]};
          divisor <= divisor >> 1;
        end
      end
      STEP_FRACTION: begin
        if (axis) begin
          measure_offset_y <= found ? axis_offset : 8'd0;
        end else begin
          measure_offset_x <= found ? axis_offset : 8'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // steps, two cycles for each add
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      step <= STEP_IDLE;
      axis <= 1'b0;
      high_half <= 1'b0;
      divide_count <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          high_half <= 1'b0;
          axis <= 1'b0;
          if (minimum_ready) begin
            step <= STEP_SUMS;
          end
        end
        STEP_SUMS: begin
          high_half <= !high_half;
          if (high_half) begin
            step <= STEP_DENOMINATOR;
          end
        end
        STEP_DENOMINATOR: begin
          high_half <= !high_half;
          if (high_half) begin
            step <= STEP_NUMERATOR;
          end
        end
        STEP_NUMERATOR: begin
          high_half <= !high_half;
          divide_count <= 2'd3;
          if (high_half) begin
            step <= STEP_DIVIDE;
          end
        end
        STEP_DIVIDE: begin
          high_half <= !high_half;
          if (high_half) begin
            divide_count <= divide_count - 2'd1;
            if (divide_count == 2'd0) begin
              step <= STEP_FRACTION;
            end
          end
        end
        STEP_FRACTION: begin
          axis <= !axis;
          if (axis) begin
            step <= STEP_FINISH;
          end else begin
            step <= STEP_SUMS;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // status and outputs
  logic [7:0] magnitude_x;
  logic [7:0] magnitude_y;
  logic       missing;
  logic       position_error;

  assign magnitude_x = measure_offset_x[7] ? (8'd0 - measure_offset_x) : measure_offset_x;
  assign magnitude_y = measure_offset_y[7] ? (8'd0 - measure_offset_y) : measure_offset_y;
  assign missing = !found || (centre_sad > missing_threshold);
  assign position_error = (magnitude_x > position_threshold) || (magnitude_y > position_threshold);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= step == STEP_FINISH;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (step == STEP_FINISH) begin
      measure_status <= missing ? STATUS_MISSING : (position_error ? STATUS_POSITION_ERROR : STATUS_OK);
      measure_sad <= found ? centre_sad : 16'hFFFF;
    end
  end

endmodule
