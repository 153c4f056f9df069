// Irkut-SPM top-level testbench

module spm_tb;
  import spm_tb_pkg::*;

  // run settings
  localparam int COLUMNS = spm_pkg::COLUMNS;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int GUARD = 32;
  localparam int RESET_CYCLES = 4;
  // Longest wait of an APB access before the bench calls it a deadlock. After a core reset up to
  // three configuration transfers of 6 pclk cycles may go ahead of an access that itself takes 12.
  localparam int ACCESS_WAIT_LIMIT = 64;
  // Wait states of a core access that ends with apb_pslverr, counted from the later of its setup
  // phase and the core's entry into reset. An access already waiting at the entry may take one
  // more, at a pclk edge between the entry and the clearing edge. +error_wait_limit=N sets the
  // limit of an access that starts after the entry.
  localparam int ERROR_WAIT_LIMIT = 3;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam real NEVER_NS = 1.0e15;
  localparam int GRID_FOREGROUND = 170;
  localparam int GRID_BACKGROUND = 40;

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_SIZE = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_SYNC = 12'h010;
  localparam logic [11:0] ADDRESS_TEMPLATE_DATA = 12'h020;
  localparam logic [11:0] ADDRESS_TEMPLATE_WRITE = 12'h030;
  localparam logic [11:0] ADDRESS_STATUS = 12'h040;
  localparam logic [11:0] ADDRESS_RESULT_COUNT = 12'h044;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h048;
  localparam logic [11:0] ADDRESS_MISSING_COUNT = 12'h04C;
  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h050;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h054;
  localparam logic [11:0] ADDRESS_LOG = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;

  // status bits
  localparam int STATUS_LIST_UNSORTED = 0;
  localparam int STATUS_LIST_OVERFLOW = 1;
  localparam int STATUS_LINE_SIZE = 2;
  localparam int STATUS_FRAME_SIZE = 3;
  localparam int STATUS_FRAME_MISSED = 4;
  localparam int STATUS_CAPTURING = 8;
  localparam int STATUS_SEARCHING = 9;

  string test_name = "workload";
  string power_up_order = "apb_first";
  int seed = 1;
  real period_ns = 1.0;
  real watchdog_us = 400.0;
  bit verbose = 0;

  // ports
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic [95:0] pix_data = '0;
  logic pix_valid = 0;
  logic pix_line_start = 0;
  logic pix_frame_start = 0;
  logic [63:0] cmd_data = '0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  spm dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // Edge k of clk_core has number k. A monitor at the edge reads core_cycle + 1, and a driver
  // at the falling edge before it reads the same value, so both name the edge that samples.
  longint core_cycle = 0;
  realtime last_core_edge_time = 0;
  longint pclk_cycle = 0;

  // reporting
  int errors = 0;
  int results_checked = 0;
  int results_measured = 0;
  int results_lost = 0;

  // configuration the core may hold
  logic [31:0] register_ctrl;
  logic [31:0] register_size;
  logic [31:0] register_threshold;
  logic [31:0] register_template_data [4];

  typedef struct {
    config_t settings;
    longint from_edge;
    longint sure_edge;
  } epoch_t;

  epoch_t epochs[$];

  // frames and lines as the capture sees them
  typedef struct {
    int width;
    int height;
    int hblank;
    int vblank;
    int short_line;
    int short_pixels;
    int long_line;
    int long_pixels;
    int base_level;
    int noise;
    int spread;
    int solid_x;
    int solid_y;
    int solid_width;
    int solid_height;
    int solid_level;
    int pattern_x;
    int pattern_y;
    int pattern_width;
    int pattern_height;
    int pattern_line_period;
    int symbol_template;
    int symbol_x;
    int symbol_y;
    int symbol_foreground;
    int symbol_background;
    longint start_edge;
    int pause_line;
    bit from_case;
    bit filler;
  } frame_plan_t;

  typedef struct {
    longint start_edge;
    longint end_edge;
    longint uncertain_edge;
    longint base_ring;
    int width;
    int height;
    int slot;
    int image;
    int lines_captured;
    bit stopped;
  } frame_t;

  frame_t frames[$];
  frame_plan_t frame_queue[$];
  int images_kept = 0;
  longint line_start_edge[longint];
  longint line_end_edge[longint];
  longint ring_count = 0;
  longint short_ring = -1;
  bit capture_on = 0;
  bit core_hold = 0;
  bit apb_hold = 0;
  int frame_hold = 0;
  int command_guard = GUARD;
  bit line_pause = 0;
  bit pixel_paused = 0;
  bit frame_start_pending = 0;
  bit power_up_traffic = 0;
  bit pixel_busy = 0;
  longint last_frame_start_edge = -1000;
  int frames_driven = 0;
  int frames_seen_since_reset = 0;
  int seen_frames_total = 0;

  // frame of the directed case
  logic [23:0] case_rgb [MAX_HEIGHT][MAX_WIDTH];
  logic [23:0] frame_rgb [MAX_HEIGHT][MAX_WIDTH + 64];

  // command lists as the block must keep them
  typedef struct {
    logic [63:0] word;
    int gap;
    bit eager;
    bit drawn;
    int draw_dx16;
    int draw_dy16;
    int draw_foreground;
    int draw_background;
    int band;
    longint at_edge;
  } command_item_t;

  typedef struct {
    int half;
    int frame;
    bit missed;
    bit closed;
    int count;
    int last_y;
  } list_t;

  typedef struct {
    command_t command;
    command_item_t item;
    int list_number;
    int index;
    bit unsorted;
    int half;
    longint accept_edge;
  } entry_t;

  list_t lists[$];
  entry_t expected[$];
  int open_list = -1;
  int open_half = 0;
  bit discarding = 0;
  int commands_accepted = 0;
  int commands_discarded = 0;

  // expected registers of the core since its reset
  int count_results = 0;
  int count_errors = 0;
  int count_missing = 0;
  int count_lost = 0;
  logic [4:0] sticky = '0;
  logic [4:0] sticky_unknown = '0;
  logic [31:0] log_expected [int];
  bit capturing_expected = 0;

  // templates that a reset may have left old or new
  logic [15:0] template_old_rows [256][16];
  bit template_uncertain [256];
  int pending_template = 64;

  // command driver
  command_item_t command_queue[$];
  command_item_t command_current;
  bit command_in_flight = 0;
  int command_idle = 0;
  longint last_command_edge = -1000;
  longint accepted_edge [int];

  // result port
  int ready_percent = 100;
  bit ready_hold_low = 0;

  bit offering = 0;
  longint offer_edge = 0;
  logic [63:0] offered_word;
  bit measure_cycles = 0;
  longint band_intervals_total = 0;
  int band_intervals = 0;
  int last_band = -1;
  longint last_result_edge = 0;

  // monitors at each core edge
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;

  // APB master
  bit apb_busy = 0;
  bit apb_abort = 0;

  // One process drives the bus, so the access sequence is built once
  int apb_issued = 0;
  int apb_completed = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  int apb_reply_waits;
  bit apb_reply_abandoned;
  int apb_longest_wait = 0;

  // APB transfers as the port shows them
  typedef struct {
    realtime setup;
    bit write;
    logic [11:0] address;
    bit error;
    int waits;
    bit clean;
  } transfer_t;

  int error_wait_limit = ERROR_WAIT_LIMIT;
  bit transfer_open = 0;
  transfer_t transfer;
  int transfer_late_waits = 0;
  bit transfer_waiting_at_entry = 0;
  bit transfer_unready = 0;
  transfer_t unready_accesses[$];
  int error_waits_seen [int];
  int entry_error_waits_seen [int];
  int error_accesses = 0;
  int unready_judged = 0;

  // core reset and configuration as the pins and registers show them
  realtime core_entry_time = 0;
  realtime core_clear_time = NEVER_NS;
  realtime core_ready_time = NEVER_NS;
  bit core_clear_pending = 0;
  bit core_entry_settled = 0;
  bit config_settled = 0;
  realtime apb_release_time = 0;

  // symbol lists
  int next_tag = 1;
  int watch_tag = -1;

  // checks named by the edge cases
  bit solid_check = 0;
  bit bottom_check = 0;
  bit stall_check = 0;
  bit stall_lost_seen = 0;

  // model words of the directed case
  logic [63:0] directed_results[$];
  bit directed_active = 0;

  // reset requests from the tests
  int core_reset_posted = 0;
  int core_reset_served = 0;
  bit core_reset_level;
  real core_reset_length;
  realtime core_pulse_fall = 0;
  realtime core_pulse_rise = 0;
  int apb_reset_posted = 0;
  int apb_reset_served = 0;
  bit apb_reset_level;
  real apb_reset_length;

  // Procedures of the bench, kept as class methods so that each is compiled once. They
  // drive no port: a write from a class method does not wake the design's logic in this
  // simulator, so the pins belong to the module processes after the class.
  class bench;

    static function automatic longint next_edge();
      return core_cycle + 1;
    endfunction

    static function automatic void fail(input string message);
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      if (errors >= 12) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void note(input string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static function automatic int random_range(input int low, input int high);
      if (high <= low) return low;
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function automatic int clamp_level(input int value);
      return value < 0 ? 0 : (value > 255 ? 255 : value);
    endfunction

    static function automatic config_t register_config();
      config_t settings;
      settings.width = int'(register_size[10:0]);
      settings.height = int'(register_size[26:16]);
      settings.position = int'(register_threshold[7:0]);
      settings.missing = int'(register_threshold[31:16]);
      settings.enable = register_ctrl[0];
      return settings;
    endfunction

    static function automatic void reset_register_model();
      register_ctrl = 32'h0;
      register_size = {5'd0, 11'(RESET_HEIGHT), 5'd0, 11'(RESET_WIDTH)};
      register_threshold = {16'(RESET_MISSING), 8'h0, 8'(RESET_POSITION)};
      for (int i = 0; i < 4; i++) register_template_data[i] = '0;
    endfunction

    static function automatic void push_epoch();
      epoch_t epoch;
      epoch.settings = register_config();
      epoch.from_edge = next_edge();
      epoch.sure_edge = NEVER;
      epochs.push_back(epoch);
    endfunction

    static function automatic void confirm_epochs();
      for (int i = 0; i < epochs.size(); i++)
        if (epochs[i].sure_edge == NEVER) epochs[i].sure_edge = next_edge();
    endfunction

    static function automatic config_t current_config();
      return epochs[epochs.size() - 1].settings;
    endfunction

    static function automatic frame_plan_t plain_frame(input int width, input int height, input int hblank,
                                               input int vblank);
      frame_plan_t plan;
      plan.width = width;
      plan.height = height;
      plan.hblank = hblank;
      plan.vblank = vblank;
      plan.short_line = -1;
      plan.short_pixels = 0;
      plan.long_line = -1;
      plan.long_pixels = 0;
      plan.base_level = random_range(30, 70);
      plan.noise = 4;
      plan.spread = 24;
      plan.solid_x = 0;
      plan.solid_y = 0;
      plan.solid_width = 0;
      plan.solid_height = 0;
      plan.solid_level = 0;
      plan.pattern_x = 0;
      plan.pattern_y = 0;
      plan.pattern_width = 0;
      plan.pattern_height = 0;
      plan.pattern_line_period = 7;
      plan.symbol_template = -1;
      plan.symbol_x = 0;
      plan.symbol_y = 0;
      plan.symbol_foreground = 0;
      plan.symbol_background = 0;
      plan.start_edge = -1;
      plan.pause_line = -1;
      plan.from_case = 0;
      plan.filler = 0;
      return plan;
    endfunction

    static function automatic void add_sticky(input int bit_number);
      sticky[bit_number] = 1'b1;
    endfunction

    static function automatic void accept_command(input command_item_t item, input longint edge_number);
      command_t command = decode_command(item.word);
      entry_t entry;
      list_t list;

      commands_accepted++;
      if (discarding) begin
        commands_discarded++;
        if (command.last) discarding = 0;
        return;
      end

      if (open_list < 0) begin
        list.half = open_half;
        list.frame = -1;
        list.missed = 0;
        list.closed = 0;
        list.count = 0;
        list.last_y = 0;
        lists.push_back(list);
        open_list = lists.size() - 1;
      end

      entry.command = command;
      entry.item = item;
      entry.list_number = open_list;
      entry.index = lists[open_list].count;
      entry.half = lists[open_list].half;
      entry.unsorted = lists[open_list].count > 0 && command.y < lists[open_list].last_y;
      entry.accept_edge = edge_number;
      accepted_edge[command.tag] = edge_number;
      if (entry.unsorted) add_sticky(STATUS_LIST_UNSORTED);
      lists[open_list].count++;
      lists[open_list].last_y = command.y;
      expected.push_back(entry);

      // close the half
      if (command.last || lists[open_list].count == LIST_ENTRIES) begin
        if (!command.last) begin
          discarding = 1;
          add_sticky(STATUS_LIST_OVERFLOW);
        end
        lists[open_list].closed = 1;
        open_half = 1 - open_half;
        open_list = -1;
      end
    endfunction

    // Assign every closed list to the frame
    static function automatic void assign_lists(input int number);
      for (int i = 0; i < lists.size(); i++)
        if (lists[i].closed && !lists[i].missed && lists[i].frame < 0) begin
          lists[i].frame = number;
          if (frames[number].image < 0) fail($sformatf("list %0d went to filler frame %0d", i, number));
        end
    endfunction

    // Order the lists against a frame start once the commands of its edge are in, since a command
    // accepted at the edge of the first beat counts as accepted before the frame start. A list closed
    // at that edge joins the frame after its image was made, so its symbols are not drawn in it.
    static function automatic void frame_start_lists(input int number);
      assign_lists(number);
      if (open_list >= 0 && lists[open_list].count > 0 && !lists[open_list].missed) begin
        lists[open_list].missed = 1;
        add_sticky(STATUS_FRAME_MISSED);
      end
    endfunction

    static function automatic void reset_list_model();
      expected.delete();
      lists.delete();
      open_list = -1;
      open_half = 0;
      discarding = 0;
    endfunction

    static function automatic int template_level(input logic [15:0] rows [16], input int r, input int c,
                                          input int foreground, input int background);
      if (r < 0 || r > 15 || c < 0 || c > 15) return background;
      return rows[r][c] ? foreground : background;
    endfunction

    // Paint a template at a position given in 1/16 pixel, bilinear between pixels
    static function automatic void paint_symbol(input int slot, input int left16, input int top16,
                                         input int template_number, input int foreground,
                                         input int background, input int width, input int height);
      logic [15:0] rows [16];
      int first_line = (top16 >>> 4) - 1;
      int first_column = (left16 >>> 4) - 1;
      for (int r = 0; r < 16; r++) rows[r] = template_rows[template_number][r];
      for (int i = first_line; i <= first_line + 18; i++) begin
        for (int j = first_column; j <= first_column + 18; j++) begin
          int v16 = 16 * i - top16;
          int u16 = 16 * j - left16;
          int r0 = v16 >>> 4;
          int c0 = u16 >>> 4;
          int fv = v16 - 16 * r0;
          int fu = u16 - 16 * c0;
          int value;
          if (i < 0 || j < 0 || i >= height || j >= width) continue;
          if (r0 < -1 || r0 > 15 || c0 < -1 || c0 > 15) continue;
          value = (16 - fu) * (16 - fv) * template_level(rows, r0, c0, foreground, background)
                + fu * (16 - fv) * template_level(rows, r0, c0 + 1, foreground, background)
                + (16 - fu) * fv * template_level(rows, r0 + 1, c0, foreground, background)
                + fu * fv * template_level(rows, r0 + 1, c0 + 1, foreground, background);
          frame_luma[slot][i][j] = 8'(clamp_level(((value + 128) >> 8) + random_range(-2, 2)));
        end
      end
    endfunction

    static function automatic logic [23:0] colour_for(input int level, input int spread);
      int red = clamp_level(level + random_range(-spread, spread));
      int blue = clamp_level(level + random_range(-spread, spread));
      int green = clamp_level((256 * level - 77 * red - 29 * blue + 75) / 150);
      return {8'(red), 8'(green), 8'(blue)};
    endfunction

    static function automatic void generate_image(input frame_plan_t plan, input int slot,
                                           input int frame_number);
      int pixels = plan.width;
      int lines = plan.height > MAX_HEIGHT ? MAX_HEIGHT : plan.height;
      if (plan.long_line >= 0 && plan.long_pixels > pixels) pixels = plan.long_pixels;
      if (pixels > MAX_WIDTH) pixels = MAX_WIDTH;

      // directed case
      if (plan.from_case) begin
        for (int i = 0; i < lines; i++)
          for (int j = 0; j < pixels; j++) begin
            frame_rgb[i][j] = case_rgb[i][j];
            frame_luma[slot][i][j] = 8'(luma(case_rgb[i][j]));
          end
        return;
      end

      // background
      for (int i = 0; i < lines; i++)
        for (int j = 0; j < pixels; j++)
          frame_luma[slot][i][j] = 8'(clamp_level(plan.base_level +
                                                  random_range(-plan.noise, plan.noise)));

      // symbols of the lists that this frame serves
      if (frame_number >= 0) begin
        for (int k = 0; k < expected.size(); k++) begin
          entry_t entry = expected[k];
          if (lists[entry.list_number].frame == frame_number && entry.item.drawn)
            paint_symbol(slot, 16 * entry.command.x + entry.item.draw_dx16,
                         16 * entry.command.y + entry.item.draw_dy16,
                         entry.command.template_number, entry.item.draw_foreground,
                         entry.item.draw_background, pixels, lines);
        end
      end

      // symbol of the plan itself, drawn whether or not a list uses it
      if (plan.symbol_template >= 0)
        paint_symbol(slot, 16 * plan.symbol_x, 16 * plan.symbol_y, plan.symbol_template,
                     plan.symbol_foreground, plan.symbol_background, pixels, lines);

      // pixels from levels
      for (int i = 0; i < lines; i++)
        for (int j = 0; j < pixels; j++) begin
          frame_rgb[i][j] = colour_for(int'(frame_luma[slot][i][j]), plan.spread);
          frame_luma[slot][i][j] = 8'(luma(frame_rgb[i][j]));
        end

      // solid area in exact grey
      for (int i = plan.solid_y; i < plan.solid_y + plan.solid_height && i < lines; i++)
        for (int j = plan.solid_x; j < plan.solid_x + plan.solid_width && j < pixels; j++) begin
          frame_rgb[i][j] = {3{8'(plan.solid_level)}};
          frame_luma[slot][i][j] = 8'(plan.solid_level);
        end

      // grid of grey lines, every 5th column and every few lines
      for (int i = plan.pattern_y; i < plan.pattern_y + plan.pattern_height && i < lines; i++)
        for (int j = plan.pattern_x; j < plan.pattern_x + plan.pattern_width && j < pixels; j++) begin
          int level = ((j - plan.pattern_x) % 5 == 0 ||
                       (i - plan.pattern_y) % plan.pattern_line_period == 0) ?
                      GRID_FOREGROUND : GRID_BACKGROUND;
          frame_rgb[i][j] = {3{8'(level)}};
          frame_luma[slot][i][j] = 8'(level);
        end
    endfunction

    static function automatic void close_short_line(input longint edge_number);
      if (short_ring >= 0) begin
        line_end_edge[short_ring] = edge_number;
        short_ring = -1;
      end
    endfunction

    static function automatic int frame_started(input frame_plan_t plan, input longint edge_number);
      int number = frames.size();
      frame_t frame;

      // end of the previous frame
      close_short_line(edge_number);
      if (number > 0 && frames[number - 1].end_edge == NEVER) begin
        frames[number - 1].end_edge = edge_number;
        if (!frames[number - 1].stopped && frames[number - 1].uncertain_edge == NEVER &&
            frames[number - 1].lines_captured < frames[number - 1].height)
          add_sticky(STATUS_FRAME_SIZE);
      end

      frame.start_edge = edge_number;
      frame.end_edge = NEVER;
      frame.uncertain_edge = NEVER;
      frame.base_ring = ring_count;
      frame.width = current_config().width;
      frame.height = current_config().height;
      // A filler frame only moves the ring on, so its image goes to the scratch slot
      if (plan.filler) begin
        frame.slot = SCRATCH_SLOT;
        frame.image = -1;
      end else begin
        frame.slot = images_kept % FRAME_SLOTS;
        frame.image = images_kept;
        images_kept++;
      end
      frame.lines_captured = 0;
      frame.stopped = 0;
      frames.push_back(frame);
      frames_seen_since_reset++;
      seen_frames_total++;
      capturing_expected = 1;

      // lists closed before this edge, whose symbols the image holds
      assign_lists(number);

      generate_image(plan, frame.slot, number);
      return number;
    endfunction

    static task automatic wait_frames_driven(input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while ((frame_queue.size() > 0 || pixel_busy) && next_edge() < limit) @(negedge clk_core);
      if (frame_queue.size() > 0 || pixel_busy) fail("frames not driven in time (frame start held)");
    endtask

    static task automatic wait_frame_started(input int number, input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while (frames.size() <= number && next_edge() < limit) @(negedge clk_core);
      if (frames.size() <= number) fail($sformatf("frame %0d did not start in time", number));
    endtask

    static function automatic command_item_t make_item(input int x, input int y, input int template_number,
                                               input int foreground, input int background,
                                               input int kind, input bit last, input int tag);
      command_item_t item;
      command_t command;
      command.x = x;
      command.y = y;
      command.template_number = template_number;
      command.foreground = foreground;
      command.background = background;
      command.kind = kind;
      command.last = last;
      command.tag = tag;
      item.word = command_word(command);
      item.gap = 0;
      item.eager = 0;
      item.drawn = 1;
      item.draw_dx16 = 0;
      item.draw_dy16 = 0;
      item.draw_foreground = foreground;
      item.draw_background = background;
      item.band = -1;
      item.at_edge = -1;
      return item;
    endfunction

    static function automatic int lists_unassigned();
      int count = 0;
      for (int i = 0; i < lists.size(); i++)
        if (lists[i].closed && !lists[i].missed && lists[i].frame < 0) count++;
      return count;
    endfunction

    static task automatic wait_commands_sent(input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while ((command_queue.size() > 0 || command_in_flight) && next_edge() < limit)
        @(negedge clk_core);
      if (command_queue.size() > 0 || command_in_flight)
        fail($sformatf("%0d commands not accepted in time (cmd_ready %b)",
                       command_queue.size() + command_in_flight, cmd_ready));
    endtask

    static function automatic bit settings_candidate(input int index, input longint from_edge,
                                              input longint to_edge);
      if (epochs[index].from_edge > to_edge) return 0;
      if (index + 1 < epochs.size() && epochs[index + 1].sure_edge < from_edge) return 0;
      return 1;
    endfunction

    // Compare a result with every outcome that the interface allows for its entry
    static function automatic void check_result(input logic [63:0] word, input longint offered,
                                         input longint taken);
      entry_t entry;
      list_t list;
      frame_t frame;
      int need_line;
      longint complete = NEVER;
      longint overwrite_ring;
      bit never;
      bit lost_allowed;
      bit matched = 0;
      logic [63:0] first_expected = '0;
      bit have_expected = 0;
      logic [63:0] lost_word;

      // The counters and the log follow every result taken, so that a wrong result fails once
      count_result(word);
      if (expected.size() == 0) begin
        fail($sformatf("result with no command outstanding: %s", describe(word)));
        return;
      end
      entry = expected.pop_front();
      list = lists[entry.list_number];
      if (verbose || entry.command.tag == watch_tag)
        note($sformatf("result %s, drawn at %0d/16, %0d/16", describe(word), entry.item.draw_dx16,
                       entry.item.draw_dy16));
      lost_word = result_word(entry.command, unmeasured(WINDOW_LOST), entry.unsorted, entry.index,
                              entry.half);
      results_checked++;

      if (list.missed) begin
        logic [63:0] missed_word = result_word(entry.command, unmeasured(FRAME_MISSED),
                                               entry.unsorted, entry.index, entry.half);
        if (word !== missed_word)
          fail($sformatf("frame-missed entry: expected %s, got %s", describe(missed_word),
                         describe(word)));
        return;
      end
      if (list.frame < 0) begin
        fail($sformatf("result before the entry's list had a frame: expected none yet for tag %0d, got %s",
                       entry.command.tag, describe(word)));
        return;
      end

      // window of the entry in its frame
      frame = frames[list.frame];
      need_line = entry.command.y + 19 < frame.height - 1 ? entry.command.y + 19 : frame.height - 1;
      if (need_line < frame.lines_captured && line_end_edge.exists(frame.base_ring + need_line))
        complete = line_end_edge[frame.base_ring + need_line];
      never = frame.end_edge != NEVER && (complete == NEVER || complete >= frame.end_edge);
      if (!never && complete == NEVER) begin
        fail($sformatf("result before the window of tag %0d (frame %0d line %0d) was captured: %s",
                       entry.command.tag, list.frame, need_line, describe(word)));
        return;
      end
      overwrite_ring = frame.base_ring + (entry.command.y > 4 ? entry.command.y - 4 : 0) + RING_LINES;
      lost_allowed = never ||
                     (line_start_edge.exists(overwrite_ring) && line_start_edge[overwrite_ring] < offered) ||
                     (frame.uncertain_edge != NEVER && complete >= frame.uncertain_edge);

      if (never) begin
        if (word !== lost_word)
          fail($sformatf("window never completed before the next frame: expected %s, got %s",
                         describe(lost_word), describe(word)));
        return;
      end

      // Measurements under each threshold setting and template the core may have used. The size is
      // always the one that the entry's frame started with.
      for (int e = 0; e < epochs.size() && !matched; e++) begin
        config_t settings = epochs[e].settings;
        if (!settings_candidate(e, complete, offered)) continue;
        settings.width = frame.width;
        settings.height = frame.height;
        for (int variant = 0; variant < 2 && !matched; variant++) begin
          logic [15:0] rows [16];
          logic [63:0] candidate;
          if (variant == 1 && !template_uncertain[entry.command.template_number]) continue;
          for (int r = 0; r < 16; r++)
            rows[r] = variant == 0 ? template_rows[entry.command.template_number][r]
                                   : template_old_rows[entry.command.template_number][r];
          candidate = result_word(entry.command, measure(frame.slot, entry.command, rows, settings),
                                  entry.unsorted, entry.index, entry.half);
          if (!have_expected) begin
            first_expected = candidate;
            have_expected = 1;
          end
          if (word === candidate) matched = 1;
        end
      end
      if (images_kept - 1 - frame.image >= FRAME_SLOTS - 1 && !matched && word !== lost_word)
        fail($sformatf("bench frame store too short for tag %0d", entry.command.tag));
      if (matched) begin
        results_measured++;
      end else if (lost_allowed && word === lost_word) begin
        results_lost++;
      end else begin
        fail($sformatf("result mismatch for tag %0d (frame %0d, x %0d, y %0d, template %0d)%s: expected %s, got %s",
                       entry.command.tag, list.frame, entry.command.x, entry.command.y,
                       entry.command.template_number, lost_allowed ? " (window lost also allowed)" : "",
                       describe(first_expected), describe(word)));
      end

      // throughput inside a band of ready windows
      if (measure_cycles && entry.item.band >= 0) begin
        if (entry.item.band == last_band) begin
          band_intervals_total += taken - last_result_edge;
          band_intervals++;
        end
        last_band = entry.item.band;
        last_result_edge = taken;
      end
    endfunction

    static function automatic void count_result(input logic [63:0] word);
      log_expected[count_results % 256] = log_word(word);
      count_results++;
      case (int'(word[50:48]))
        POSITION_ERROR: count_errors++;
        MISSING: count_missing++;
        WINDOW_LOST, FRAME_MISSED: count_lost++;
        default: ;
      endcase
    endfunction

    static function automatic void core_reset_took_effect(input longint edge_number);
      if (expected.size() > 0) note($sformatf("core reset drops %0d pending entries", expected.size()));
      reset_list_model();
      if (frames.size() > 0 && frames[frames.size() - 1].end_edge == NEVER) begin
        frames[frames.size() - 1].end_edge = edge_number;
        frames[frames.size() - 1].stopped = 1;
      end
      short_ring = -1;
      capture_on = 0;
      core_hold = 1;
      core_reset_seen = 1;
      count_results = 0;
      count_errors = 0;
      count_missing = 0;
      count_lost = 0;
      sticky = '0;
      sticky_unknown = '0;
      frames_seen_since_reset = 0;
      capturing_expected = 0;
      offering = 0;
      last_band = -1;
    endfunction

    static task automatic apb_access(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output int waits, output bit abandoned);
      while (apb_busy) @(negedge pclk);
      apb_busy = 1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = write_data;
      apb_issued++;
      while (apb_completed != apb_issued) @(posedge pclk);
      read_data = apb_reply_data;
      error = apb_reply_error;
      waits = apb_reply_waits;
      abandoned = apb_reply_abandoned;
      apb_busy = 0;
    endtask

    static function automatic bit is_core_address(input logic [11:0] address);
      return address == ADDRESS_TEMPLATE_WRITE || (address >= ADDRESS_STATUS && address <= ADDRESS_FRAME_COUNT) ||
             address >= ADDRESS_LOG;
    endfunction

    // Core registers of the interface's table; a write to a read-only one is ignored locally
    static function automatic bit core_access(input bit write, input logic [11:0] address);
      if (address == ADDRESS_TEMPLATE_WRITE) return write;
      if (address == ADDRESS_STATUS) return 1;
      return !write && ((address >= ADDRESS_RESULT_COUNT && address <= ADDRESS_FRAME_COUNT) ||
                        (address >= ADDRESS_LOG && address < 12'h800));
    endfunction

    // Record the core's entry into reset, at the second clk_core edge with the pin low
    static function automatic void mark_core_entry();
      core_entry_time = $realtime;
      core_clear_time = NEVER_NS;
      core_ready_time = NEVER_NS;
      core_clear_pending = 1;
      core_entry_settled = config_settled;
      config_settled = 0;
      unready_accesses.delete();

      // An access waiting now counts its wait states from the entry
      if (transfer_open) begin
        transfer_late_waits = 0;
        transfer_waiting_at_entry = 1;
      end
    endfunction

    // Judge one APB transfer at the edge that completes it
    static function automatic void finish_transfer(input logic [31:0] read_data, input bit error);
      bit core = core_access(transfer.write, transfer.address);
      string name = $sformatf("%0s of %03h", transfer.write ? "write" : "read", transfer.address);

      // outcome of every error
      if (error) begin
        error_accesses++;
        if (!core) fail($sformatf("%0s, a local register, ended with pslverr", name));
        if (!transfer.write && read_data !== '0) fail($sformatf("%0s ended with pslverr and data %08h", name, read_data));
        if (transfer_waiting_at_entry) begin
          if (entry_error_waits_seen.exists(transfer_late_waits)) entry_error_waits_seen[transfer_late_waits]++;
          else entry_error_waits_seen[transfer_late_waits] = 1;
          if (transfer_late_waits > error_wait_limit + 1)
            fail($sformatf("%0s, waiting when the core entered reset, ended with pslverr after %0d wait states, %0d of them after the entry, over the limit of %0d",
                           name, transfer.waits, transfer_late_waits, error_wait_limit + 1));
        end else begin
          if (error_waits_seen.exists(transfer_late_waits)) error_waits_seen[transfer_late_waits]++;
          else error_waits_seen[transfer_late_waits] = 1;
          if (transfer_late_waits > error_wait_limit)
            fail($sformatf("%0s, started after the core entered reset, ended with pslverr after %0d wait states, over the limit of %0d",
                           name, transfer_late_waits, error_wait_limit));
        end
      end

      // core accesses in the core's reset, and those that a later SYNC read judges
      if (core && transfer_unready) begin
        unready_judged++;
        if (!error) fail($sformatf("%0s started while the core was in reset and completed without pslverr", name));
      end else if (core && transfer.setup > core_entry_time) begin
        transfer.error = error;
        unready_accesses.push_back(transfer);
      end

      // configuration state as SYNC shows it
      if (!transfer.write && transfer.address == ADDRESS_SYNC && !error) begin
        if (read_data[1] === 1'b0) judge_unready(transfer.setup);
        else unready_accesses.delete();
        if (read_data[1:0] === 2'b11 && transfer.setup > core_clear_time + 2.0 * PCLK_PERIOD_NS) config_settled = 1;
      end
      if (transfer.write && (transfer.address == ADDRESS_CTRL || transfer.address == ADDRESS_SIZE ||
                             transfer.address == ADDRESS_THRESHOLD))
        config_settled = 0;
    endfunction

    // SYNC.CORE_READY shows the core's ready level two pclk edges late. When it reads 0, the core
    // held no configuration at any setup phase since its clearing edge up to three edges before
    // the read, so those accesses must end with pslverr. Where the level was already 0 at the
    // setup phase, two edges after the clearing edge or later, the access must end at once.
    static function automatic void judge_unready(input realtime sync_setup);
      transfer_t kept[$];
      foreach (unready_accesses[i]) begin
        transfer_t access = unready_accesses[i];
        string name = $sformatf("%0s of %03h", access.write ? "write" : "read", access.address);
        bit after_clear = access.setup > core_clear_time ||
                          (core_entry_settled && access.setup > core_entry_time);
        bit unready = after_clear && access.setup <= sync_setup - 3.0 * PCLK_PERIOD_NS;
        bit at_once = access.clean && access.setup > core_clear_time + 2.0 * PCLK_PERIOD_NS;
        if (unready || at_once) begin
          unready_judged++;
          if (!access.error)
            fail($sformatf("%0s at %0.1f ns completed although SYNC.CORE_READY read 0 at %0.1f ns", name,
                           access.setup, sync_setup));
          else if (at_once && access.waits != 0)
            fail($sformatf("%0s at %0.1f ns ended with pslverr after %0d wait states, with SYNC.CORE_READY already 0",
                           name, access.setup, access.waits));
        end else begin
          kept.push_back(access);
        end
      end
      unready_accesses = kept;
    endfunction

    // Read or write that must complete without pslverr
    static task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] read_data;
      bit error;
      int waits;
      bit abandoned;
      apb_access(1, address, value, read_data, error, waits, abandoned);
      if (abandoned) fail($sformatf("APB write of %03h abandoned", address));
      else if (error) fail($sformatf("APB write of %03h ended with pslverr", address));
      else if (!is_core_address(address) && waits != 0)
        fail($sformatf("local APB write of %03h took %0d wait states", address, waits));
      record_write(address, value);
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
      bit error;
      int waits;
      bit abandoned;
      apb_access(0, address, '0, value, error, waits, abandoned);
      if (abandoned) fail($sformatf("APB read of %03h abandoned", address));
      else if (error) fail($sformatf("APB read of %03h ended with pslverr", address));
      else if (!is_core_address(address) && waits != 0)
        fail($sformatf("local APB read of %03h took %0d wait states", address, waits));
    endtask

    static function automatic void record_write(input logic [11:0] address, input logic [31:0] value);
      case (address)
        ADDRESS_CTRL: begin
          register_ctrl = {31'd0, value[0]};
          if (!value[0]) capturing_expected = 0;
          push_epoch();
        end
        ADDRESS_SIZE: begin
          // The open frame may be judged against either height when it ends
          if (register_size[26:16] != value[26:16]) sticky_unknown[STATUS_FRAME_SIZE] = 1;
          register_size = {5'd0, value[26:16], 5'd0, value[10:0]};
          push_epoch();
        end
        ADDRESS_THRESHOLD: begin
          register_threshold = {value[31:16], 8'd0, value[7:0]};
          push_epoch();
        end
        ADDRESS_TEMPLATE_DATA, ADDRESS_TEMPLATE_DATA + 4, ADDRESS_TEMPLATE_DATA + 8,
        ADDRESS_TEMPLATE_DATA + 12:
          register_template_data[(address - ADDRESS_TEMPLATE_DATA) / 4] = value;
        ADDRESS_STATUS: sticky = sticky & ~value[4:0];
        default: ;
      endcase
    endfunction

    static task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                   input logic [31:0] mask, input string name);
      logic [31:0] read_data;
      apb_read(address, read_data);
      if ((read_data & mask) !== (value & mask))
        fail($sformatf("%0s reads %08h, expected %08h (mask %08h)", name, read_data, value, mask));
    endtask

    // Wait until the core holds the registers
    static task automatic wait_config_synced();
      logic [31:0] value = '0;
      for (int poll = 0; poll < 200 && value[1:0] != 2'b11; poll++) apb_read(ADDRESS_SYNC, value);
      if (value[1:0] != 2'b11) fail($sformatf("SYNC stays %08h, configuration never synced", value));
      confirm_epochs();
      capture_on = register_ctrl[0] && rst_core_n;
    endtask

    static task automatic configure(input int width, input int height, input int position, input int missing);
      apb_write(ADDRESS_SIZE, {5'd0, 11'(height), 5'd0, 11'(width)});
      apb_write(ADDRESS_THRESHOLD, {16'(missing), 8'd0, 8'(position)});
      apb_write(ADDRESS_CTRL, 32'h1);
      wait_config_synced();
    endtask

    static task automatic write_template_half(input int number, input int half, input logic [15:0] rows [16],
                                       output bit error, output bit abandoned);
      logic [127:0] value;
      logic [31:0] read_data;
      int waits;
      for (int r = 0; r < 8; r++) value[16 * r +: 16] = rows[8 * half + r];
      for (int i = 0; i < 4; i++) apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value[32 * i +: 32]);
      apb_access(1, ADDRESS_TEMPLATE_WRITE, {23'd0, 1'(half), 8'(number)}, read_data, error, waits,
                 abandoned);
    endtask

    static task automatic write_template(input int number, input logic [15:0] rows [16]);
      bit error;
      bit abandoned;
      for (int half = 0; half < 2; half++) begin
        write_template_half(number, half, rows, error, abandoned);
        if (error || abandoned) fail($sformatf("template %0d half %0d write failed", number, half));
      end
      for (int r = 0; r < 16; r++) template_rows[number][r] = rows[r];
      template_uncertain[number] = 0;
    endtask

    // A symbol shape of a few strokes, since random bits would be all edges
    static task automatic write_random_template(input int number);
      logic [15:0] rows [16];
      for (int r = 0; r < 16; r++) rows[r] = '0;
      for (int stroke = 0; stroke < 4; stroke++) begin
        int left = random_range(0, 12);
        int top = random_range(0, 12);
        int width = random_range(2, 16 - left);
        int height = random_range(2, 16 - top);
        if (stroke % 2 == 0) width = random_range(2, 4);
        else height = random_range(2, 4);
        if (left + width > 16) width = 16 - left;
        if (top + height > 16) height = 16 - top;
        for (int r = top; r < top + height; r++)
          for (int c = left; c < left + width; c++) rows[r][c] = 1'b1;
      end
      write_template(number, rows);
    endtask

    static task automatic wait_results(input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while ((expected.size() > 0 || command_queue.size() > 0 || command_in_flight) &&
             next_edge() < limit)
        @(negedge clk_core);
      if (expected.size() > 0)
        fail($sformatf("%0d results missing, the first for tag %0d", expected.size(),
                       expected[0].command.tag));
      if (command_queue.size() > 0 || command_in_flight)
        fail($sformatf("%0d commands never accepted", command_queue.size() + command_in_flight));
      repeat (20) @(negedge clk_core);
      if (res_valid === 1'b1) fail($sformatf("extra result %s", describe(res_data)));
    endtask

    // Counters, sticky bits and the newest log entries, with no result in flight
    static task automatic check_core_registers(input int log_entries);
      logic [31:0] value;
      expect_register(ADDRESS_RESULT_COUNT, count_results, '1, "RESULT_COUNT");
      expect_register(ADDRESS_ERROR_COUNT, count_errors, '1, "ERROR_COUNT");
      expect_register(ADDRESS_MISSING_COUNT, count_missing, '1, "MISSING_COUNT");
      expect_register(ADDRESS_LOST_COUNT, count_lost, '1, "LOST_COUNT");
      expect_register(ADDRESS_FRAME_COUNT, frames_seen_since_reset, '1, "FRAME_COUNT");
      apb_read(ADDRESS_STATUS, value);
      if ((value[4:0] & ~sticky_unknown) !== (sticky & ~sticky_unknown) ||
          value[STATUS_CAPTURING] !== capturing_expected || value[STATUS_SEARCHING] !== 1'b0)
        fail($sformatf("STATUS reads %03h, expected sticky %05b (unknown %05b), capturing %0d, not searching",
                       value[9:0], sticky, sticky_unknown, capturing_expected));
      for (int k = 0; k < log_entries && k < count_results && k < 256; k++) begin
        int entry = (count_results - 1 - k) % 256;
        expect_register(ADDRESS_LOG + 12'(4 * entry), log_expected[entry], '1,
                        $sformatf("LOG[%0d]", entry));
      end
      note($sformatf("registers checked: %0d results, %0d errors, %0d missing, %0d lost, %0d frames",
                     count_results, count_errors, count_missing, count_lost, frames_seen_since_reset));
    endtask

    static task automatic clear_status();
      apb_write(ADDRESS_STATUS, 32'h1F);
      sticky_unknown = '0;
    endtask

    // Reset pins are driven by their own processes; a request names the level or pulse
    static task automatic pulse_core_reset(input real length_ns);
      request_reset(0, 0, length_ns);
    endtask

    static task automatic pulse_apb_reset(input real length_ns);
      request_reset(1, 0, length_ns);
    endtask

    static task automatic set_reset(input bit apb_domain, input bit level);
      request_reset(apb_domain, level, -1.0);
    endtask

    static task automatic request_reset(input bit apb_domain, input bit level, input real length_ns);
      if (apb_domain) begin
        apb_reset_level = level;
        apb_reset_length = length_ns;
        apb_reset_posted++;
        while (apb_reset_served != apb_reset_posted) @(posedge clk_core);
      end else begin
        core_reset_level = level;
        core_reset_length = length_ns;
        core_reset_posted++;
        while (core_reset_served != core_reset_posted) @(posedge clk_core);
      end
    endtask

    static function automatic void apb_reset_effect();
      capturing_expected = 0;
      reset_register_model();
      push_epoch();
      if (frames.size() > 0 && frames[frames.size() - 1].end_edge == NEVER &&
          frames[frames.size() - 1].uncertain_edge == NEVER)
        frames[frames.size() - 1].uncertain_edge = next_edge();
      sticky_unknown[STATUS_LINE_SIZE] = 1;
      sticky_unknown[STATUS_FRAME_SIZE] = 1;
      capture_on = 0;
      apb_hold = 1;
    endfunction

    // Both domains out of reset and the configuration resent
    static task automatic recover(input bit rewrite, input int width, input int height,
                           input int position, input int missing);
      logic [31:0] value = '0;
      logic [31:0] read_data;
      bit error;
      int waits;
      bit abandoned;
      while (!(rst_core_n && presetn)) @(posedge pclk);
      while ($realtime <= apb_release_time + 2.0 * PCLK_PERIOD_NS) @(posedge pclk);
      // A core read between two SYNC reads that find CORE_READY at 0 must end with pslverr at once
      for (int poll = 0; poll < 200 && !value[1]; poll++) begin
        apb_read(ADDRESS_SYNC, value);
        if (!value[1]) apb_access(0, ADDRESS_STATUS, '0, read_data, error, waits, abandoned);
      end
      if (!value[1]) fail("SYNC.CORE_READY never rose after reset");
      if (rewrite) begin
        apb_write(ADDRESS_SIZE, {5'd0, 11'(height), 5'd0, 11'(width)});
        apb_write(ADDRESS_THRESHOLD, {16'(missing), 8'd0, 8'(position)});
        apb_write(ADDRESS_CTRL, 32'h1);
      end
      wait_config_synced();
      core_hold = 0;
      apb_hold = 0;
    endtask

    // Wait for an edge counted from time 0, at which a reset pin may be released
    static task automatic wait_core_edge(input int number);
      wait (core_cycle >= number);
    endtask

    static task automatic wait_pclk_edge(input int number);
      wait (pclk_cycle >= number);
    endtask

    // Both resets from power-up in the order that the run names, each at its minimum length
    static task automatic power_up();
      int apb_edges = RESET_CYCLES + random_range(0, 1);
      logic [31:0] read_data;
      bit error;
      bit abandoned;
      int waits;

      for (int t = 0; t < 256; t++) template_uncertain[t] = 0;
      reset_register_model();
      push_epoch();
      epochs[0].sure_edge = 0;

      // Drive short frames through power-up, so that a core enabled by a stray request counts them
      power_up_traffic = 1;
      for (int f = 0; f < 24; f++) frame_queue.push_back(plain_frame(16, 4, 2, 3));

      note($sformatf("power-up: %0s, presetn over %0d pclk edges", power_up_order, apb_edges));
      case (power_up_order)
        "apb_first": begin
          wait_pclk_edge(apb_edges);
          set_reset(1, 1);
          repeat (random_range(1, 30)) @(posedge clk_core);
          set_reset(0, 1);
        end
        "core_first": begin
          wait_core_edge(RESET_CYCLES + random_range(0, 2));
          set_reset(0, 1);
          wait_pclk_edge(apb_edges);
          set_reset(1, 1);
        end
        "same_cycle": begin
          wait_pclk_edge(apb_edges);
          fork
            set_reset(0, 1);
            set_reset(1, 1);
          join
        end
        "overlap": begin
          if (random_range(0, 1) == 1) begin
            note("power-up: rst_core_n ends, then comes again across the end of presetn");
            wait_core_edge(RESET_CYCLES);
            set_reset(0, 1);
            repeat (random_range(2, 20)) @(posedge clk_core);
            set_reset(0, 0);
            wait_pclk_edge(apb_edges);
            set_reset(1, 1);
            repeat (random_range(RESET_CYCLES, 24)) @(posedge clk_core);
            set_reset(0, 1);
          end else begin
            note("power-up: presetn ends, then comes again across the end of rst_core_n");
            wait_pclk_edge(apb_edges);
            set_reset(1, 1);
            repeat (random_range(1, 3)) @(posedge pclk);
            set_reset(1, 0);
            repeat (random_range(0, 2)) @(posedge pclk);
            set_reset(0, 1);
            repeat (RESET_CYCLES) @(posedge pclk);
            set_reset(1, 1);
          end
        end
        default: fail($sformatf("unknown power-up order %0s", power_up_order));
      endcase
      note("power-up: both resets ended");

      // A core access in the first pclk cycle after both resets
      @(posedge pclk);
      apb_access(0, ADDRESS_RESULT_COUNT, '0, read_data, error, waits, abandoned);
      note($sformatf("power-up: first access pslverr %0d, data %08h, %0d waits", error, read_data, waits));
      if (abandoned) fail("first access after power-up abandoned");
      else if (read_data !== '0) fail($sformatf("RESULT_COUNT reads %08h after power-up", read_data));
      recover(0, 0, 0, 0, 0);

      // Nothing changed that the bench did not write
      wait_frames_driven(20000);
      power_up_traffic = 0;
      expect_register(ADDRESS_ID, ID_VALUE, '1, "ID after power-up");
      expect_register(ADDRESS_CTRL, register_ctrl, '1, "CTRL after power-up");
      expect_register(ADDRESS_SIZE, register_size, '1, "SIZE after power-up");
      expect_register(ADDRESS_THRESHOLD, register_threshold, '1, "THRESHOLD after power-up");
      for (int i = 0; i < 4; i++)
        expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), '0, '1, "TEMPLATE_DATA after power-up");
      check_core_registers(0);
    endtask

    // A drawn symbol near (x, y) with a random measured offset
    // Most symbols sit within a fraction of a pixel, some a whole pixel or more away
    static function automatic command_item_t random_symbol(input int x, input int y, input int templates,
                                                   input int pixels, input int missing_percent);
      int foreground = random_range(140, 210);
      int background = random_range(15, 60);
      command_item_t item = make_item(x, y, random_range(0, templates - 1), foreground, background,
                                      random_range(0, 3), 0, next_tag);
      next_tag = (next_tag + 1) & 16'hFFFF;
      item.draw_dx16 = 16 * (random_range(0, 3) == 0 ? random_range(-pixels, pixels) : 0) +
                       random_range(-5, 5);
      item.draw_dy16 = 16 * (random_range(0, 3) == 0 ? random_range(-pixels, pixels) : 0) +
                       random_range(-5, 5);
      item.drawn = random_range(0, 99) >= missing_percent;
      return item;
    endfunction

    static function automatic void push_list(input command_item_t items[$]);
      if (items.size() == 0) return;
      for (int i = 0; i < items.size(); i++) command_queue.push_back(items[i]);
    endfunction

    static function automatic void set_last(ref command_item_t items[$]);
      command_t command = decode_command(items[items.size() - 1].word);
      command.last = 1;
      items[items.size() - 1].word = command_word(command);
    endfunction

    // Sorted list of random symbols inside a W x H frame
    static function automatic void random_list(ref command_item_t items[$], input int count, input int width,
                                        input int height, input int templates, input bit interior,
                                        input int gap_max, input bit eager);
      int ys[$];
      int margin = interior ? 4 : 0;
      items.delete();
      for (int i = 0; i < count; i++) ys.push_back(random_range(margin, height - 16 - margin - (interior ? 1 : 0)));
      ys.sort();
      for (int i = 0; i < count; i++) begin
        command_item_t item = random_symbol(random_range(margin, width - 16 - margin), ys[i], templates,
                                            random_range(0, 3), 10);
        item.gap = random_range(0, gap_max);
        item.eager = eager;
        items.push_back(item);
      end
      set_last(items);
    endfunction

    // Sustained workload at the full pixel rate
    static task automatic test_workload();
      int symbol_plan = 216 / COLUMNS + 30;
      int per_band = (2048 * 3 / 4) / symbol_plan;
      int bands = 128 / per_band;
      int width = 1024;
      int height = 128;
      int capacity = 2 * width / symbol_plan;
      int capacity_step = 8 * ((width - 40) / (8 * capacity));
      command_item_t items[$];
      int symbol_cycles;

      if (bands > 14) bands = 14;
      note($sformatf("workload: COLUMNS %0d, %0d bands of %0d symbols, W %0d, H %0d", COLUMNS, bands,
                     per_band, width, height));
      note($sformatf("workload: then 7 bands at the stated capacity of %0d, every window four words wide",
                     capacity));
      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 16; t++) write_random_template(t);
      ready_percent = 100;
      measure_cycles = 1;

      for (int list_number = 0; list_number < 4; list_number++) begin
        items.delete();
        // The capacity list stays out of the figure. (x-4) mod 8 = 7 makes every window four words wide.
        if (list_number == 3) begin
          for (int b = 0; b < 7; b++)
            for (int k = 0; k < capacity; k++)
              items.push_back(random_symbol(11 + k * capacity_step, 4 + 16 * b, 16, 2, 8));
        end
        for (int b = 0; b < bands && list_number < 3; b++) begin
          for (int k = 0; k < per_band; k++) begin
            // Bands lie 8 lines apart, so odd bands move half a step to keep symbols apart
            int step = (width - 40) / per_band;
            command_item_t item = random_symbol(4 + k * step + (b % 2) * (step / 2) + random_range(0, 3),
                                                4 + 8 * b, 16, 2, 8);
            item.band = 100 * list_number + b;
            items.push_back(item);
          end
        end
        set_last(items);
        push_list(items);
        if (list_number == 0) begin
          wait_commands_sent(5000);
          for (int f = 0; f < 4; f++) frame_queue.push_back(plain_frame(width, height, 0, 0));
        end
        wait_frame_started(list_number, 200000);
      end
      wait_frames_driven(200000);
      wait_results(50000);
      check_core_registers(4);

      if (band_intervals == 0) begin
        fail("no result followed another of its band, symbol_cycles not measured");
        symbol_cycles = 0;
      end else symbol_cycles = int'((band_intervals_total + band_intervals / 2) / band_intervals);
      note($sformatf("%0d intervals inside bands, %0d cycles in all", band_intervals,
                     band_intervals_total));
      if (results_lost > 0)
        fail($sformatf("%0d windows lost inside the band capacity", results_lost));
      if (symbol_cycles > symbol_plan)
        fail($sformatf("symbol_cycles %0d over the limit of %0d", symbol_cycles, symbol_plan));
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      $display("FIGURE columns %0d", COLUMNS);
    endtask

    // Random traffic with random handshakes; the first list is written during frame 0
    static task automatic test_traffic();
      int width = 8 * random_range(8, 24);
      int height = random_range(48, 80);
      int frames_total = 8;
      command_item_t items[$];

      note($sformatf("traffic: W %0d, H %0d", width, height));
      configure(width, height, random_range(4, 24), random_range(16'h0800, 16'h3000));
      for (int t = 0; t < 8; t++) write_random_template(t);
      for (int f = 0; f < frames_total; f++)
        frame_queue.push_back(plain_frame(width, height, random_range(24, 48), random_range(0, 60)));
      ready_percent = 60;

      // one list each frame, written once the previous list has its frame
      wait_frame_started(0, 20000);
      for (int list_number = 0; list_number < frames_total - 2; list_number++) begin
        random_list(items, random_range(1, 10), width, height, 8, 0, random_range(0, 12), 1);
        push_list(items);
        wait_commands_sent(100000);
        if (list_number == 0 && (lists.size() < 1 || lists[0].frame >= 0))
          fail("the first list had a frame before it closed");
        while (lists_unassigned() > 0 && (frame_queue.size() > 0 || pixel_busy)) begin
          @(negedge clk_core);
          if (random_range(0, 499) == 0) ready_percent = random_range(10, 100);
        end
      end
      if (lists.size() > 0 && lists[0].frame != 1)
        fail($sformatf("the list written during frame 0 went to frame %0d", lists[0].frame));
      for (int i = 1; i < lists.size(); i++)
        if (!lists[i].missed && lists[i].frame != lists[i - 1].frame + 1)
          note($sformatf("list %0d went to frame %0d after frame %0d", i, lists[i].frame,
                         lists[i - 1].frame));
      wait_frames_driven(200000);
      ready_percent = 100;
      wait_results(20000);
      check_core_registers(6);
    endtask

    // Unsorted lists, a band past capacity, long backpressure, a late last and overflow
    static task automatic test_lists();
      int width = 256;
      int height = 96;
      command_item_t items[$];
      int lost_before;

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);

      // unsorted entries, one still in the ring and one already gone
      note("lists: unsorted entries");
      items.delete();
      items.push_back(random_symbol(40, 40, 8, 1, 0));
      items.push_back(random_symbol(100, 36, 8, 1, 0));
      items.push_back(random_symbol(160, 70, 8, 1, 0));
      items.push_back(random_symbol(20, 6, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      frame_queue.push_back(plain_frame(width, height, 16, 20));
      wait_frames_driven(100000);
      wait_results(20000);
      check_core_registers(4);
      clear_status();

      // a band of symbols on one line, past the capacity
      note("lists: band past capacity");
      items.delete();
      for (int k = 0; k < 20; k++) items.push_back(random_symbol(4 + 12 * k, 30, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      lost_before = results_lost;
      frame_queue.push_back(plain_frame(width, height, 0, 20));
      frame_queue.push_back(plain_frame(width, height, 0, 0));
      wait_frames_driven(100000);
      wait_results(20000);
      note($sformatf("band of 20: %0d windows lost", results_lost - lost_before));
      if (results_lost == lost_before) fail("a band of 20 symbols lost no window");
      check_core_registers(4);

      // result backpressure across two frame starts
      note("lists: backpressure across two frame starts");
      random_list(items, 24, width, height, 8, 0, 0, 0);
      push_list(items);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frame_started(frames.size(), 20000);
      random_list(items, 12, width, height, 8, 0, 0, 0);
      push_list(items);
      wait_commands_sent(20000);
      repeat (30 * 72) @(negedge clk_core);
      ready_hold_low = 1;
      for (int f = 0; f < 3; f++) frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frame_started(frames.size() + 1, 100000);
      repeat (200) @(negedge clk_core);
      if (cmd_ready !== 1'b0) fail("cmd_ready high while the open half still waits for results");
      repeat (2000) @(negedge clk_core);
      ready_hold_low = 0;
      wait_frames_driven(100000);
      wait_results(40000);
      check_core_registers(4);

      // a late last, then the next list
      note("lists: late last");
      random_list(items, 6, width, height, 8, 0, 0, 0);
      for (int i = 0; i < 3; i++) command_queue.push_back(items[i]);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frame_started(frames.size(), 20000);
      repeat (100) @(negedge clk_core);
      for (int i = 3; i < 6; i++) command_queue.push_back(items[i]);
      wait_commands_sent(5000);
      random_list(items, 5, width, height, 8, 0, 0, 0);
      push_list(items);
      wait_commands_sent(20000);
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frames_driven(100000);
      wait_results(20000);
      check_core_registers(4);
      clear_status();

      // 130 commands, last on the 130th, then a list for the next frame
      note("lists: 130 commands with last on the 130th");
      overflow_list(130, 1);
      random_list(items, 4, width, height, 8, 0, 0, 0);
      push_list(items);
      frame_queue.push_back(plain_frame(width, height, 4, 10));
      wait_frame_started(frames.size(), 20000);
      frame_queue.push_back(plain_frame(width, height, 4, 10));
      frame_queue.push_back(plain_frame(width, height, 4, 10));
      wait_frames_driven(100000);
      wait_results(40000);
      if (commands_discarded != 2) fail($sformatf("%0d commands discarded, expected 2", commands_discarded));
      check_core_registers(6);
      clear_status();

      // 129 commands with last on the 129th
      note("lists: 129 commands with last on the 129th");
      overflow_list(129, 1);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(width, height, 4, 10));
      frame_queue.push_back(plain_frame(width, height, 4, 10));
      wait_frames_driven(100000);
      wait_results(40000);
      if (commands_discarded != 3) fail($sformatf("%0d commands discarded, expected 3", commands_discarded));
      check_core_registers(2);
      clear_status();

      // A one-entry list runs ahead while the results of the list before it are held, so the half
      // before it has had its last entry fetched but is not yet retired.
      note("lists: one-entry list behind a held final result");
      items.delete();
      for (int k = 0; k < 3; k++) items.push_back(random_symbol(40 + 50 * k, 20, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      items.delete();
      items.push_back(random_symbol(60, 24, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      ready_hold_low = 1;
      frame_queue.push_back(plain_frame(width, height, 16, 20));
      wait_frames_driven(100000);
      repeat (3000) @(negedge clk_core);
      ready_hold_low = 0;
      frame_queue.push_back(plain_frame(width, height, 16, 20));
      wait_frames_driven(100000);
      wait_results(20000);
      check_core_registers(4);
    endtask

    // A list of count commands, mostly with every offset outside the frame
    static task automatic overflow_list(input int count, input bit last_at_end);
      command_item_t item;
      for (int k = 0; k < count; k++) begin
        int y = k * 60 / 128;
        if (k % 16 == 5) item = random_symbol(8 + 13 * (k / 16), y, 8, 1, 0);
        else begin
          item = make_item(600, y, k % 8, 200, 30, k % 4, 0, next_tag);
          next_tag++;
          item.drawn = 0;
        end
        if (last_at_end && k == count - 1) begin
          command_t command = decode_command(item.word);
          command.last = 1;
          item.word = command_word(command);
        end
        command_queue.push_back(item);
      end
    endtask

    // Symbols on the frame edges, a solid template, and a window kept across a frame start
    static task automatic test_edges();
      int width = 128;
      int height = 64;
      command_item_t items[$];
      frame_plan_t plan;
      logic [15:0] solid [16];
      logic [15:0] grid [16];

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);
      for (int r = 0; r < 16; r++) solid[r] = 16'hFFFF;
      write_template(255, solid);

      // corners and edges, drawn in place
      note("edges: symbols on every edge and corner");
      items.delete();
      items.push_back(make_item(0, 0, 1, 200, 30, 0, 0, 1001));
      items.push_back(make_item(56, 0, 2, 210, 20, 1, 0, 1002));
      items.push_back(make_item(width - 16, 0, 3, 190, 40, 2, 0, 1003));
      items.push_back(make_item(0, 24, 4, 220, 25, 3, 0, 1004));
      items.push_back(make_item(width - 16, 24, 5, 200, 35, 0, 0, 1005));
      items.push_back(make_item(0, height - 16, 6, 205, 30, 1, 0, 1006));
      items.push_back(make_item(60, height - 16, 7, 215, 30, 2, 0, 1007));
      items.push_back(make_item(width - 16, height - 16, 1, 200, 30, 3, 0, 1008));
      items.push_back(make_item(width - 8, height - 16, 2, 200, 30, 0, 1, 1009));
      items[8].drawn = 0;
      push_list(items);
      wait_commands_sent(2000);
      plan = plain_frame(width, height, 40, 20);
      plan.noise = 2;
      frame_queue.push_back(plan);
      wait_frames_driven(100000);
      wait_results(20000);
      check_core_registers(9);

      // solid template over a solid area larger than the window
      note("edges: solid template over a solid area");
      items.delete();
      items.push_back(make_item(40, 24, 255, 120, 30, 0, 1, 1101));
      items[0].drawn = 0;
      push_list(items);
      wait_commands_sent(2000);
      plan = plain_frame(width, height, 40, 20);
      plan.solid_x = 30;
      plan.solid_y = 14;
      plan.solid_width = 40;
      plan.solid_height = 40;
      plan.solid_level = 120;
      frame_queue.push_back(plan);
      solid_check = 1;
      wait_frames_driven(100000);
      wait_results(20000);
      solid_check = 0;

      // A grid template over the same grid matches at two dx and two dy, all with SAD 0,
      // so the tie rule must pick the nearest placement away from the centre
      note("edges: equal minima away from the centre");
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++) grid[r][c] = c % 5 == 0 || r % 7 == 0;
      write_template(254, grid);
      items.delete();
      items.push_back(make_item(16, 14, 254, GRID_FOREGROUND, GRID_BACKGROUND, 1, 0, 1102));
      items.push_back(make_item(59, 26, 254, GRID_FOREGROUND, GRID_BACKGROUND, 2, 1, 1103));
      items[0].drawn = 0;
      items[1].drawn = 0;
      push_list(items);
      wait_commands_sent(2000);
      plan = plain_frame(width, height, 40, 20);
      plan.pattern_x = 8;
      plan.pattern_y = 10;
      plan.pattern_width = 90;
      plan.pattern_height = 40;
      frame_queue.push_back(plan);
      wait_frames_driven(100000);
      wait_results(20000);

      // the same with lines every 3rd line: three dy and two dx tie
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++) grid[r][c] = c % 5 == 0 || r % 3 == 0;
      write_template(253, grid);
      items.delete();
      items.push_back(make_item(18, 16, 253, GRID_FOREGROUND, GRID_BACKGROUND, 3, 0, 1104));
      items.push_back(make_item(60, 24, 253, GRID_FOREGROUND, GRID_BACKGROUND, 0, 1, 1105));
      items[0].drawn = 0;
      items[1].drawn = 0;
      push_list(items);
      wait_commands_sent(2000);
      plan = plain_frame(width, height, 40, 20);
      plan.pattern_x = 8;
      plan.pattern_y = 6;
      plan.pattern_width = 90;
      plan.pattern_height = 42;
      plan.pattern_line_period = 3;
      frame_queue.push_back(plan);
      wait_frames_driven(100000);
      wait_results(20000);

      // bottom of a 768-line frame with no vertical blanking
      note("edges: window at the bottom of a 768-line frame across the next frame start");
      configure(128, 768, RESET_POSITION, RESET_MISSING);
      items.delete();
      items.push_back(make_item(60, 750, 4, 200, 30, 1, 0, 1202));
      items.push_back(make_item(24, 760, 6, 200, 30, 3, 1, 1204));
      items[0].draw_dx16 = 5;
      items[0].draw_dy16 = -3;
      items[1].drawn = 0;
      push_list(items);
      wait_commands_sent(2000);
      bottom_check = 1;
      frame_queue.push_back(plain_frame(128, 768, 0, 0));
      frame_queue.push_back(plain_frame(128, 40, 0, 0));
      wait_frames_driven(100000);
      wait_results(20000);
      bottom_check = 0;
      check_core_registers(4);
    endtask

    // Each reset alone in mid-traffic, with an access in the first cycle after it
    static task automatic test_resets_alone();
      int width = 128;
      int height = 64;
      command_item_t items[$];
      logic [31:0] read_data;
      bit error;
      bit abandoned;
      int waits;
      int position = 20;
      int missing = 16'h0C00;

      configure(width, height, position, missing);
      for (int t = 0; t < 8; t++) write_random_template(t);
      for (int f = 0; f < 3; f++) frame_queue.push_back(plain_frame(width, height, 24, 30));
      ready_percent = 70;

      // traffic, then the core reset in mid-frame
      note("resets: rst_core_n alone in mid-traffic");
      contrast_list(items, width, height);
      push_list(items);
      wait_commands_sent(20000);
      wait_frame_started(frames.size() > 0 ? frames.size() : 0, 20000);
      repeat (random_range(800, 2000)) @(negedge clk_core);
      contrast_list(items, width, height);
      items[0].eager = 1;
      for (int i = 0; i < items.size(); i++) items[i].gap = 3;
      #(random_range(1, 9) * 0.1 * period_ns);
      // the first command waits on cmd_ready through the reset
      fork
        pulse_core_reset(4.0 * period_ns);
        begin
          while (core_low_edges < 2) @(posedge clk_core);
          push_list(items);
        end
      join
      // APB access that needs the core, in the first pclk cycle after the core leaves reset
      @(posedge clk_core);
      @(posedge clk_core);
      apb_access(0, ADDRESS_RESULT_COUNT, '0, read_data, error, waits, abandoned);
      note($sformatf("first access after the core reset: pslverr %0d, data %08h, %0d waits", error,
                     read_data, waits));
      if (error && read_data !== '0) fail("pslverr access returned data");
      if (!error && read_data !== 32'd0) fail($sformatf("RESULT_COUNT %0d after core reset", read_data));
      recover(0, 0, 0, 0, 0);
      expect_register(ADDRESS_THRESHOLD, {16'(missing), 8'd0, 8'(position)}, '1, "THRESHOLD");
      wait_frames_driven(200000);
      wait_results(40000);
      check_core_registers(4);

      // the pclk reset alone; the core must take the reset values
      note("resets: presetn alone in mid-traffic");
      for (int f = 0; f < 3; f++) frame_queue.push_back(plain_frame(width, height, 24, 30));
      contrast_list(items, width, height);
      push_list(items);
      wait_commands_sent(20000);
      wait_frame_started(frames.size(), 20000);
      repeat (random_range(800, 2000)) @(negedge clk_core);
      #(random_range(1, 9) * 0.7);
      pulse_apb_reset(4.0 * PCLK_PERIOD_NS);
      @(posedge pclk);
      @(posedge pclk);
      apb_access(0, ADDRESS_THRESHOLD, '0, read_data, error, waits, abandoned);
      if (error || abandoned || waits != 0 || read_data !== {16'(RESET_MISSING), 8'd0, 8'(RESET_POSITION)})
        fail($sformatf("first access after presetn: THRESHOLD %08h, pslverr %0d, %0d waits", read_data,
                       error, waits));
      apb_access(0, ADDRESS_STATUS, '0, read_data, error, waits, abandoned);
      note($sformatf("first core access after presetn: pslverr %0d, %0d waits", error, waits));
      if (error || abandoned) fail("first core access after presetn alone did not complete");
      for (int i = 0; i < 4; i++)
        expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), register_template_data[i], '1,
                        "TEMPLATE_DATA after presetn");
      // enable again with the reset thresholds
      recover(1, width, height, RESET_POSITION, RESET_MISSING);
      contrast_list(items, width, height);
      push_list(items);
      wait_frames_driven(200000);
      wait_results(40000);
      check_core_registers(4);
      contrast_list(items, width, height);
      push_list(items);
      wait_commands_sent(20000);
      frame_queue.push_back(plain_frame(width, height, 24, 30));
      frame_queue.push_back(plain_frame(width, height, 24, 30));
      wait_frames_driven(200000);
      wait_results(40000);

      // each reset alone during a transfer between the clocks, the trials spread over the transfer
      for (int part = 0; part < 18; part++) begin
        pending_reset_trial(0, 0, 0, part, width, height);
        pending_reset_trial(0, 1, 0, part, width, height);
      end
      for (int part = 0; part < 6; part++) begin
        pending_reset_trial(1, 0, 0, part, width, height);
        pending_reset_trial(1, 1, 0, part, width, height);
      end
      pending_reset_trial(0, 0, 1, 0, width, height);
      pending_reset_trial(0, 1, 1, 0, width, height);

      // every template of the run still holds what the bench wrote
      search_templates(0, 7, width);
      search_templates(64, pending_template - 1, width);
      note($sformatf("pending: templates 0 to 7 and 64 to %0d searched again, %0d left old or new by a reset",
                     pending_template - 1, uncertain_templates()));
    endtask

    // One reset of one domain while a configuration transfer or a template write is pending.
    // The transfer starts with the reset pulse already timed, so the pulse can fall before the
    // request leaves the pclk side, while the core serves it, or while the acknowledge returns.
    static task automatic pending_reset_trial(input bit apb_domain, input bit template_write,
                                              input bit between_edges, input int part,
                                              input int width, input int height);
      int number = pending_template;
      int half = random_range(0, 1);
      int delay;
      logic [15:0] old_rows [16];
      logic [15:0] new_rows [16];
      logic [31:0] threshold;
      logic [31:0] read_data;
      bit error = 0;
      bit abandoned = 0;
      int waits = 0;
      command_item_t items[$];
      command_t command;
      realtime pclk_edge = 0;

      // thresholds that contrast_list tells apart from the ones in use
      if (register_threshold[7:0] == 8'(RESET_POSITION))
        threshold = {16'h0C00, 8'd0, 8'd20};
      else
        threshold = {16'(RESET_MISSING), 8'd0, 8'(RESET_POSITION)};

      // template with known old rows and the new half staged
      if (template_write) begin
        pending_template++;
        for (int r = 0; r < 16; r++) begin
          old_rows[r] = 16'($urandom);
          new_rows[r] = 16'($urandom);
        end
        write_template(number, old_rows);
        for (int i = 0; i < 4; i++) begin
          logic [127:0] value;
          for (int r = 0; r < 8; r++) value[16 * r +: 16] = new_rows[8 * half + r];
          apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value[32 * i +: 32]);
        end
      end

      // Spread the pulses over the 70 clk_core cycles of a template write, or its 7 pclk cycles
      delay = apb_domain ? random_range(1 + part, 2 + part) : random_range(4 * part, 4 * part + 3);
      note($sformatf("pending: %0s alone %0s during a %0s", apb_domain ? "presetn" : "rst_core_n",
                     between_edges ? "between two pclk edges" : $sformatf("%0d cycles in", delay),
                     template_write ? $sformatf("write of template %0d half %0d", number, half)
                                    : "configuration transfer"));
      fork
        begin
          if (template_write)
            apb_access(1, ADDRESS_TEMPLATE_WRITE, {23'd0, 1'(half), 8'(number)}, read_data, error, waits,
                       abandoned);
          else if (apb_domain)
            apb_access(1, ADDRESS_THRESHOLD, threshold, read_data, error, waits, abandoned);
          else
            apb_write(ADDRESS_THRESHOLD, threshold);
        end
        begin
          if (between_edges) begin
            @(posedge pclk);
            @(posedge pclk);
            pclk_edge = $realtime;
            #(1.2);
          end else if (apb_domain) begin
            repeat (delay) @(posedge pclk);
            #(random_range(1, 9) * 1.0);
          end else begin
            repeat (delay) @(posedge clk_core);
            #(random_range(1, 9) * 0.1 * period_ns);
          end
          if (apb_domain) pulse_apb_reset(RESET_CYCLES * PCLK_PERIOD_NS);
          else pulse_core_reset(RESET_CYCLES * period_ns);
        end
      join
      if (between_edges) begin
        note($sformatf("pending: rst_core_n low from %0.1f to %0.1f ns after a pclk edge",
                       core_pulse_fall - pclk_edge, core_pulse_rise - pclk_edge));
        if (core_pulse_fall <= pclk_edge || core_pulse_rise >= pclk_edge + PCLK_PERIOD_NS)
          fail("the core reset pulse did not fall between two pclk edges");
      end

      // outcome of the access
      if (!apb_domain && abandoned) fail("a core reset abandoned an APB access");
      if (template_write) begin
        for (int r = 0; r < 16; r++) begin
          template_old_rows[number][r] = old_rows[r];
          template_rows[number][r] = (r >= 8) == (half == 1) ? new_rows[r] : old_rows[r];
        end
        template_uncertain[number] = error || abandoned;
        note($sformatf("pending: template write ended with pslverr %0d, abandoned %0d, %0d waits", error,
                       abandoned, waits));
      end

      // first accesses after the reset, local then core
      @(posedge pclk);
      if (apb_domain) @(posedge pclk);
      apb_access(0, ADDRESS_THRESHOLD, '0, read_data, error, waits, abandoned);
      if (error || abandoned || waits != 0 || read_data !== register_threshold)
        fail($sformatf("first access after the reset: THRESHOLD %08h, expected %08h, pslverr %0d, %0d waits",
                       read_data, register_threshold, error, waits));
      apb_access(0, ADDRESS_STATUS, '0, read_data, error, waits, abandoned);
      if (abandoned) fail("first core access after the reset abandoned");
      if (error && read_data !== '0) fail("pslverr access returned data");
      if (apb_domain && error) fail("first core access after presetn alone ended with pslverr");

      // recovery, with the thresholds left as the reset or the write left them
      recover(0, 0, 0, 0, 0);
      if (apb_domain) begin
        // A core that kept its old configuration would capture this frame
        frame_queue.push_back(plain_frame(width, 16, 16, 10));
        wait_frames_driven(50000);
        check_core_registers(0);
        apb_write(ADDRESS_SIZE, {5'd0, 11'(height), 5'd0, 11'(width)});
        apb_write(ADDRESS_CTRL, 32'h1);
        wait_config_synced();
      end
      expect_register(ADDRESS_THRESHOLD, register_threshold, '1, "THRESHOLD after recovery");

      // search with the thresholds in use and the template the reset met
      contrast_list(items, width, height);
      if (template_write) begin
        command = decode_command(items[3].word);
        command.template_number = number;
        items[3].word = command_word(command);
      end
      push_list(items);
      wait_commands_sent(20000);
      frame_queue.push_back(plain_frame(width, height, 16, 10));
      wait_frames_driven(200000);
      wait_results(40000);
      check_core_registers(2);
    endtask

    // Interior symbols whose statuses tell the thresholds apart
    static function automatic void contrast_list(ref command_item_t items[$], input int width,
                                          input int height);
      random_list(items, 8, width, height, 8, 1, 4, 0);
      for (int i = 0; i < items.size(); i++) begin
        case (i % 4)
          0: items[i].draw_dx16 = 12;
          1: items[i].draw_foreground = clamp_level(items[i].draw_foreground - 45);
          2: items[i].draw_dy16 = -14;
          default: ;
        endcase
      end
    endfunction

    // Resets at their minimum length, alone and together, at random times in random traffic
    static task automatic test_resets_random();
      int width = 8 * random_range(10, 20);
      int height = random_range(56, 72);
      int trials = 10;
      command_item_t items[$];

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);
      ready_percent = 60;

      for (int trial = 0; trial < trials; trial++) begin
        int kind = random_range(0, 2);
        bit stop = 0;
        for (int f = 0; f < 2; f++)
          frame_queue.push_back(plain_frame(width, height, random_range(16, 32), random_range(0, 40)));
        random_list(items, random_range(2, 8), width, height, 8, 1, random_range(0, 8), 1);
        push_list(items);
        repeat (random_range(200, 6000)) @(negedge clk_core);
        note($sformatf("reset trial %0d: %0s", trial, kind == 0 ? "rst_core_n alone" :
                       (kind == 1 ? "presetn alone" : "both")));
        fork
          begin
            apb_background(stop);
          end
          begin
            #(random_range(0, 99) * 0.0137);
            case (kind)
              0: pulse_core_reset(4.0 * period_ns);
              1: pulse_apb_reset(4.0 * PCLK_PERIOD_NS);
              default: begin
                fork
                  begin
                    #(random_range(0, 60) * 1.0);
                    pulse_core_reset(4.0 * period_ns);
                  end
                  begin
                    #(random_range(0, 60) * 1.0);
                    pulse_apb_reset(4.0 * PCLK_PERIOD_NS);
                  end
                join
              end
            endcase
            stop = 1;
          end
        join
        recover(kind != 0, width, height, RESET_POSITION, RESET_MISSING);

        // A frame start after the reset retires entries whose window the reset cut off
        frame_queue.push_back(plain_frame(width, height, random_range(16, 32), random_range(0, 40)));
        wait_frames_driven(100000);
        ready_percent = 100;
        wait_results(40000);
        check_core_registers(2);
        clear_status();
        ready_percent = random_range(30, 100);
      end
    endtask

    // Register reads in the background until told to stop
    static task automatic apb_background(ref bit stop);
      logic [31:0] read_data;
      bit error;
      int waits;
      bit abandoned;
      while (!stop) begin
        logic [11:0] address;
        case (random_range(0, 3))
          0: address = ADDRESS_ID;
          1: address = ADDRESS_RESULT_COUNT;
          2: address = ADDRESS_FRAME_COUNT;
          default: address = ADDRESS_SYNC;
        endcase
        apb_access(0, address, '0, read_data, error, waits, abandoned);
        if (!abandoned && address == ADDRESS_ID && (error || read_data !== ID_VALUE))
          fail($sformatf("ID reads %08h", read_data));
        if (!abandoned && error && read_data !== '0) fail("pslverr access returned data");
      end
    endtask

    // A reset of each domain in each cycle of a transfer between the clocks
    static task automatic test_reset_sweep();
      int width = 128;
      int height = 64;
      command_item_t items[$];
      logic [31:0] log_value;
      logic [31:0] read_data;
      bit error;
      bit abandoned;
      int waits;
      longint start_edge;
      int read_cycles;
      int write_cycles;
      int first_template = 16;
      int template_number;
      logic [15:0] rows [16];
      int core_trials;
      int apb_trials;

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);

      // results in the log to read back
      random_list(items, 4, width, height, 8, 1, 0, 0);
      push_list(items);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(width, height, 16, 10));
      wait_frames_driven(50000);
      wait_results(20000);
      log_value = log_expected[0];

      // length of an undisturbed crossing
      start_edge = next_edge();
      apb_read(ADDRESS_LOG, read_data);
      read_cycles = int'(next_edge() - start_edge);
      for (int r = 0; r < 16; r++) rows[r] = 16'($urandom);
      write_template(first_template, rows);
      start_edge = next_edge();
      apb_write(ADDRESS_TEMPLATE_WRITE, {24'd0, 8'(first_template)});
      write_cycles = int'(next_edge() - start_edge);
      note($sformatf("sweep: a log read takes %0d core cycles, a template half write %0d",
                     read_cycles, write_cycles));
      core_trials = read_cycles + 4;

      // core reset across a log read
      for (int k = 0; k < core_trials; k++) begin
        fork
          apb_access(0, ADDRESS_LOG, '0, read_data, error, waits, abandoned);
          begin
            repeat (k) @(posedge clk_core);
            #(0.3 * period_ns);
            pulse_core_reset(4.0 * period_ns);
          end
        join
        if (abandoned) fail("log read abandoned by a core reset");
        else if (error ? read_data !== '0 : read_data !== log_value)
          fail($sformatf("core reset %0d cycles into a log read: pslverr %0d, data %08h, expected %08h",
                         k, error, read_data, log_value));
        recover(0, 0, 0, 0, 0);
        expect_register(ADDRESS_LOG, log_value, '1, "LOG[0] after the reset");
      end
      note($sformatf("sweep: %0d core resets across a log read", core_trials));

      // core reset across a template write; the template must end old or new
      template_number = first_template + 1;
      for (int k = 0; k < write_cycles + 4 && template_number < 200; k += 1) begin
        logic [15:0] old_rows [16];
        logic [15:0] new_rows [16];
        for (int r = 0; r < 16; r++) begin
          old_rows[r] = 16'($urandom);
          new_rows[r] = 16'($urandom);
        end
        write_template(template_number, old_rows);
        for (int i = 0; i < 4; i++) begin
          logic [127:0] value;
          for (int r = 0; r < 8; r++) value[16 * r +: 16] = new_rows[r];
          apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value[32 * i +: 32]);
        end
        fork
          apb_access(1, ADDRESS_TEMPLATE_WRITE, {24'd0, 8'(template_number)}, read_data, error, waits,
                     abandoned);
          begin
            repeat (k) @(posedge clk_core);
            #(0.3 * period_ns);
            pulse_core_reset(4.0 * period_ns);
          end
        join
        for (int r = 0; r < 16; r++) begin
          template_old_rows[template_number][r] = old_rows[r];
          template_rows[template_number][r] = r < 8 ? new_rows[r] : old_rows[r];
        end
        template_uncertain[template_number] = error || abandoned;
        if (abandoned) fail("template write abandoned by a core reset");
        recover(0, 0, 0, 0, 0);
        template_number++;
      end
      note($sformatf("sweep: %0d core resets across a template write", template_number - first_template - 1));

      // pclk reset across a log read and a template write
      apb_trials = read_cycles / 10 + 3;
      for (int k = 0; k < apb_trials; k++) begin
        fork
          apb_access(0, ADDRESS_LOG, '0, read_data, error, waits, abandoned);
          begin
            repeat (k) @(posedge pclk);
            #(1.1);
            pulse_apb_reset(4.0 * PCLK_PERIOD_NS);
          end
        join
        if (!abandoned && (error ? read_data !== '0 : read_data !== log_value))
          fail($sformatf("presetn %0d cycles into a log read: pslverr %0d, data %08h", k, error, read_data));
        @(posedge pclk);
        @(posedge pclk);
        expect_register(ADDRESS_ID, ID_VALUE, '1, "ID in the first cycle after presetn");
        recover(1, width, height, RESET_POSITION, RESET_MISSING);
        expect_register(ADDRESS_LOG, log_value, '1, "LOG[0] after presetn");
      end
      for (int k = 0; k < write_cycles / 10 + 3 && template_number < 250; k++) begin
        logic [15:0] old_rows [16];
        logic [15:0] new_rows [16];
        for (int r = 0; r < 16; r++) begin
          old_rows[r] = 16'($urandom);
          new_rows[r] = 16'($urandom);
        end
        write_template(template_number, old_rows);
        for (int i = 0; i < 4; i++) begin
          logic [127:0] value;
          for (int r = 0; r < 8; r++) value[16 * r +: 16] = new_rows[8 + r];
          apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value[32 * i +: 32]);
        end
        fork
          apb_access(1, ADDRESS_TEMPLATE_WRITE, {23'd0, 1'b1, 8'(template_number)}, read_data, error,
                     waits, abandoned);
          begin
            repeat (k) @(posedge pclk);
            #(1.1);
            pulse_apb_reset(4.0 * PCLK_PERIOD_NS);
          end
        join
        for (int r = 0; r < 16; r++) begin
          template_old_rows[template_number][r] = old_rows[r];
          template_rows[template_number][r] = r >= 8 ? new_rows[r] : old_rows[r];
        end
        template_uncertain[template_number] = error || abandoned;
        recover(1, width, height, RESET_POSITION, RESET_MISSING);
        template_number++;
      end
      note($sformatf("sweep: %0d pclk resets in all", apb_trials + template_number - first_template - 1 -
                     (write_cycles + 4)));

      // search with every swept template, each drawn with its new rows
      search_templates(first_template + 1, template_number - 1, width);
      note($sformatf("sweep: %0d templates searched, %0d of them left old or new by a reset",
                     template_number - first_template - 1, uncertain_templates()));
    endtask

    // Search templates first to last, 24 to a frame, each drawn with the rows the bench wrote
    static task automatic search_templates(input int first, input int last, input int width);
      command_item_t items[$];
      configure(width, 120, RESET_POSITION, RESET_MISSING);
      for (int t = first; t <= last; t += 24) begin
        items.delete();
        for (int i = 0; i < 24 && t + i <= last; i++) begin
          command_item_t item = make_item(4 + 28 * (i % 4), 4 + 4 * i, t + i, 200, 30, 0, 0, 2000 + t + i);
          items.push_back(item);
        end
        set_last(items);
        push_list(items);
        wait_commands_sent(20000);
        frame_queue.push_back(plain_frame(width, 120, 40, 10));
        wait_frames_driven(100000);
        wait_results(40000);
      end
    endtask

    // Counts by wait states, as "accesses in wait states"
    static function automatic string describe_counts(input int counts [int]);
      string text = "";
      foreach (counts[k]) text = {text, text == "" ? "" : ", ", $sformatf("%0d in %0d", counts[k], k)};
      return text == "" ? "none" : text;
    endfunction

    // Whole-pixel offset of a result, the fraction aside
    static function automatic bit near_offset(input logic [63:0] word, input int dx, input int dy);
      int offset_x = int'($signed(word[23:16]));
      int offset_y = int'($signed(word[31:24]));
      return absolute(offset_x - 16 * dx) <= 8 && absolute(offset_y - 16 * dy) <= 8;
    endfunction

    static function automatic int uncertain_templates();
      int count = 0;
      for (int t = 0; t < 256; t++) count += template_uncertain[t];
      return count;
    endfunction

    // Register map, size errors, enable and core accesses in reset
    static task automatic test_registers();
      logic [31:0] read_data;
      bit error;
      bit abandoned;
      int waits;
      command_item_t items[$];
      frame_plan_t plan;
      logic [15:0] rows [16];
      logic [11:0] unlisted [4] = '{12'h014, 12'h0FC, 12'h100, 12'h3FC};
      int width = 64;
      int height = 32;

      // reset values
      note("registers: reset values");
      expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
      expect_register(ADDRESS_CTRL, 32'h0, 32'h1, "CTRL");
      expect_register(ADDRESS_SIZE, register_size, 32'h07FF_07FF, "SIZE");
      expect_register(ADDRESS_THRESHOLD, register_threshold, 32'hFFFF_00FF, "THRESHOLD");
      expect_register(ADDRESS_SYNC, 32'h3, 32'h3, "SYNC");
      for (int i = 0; i < 4; i++)
        expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), 32'h0, '1, "TEMPLATE_DATA");
      expect_register(ADDRESS_TEMPLATE_WRITE, 32'h0, '1, "TEMPLATE_WRITE");
      check_core_registers(0);
      for (int i = 0; i < 4; i++) begin
        apb_access(1, unlisted[i], 32'hFFFF_FFFF, read_data, error, waits, abandoned);
        if (error) fail($sformatf("write to unlisted %03h set pslverr", unlisted[i]));
        expect_register(unlisted[i], 32'h0, '1, "unlisted address");
      end

      // read back what was written
      note("registers: read and write");
      for (int i = 0; i < 6; i++) begin
        logic [31:0] value = $urandom;
        logic [11:0] address = i % 3 == 0 ? ADDRESS_THRESHOLD : (i % 3 == 1 ? ADDRESS_SIZE : ADDRESS_CTRL);
        apb_write(address, value);
        expect_register(address, i % 3 == 0 ? register_threshold : (i % 3 == 1 ? register_size : register_ctrl),
                        i % 3 == 0 ? 32'hFFFF_00FF : (i % 3 == 1 ? 32'h07FF_07FF : 32'h1), "read back");
        wait_config_synced();
      end
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value = $urandom;
        apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value);
        expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value, '1, "TEMPLATE_DATA");
      end
      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);

      // core accesses while the core is in reset
      note("registers: core accesses during a core reset");
      set_reset(0, 0);
      repeat (4) @(posedge clk_core);
      repeat (2) @(posedge pclk);
      for (int i = 0; i < 4; i++) begin
        apb_access(0, i == 0 ? ADDRESS_STATUS : ADDRESS_LOG + 12'(4 * i), '0, read_data, error, waits,
                   abandoned);
        if (!error || read_data !== '0)
          fail($sformatf("core read during core reset: pslverr %0d, data %08h, %0d waits", error,
                         read_data, waits));
      end
      for (int r = 0; r < 16; r++) rows[r] = ~template_rows[7][r];
      write_template_half(7, 0, rows, error, abandoned);
      if (!error) fail("template write during core reset completed");
      expect_register(ADDRESS_CTRL, 32'h1, 32'h1, "CTRL during core reset");
      apb_read(ADDRESS_SYNC, read_data);
      if (read_data[1] !== 1'b0) fail("SYNC.CORE_READY high during core reset");
      set_reset(0, 1);
      recover(0, 0, 0, 0, 0);

      // Setup phases from the core's entry into reset to 38 clk_core cycles into it, a read and a
      // template write at each. The staging registers still hold the inverted half of template 7.
      note("registers: core accesses across the core's entry into reset");
      begin
        int counts [int];
        for (int k = 0; k <= 38; k++) begin
          for (int write = 0; write < 2; write++) begin
            @(posedge pclk);
            fork
              begin
                repeat (k) @(posedge clk_core);
                pulse_core_reset(60.0);
              end
              begin
                repeat (3) @(posedge pclk);
                if (write) apb_access(1, ADDRESS_TEMPLATE_WRITE, {23'd0, 1'b0, 8'd7}, read_data, error, waits,
                                      abandoned);
                else apb_access(0, ADDRESS_STATUS, '0, read_data, error, waits, abandoned);
              end
            join
            if (abandoned || !error)
              fail($sformatf("core %0s %0d cycles after rst_core_n fell: pslverr %0d, abandoned %0d",
                             write ? "write" : "read", k, error, abandoned));
            if (counts.exists(waits)) counts[waits]++;
            else counts[waits] = 1;
            recover(0, 0, 0, 0, 0);
          end
        end
        note($sformatf("registers: wait states of the accesses across the entry: %0s", describe_counts(counts)));
      end

      // frames of the wrong size
      note("registers: line and frame size errors");
      items.delete();
      items.push_back(make_item(20, 4, 7, 200, 30, 0, 1, 3001));
      push_list(items);
      wait_commands_sent(2000);
      plan = plain_frame(width, height, 8, 10);
      plan.short_line = 28;
      plan.short_pixels = 40;
      frame_queue.push_back(plan);
      wait_frames_driven(50000);
      wait_results(20000);
      check_core_registers(1);
      clear_status();
      plan = plain_frame(width, height, 8, 10);
      plan.long_line = 30;
      plan.long_pixels = 80;
      frame_queue.push_back(plan);
      frame_queue.push_back(plain_frame(width, height + 4, 8, 10));
      frame_queue.push_back(plain_frame(width, height - 6, 8, 10));
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frames_driven(50000);
      check_core_registers(0);
      clear_status();
      check_core_registers(0);

      // Each frame is judged by the size that the core holds when the frame starts, so frames that
      // match their own size set no size bit when the size changes between them
      note("registers: size change between frames");
      configure(width + 16, height + 8, RESET_POSITION, RESET_MISSING);
      frame_queue.push_back(plain_frame(width + 16, height + 8, 8, 10));
      wait_frames_driven(50000);
      configure(width, height, RESET_POSITION, RESET_MISSING);
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frames_driven(50000);
      apb_read(ADDRESS_STATUS, read_data);
      if (read_data[STATUS_LINE_SIZE] || read_data[STATUS_FRAME_SIZE])
        fail($sformatf("STATUS reads %03h after whole frames of %0dx%0d and %0dx%0d, each at its own size",
                       read_data[9:0], width + 16, height + 8, width, height));
      clear_status();

      // frames while disabled are not seen
      note("registers: enable");
      apb_write(ADDRESS_CTRL, 32'h0);
      wait_config_synced();
      items.delete();
      items.push_back(make_item(30, 8, 3, 200, 30, 0, 1, 3002));
      push_list(items);
      wait_commands_sent(2000);
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frames_driven(50000);
      check_core_registers(0);
      apb_write(ADDRESS_CTRL, 32'h1);
      wait_config_synced();
      frame_queue.push_back(plain_frame(width, height, 8, 10));
      wait_frames_driven(50000);
      wait_results(20000);
      check_core_registers(2);

      // fill the log ring past its end with frame-missed lists, which need no search
      note("registers: result log");
      for (int list_number = 0; list_number < 3; list_number++) begin
        items.delete();
        for (int k = 0; k < 100; k++) begin
          command_item_t item = make_item(20, k * 16 / 100, k % 8, 200, 30, k % 4, k == 99,
                                          4000 + 100 * list_number + k);
          item.drawn = 0;
          items.push_back(item);
        end
        for (int k = 0; k < 99; k++) command_queue.push_back(items[k]);
        wait_commands_sent(20000);
        frame_queue.push_back(plain_frame(width, height, 8, 10));
        wait_frames_driven(50000);
        command_queue.push_back(items[99]);
        wait_results(20000);
      end
      check_core_registers(8);
    endtask

    // Result words from the reference model
    static task automatic test_directed();
      string path = "tests/cases/spm_directed.case";
      int file;
      string line;
      string keyword;
      int width = 0;
      int height = 0;
      int position = RESET_POSITION;
      int missing = RESET_MISSING;
      logic [63:0] model_results[$];
      command_item_t items[$];
      int frames_in_case = 0;
      bit configured = 0;

      void'($value$plusargs("case=%s", path));
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open case file %0s", path));
        return;
      end
      note($sformatf("directed: reading %0s", path));
      while (!$feof(file)) begin
        void'($fgets(line, file));
        keyword = "";
        if (line.len() > 0 && line.substr(0, 0) != "#") void'($sscanf(line, "%s", keyword));
        if (keyword == "") begin
        end else if (keyword == "size") begin
          if ($sscanf(line, "size %d %d", width, height) != 2) fail($sformatf("bad line: %0s", line));
        end else if (keyword == "threshold") begin
          if ($sscanf(line, "threshold %d %d", position, missing) != 2) fail($sformatf("bad line: %0s", line));
        end else if (keyword == "template") begin
          int number;
          logic [15:0] rows [16];
          if ($sscanf(line, "template %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", number,
                      rows[0], rows[1], rows[2], rows[3], rows[4], rows[5], rows[6], rows[7], rows[8],
                      rows[9], rows[10], rows[11], rows[12], rows[13], rows[14], rows[15]) != 17)
            fail($sformatf("bad line: %0s", line));
          if (width == 0) fail("template before size in the case file");
          if (!configured) configure(width, height, position, missing);
          configured = 1;
          write_template(number, rows);
        end else if (keyword == "pixels") begin
          int row;
          if ($sscanf(line, "pixels %d", row) != 1 || row >= MAX_HEIGHT) fail($sformatf("bad line: %0s", line));
          parse_pixels(line, row, width);
        end else if (keyword == "command") begin
          logic [63:0] word;
          command_item_t item;
          if ($sscanf(line, "command %h", word) != 1) fail($sformatf("bad line: %0s", line));
          item = make_item(0, 0, 0, 0, 0, 0, 0, 0);
          item.word = word;
          item.drawn = 0;
          items.push_back(item);
        end else if (keyword == "result") begin
          logic [63:0] word;
          if ($sscanf(line, "result %h", word) != 1) fail($sformatf("bad line: %0s", line));
          model_results.push_back(word);
        end else if (keyword == "frame") begin
          frames_in_case++;
        end else fail($sformatf("unknown line in the case file: %0s", line));
      end
      $fclose(file);
      if (width == 0 || items.size() == 0 || model_results.size() == 0 || frames_in_case != 1) begin
        fail("case file incomplete");
        return;
      end
      note($sformatf("directed: W %0d, H %0d, %0d commands, %0d results", width, height, items.size(),
                     model_results.size()));

      push_list(items);
      wait_commands_sent(5000);
      begin
        frame_plan_t plan = plain_frame(width, height, 100, 10);
        plan.from_case = 1;
        frame_queue.push_back(plan);
      end
      directed_results = model_results;
      directed_active = 1;
      wait_frames_driven(100000);
      wait_results(40000);
      directed_active = 0;
      if (directed_results.size() != 0)
        fail($sformatf("%0d model results never seen", directed_results.size()));
      check_core_registers(4);
    endtask

    // Filler frames of 16 lines of 16 pixels until the ring line count reaches target. Against a larger
    // configured size each line ends short and each frame ends early, but every line takes a ring line.
    static task automatic drive_filler(input longint target);
      frame_plan_t plan = plain_frame(16, 16, 0, 0);
      longint next_note;
      plan.filler = 1;
      if ((target - ring_count) % 16 != 0 || target < ring_count)
        fail($sformatf("filler from ring line %0d cannot end at %0d", ring_count, target));
      for (longint line = ring_count; line < target; line += 16) frame_queue.push_back(plan);
      next_note = ring_count + 16384;
      while (frame_queue.size() > 0 || pixel_busy) begin
        @(negedge clk_core);
        if (ring_count >= next_note) begin
          note($sformatf("ring: ring line %0d of %0d", ring_count, target));
          next_note += 16384;
        end
      end
      if (ring_count != target) fail($sformatf("filler ended at ring line %0d, not %0d", ring_count, target));
    endtask

    // Ring lines past 2^12, a band held past 2^15 lines, and a search after the count passes 2^16
    static task automatic test_ring_wrap();
      localparam int WIDTH = 64;
      localparam int HEIGHT = 48;
      localparam int HELD = 16;
      localparam int HELD_Y = 8;
      command_item_t items[$];
      longint first_line;
      int lost_before;

      configure(WIDTH, HEIGHT, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);

      // frame from ring line 4,112, with bit 12 set
      note("ring: filler frames up to ring line 4112");
      drive_filler(4112);
      note($sformatf("ring: symbols in a frame from ring line %0d", ring_count));
      random_list(items, 10, WIDTH, HEIGHT, 8, 0, 0, 0);
      push_list(items);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(WIDTH, HEIGHT, 200, 0));
      wait_frames_driven(50000);
      wait_results(20000);
      check_core_registers(4);

      // band of 16 at one y, results held
      first_line = ring_count;
      note($sformatf("ring: band of %0d held by res_ready from ring line %0d", HELD, first_line));
      items.delete();
      for (int k = 0; k < HELD; k++) begin
        command_item_t item = make_item(0, HELD_Y, k % 8, 190, 40, k % 4, k == HELD - 1, 1301 + k);
        item.drawn = k == 0;
        item.draw_dx16 = 20;
        item.draw_dy16 = 5;
        items.push_back(item);
      end
      push_list(items);
      wait_commands_sent(5000);
      ready_hold_low = 1;
      stall_check = 1;
      stall_lost_seen = 0;
      lost_before = results_lost;
      frame_queue.push_back(plain_frame(WIDTH, HEIGHT, 200, 0));
      wait_frames_driven(50000);

      // Release 65,531 lines past the overwrite line g0 + y + 28, where a ring line count of 16 bits
      // would read the window as present and its last line as written
      drive_filler(first_line + HEIGHT + 16 * ((HELD_Y + 28 + 65531 + 1 - HEIGHT) / 16));
      note($sformatf("ring: results released at ring line %0d", ring_count));
      ready_hold_low = 0;
      wait_results(20000);
      stall_check = 0;
      note($sformatf("ring: %0d of the held band lost", results_lost - lost_before));
      if (results_lost == lost_before) fail("the held band lost no window");
      check_core_registers(4);

      // frame past 2^16 lines
      note($sformatf("ring: symbols in a frame from ring line %0d", ring_count));
      random_list(items, 10, WIDTH, HEIGHT, 8, 0, 0, 0);
      push_list(items);
      wait_commands_sent(5000);
      frame_queue.push_back(plain_frame(WIDTH, HEIGHT, 200, 0));
      wait_frames_driven(50000);
      wait_results(20000);
      check_core_registers(4);
    endtask

    // Wait until the pixel driver holds before the line that its plan pauses at
    static task automatic wait_pixel_paused(input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while (!pixel_paused && next_edge() < limit) @(negedge clk_core);
      if (!pixel_paused) fail("the frame never reached its pause line");
    endtask

    // One list placed around the first beat of frame A, then frame B about 300 cycles after A.
    // Kind 0 is one command with last at the offset, kind 1 a command without last at the offset
    // and its last 100 cycles later, kind 2 a first command at first_offset and its last at the
    // offset. Offsets count edges from A's first beat.
    static task automatic order_trial(input int kind, input int offset, input int first_offset,
                                      input int width, input int height, ref int covered [int]);
      longint start = next_edge() + 64;
      int number = frames.size();
      int first_list = lists.size();
      frame_plan_t plan_a = plain_frame(width, height, 0, 0);
      frame_plan_t plan_b = plain_frame(width, height, 0, 300);
      command_item_t first;
      command_item_t last;
      longint first_edge;
      longint last_edge;
      int outcome;
      int rule;
      string names [4] = '{"frame A", "frame B", "FRAME_MISSED", "no frame"};

      // commands at planned edges, offered whatever cmd_ready shows
      last = make_item(0, 0, random_range(0, 7), random_range(150, 210), random_range(15, 50),
                       random_range(0, 3), 1, next_tag);
      next_tag++;
      last.at_edge = start + offset;
      last.eager = 1;
      if (kind != 0) begin
        first = make_item(0, 0, random_range(0, 7), random_range(150, 210), random_range(15, 50),
                          random_range(0, 3), 0, next_tag);
        next_tag++;
        first.at_edge = start + (kind == 1 ? offset : first_offset);
        first.eager = 1;
        if (kind == 1) last.at_edge = start + offset + 100;
        command_queue.push_back(first);
      end
      command_queue.push_back(last);

      // two frames whose luma levels differ, so a search on the wrong one shows
      plan_a.start_edge = start;
      plan_a.base_level = 40;
      plan_b.base_level = 100;
      frame_queue.push_back(plan_a);
      frame_queue.push_back(plan_b);
      wait_frames_driven(5000);
      wait_results(5000);

      // the edges reached, and the frame that the rule gives for them
      if (frames.size() < number + 2 || frames[number].start_edge != start) begin
        fail($sformatf("frame A did not start at the planned edge %0d", start));
        return;
      end
      last_edge = accepted_edge[decode_command(last.word).tag] - start;
      first_edge = kind == 0 ? last_edge : accepted_edge[decode_command(first.word).tag] - start;
      if (last_edge != last.at_edge - start || (kind != 0 && first_edge != first.at_edge - start))
        note($sformatf("order: commands planned at edges %0d and %0d were accepted at %0d and %0d",
                       kind == 0 ? offset : first.at_edge - start, last.at_edge - start, first_edge, last_edge));
      if (first_edge <= 0 && last_edge > 0) rule = 2;
      else if (last_edge <= 0) rule = 0;
      else rule = 1;
      if (lists[first_list].missed) outcome = 2;
      else if (lists[first_list].frame == number) outcome = 0;
      else if (lists[first_list].frame == number + 1) outcome = 1;
      else outcome = 3;
      if (kind == 0) covered[last_edge] = 1;
      note($sformatf("order: case %0d, first command at edge %0d, last at edge %0d: %0s", kind, first_edge,
                     last_edge, names[rule]));
      if (outcome != rule || lists.size() != first_list + 1)
        fail($sformatf("bench list model gave %0s for a list of edges %0d to %0d", names[outcome], first_edge,
                       last_edge));
    endtask

    // Lists closed or opened at the edges around a frame's first beat
    static task automatic test_frame_order();
      int width = 16;
      int height = 16;
      int sweep [20] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 16, 24, 32, 48, 63, 64, 100, 200};
      int covered [int];

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);
      ready_percent = 100;
      command_guard = 0;

      // cases (a) to (c) as the defect report gives them, then the sweeps
      note("order: last at edge 2, a first command at edge 2, a list open before edge 0 closed at edge 2");
      order_trial(0, 2, 0, width, height, covered);
      order_trial(1, 2, 0, width, height, covered);
      order_trial(2, 2, -3, width, height, covered);

      // one command with last, swept from before the first beat to past the frame's end
      note("order: one command with last, swept around the first beat");
      foreach (sweep[i]) order_trial(0, sweep[i], 0, width, height, covered);
      check_core_registers(4);
      for (int k = 0; k <= 4; k++)
        if (!covered.exists(k)) fail($sformatf("no list closed at edge %0d of a frame start", k));

      // a first command without last just after the first beat, and its last 100 cycles later
      note("order: a first command at edges 0 to 4, its last 100 cycles later");
      for (int k = 0; k <= 4; k++) order_trial(1, k, 0, width, height, covered);
      check_core_registers(4);

      // a list open before the first beat whose last comes at edges 0 to 5
      note("order: a list opened before the first beat, closed at edges 0 to 5");
      for (int k = 0; k <= 5; k++) order_trial(2, k, -1 - k % 3, width, height, covered);
      check_core_registers(4);
      command_guard = GUARD;
    endtask

    // Windows that their frame never completed: short frames, and frames cut by ENABLE = 0 or presetn
    static task automatic test_window_end();
      int width = 32;
      int height = 40;
      int lost_before;
      command_item_t items[$];

      configure(width, height, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);
      ready_percent = 100;

      // Frame A ends after frame line 19, and frame B's slow lines take the ring lines of A's
      // lines 20 and 21 while the first three entries are searched
      note("window: frame of 20 of 40 lines, the next frame 10 cycles later");
      items.delete();
      items.push_back(random_symbol(8, 0, 8, 1, 0));
      items.push_back(random_symbol(8, 0, 8, 1, 0));
      items.push_back(random_symbol(4, 0, 8, 1, 0));
      items.push_back(random_symbol(8, 1, 8, 1, 0));
      items.push_back(random_symbol(4, 2, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      lost_before = count_lost;
      frame_queue.push_back(plain_frame(width, 20, 0, 10));
      frame_queue.push_back(plain_frame(width, 6, 300, 10));
      wait_frames_driven(20000);
      wait_results(20000);
      note($sformatf("window: %0d of 5 entries lost", count_lost - lost_before));
      if (count_lost - lost_before != 2)
        fail($sformatf("%0d entries lost after a 20-line frame, expected the 2 at y 1 and 2",
                       count_lost - lost_before));
      check_core_registers(5);
      clear_status();

      // The list of each of the next two trials fills the other half
      held_trial(width);
      held_trial(width);

      // Frames cut after frame line 27 by ENABLE = 0 and by presetn alone
      cut_trial(0, width, height);
      cut_trial(1, width, height);
    endtask

    // Frame A ends after frame line 19 while res_ready holds the entries at y 0 back, and frames
    // B and C start before the sequencer reaches the entries at y 1 and 2. Frame B writes the ring
    // lines of A's lines 20 and 21, and all 28 lines stay short of the entries' overwrite line.
    static task automatic held_trial(input int width);
      localparam int HELD = 24;
      command_item_t items[$];
      int lost_before;
      int results_before;
      logic [31:0] value;

      note($sformatf("window: half %0d, frame of 20 of 40 lines, then two frames of 4 lines with res_ready low",
                     open_half));
      items.delete();
      for (int k = 0; k < HELD; k++) items.push_back(random_symbol(random_range(0, width - 16), 0, 8, 1, 0));
      items.push_back(random_symbol(8, 1, 8, 1, 0));
      items.push_back(random_symbol(4, 2, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      lost_before = count_lost;
      results_before = count_results;
      ready_hold_low = 1;
      frame_queue.push_back(plain_frame(width, 20, 0, 10));
      frame_queue.push_back(plain_frame(width, 4, 0, 10));
      frame_queue.push_back(plain_frame(width, 4, 0, 10));
      wait_frames_driven(20000);

      // RESULT_COUNT counts results as they enter the queue, so it shows how far the sequencer got
      apb_read(ADDRESS_RESULT_COUNT, value);
      note($sformatf("window: %0d results queued after frame C", value - results_before));
      if (value - results_before >= HELD)
        fail($sformatf("%0d results queued after frame C, so the entries at y 1 and 2 may have been reached before it",
                       value - results_before));
      ready_hold_low = 0;
      wait_results(20000);
      note($sformatf("window: %0d of %0d entries lost", count_lost - lost_before, HELD + 2));
      if (count_lost - lost_before != 2)
        fail($sformatf("%0d entries lost after frames B and C, expected the 2 at y 1 and 2",
                       count_lost - lost_before));
      check_core_registers(4);
      clear_status();
    endtask

    // Cut a frame after its line 27 by an ENABLE = 0 write or by presetn alone, while five entries at
    // y 8 are searched. The frame after enable writes the ring lines that the entries at y 9 and 10
    // wait for, and the cut frame must not set FRAME_SIZE.
    static task automatic cut_trial(input bit by_reset, input int width, input int height);
      string cause = by_reset ? "presetn" : "ENABLE = 0";
      command_item_t items[$];
      frame_plan_t plan;
      int number;
      int lost_before;

      note($sformatf("window: frame cut by %0s after frame line 27", cause));
      items.delete();
      for (int k = 0; k < 5; k++) items.push_back(random_symbol(2 + 4 * k, 8, 8, 1, 0));
      items.push_back(random_symbol(8, 9, 8, 1, 0));
      items.push_back(random_symbol(12, 10, 8, 1, 0));
      items.push_back(random_symbol(4, 14, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(2000);
      lost_before = count_lost;
      plan = plain_frame(width, height, 0, 10);
      plan.pause_line = 28;
      line_pause = 1;
      frame_queue.push_back(plan);
      wait_pixel_paused(5000);
      number = frames.size() - 1;
      if (frames[number].lines_captured != 28) fail("the frame was not held at its line 28");

      // The previous frame ended short, so its FRAME_SIZE is cleared before the cut
      clear_status();
      if (by_reset) pulse_apb_reset(RESET_CYCLES * PCLK_PERIOD_NS);
      else apb_write(ADDRESS_CTRL, 32'h0);

      // The core takes ENABLE = 0 after this edge, and the frame stays held between lines until then
      frames[number].end_edge = next_edge();
      frames[number].stopped = 1;
      if (by_reset) recover(0, 0, 0, 0, 0);
      else wait_config_synced();
      note($sformatf("window: capture stopped by %0s after %0d lines", cause, frames[number].lines_captured));

      // rest of the cut frame, then a frame after enable
      line_pause = 0;
      wait_frames_driven(20000);
      configure(width, height, RESET_POSITION, RESET_MISSING);

      // No line was open at the cut and no frame while SIZE was written again, so both size bits are known
      sticky_unknown[STATUS_LINE_SIZE] = 0;
      sticky_unknown[STATUS_FRAME_SIZE] = 0;
      frame_queue.push_back(plain_frame(width, 8, 300, 10));
      wait_frames_driven(20000);
      wait_results(20000);
      note($sformatf("window: %0d of 8 entries lost", count_lost - lost_before));
      if (count_lost - lost_before != 3)
        fail($sformatf("%0d entries lost after the cut by %0s, expected the 3 at y 9, 10 and 14",
                       count_lost - lost_before, cause));
      check_core_registers(8);
    endtask

    // A SIZE write that reaches the core while the entries of a frame still wait
    static task automatic size_during_frame(input int width, input int height, input int new_width,
                                            input int new_height, ref command_item_t items[$]);
      int number = frames.size();
      push_list(items);
      wait_commands_sent(2000);
      frame_queue.push_back(plain_frame(width, height, 40, 10));
      wait_frame_started(number, 5000);
      repeat (60) @(negedge clk_core);
      apb_write(ADDRESS_SIZE, {5'd0, 11'(new_height), 5'd0, 11'(new_width)});
      wait_config_synced();
      note($sformatf("size: %0dx%0d reached the core after %0d lines of a %0dx%0d frame", new_width, new_height,
                     frames[number].lines_captured, width, height));
      if (frames[number].lines_captured >= 19) fail("the size write came after the first window completed");
      // The next frame starts late, so that every entry is searched before its window goes
      frame_queue.push_back(plain_frame(new_width, new_height, 0, 1500));
      wait_frames_driven(20000);
      wait_results(20000);
      check_core_registers(items.size());
    endtask

    // Pending entries keep their frame's size when SIZE changes under them
    static task automatic test_frame_size();
      command_item_t items[$];
      frame_plan_t plan;
      command_item_t item;

      // presetn alone returns SIZE to 1,024 x 768 while an entry near the right edge of a
      // 32-pixel frame waits behind a full result queue
      note("size: presetn alone under an entry of a 32 x 24 frame");
      configure(64, 24, 255, 16'hFFFF);
      for (int t = 0; t < 8; t++) write_random_template(t);
      ready_percent = 100;
      for (int f = 0; f < 3; f++) begin
        plan = plain_frame(64, 24, 8, 10);
        plan.symbol_template = 0;
        plan.symbol_x = 20;
        plan.symbol_y = 4;
        plan.symbol_foreground = 255;
        plan.symbol_background = 0;
        frame_queue.push_back(plan);
      end
      wait_frames_driven(20000);
      configure(32, 24, 255, 16'hFFFF);
      ready_hold_low = 1;
      items.delete();
      for (int k = 0; k < 120; k++) begin
        item = make_item(k % 9, k / 24, k % 8, 200, 30, k % 4, 0, next_tag);
        next_tag++;
        item.drawn = 0;
        items.push_back(item);
      end
      item = make_item(16, 4, 0, 255, 0, 0, 1, next_tag);
      watch_tag = next_tag;
      next_tag++;
      item.drawn = 0;
      items.push_back(item);
      push_list(items);
      wait_commands_sent(5000);
      plan = plain_frame(32, 24, 8, 10);
      plan.symbol_template = 0;
      plan.symbol_x = 20;
      plan.symbol_y = 4;
      plan.symbol_foreground = 255;
      plan.symbol_background = 0;
      frame_queue.push_back(plan);
      wait_frames_driven(20000);
      repeat (500) @(negedge clk_core);
      pulse_apb_reset(RESET_CYCLES * PCLK_PERIOD_NS);
      recover(0, 0, 0, 0, 0);
      ready_hold_low = 0;
      wait_results(60000);
      watch_tag = -1;
      check_core_registers(4);

      // SIZE made smaller while a 64 x 48 frame streams
      note("size: 64 x 48 frame, SIZE 48 x 40 written during it");
      configure(64, 48, RESET_POSITION, RESET_MISSING);
      items.delete();
      items.push_back(make_item(33, 3, 1, 198, 18, 0, 0, next_tag));
      items.push_back(random_symbol(20, 10, 8, 1, 0));
      items.push_back(random_symbol(44, 16, 8, 1, 0));
      items.push_back(random_symbol(10, 26, 8, 1, 0));
      items.push_back(random_symbol(40, 30, 8, 1, 0));
      next_tag++;
      // Drawn 10/16 pixel left, so the minimum's right neighbour lies in the frame but past 48
      items[0].draw_dx16 = -10;
      items[0].draw_dy16 = random_range(-5, 5);
      set_last(items);
      size_during_frame(64, 48, 48, 40, items);

      // SIZE made larger while a 48 x 32 frame streams
      note("size: 48 x 32 frame, SIZE 64 x 48 written during it");
      configure(48, 32, RESET_POSITION, RESET_MISSING);
      items.delete();
      items.push_back(random_symbol(33, 4, 8, 1, 0));
      items[0].draw_dx16 = -10;
      items.push_back(random_symbol(30, 10, 8, 1, 0));
      items.push_back(random_symbol(20, 14, 8, 1, 0));
      items.push_back(random_symbol(8, 16, 8, 1, 0));
      set_last(items);
      size_during_frame(48, 32, 64, 48, items);
    endtask

    // Wait until the port has passed the given number of results since a count
    static task automatic wait_results_passed(input int results_before, input int number,
                                              input int timeout_cycles);
      longint limit = next_edge() + timeout_cycles;
      while (count_results - results_before < number && next_edge() < limit) @(negedge clk_core);
      if (count_results - results_before < number)
        fail($sformatf("%0d of %0d results passed in time", count_results - results_before, number));
    endtask

    // STATUS.SEARCHING during a band's search, while the next entry waits for its window, and
    // while a full result queue stalls the search
    static task automatic test_searching();
      localparam int WIDTH = 64;
      localparam int HEIGHT = 32;
      localparam int BAND = 16;
      localparam int HELD = 24;
      command_item_t items[$];
      frame_plan_t plan;
      logic [31:0] value;
      longint limit;
      int results_before;
      int passed_at_setup;
      int passed_at_end;
      int reads_judged = 0;

      configure(WIDTH, HEIGHT, RESET_POSITION, RESET_MISSING);
      for (int t = 0; t < 8; t++) write_random_template(t);
      ready_percent = 100;

      // A band of 16 at y 8. The frame ends before the ring overwrites a window, so the
      // searches follow each other with no wait.
      note($sformatf("searching: band of %0d at y 8, STATUS read throughout", BAND));
      items.delete();
      for (int k = 0; k < BAND; k++) items.push_back(random_symbol(3 * k, 8, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(5000);
      results_before = count_results;
      frame_queue.push_back(plain_frame(WIDTH, HEIGHT, 0, 10));
      limit = next_edge() + 20000;
      while (count_results - results_before < BAND && next_edge() < limit) begin
        passed_at_setup = count_results - results_before;
        apb_read(ADDRESS_STATUS, value);
        passed_at_end = count_results - results_before;
        // Result k leaves after the search of entry k + 1 has issued, and within two searches of
        // its own, so a read between results 1 and BAND - 3 samples a search in progress
        if (passed_at_setup >= 1 && passed_at_end <= BAND - 3) begin
          reads_judged++;
          if (value[STATUS_SEARCHING] !== 1'b1)
            fail($sformatf("STATUS reads %03h between results %0d and %0d of a band, expected searching",
                           value[9:0], passed_at_setup, passed_at_end));
        end
      end
      note($sformatf("searching: %0d STATUS reads inside the band's searches", reads_judged));
      if (reads_judged < 4)
        fail($sformatf("only %0d STATUS reads fell inside the band's searches", reads_judged));
      wait_results(20000);
      check_core_registers(BAND);

      // Four entries at y 8 and two at y 12, whose window needs frame line 31, with the frame
      // held before its line 30
      note("searching: entries at y 12 wait for their window in a frame held before line 30");
      items.delete();
      for (int k = 0; k < 4; k++) items.push_back(random_symbol(4 + 12 * k, 8, 8, 1, 0));
      for (int k = 0; k < 2; k++) items.push_back(random_symbol(8 + 24 * k, 12, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(5000);
      results_before = count_results;
      plan = plain_frame(WIDTH, HEIGHT, 0, 10);
      plan.pause_line = 30;
      line_pause = 1;
      frame_queue.push_back(plan);
      wait_pixel_paused(5000);
      wait_results_passed(results_before, 4, 5000);
      repeat (3) begin
        apb_read(ADDRESS_STATUS, value);
        if (value[STATUS_SEARCHING] !== 1'b0)
          fail($sformatf("STATUS reads %03h while the next entry waits for its window, expected not searching",
                         value[9:0]));
      end
      if (count_results - results_before != 4)
        fail($sformatf("%0d results passed before the window of y 12 was written, expected 4",
                       count_results - results_before));
      line_pause = 0;
      wait_frames_driven(5000);
      wait_results(20000);
      check_core_registers(6);

      // 24 entries at y 8 with res_ready low. They take about 5,200 cycles to search, so by
      // twice that time the search has stalled on the full result queue.
      note($sformatf("searching: %0d entries at y 8 with res_ready low", HELD));
      items.delete();
      for (int k = 0; k < HELD; k++) items.push_back(random_symbol(2 * k, 8, 8, 1, 0));
      set_last(items);
      push_list(items);
      wait_commands_sent(5000);
      results_before = count_results;
      ready_hold_low = 1;
      frame_queue.push_back(plain_frame(WIDTH, HEIGHT, 0, 10));
      wait_frames_driven(5000);
      repeat (2 * HELD * (216 / COLUMNS + 30)) @(negedge clk_core);

      // RESULT_COUNT counts results as they enter the queue, so it shows that entries still wait
      apb_read(ADDRESS_RESULT_COUNT, value);
      note($sformatf("searching: %0d results queued with res_ready low", value - results_before));
      if (value - results_before >= HELD)
        fail($sformatf("%0d results queued with res_ready low, so the search never stalled",
                       value - results_before));
      apb_read(ADDRESS_STATUS, value);
      if (value[STATUS_SEARCHING] !== 1'b0)
        fail($sformatf("STATUS reads %03h while a full result queue stalls the search, expected not searching",
                       value[9:0]));
      ready_hold_low = 0;
      wait_results(20000);
      check_core_registers(4);
    endtask

    static function automatic void parse_pixels(input string line, input int row, input int width);
      int position = 0;
      int column = 0;
      int length = line.len();
      // skip the keyword and the row number
      for (int field = 0; field < 2; field++) begin
        while (position < length && line[position] == " ") position++;
        while (position < length && line[position] != " ") position++;
      end
      while (column < width && position < length) begin
        logic [23:0] value = '0;
        bit any = 0;
        while (position < length && (line[position] == " " || line[position] == "\t")) position++;
        while (position < length && line[position] != " " && line[position] != "\n" &&
               line[position] != "\t") begin
          byte character = line[position];
          int digit;
          if (character >= "0" && character <= "9") digit = character - "0";
          else if (character >= "a" && character <= "f") digit = character - "a" + 10;
          else if (character >= "A" && character <= "F") digit = character - "A" + 10;
          else digit = -1;
          if (digit < 0) break;
          value = {value[19:0], 4'(digit)};
          any = 1;
          position++;
        end
        if (!any) break;
        case_rgb[row][column] = value;
        column++;
      end
      if (column != width) fail($sformatf("pixel line %0d has %0d values, expected %0d", row, column, width));
    endfunction

  endclass

  // Pin drivers

  function automatic void idle_pixels();
    pix_valid = 0;
    pix_data = {$urandom, $urandom, $urandom};
    pix_line_start = 1'($urandom);
    pix_frame_start = 1'($urandom);
  endfunction

  task automatic drive_frame(input frame_plan_t plan);
    int frame_number = -1;
    bit seen;

    repeat (plan.vblank) begin
      @(negedge clk_core);
      idle_pixels();
    end

    // Keep command transfers away from the frame start, unless a test places them near it. A
    // planned start edge holds the first beat until that edge.
    frame_start_pending = 1;
    while (!power_up_traffic && (frame_hold > 0 || core_hold || apb_hold ||
           (command_guard > 0 && (cmd_valid || bench::next_edge() - last_command_edge <= command_guard)) ||
           (plan.start_edge >= 0 && bench::next_edge() + 1 < plan.start_edge))) begin
      @(negedge clk_core);
      idle_pixels();
    end
    @(negedge clk_core);

    seen = capture_on;
    if (seen) frame_number = bench::frame_started(plan, bench::next_edge());
    else bench::generate_image(plan, SCRATCH_SLOT, -1);
    last_frame_start_edge = bench::next_edge();
    frame_start_pending = 0;

    for (int line = 0; line < plan.height; line++) begin
      int pixels = plan.width;
      int beats;
      longint ring = -1;
      if (line == plan.short_line) pixels = plan.short_pixels;
      if (line == plan.long_line) pixels = plan.long_pixels;
      beats = pixels / 4;

      // hold before a line while the test changes the configuration
      if (line == plan.pause_line) begin
        pixel_paused = 1;
        while (line_pause) begin
          @(negedge clk_core);
          idle_pixels();
        end
        pixel_paused = 0;
      end

      for (int beat = 0; beat < beats; beat++) begin
        if (!(line == 0 && beat == 0)) @(negedge clk_core);
        pix_valid = 1;
        pix_line_start = beat == 0;
        pix_frame_start = line == 0 && beat == 0;
        for (int i = 0; i < 4; i++)
          pix_data[24 * i +: 24] = frame_rgb[line < MAX_HEIGHT ? line : MAX_HEIGHT - 1][4 * beat + i];

        // line records
        if (beat == 0) begin
          bench::close_short_line(bench::next_edge());
          if (seen && frame_number == frames.size() - 1 && !frames[frame_number].stopped &&
              line < frames[frame_number].height) begin
            ring = ring_count;
            ring_count++;
            frames[frame_number].lines_captured++;
            line_start_edge[ring] = bench::next_edge();
            if (pixels != frames[frame_number].width &&
                frames[frame_number].uncertain_edge == NEVER) bench::add_sticky(STATUS_LINE_SIZE);
            if (pixels < frames[frame_number].width) short_ring = ring;
          end else if (seen && frame_number == frames.size() - 1 &&
                       !frames[frame_number].stopped && frames[frame_number].uncertain_edge == NEVER)
            bench::add_sticky(STATUS_FRAME_SIZE);
        end
        if (ring >= 0 && pixels >= frames[frame_number].width &&
            beat == frames[frame_number].width / 4 - 1)
          line_end_edge[ring] = bench::next_edge();
      end

      repeat (plan.hblank) begin
        @(negedge clk_core);
        idle_pixels();
      end
    end
  endtask

  task automatic pixel_driver();
    forever begin
      if (frame_queue.size() == 0) begin
        @(negedge clk_core);
        idle_pixels();
      end else begin
        frame_plan_t plan = frame_queue.pop_front();
        pixel_busy = 1;
        drive_frame(plan);
        @(negedge clk_core);
        idle_pixels();
        pixel_busy = 0;
        frames_driven++;
      end
    end
  endtask

  task automatic command_driver();
    forever begin
      @(negedge clk_core);
      if (!command_in_flight) begin
        command_idle++;
        if (command_queue.size() > 0 && command_idle > command_queue[0].gap &&
            bench::next_edge() >= command_queue[0].at_edge &&
            (command_guard == 0 ||
             (!frame_start_pending && bench::next_edge() - last_frame_start_edge > command_guard)) &&
            (command_queue[0].eager || cmd_ready === 1'b1)) begin
          command_current = command_queue.pop_front();
          command_in_flight = 1;
          cmd_valid = 1;
          cmd_data = command_current.word;
        end else begin
          cmd_valid = 0;
          cmd_data = {$urandom, $urandom};
        end
      end
    end
  endtask

  task automatic apb_server();
    bit abandoned;
    bit done;
    int waits;
    forever begin
      @(negedge pclk);
      while (apb_issued == apb_completed) @(negedge pclk);
      abandoned = 0;
      done = 0;
      waits = 0;
      apb_reply_data = '0;
      apb_reply_error = 0;
      apb_abort = 0;
      if (!presetn) abandoned = 1;

      // setup and access phases
      if (!abandoned) begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_data;
        @(negedge pclk);
        if (apb_abort) abandoned = 1;
        else apb_penable = 1;
      end
      while (!abandoned && !done) begin
        @(posedge pclk);
        if (apb_abort || !presetn) begin
          abandoned = 1;
        end else if (apb_pready === 1'b1) begin
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!apb_request_write && $isunknown(apb_prdata)))
            bench::fail($sformatf("APB access to %03h completed with unknown data or pslverr",
                                  apb_request_address));
          done = 1;
        end else begin
          waits++;
          if (waits > ACCESS_WAIT_LIMIT) begin
            bench::fail($sformatf("APB access to %03h still waiting after %0d pclk cycles", apb_request_address,
                                  waits));
            abandoned = 1;
          end
        end
      end
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwdata = {$urandom};
      apb_reply_waits = waits;
      apb_reply_abandoned = abandoned;
      if (waits > apb_longest_wait) apb_longest_wait = waits;
      apb_completed++;
    end
  endtask

  task automatic core_reset_driver();
    forever begin
      @(negedge clk_core);
      if (core_reset_served != core_reset_posted) begin
        if (core_reset_length < 0.0) rst_core_n = core_reset_level;
        else begin
          rst_core_n = 0;
          core_pulse_fall = $realtime;
          #(core_reset_length);
          rst_core_n = 1;
          core_pulse_rise = $realtime;
        end
        core_reset_served++;
      end
    end
  endtask

  task automatic apb_reset_driver();
    forever begin
      @(negedge clk_core);
      if (apb_reset_served != apb_reset_posted) begin
        if (apb_reset_length < 0.0 && apb_reset_level) presetn = 1;
        else begin
          presetn = 0;
          apb_abort = 1;
          apb_psel = 0;
          apb_penable = 0;
          bench::apb_reset_effect();
          if (apb_reset_length >= 0.0) begin
            #(apb_reset_length);
            presetn = 1;
          end
        end
        apb_reset_served++;
      end
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    last_core_edge_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  always @(negedge clk_core) begin
    res_ready = !ready_hold_low && (ready_percent >= 100 || bench::random_range(0, 99) < ready_percent);
  end

  always @(posedge clk_core) begin
    longint edge_number;
    edge_number = core_cycle + 1;

    // command transfer
    if (core_reset_seen && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      if (!command_in_flight) bench::fail("cmd_ready accepted a beat the bench did not offer");
      else bench::accept_command(command_current, edge_number);
      command_in_flight = 0;
      command_idle = 0;
      last_command_edge = edge_number;
    end
    if (frames.size() > 0 && frames[frames.size() - 1].start_edge == edge_number)
      bench::frame_start_lists(frames.size() - 1);

    // result offer and transfer, judged once reset has acted
    if (!core_reset_seen) begin
      offering = 0;
    end else if (res_valid === 1'b1) begin
      if (offering && res_data !== offered_word && core_low_edges < 2)
        bench::fail($sformatf("res_data changed while waiting for res_ready: %s to %s",
                       describe(offered_word), describe(res_data)));
      if (!offering) begin
        offering = 1;
        offer_edge = edge_number;
        offered_word = res_data;
      end
      if (res_ready) begin
        bench::check_result(res_data, offer_edge, edge_number);
        offering = 0;
      end
    end else begin
      if (offering && core_low_edges < 2 && res_valid === 1'b0)
        bench::fail($sformatf("res_valid fell without a transfer: %s", describe(offered_word)));
      offering = 0;
    end
    if (edge_number > 20 && core_low_edges < 2 && rst_core_n &&
        ($isunknown(res_valid) || $isunknown(cmd_ready)))
      bench::fail("cmd_ready or res_valid unknown out of reset");

    // core reset, sampled as the synchronizer samples it
    if (core_clear_pending) begin
      core_clear_time = $realtime;
      core_clear_pending = 0;
    end
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 2) begin
        bench::core_reset_took_effect(edge_number);
        bench::mark_core_entry();
      end
    end else begin
      core_high_edges++;
      if (core_high_edges >= 2) core_low_edges = 0;
      // The core can serve a configuration from the second edge after it leaves reset
      if (core_high_edges == 4 && core_ready_time == NEVER_NS) core_ready_time = $realtime;
    end
  end

  // APB transfers, judged at the port
  always @(posedge pclk) begin
    if (transfer_open) begin
      if (apb_psel !== 1'b1 || !presetn) begin
        transfer_open = 0;
      end else if (apb_penable === 1'b1) begin
        if (apb_pready === 1'b1) begin
          transfer_open = 0;
          bench::finish_transfer(apb_prdata, apb_pslverr === 1'b1);
        end else begin
          transfer.waits++;
          transfer_late_waits++;
        end
      end
    end
    if (!transfer_open && presetn && apb_psel === 1'b1 && apb_penable === 1'b0) begin
      transfer_open = 1;
      transfer.setup = $realtime;
      transfer.write = apb_pwrite;
      transfer.address = apb_paddr;
      transfer.error = 0;
      transfer.waits = 0;
      // The pclk side leaves its own reset two edges after presetn rises
      transfer.clean = $realtime > apb_release_time + 2.0 * PCLK_PERIOD_NS;
      transfer_late_waits = 0;
      transfer_waiting_at_entry = 0;
      // From the clearing edge until the core can serve again it holds no configuration, and with
      // no configuration in flight none reaches it before CORE_READY falls two edges later. Between
      // its entry into reset and the clearing edge it still holds one, and a configuration in
      // flight across a short reset can return before the pclk side sees the reset.
      transfer_unready = $realtime > core_entry_time && ($realtime > core_clear_time || core_entry_settled) &&
                          ($realtime < core_ready_time ||
                           (core_entry_settled && $realtime <= core_clear_time + 2.0 * PCLK_PERIOD_NS));
    end
  end

  always @(posedge presetn) apb_release_time = $realtime;
  always @(negedge presetn) config_settled = 0;

  // ports quiet in reset
  always @(negedge clk_core) begin
    if (core_low_edges >= 2 && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
      bench::fail($sformatf("cmd_ready %b res_valid %b during core reset", cmd_ready, res_valid));
  end

  // ports change only at clock edges
  always @(cmd_ready or res_valid) begin
    if ($realtime > 20.0 && $realtime != last_core_edge_time)
      bench::fail($sformatf("cmd_ready or res_valid changed between clock edges (%b %b)", cmd_ready,
                     res_valid));
  end

  // Extra checks that name the edge cases
  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      int tag;
      int status;
      tag = int'(res_data[15:0]);
      status = int'(res_data[50:48]);
      if (tag >= 1001 && tag <= 1008) begin
        if (status != OK) bench::fail($sformatf("edge symbol %0d not OK: %s", tag, describe(res_data)));
        if ((tag == 1001 || tag == 1004 || tag == 1006 || tag == 1003 || tag == 1005 || tag == 1008) &&
            res_data[19:16] != 4'd0)
          bench::fail($sformatf("edge symbol %0d has an x fraction on a clipped axis", tag));
        if ((tag == 1001 || tag == 1002 || tag == 1003 || tag == 1006 || tag == 1007 || tag == 1008) &&
            res_data[27:24] != 4'd0)
          bench::fail($sformatf("edge symbol %0d has a y fraction on a clipped axis", tag));
      end
      if (tag == 1009 && (status != MISSING || res_data[47:32] != 16'hFFFF))
        bench::fail($sformatf("symbol with no offset in the frame: %s", describe(res_data)));
      if (tag == 1102 && !bench::near_offset(res_data, 2, 3))
        bench::fail($sformatf("grid tie not resolved to (2, 3): %s", describe(res_data)));
      if (tag == 1103 && !bench::near_offset(res_data, -1, -2))
        bench::fail($sformatf("grid tie not resolved to (-1, -2): %s", describe(res_data)));
      if (tag == 1104 && !bench::near_offset(res_data, 0, -1))
        bench::fail($sformatf("grid tie not resolved to (0, -1): %s", describe(res_data)));
      if (tag == 1105 && !bench::near_offset(res_data, -2, 0))
        bench::fail($sformatf("grid tie not resolved to (-2, 0): %s", describe(res_data)));
      if (solid_check && tag == 1101 &&
          (status != OK || res_data[31:16] != 16'd0))
        bench::fail($sformatf("solid template not OK at offset (0,0): %s", describe(res_data)));
      if (bottom_check && tag >= 1201 && tag <= 1203 && status == WINDOW_LOST)
        bench::fail($sformatf("bottom symbol lost its window at the frame start: %s", describe(res_data)));
      // Entries of one y share their overwrite line, so each one after a lost entry is reached too late
      if (stall_check && tag >= 1301 && tag <= 1316) begin
        if (status == WINDOW_LOST) stall_lost_seen = 1;
        else if (stall_lost_seen)
          bench::fail($sformatf("held entry searched after its band lost a window: %s", describe(res_data)));
      end
    end
  end

  // Each result of the directed case against the model's word
  always @(posedge clk_core) begin
    if (directed_active && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (directed_results.size() == 0) bench::fail($sformatf("result past the model's list: %s", describe(res_data)));
      else begin
        logic [63:0] model_word;
        model_word = directed_results.pop_front();
        if (res_data !== model_word)
          bench::fail($sformatf("directed result: model %s, block %s", describe(model_word), describe(res_data)));
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("power_up=%s", power_up_order));
    if (test_name == "ring_wrap") watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("error_wait_limit=%d", error_wait_limit));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    bench::note($sformatf("test %0s, seed %0d, power-up %0s, clk_core %0.3f ns, COLUMNS %0d", test_name, seed,
                   power_up_order, period_ns, COLUMNS));
    fork
      pixel_driver();
      command_driver();
      apb_server();
      core_reset_driver();
      apb_reset_driver();
    join_none

    bench::power_up();

    // A run may name several tests, separated by commas, which run one after the other
    begin
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    bench::note($sformatf("%0d results checked, %0d measured, %0d window lost, %0d commands accepted",
                   results_checked, results_measured, results_lost, commands_accepted));
    bench::note($sformatf("longest APB access %0d wait states", apb_longest_wait));
    bench::note($sformatf("%0d accesses ended with pslverr. Wait states after the core's entry into reset of those waiting at it: %0s. Wait states of those started after it: %0s",
                   error_accesses, bench::describe_counts(entry_error_waits_seen),
                   bench::describe_counts(error_waits_seen)));
    bench::note($sformatf("%0d core accesses judged unready", unready_judged));
    if (results_checked == 0 && test_name != "registers") bench::fail("no result checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Run one test of the run's list
  task automatic run_test(input string name);
    case (name)
      "workload": bench::test_workload();
      "traffic": bench::test_traffic();
      "lists": bench::test_lists();
      "edges": bench::test_edges();
      "resets_alone": bench::test_resets_alone();
      "resets_random": bench::test_resets_random();
      "reset_sweep": bench::test_reset_sweep();
      "registers": bench::test_registers();
      "directed": bench::test_directed();
      "ring_wrap": bench::test_ring_wrap();
      "frame_order": bench::test_frame_order();
      "window_end": bench::test_window_end();
      "frame_size": bench::test_frame_size();
      "searching": bench::test_searching();
      default: bench::fail($sformatf("unknown test %0s", name));
    endcase
  endtask

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    bench::fail($sformatf("watchdog: test %0s still running after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
