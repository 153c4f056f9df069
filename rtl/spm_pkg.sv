// Irkut-SPM package

package spm_pkg;

  // Columns per cycle in the SAD array, 1 to 4. The first synthesis counted 44,359 cells at 1 and
  // 58,189 at 2, and 1 comes nearest the 50,000 instances of the plan once scan, tree and repair are added.
  parameter int COLUMNS = 1;

  // window geometry
  parameter int TEMPLATE_SIZE = 16;
  parameter int SEARCH_RANGE = 4;
  parameter int OFFSETS = 2 * SEARCH_RANGE + 1;
  parameter int WINDOW_COLUMNS = TEMPLATE_SIZE + 2 * SEARCH_RANGE;
  parameter int BANKS = 16;
  parameter int RING_LINES = 32;
  parameter int WORD_PIXELS = 8;
  parameter int ROW_WORDS = 4;

  // SAD array pipeline, derived from COLUMNS
  parameter int PARTIAL_WIDTH = 8 + $clog2(COLUMNS);
  parameter int SLICE_ADD_STAGES = (COLUMNS > 2) ? 2 : 1;
  parameter int SLICE_LATENCY = 2 + SLICE_ADD_STAGES;
  parameter int SAD_WIDTH = 16;

  // measurements a search may have in flight, the result path's buffer
  parameter int MEASURE_DEPTH = 2;

  // command word fields
  parameter int CMD_X_LSB = 0;
  parameter int CMD_Y_LSB = 10;
  parameter int CMD_TEMPLATE_LSB = 21;
  parameter int CMD_FOREGROUND_LSB = 29;
  parameter int CMD_BACKGROUND_LSB = 37;
  parameter int CMD_KIND_LSB = 45;
  parameter int CMD_LAST_BIT = 47;
  parameter int CMD_TAG_LSB = 48;

  // result status codes
  typedef enum logic [2:0] {
    STATUS_OK = 3'd0,
    STATUS_POSITION_ERROR = 3'd1,
    STATUS_MISSING = 3'd2,
    STATUS_WINDOW_LOST = 3'd3,
    STATUS_FRAME_MISSED = 3'd4
  } status_t;

endpackage
