// Testbench reference arithmetic

package spm_tb_pkg;

  // geometry
  localparam int TEMPLATE_SIZE = 16;
  localparam int SEARCH_RANGE = 4;
  localparam int RING_LINES = 32;
  localparam int LIST_ENTRIES = 128;
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 768;
  localparam int FRAME_SLOTS = 8;
  // Frames that no list uses, drawn past the kept images
  localparam int SCRATCH_SLOT = FRAME_SLOTS;

  // result status codes
  localparam int OK = 0;
  localparam int POSITION_ERROR = 1;
  localparam int MISSING = 2;
  localparam int WINDOW_LOST = 3;
  localparam int FRAME_MISSED = 4;
  localparam int NO_SAD = 'hFFFF;

  // register reset values
  localparam int RESET_WIDTH = 1024;
  localparam int RESET_HEIGHT = 768;
  localparam int RESET_POSITION = 8;
  localparam int RESET_MISSING = 'h2000;

  // configuration as the core uses it
  typedef struct {
    int width;
    int height;
    int position;
    int missing;
    bit enable;
  } config_t;

  // measured fields of one entry
  typedef struct {
    int status;
    int offset_x;
    int offset_y;
    int sad;
  } measurement_t;

  // symbol fields of a command word
  typedef struct {
    int x;
    int y;
    int template_number;
    int foreground;
    int background;
    int kind;
    bit last;
    int tag;
  } command_t;

  // luma of the frames that the bench has driven, by slot
  logic [7:0] frame_luma [FRAME_SLOTS + 1][MAX_HEIGHT][MAX_WIDTH];

  // templates as the bench wrote them, row r bit c is column c
  logic [15:0] template_rows [256][16];

  // Loop bounds held in variables keep the simulator from unrolling the search at every call
  int search_span = SEARCH_RANGE;
  int template_span = TEMPLATE_SIZE;

  function automatic int luma(input logic [23:0] rgb);
    int red = int'(rgb[23:16]);
    int green = int'(rgb[15:8]);
    int blue = int'(rgb[7:0]);
    return (77 * red + 150 * green + 29 * blue + 128) >> 8;
  endfunction

  function automatic logic [63:0] command_word(input command_t command);
    logic [63:0] word = '0;
    word[9:0] = 10'(command.x);
    word[20:10] = 11'(command.y);
    word[28:21] = 8'(command.template_number);
    word[36:29] = 8'(command.foreground);
    word[44:37] = 8'(command.background);
    word[46:45] = 2'(command.kind);
    word[47] = command.last;
    word[63:48] = 16'(command.tag);
    return word;
  endfunction

  function automatic command_t decode_command(input logic [63:0] word);
    command_t command;
    command.x = int'(word[9:0]);
    command.y = int'(word[20:10]);
    command.template_number = int'(word[28:21]);
    command.foreground = int'(word[36:29]);
    command.background = int'(word[44:37]);
    command.kind = int'(word[46:45]);
    command.last = word[47];
    command.tag = int'(word[63:48]);
    return command;
  endfunction

  function automatic bit excluded(input int x, input int y, input int dx, input int dy,
                                  input int width, input int height);
    int left = x + dx;
    int top = y + dy;
    return left < 0 || left + TEMPLATE_SIZE - 1 > width - 1 ||
           top < 0 || top + TEMPLATE_SIZE - 1 > height - 1;
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Parabola fit on one axis, in 1/16 pixel
  function automatic int fraction(input int s_minus, input int s_zero, input int s_plus);
    int denominator;
    int numerator;
    int q;
    denominator = s_minus - 2 * s_zero + s_plus;
    if (denominator == 0) return 0;
    numerator = s_minus - s_plus;
    q = (16 * absolute(numerator) + denominator) / (2 * denominator);
    if (q > 8) q = 8;
    return numerator < 0 ? -q : q;
  endfunction

  // Search, fit and flag one entry against a stored frame
  function automatic measurement_t measure(input int slot, input command_t command,
                                           input logic [15:0] rows [16], input config_t settings);
    measurement_t result;
    int sads [9][9];
    bit valid [9][9];
    int best_sad;
    int best_distance;
    int best_dx;
    int best_dy;
    bit found = 0;
    int fraction_x;
    int fraction_y;

    // SAD map
    for (int dy = -search_span; dy <= search_span; dy++) begin
      for (int dx = -search_span; dx <= search_span; dx++) begin
        int total = 0;
        valid[dy + 4][dx + 4] = !excluded(command.x, command.y, dx, dy, settings.width,
                                          settings.height);
        if (valid[dy + 4][dx + 4]) begin
          for (int r = 0; r < template_span; r++) begin
            for (int c = 0; c < template_span; c++) begin
              int level = rows[r][c] ? command.foreground : command.background;
              int pixel = int'(frame_luma[slot][command.y + dy + r][command.x + dx + c]);
              total += absolute(pixel - level);
            end
          end
        end
        sads[dy + 4][dx + 4] = total;
      end
    end

    // minimum with the tie rule
    for (int dy = -search_span; dy <= search_span; dy++) begin
      for (int dx = -search_span; dx <= search_span; dx++) begin
        int distance = absolute(dx) + absolute(dy);
        if (valid[dy + 4][dx + 4]) begin
          if (!found || sads[dy + 4][dx + 4] < best_sad ||
              (sads[dy + 4][dx + 4] == best_sad && distance < best_distance)) begin
            found = 1;
            best_sad = sads[dy + 4][dx + 4];
            best_distance = distance;
            best_dx = dx;
            best_dy = dy;
          end
        end
      end
    end

    if (!found) begin
      result.status = MISSING;
      result.offset_x = 0;
      result.offset_y = 0;
      result.sad = NO_SAD;
      return result;
    end

    // fit on each axis
    fraction_x = 0;
    fraction_y = 0;
    if (absolute(best_dx) < SEARCH_RANGE) begin
      if (valid[best_dy + 4][best_dx + 3] && valid[best_dy + 4][best_dx + 5])
        fraction_x = fraction(sads[best_dy + 4][best_dx + 3], best_sad,
                              sads[best_dy + 4][best_dx + 5]);
    end
    if (absolute(best_dy) < SEARCH_RANGE) begin
      if (valid[best_dy + 3][best_dx + 4] && valid[best_dy + 5][best_dx + 4])
        fraction_y = fraction(sads[best_dy + 3][best_dx + 4], best_sad,
                              sads[best_dy + 5][best_dx + 4]);
    end
    result.offset_x = 16 * best_dx + fraction_x;
    result.offset_y = 16 * best_dy + fraction_y;
    result.sad = best_sad;

    // flags
    if (best_sad > settings.missing) result.status = MISSING;
    else if (absolute(result.offset_x) > settings.position ||
             absolute(result.offset_y) > settings.position) result.status = POSITION_ERROR;
    else result.status = OK;
    return result;
  endfunction

  function automatic logic [63:0] result_word(input command_t command, input measurement_t fields,
                                              input bit unsorted, input int index, input int half);
    logic [63:0] word = '0;
    word[15:0] = 16'(command.tag);
    word[23:16] = 8'(fields.offset_x);
    word[31:24] = 8'(fields.offset_y);
    word[47:32] = 16'(fields.sad);
    word[50:48] = 3'(fields.status);
    word[52:51] = 2'(command.kind);
    word[53] = unsorted;
    word[61:55] = 7'(index);
    word[62] = half[0];
    return word;
  endfunction

  function automatic measurement_t unmeasured(input int status);
    measurement_t fields;
    fields.status = status;
    fields.offset_x = 0;
    fields.offset_y = 0;
    fields.sad = NO_SAD;
    return fields;
  endfunction

  function automatic logic [31:0] log_word(input logic [63:0] result);
    logic [31:0] word = '0;
    word[7:0] = result[7:0];
    word[15:8] = result[23:16];
    word[23:16] = result[31:24];
    word[26:24] = result[50:48];
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (tag %0d, x %0d, y %0d, sad %0d, status %0d, kind %0d, unsorted %0d, index %0d, half %0d)",
                     word, word[15:0], $signed(word[23:16]), $signed(word[31:24]), word[47:32],
                     word[50:48], word[52:51], word[53], word[61:55], word[62]);
  endfunction

endpackage
