diff -ru a/tb/spm_tb.sv b/tb/spm_tb.sv
--- a/tb/spm_tb.sv
+++ b/tb/spm_tb.sv
@@ -18,6 +18,10 @@
   localparam real NEVER_NS = 1.0e15;
   localparam int GRID_FOREGROUND = 170;
   localparam int GRID_BACKGROUND = 40;
+  localparam int EDGE_FOREGROUND = 220;
+  localparam int EDGE_BACKGROUND = 20;
+  localparam int EDGE_X_TEMPLATE = 250;
+  localparam int EDGE_Y_TEMPLATE = 251;
 
   // register offsets
   localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -34,7 +38,7 @@
   localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h050;
   localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h054;
   localparam logic [11:0] ADDRESS_LOG = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4D02;
 
   // status bits
   localparam int STATUS_LIST_UNSORTED = 0;
@@ -330,6 +334,12 @@
   bit stall_check = 0;
   bit stall_lost_seen = 0;
 
+  // statuses and offsets that a directed phase requires, by tag
+  int required_status [int];
+  int required_offset_x [int];
+  int required_offset_y [int];
+  int required_tag = 16'h7000;
+
   // model words of the directed case
   logic [63:0] directed_results[$];
   bit directed_active = 0;
@@ -383,6 +393,8 @@
       settings.width = int'(register_size[10:0]);
       settings.height = int'(register_size[26:16]);
       settings.position = int'(register_threshold[7:0]);
+      settings.position_y = register_threshold[15:8] != 8'd0 ? int'(register_threshold[15:8])
+                                                             : int'(register_threshold[7:0]);
       settings.missing = int'(register_threshold[31:16]);
       settings.enable = register_ctrl[0];
       return settings;
@@ -391,7 +403,7 @@
     static function automatic void reset_register_model();
       register_ctrl = 32'h0;
       register_size = {5'd0, 11'(RESET_HEIGHT), 5'd0, 11'(RESET_WIDTH)};
-      register_threshold = {16'(RESET_MISSING), 8'h0, 8'(RESET_POSITION)};
+      register_threshold = {16'(RESET_MISSING), 8'(RESET_POSITION_Y), 8'(RESET_POSITION)};
       for (int i = 0; i < 4; i++) register_template_data[i] = '0;
     endfunction
 
@@ -1010,7 +1022,7 @@
           push_epoch();
         end
         ADDRESS_THRESHOLD: begin
-          register_threshold = {value[31:16], 8'd0, value[7:0]};
+          register_threshold = value;
           push_epoch();
         end
         ADDRESS_TEMPLATE_DATA, ADDRESS_TEMPLATE_DATA + 4, ADDRESS_TEMPLATE_DATA + 8,
@@ -1039,12 +1051,22 @@
     endtask
 
     static task automatic configure(input int width, input int height, input int position, input int missing);
+      configure_limits(width, height, position, 0, missing);
+    endtask
+
+    static task automatic configure_limits(input int width, input int height, input int position_x,
+                                           input int position_y, input int missing);
       apb_write(ADDRESS_SIZE, {5'd0, 11'(height), 5'd0, 11'(width)});
-      apb_write(ADDRESS_THRESHOLD, {16'(missing), 8'd0, 8'(position)});
+      apb_write(ADDRESS_THRESHOLD, {16'(missing), 8'(position_y), 8'(position_x)});
       apb_write(ADDRESS_CTRL, 32'h1);
       wait_config_synced();
     endtask
 
+    static task automatic write_threshold(input int position_x, input int position_y, input int missing);
+      apb_write(ADDRESS_THRESHOLD, {16'(missing), 8'(position_y), 8'(position_x)});
+      wait_config_synced();
+    endtask
+
     static task automatic write_template_half(input int number, input int half, input logic [15:0] rows [16],
                                        output bit error, output bit abandoned);
       logic [127:0] value;
@@ -1407,8 +1429,12 @@
       int frames_total = 8;
       command_item_t items[$];
 
-      note($sformatf("traffic: W %0d, H %0d", width, height));
-      configure(width, height, random_range(4, 24), random_range(16'h0800, 16'h3000));
+      int position_x = random_range(4, 24);
+      int position_y = random_range(0, 2) == 0 ? 0 : random_range(1, 40);
+
+      note($sformatf("traffic: W %0d, H %0d, POSITION_X %0d, POSITION_Y %0d", width, height, position_x,
+                     position_y));
+      configure_limits(width, height, position_x, position_y, random_range(16'h0800, 16'h3000));
       for (int t = 0; t < 8; t++) write_random_template(t);
       for (int f = 0; f < frames_total; f++)
         frame_queue.push_back(plain_frame(width, height, random_range(24, 48), random_range(0, 60)));
@@ -1437,6 +1463,111 @@
       ready_percent = 100;
       wait_results(20000);
       check_core_registers(6);
+      test_threshold_changes();
+    endtask
+
+    // THRESHOLD written between two searches, during a search, and again during its own transfer
+    static task automatic test_threshold_changes();
+      localparam int WIDTH = 128;
+      localparam int HEIGHT = 80;
+      command_item_t items[$];
+      frame_plan_t plan;
+      logic [31:0] value;
+      int taken;
+      int first_tag;
+      int frames_before;
+      bit searching;
+      longint limit;
+
+      configure_limits(WIDTH, HEIGHT, 30, 0, RESET_MISSING);
+      write_edge_templates();
+      plan = plain_frame(WIDTH, HEIGHT, 16, 4);
+      plan.from_case = 1;
+
+      // The write crosses after the first row's results and before the second row's windows are complete
+      note("thresholds: POSITION_Y written between two searches");
+      clear_edge_frame(WIDTH, HEIGHT);
+      items.delete();
+      items.push_back(edge_symbol(1, 8, 8, 24, OK));
+      items.push_back(edge_symbol(0, 40, 15, -24, OK));
+      items.push_back(edge_symbol(1, 8, 40, -24, POSITION_ERROR));
+      items.push_back(edge_symbol(0, 40, 47, 24, OK));
+      set_last(items);
+      push_list(items);
+      wait_commands_sent(5000);
+      taken = results_checked;
+      frame_queue.push_back(plan);
+      limit = next_edge() + 20000;
+      while (results_checked < taken + 2 && next_edge() < limit) @(negedge clk_core);
+      write_threshold(30, 16, RESET_MISSING);
+      if (window_complete(40))
+        fail("the second row's windows were complete before the THRESHOLD write had crossed");
+      wait_frames_driven(50000);
+      wait_results(20000);
+      check_required();
+
+      // STATUS.SEARCHING at 1 before the write shows that the first entry's search had started
+      note("thresholds: POSITION_Y written while the first search runs");
+      write_threshold(30, 0, RESET_MISSING);
+      clear_edge_frame(WIDTH, HEIGHT);
+      items.delete();
+      first_tag = required_tag;
+      items.push_back(edge_symbol(1, 8, 8, 24, OK));
+      items.push_back(edge_symbol(1, 8, 40, 24, POSITION_ERROR));
+      set_last(items);
+      push_list(items);
+      wait_commands_sent(5000);
+      taken = results_checked;
+      frames_before = frames.size();
+      frame_queue.push_back(plan);
+      limit = next_edge() + 20000;
+      while (!(frames.size() > frames_before && window_complete(8)) && next_edge() < limit)
+        @(negedge clk_core);
+      searching = 0;
+      for (int poll = 0; poll < 4 && !searching && results_checked == taken; poll++) begin
+        apb_read(ADDRESS_STATUS, value);
+        searching = value[STATUS_SEARCHING];
+      end
+      write_threshold(30, 16, RESET_MISSING);
+      if (searching) note("thresholds: the write crossed during the first search");
+      else begin
+        note("thresholds: no search seen before the write, so the first entry may take either value");
+        required_status.delete(first_tag);
+      end
+      wait_frames_driven(50000);
+      wait_results(20000);
+      check_required();
+
+      // The second write comes 0 to 7 pclk cycles after the first, while its transfer is under way
+      note("thresholds: THRESHOLD written again during its transfer");
+      for (int trial = 0; trial < 8; trial++) begin
+        // Odd trials write back the value that the core held before the first write
+        bit back = trial % 2 == 1;
+        int position_x = back ? 40 : 12;
+        int position_y = back ? 20 : 50;
+        write_threshold(40, 20, RESET_MISSING);
+        clear_edge_frame(WIDTH, HEIGHT);
+        items.delete();
+        items.push_back(edge_symbol(0, 8, 8, 24, 24 > position_x ? POSITION_ERROR : OK));
+        items.push_back(edge_symbol(1, 40, 15, -16, 16 > position_y ? POSITION_ERROR : OK));
+        items.push_back(edge_symbol(0, 72, 22, -24, 24 > position_x ? POSITION_ERROR : OK));
+        items.push_back(edge_symbol(1, 104, 29, 16, 16 > position_y ? POSITION_ERROR : OK));
+        set_last(items);
+        push_list(items);
+        wait_commands_sent(5000);
+        apb_write(ADDRESS_THRESHOLD, {16'(RESET_MISSING), 8'd10, 8'd40});
+        repeat (trial) @(posedge pclk);
+        apb_write(ADDRESS_THRESHOLD, {16'(RESET_MISSING), 8'(position_y), 8'(position_x)});
+        apb_read(ADDRESS_SYNC, value);
+        if (!back && value[0] !== 1'b0)
+          fail($sformatf("SYNC reads %08h at once after the second THRESHOLD write", value));
+        wait_config_synced();
+        frame_queue.push_back(plan);
+        wait_frames_driven(50000);
+        wait_results(20000);
+        check_required();
+      end
+      check_core_registers(4);
     endtask
 
     // Unsorted lists, a band past capacity, long backpressure, a late last and overflow
@@ -1712,6 +1843,143 @@
       check_core_registers(4);
     endtask
 
+    // Edge frames. Each symbol's window holds a step from foreground F to background B across one axis,
+    // and the pixel at the step is B + u, or the one before it F - u for a negative fraction. The
+    // SADs around the minimum are then 16u, 16(C - u) and 16(C + u) with C = F - B, so the fraction is
+    // floor((15u + C) / (2C - 2u)) and each fraction from -8 to 8 has its level.
+    static function automatic int edge_level(input int fraction);
+      int contrast = EDGE_FOREGROUND - EDGE_BACKGROUND;
+      for (int level = 0; 2 * level < contrast; level++)
+        if ((15 * level + contrast) / (2 * contrast - 2 * level) == absolute(fraction)) return level;
+      fail($sformatf("no edge level gives a fraction of %0d/16", fraction));
+      return 0;
+    endfunction
+
+    static task automatic write_edge_templates();
+      logic [15:0] rows [16];
+      for (int r = 0; r < 16; r++) rows[r] = 16'h00FF;
+      write_template(EDGE_X_TEMPLATE, rows);
+      for (int r = 0; r < 16; r++) rows[r] = r < 8 ? 16'hFFFF : 16'h0000;
+      write_template(EDGE_Y_TEMPLATE, rows);
+    endtask
+
+    // Prepared frame of background, driven through the directed case's pixels
+    static function automatic void clear_edge_frame(input int width, input int height);
+      for (int i = 0; i < height; i++)
+        for (int j = 0; j < width; j++) begin
+          case_rgb[i][j] = {3{8'(EDGE_BACKGROUND)}};
+          frame_luma[SCRATCH_SLOT][i][j] = 8'(EDGE_BACKGROUND);
+        end
+    endfunction
+
+    // An edge symbol at (x, y) whose offset on one axis is exactly offset, with the status it must get
+    static function automatic command_item_t edge_symbol(input bit y_axis, input int x, input int y,
+                                                         input int offset, input int status);
+      int whole = offset >= 0 ? (offset + 7) / 16 : -((7 - offset) / 16);
+      int fraction = offset - 16 * whole;
+      int level = edge_level(fraction);
+      int step = (y_axis ? y : x) + 8 + whole;
+      int tag = required_tag;
+      int template_number = y_axis ? EDGE_Y_TEMPLATE : EDGE_X_TEMPLATE;
+      command_item_t item = make_item(x, y, template_number, EDGE_FOREGROUND, EDGE_BACKGROUND, 0, 0, tag);
+      logic [15:0] rows [16];
+      measurement_t measured;
+
+      // step across the window
+      for (int i = y - SEARCH_RANGE; i < y + TEMPLATE_SIZE + SEARCH_RANGE; i++)
+        for (int j = x - SEARCH_RANGE; j < x + TEMPLATE_SIZE + SEARCH_RANGE; j++) begin
+          int along = y_axis ? i : j;
+          int value;
+          if (fraction >= 0)
+            value = along < step ? EDGE_FOREGROUND : (along == step ? EDGE_BACKGROUND + level : EDGE_BACKGROUND);
+          else
+            value = along < step - 1 ? EDGE_FOREGROUND :
+                    (along == step - 1 ? EDGE_FOREGROUND - level : EDGE_BACKGROUND);
+          case_rgb[i][j] = {3{8'(value)}};
+          frame_luma[SCRATCH_SLOT][i][j] = 8'(value);
+        end
+
+      // the bench's own measurement must find that offset
+      for (int r = 0; r < 16; r++) rows[r] = template_rows[template_number][r];
+      measured = measure(SCRATCH_SLOT, decode_command(item.word), rows, current_config());
+      if (measured.offset_x != (y_axis ? 0 : offset) || measured.offset_y != (y_axis ? offset : 0))
+        fail($sformatf("edge symbol at (%0d, %0d) measures (%0d, %0d), not %0d on %0s", x, y, measured.offset_x,
+                       measured.offset_y, offset, y_axis ? "y" : "x"));
+
+      item.drawn = 0;
+      required_status[tag] = status;
+      required_offset_x[tag] = y_axis ? 0 : offset;
+      required_offset_y[tag] = y_axis ? offset : 0;
+      required_tag = required_tag == 16'h7FFF ? 16'h7000 : required_tag + 1;
+      return item;
+    endfunction
+
+    static function automatic void check_required();
+      if (required_status.size() != 0)
+        fail($sformatf("%0d results that the phase requires never came", required_status.size()));
+      required_status.delete();
+      required_offset_x.delete();
+      required_offset_y.delete();
+    endfunction
+
+    // Window of an entry at y complete in the newest frame
+    static function automatic bit window_complete(input int y);
+      frame_t frame = frames[frames.size() - 1];
+      int need_line = y + 19 < frame.height - 1 ? y + 19 : frame.height - 1;
+      return line_end_edge.exists(frame.base_ring + need_line);
+    endfunction
+
+    // The fit gives offset magnitudes of 0 to 56 and 64, since its fraction is 0 at the map's edge
+    static function automatic int offset_within(input int limit);
+      return limit <= 56 ? limit : (limit < 64 ? 56 : 64);
+    endfunction
+
+    static function automatic int offset_past(input int limit);
+      return limit < 56 ? limit + 1 : (limit < 64 ? 64 : -1);
+    endfunction
+
+    // One frame of edge symbols, on each axis the nearest offsets within and past its limit. The sign
+    // of each turns with sign, so each limit is met from both sides over its two frames. The windows
+    // complete 7 lines apart, which leaves each search its own 280 cycles.
+    static task automatic limit_frame(input int position_x, input int position_y, input int sign);
+      int limit_y = position_y != 0 ? position_y : position_x;
+      command_item_t items[$];
+      frame_plan_t plan;
+
+      write_threshold(position_x, position_y, RESET_MISSING);
+      clear_edge_frame(128, 56);
+      for (int axis = 0; axis < 2; axis++) begin
+        int limit = axis == 0 ? position_x : limit_y;
+        int kept = sign * offset_within(limit);
+        int past = offset_past(limit) < 0 ? 0 : -sign * offset_past(limit);
+        items.push_back(edge_symbol(axis == 1, 8 + 64 * axis, 8 + 14 * axis, kept,
+                                    absolute(kept) > limit ? POSITION_ERROR : OK));
+        items.push_back(edge_symbol(axis == 1, 40 + 64 * axis, 15 + 14 * axis, past,
+                                    absolute(past) > limit ? POSITION_ERROR : OK));
+      end
+      set_last(items);
+      push_list(items);
+      wait_commands_sent(5000);
+      plan = plain_frame(128, 56, 8, 4);
+      plan.from_case = 1;
+      frame_queue.push_back(plan);
+      wait_frames_driven(50000);
+      wait_results(20000);
+      check_required();
+    endtask
+
+    // Every limit from 0 to 71 on each axis, with POSITION_Y at 0 and with a y limit of its own
+    static task automatic test_limit_edges();
+      note("limits: edge symbols at each limit and past it, POSITION_Y 0 and 71 - POSITION_X");
+      configure_limits(128, 56, RESET_POSITION, RESET_POSITION_Y, RESET_MISSING);
+      write_edge_templates();
+      for (int limit = 0; limit < 72; limit++) begin
+        limit_frame(limit, 0, 1);
+        limit_frame(limit, limit < 71 ? 71 - limit : 35, -1);
+      end
+      check_core_registers(8);
+    endtask
+
     // Each reset alone in mid-traffic, with an access in the first cycle after it
     static task automatic test_resets_alone();
       int width = 128;
@@ -1722,9 +1990,10 @@
       bit abandoned;
       int waits;
       int position = 20;
+      int position_y = 28;
       int missing = 16'h0C00;
 
-      configure(width, height, position, missing);
+      configure_limits(width, height, position, position_y, missing);
       for (int t = 0; t < 8; t++) write_random_template(t);
       for (int f = 0; f < 3; f++) frame_queue.push_back(plain_frame(width, height, 24, 30));
       ready_percent = 70;
@@ -1757,7 +2026,7 @@
       if (error && read_data !== '0) fail("pslverr access returned data");
       if (!error && read_data !== 32'd0) fail($sformatf("RESULT_COUNT %0d after core reset", read_data));
       recover(0, 0, 0, 0, 0);
-      expect_register(ADDRESS_THRESHOLD, {16'(missing), 8'd0, 8'(position)}, '1, "THRESHOLD");
+      expect_register(ADDRESS_THRESHOLD, {16'(missing), 8'(position_y), 8'(position)}, '1, "THRESHOLD");
       wait_frames_driven(200000);
       wait_results(40000);
       check_core_registers(4);
@@ -1840,7 +2109,7 @@
 
       // thresholds that contrast_list tells apart from the ones in use
       if (register_threshold[7:0] == 8'(RESET_POSITION))
-        threshold = {16'h0C00, 8'd0, 8'd20};
+        threshold = {16'h0C00, 8'd28, 8'd20};
       else
         threshold = {16'(RESET_MISSING), 8'd0, 8'(RESET_POSITION)};
 
@@ -1960,7 +2229,7 @@
           0: items[i].draw_dx16 = 12;
           1: items[i].draw_foreground = clamp_level(items[i].draw_foreground - 45);
           2: items[i].draw_dy16 = -14;
-          default: ;
+          default: items[i].draw_dy16 = 24;
         endcase
       end
     endfunction
@@ -2258,7 +2527,7 @@
       expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
       expect_register(ADDRESS_CTRL, 32'h0, 32'h1, "CTRL");
       expect_register(ADDRESS_SIZE, register_size, 32'h07FF_07FF, "SIZE");
-      expect_register(ADDRESS_THRESHOLD, register_threshold, 32'hFFFF_00FF, "THRESHOLD");
+      expect_register(ADDRESS_THRESHOLD, register_threshold, '1, "THRESHOLD");
       expect_register(ADDRESS_SYNC, 32'h3, 32'h3, "SYNC");
       for (int i = 0; i < 4; i++)
         expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), 32'h0, '1, "TEMPLATE_DATA");
@@ -2277,7 +2546,7 @@
         logic [11:0] address = i % 3 == 0 ? ADDRESS_THRESHOLD : (i % 3 == 1 ? ADDRESS_SIZE : ADDRESS_CTRL);
         apb_write(address, value);
         expect_register(address, i % 3 == 0 ? register_threshold : (i % 3 == 1 ? register_size : register_ctrl),
-                        i % 3 == 0 ? 32'hFFFF_00FF : (i % 3 == 1 ? 32'h07FF_07FF : 32'h1), "read back");
+                        i % 3 == 0 ? 32'hFFFF_FFFF : (i % 3 == 1 ? 32'h07FF_07FF : 32'h1), "read back");
         wait_config_synced();
       end
       for (int i = 0; i < 4; i++) begin
@@ -2285,6 +2554,18 @@
         apb_write(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value);
         expect_register(ADDRESS_TEMPLATE_DATA + 12'(4 * i), value, '1, "TEMPLATE_DATA");
       end
+
+      // A new THRESHOLD value cannot have crossed by the next access, so CONFIG_SYNCED must read 0
+      note("registers: THRESHOLD bit by bit");
+      for (int b = 0; b <= 32; b++) begin
+        logic [31:0] value = b < 32 ? 32'h1 << b : {16'hA5C3, 8'h3C, 8'h5A};
+        apb_write(ADDRESS_THRESHOLD, value);
+        apb_read(ADDRESS_SYNC, read_data);
+        if (read_data[0] !== 1'b0)
+          fail($sformatf("SYNC reads %08h at once after THRESHOLD was written with %08h", read_data, value));
+        expect_register(ADDRESS_THRESHOLD, value, '1, "THRESHOLD bit");
+        wait_config_synced();
+      end
       configure(width, height, RESET_POSITION, RESET_MISSING);
       for (int t = 0; t < 8; t++) write_random_template(t);
 
@@ -2419,22 +2700,39 @@
       check_core_registers(8);
     endtask
 
-    // Result words from the reference model
+    // Result words from the reference model, one case after the other
     static task automatic test_directed();
-      string path = "tests/cases/spm_directed.case";
+      string paths[$];
+      string path;
+      if ($value$plusargs("case=%s", path)) paths.push_back(path);
+      else begin
+        paths.push_back("tests/cases/spm_directed.case");
+        paths.push_back("tests/cases/spm_limits.case");
+      end
+      // The model gives each case's first list half 0, so a core reset comes between the cases
+      foreach (paths[i]) begin
+        if (i > 0) begin
+          pulse_core_reset(4.0 * period_ns);
+          recover(0, 0, 0, 0, 0);
+        end
+        directed_case(paths[i]);
+      end
+    endtask
+
+    static task automatic directed_case(input string path);
       int file;
       string line;
       string keyword;
       int width = 0;
       int height = 0;
       int position = RESET_POSITION;
+      int position_y = RESET_POSITION_Y;
       int missing = RESET_MISSING;
       logic [63:0] model_results[$];
       command_item_t items[$];
       int frames_in_case = 0;
       bit configured = 0;
 
-      void'($value$plusargs("case=%s", path));
       file = $fopen(path, "r");
       if (file == 0) begin
         fail($sformatf("cannot open case file %0s", path));
@@ -2450,6 +2748,8 @@
           if ($sscanf(line, "size %d %d", width, height) != 2) fail($sformatf("bad line: %0s", line));
         end else if (keyword == "threshold") begin
           if ($sscanf(line, "threshold %d %d", position, missing) != 2) fail($sformatf("bad line: %0s", line));
+        end else if (keyword == "position_y") begin
+          if ($sscanf(line, "position_y %d", position_y) != 1) fail($sformatf("bad line: %0s", line));
         end else if (keyword == "template") begin
           int number;
           logic [15:0] rows [16];
@@ -2458,7 +2758,7 @@
                       rows[9], rows[10], rows[11], rows[12], rows[13], rows[14], rows[15]) != 17)
             fail($sformatf("bad line: %0s", line));
           if (width == 0) fail("template before size in the case file");
-          if (!configured) configure(width, height, position, missing);
+          if (!configured) configure_limits(width, height, position, position_y, missing);
           configured = 1;
           write_template(number, rows);
         end else if (keyword == "pixels") begin
@@ -2988,6 +3288,14 @@
             res_data[27:24] != 4'd0)
           bench::fail($sformatf("edge symbol %0d has a y fraction on a clipped axis", tag));
       end
+      if (required_status.exists(tag)) begin
+        if (status != required_status[tag] || int'($signed(res_data[23:16])) != required_offset_x[tag] ||
+            int'($signed(res_data[31:24])) != required_offset_y[tag])
+          bench::fail($sformatf("tag %0d: expected status %0d at offset (%0d, %0d), got %s", tag,
+                                required_status[tag], required_offset_x[tag], required_offset_y[tag],
+                                describe(res_data)));
+        required_status.delete(tag);
+      end
       if (tag == 1009 && (status != MISSING || res_data[47:32] != 16'hFFFF))
         bench::fail($sformatf("symbol with no offset in the frame: %s", describe(res_data)));
       if (tag == 1102 && !bench::near_offset(res_data, 2, 3))
@@ -3030,6 +3338,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("power_up=%s", power_up_order));
     if (test_name == "ring_wrap") watchdog_us = 1500.0;
+    if (test_name == "edges") watchdog_us = 1000.0;
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
     void'($value$plusargs("error_wait_limit=%d", error_wait_limit));
     verbose = $test$plusargs("verbose");
@@ -3049,7 +3358,10 @@
       "workload": bench::test_workload();
       "traffic": bench::test_traffic();
       "lists": bench::test_lists();
-      "edges": bench::test_edges();
+      "edges": begin
+        bench::test_edges();
+        bench::test_limit_edges();
+      end
       "resets_alone": bench::test_resets_alone();
       "resets_random": bench::test_resets_random();
       "reset_sweep": bench::test_reset_sweep();
diff -ru a/tb/spm_tb_pkg.sv b/tb/spm_tb_pkg.sv
--- a/tb/spm_tb_pkg.sv
+++ b/tb/spm_tb_pkg.sv
@@ -25,6 +25,7 @@
   localparam int RESET_WIDTH = 1024;
   localparam int RESET_HEIGHT = 768;
   localparam int RESET_POSITION = 8;
+  localparam int RESET_POSITION_Y = 0;
   localparam int RESET_MISSING = 'h2000;
 
   // configuration as the core uses it
@@ -32,6 +33,8 @@
     int width;
     int height;
     int position;
+    // y limit, POSITION_X while POSITION_Y is 0
+    int position_y;
     int missing;
     bit enable;
   } config_t;
@@ -202,7 +205,7 @@
     // flags
     if (best_sad > settings.missing) result.status = MISSING;
     else if (absolute(result.offset_x) > settings.position ||
-             absolute(result.offset_y) > settings.position) result.status = POSITION_ERROR;
+             absolute(result.offset_y) > settings.position_y) result.status = POSITION_ERROR;
     else result.status = OK;
     return result;
   endfunction
