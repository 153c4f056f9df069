diff -ru a/rtl/spm.sv b/rtl/spm.sv
--- a/rtl/spm.sv
+++ b/rtl/spm.sv
@@ -66,6 +66,7 @@
   logic [10:0] config_width;
   logic [10:0] config_height;
   logic [7:0]  config_position_threshold;
+  logic [7:0]  config_position_y_threshold;
   logic [15:0] config_missing_threshold;
 
   // register crossing
@@ -154,6 +155,7 @@
     .config_width              (config_width),
     .config_height             (config_height),
     .config_position_threshold (config_position_threshold),
+    .config_position_y_threshold (config_position_y_threshold),
     .config_missing_threshold  (config_missing_threshold),
     .template_write_request    (template_write_request),
     .template_write_half       (template_write_half),
@@ -354,6 +356,7 @@
   logic [3:0]                            partial_row;
   logic [OFFSETS-1:0]                    partial_row_valid;
   logic [7:0]                            fit_position_threshold;
+  logic [7:0]                            fit_position_y_threshold;
   logic [15:0]                           fit_missing_threshold;
 
   spm_search_control search_control (
@@ -371,6 +374,7 @@
     .job_valid_y               (job_valid_y),
     .search_reading            (search_reading),
     .config_position_threshold (config_position_threshold),
+    .config_position_y_threshold (config_position_y_threshold),
     .config_missing_threshold  (config_missing_threshold),
     .read_request              (bank_read_request),
     .read_address              (bank_read_address),
@@ -386,6 +390,7 @@
     .partial_row               (partial_row),
     .partial_row_valid         (partial_row_valid),
     .fit_position_threshold    (fit_position_threshold),
+    .fit_position_y_threshold  (fit_position_y_threshold),
     .fit_missing_threshold     (fit_missing_threshold)
   );
 
@@ -453,6 +458,7 @@
     .neighbour_sad          (neighbour_sad),
     .neighbour_valid        (neighbour_valid),
     .fit_position_threshold (fit_position_threshold),
+    .fit_position_y_threshold (fit_position_y_threshold),
     .fit_missing_threshold  (fit_missing_threshold),
     .measure_valid          (measure_valid),
     .measure_status         (measure_status),
diff -ru a/rtl/spm_apb.sv b/rtl/spm_apb.sv
--- a/rtl/spm_apb.sv
+++ b/rtl/spm_apb.sv
@@ -32,7 +32,7 @@
   localparam logic [1:0] REQUEST_READ = 2'd2;
   localparam logic [1:0] REQUEST_CLEAR = 2'd3;
 
-  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4D02;
 
   logic select_id;
   logic select_ctrl;
@@ -67,6 +67,8 @@
   logic [10:0] size_width;
   logic [10:0] size_height;
   logic [7:0] threshold_position;
+  logic [7:0] threshold_position_y;
+  logic [7:0] threshold_limit_y;
   logic [15:0] threshold_missing;
   logic [31:0] staging [4];
 
@@ -192,9 +194,11 @@
   always_ff @(posedge threshold_clk) begin
     if (!apb_reset_n) begin
       threshold_position <= 8'd8;
+      threshold_position_y <= 8'd0;
       threshold_missing <= 16'h2000;
     end else begin
       threshold_position <= apb_pwdata[7:0];
+      threshold_position_y <= apb_pwdata[15:8];
       threshold_missing <= apb_pwdata[31:16];
     end
   end
@@ -255,8 +259,11 @@
   assign request_start = launch_config || launch_access;
   assign request_data = launch_config ? config_request : access_request;
 
+  // Y limit, the x limit while POSITION_Y is 0
+  assign threshold_limit_y = (threshold_position_y != 8'd0) ? threshold_position_y : threshold_position;
+
   // Request words
-  assign config_request = {REQUEST_CONFIG, 9'd0, 81'd0,
+  assign config_request = {REQUEST_CONFIG, 9'd0, 73'd0, threshold_limit_y,
                            threshold_missing, threshold_position,
                            size_height, size_width, ctrl_enable};
 
@@ -334,7 +341,7 @@
       end else if (select_size) begin
         local_read_data = {5'd0, size_height, 5'd0, size_width};
       end else if (select_threshold) begin
-        local_read_data = {threshold_missing, 8'd0, threshold_position};
+        local_read_data = {threshold_missing, threshold_position_y, threshold_position};
       end else if (select_sync) begin
         local_read_data = {30'd0, valid_synced, config_synced};
       end else if (select_data[0]) begin
diff -ru a/rtl/spm_core_access.sv b/rtl/spm_core_access.sv
--- a/rtl/spm_core_access.sv
+++ b/rtl/spm_core_access.sv
@@ -19,6 +19,7 @@
   output logic [10:0]  config_width,
   output logic [10:0]  config_height,
   output logic [7:0]   config_position_threshold,
+  output logic [7:0]   config_position_y_threshold,
   output logic [15:0]  config_missing_threshold,
 
   // template store
@@ -113,12 +114,14 @@
       config_width <= 11'd1024;
       config_height <= 11'd768;
       config_position_threshold <= 8'd8;
+      config_position_y_threshold <= 8'd8;
       config_missing_threshold <= 16'h2000;
     end else begin
       config_enable <= request_payload[0];
       config_width <= request_payload[11:1];
       config_height <= request_payload[22:12];
       config_position_threshold <= request_payload[30:23];
+      config_position_y_threshold <= request_payload[54:47];
       config_missing_threshold <= request_payload[46:31];
     end
   end
diff -ru a/rtl/spm_fit.sv b/rtl/spm_fit.sv
--- a/rtl/spm_fit.sv
+++ b/rtl/spm_fit.sv
@@ -18,6 +18,7 @@
 
   // thresholds of that job
   input  logic [7:0]                  fit_position_threshold,
+  input  logic [7:0]                  fit_position_y_threshold,
   input  logic [15:0]                 fit_missing_threshold,
 
   // measurement
@@ -50,6 +51,7 @@
   logic [3:0][SAD_WIDTH-1:0] side_sad;
   logic [3:0]                side_valid;
   logic [7:0]                position_threshold;
+  logic [7:0]                position_y_threshold;
   logic [15:0]               missing_threshold;
   logic                      input_clock;
 
@@ -67,6 +69,7 @@
     side_sad <= neighbour_sad;
     side_valid <= neighbour_valid;
     position_threshold <= fit_position_threshold;
+    position_y_threshold <= fit_position_y_threshold;
     missing_threshold <= fit_missing_threshold;
   end
 
@@ -276,7 +279,7 @@
   assign magnitude_x = measure_offset_x[7] ? (8'd0 - measure_offset_x) : measure_offset_x;
   assign magnitude_y = measure_offset_y[7] ? (8'd0 - measure_offset_y) : measure_offset_y;
   assign missing = !found || (centre_sad > missing_threshold);
-  assign position_error = (magnitude_x > position_threshold) || (magnitude_y > position_threshold);
+  assign position_error = (magnitude_x > position_threshold) || (magnitude_y > position_y_threshold);
 
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
diff -ru a/rtl/spm_search_control.sv b/rtl/spm_search_control.sv
--- a/rtl/spm_search_control.sv
+++ b/rtl/spm_search_control.sv
@@ -23,6 +23,7 @@
 
   // thresholds, latched with the job
   input  logic [7:0]                               config_position_threshold,
+  input  logic [7:0]                               config_position_y_threshold,
   input  logic [15:0]                              config_missing_threshold,
 
   // bank reads
@@ -46,6 +47,7 @@
 
   // fit thresholds of the job leaving the array
   output logic [7:0]                               fit_position_threshold,
+  output logic [7:0]                               fit_position_y_threshold,
   output logic [15:0]                              fit_missing_threshold
 );
 
@@ -64,6 +66,7 @@
   logic [OFFSETS-1:0]                    next_valid_x;
   logic [OFFSETS-1:0]                    next_valid_y;
   logic [7:0]                            next_position_threshold;
+  logic [7:0]                            next_position_y_threshold;
   logic [15:0]                           next_missing_threshold;
   logic                                  job_take;
   logic                                  next_rotating;
@@ -97,6 +100,7 @@
       next_valid_x <= job_valid_x;
       next_valid_y <= job_valid_y;
       next_position_threshold <= config_position_threshold;
+      next_position_y_threshold <= config_position_y_threshold;
       next_missing_threshold <= config_missing_threshold;
     end else if (next_rotation[3:2] != 2'd0) begin
       next_rotation <= next_rotation - 4'd4;
@@ -119,6 +123,7 @@
   logic [OFFSETS-1:0]         current_valid_x;
   logic [OFFSETS-1:0]         current_valid_y;
   logic [7:0]                 current_position_threshold;
+  logic [7:0]                 current_position_y_threshold;
   logic [15:0]                current_missing_threshold;
   logic [ROW_WORDS-1:0]       slot_busy;
   logic [1:0]                 first_slot;
@@ -177,6 +182,7 @@
     current_valid_x <= next_valid_x;
     current_valid_y <= next_valid_y;
     current_position_threshold <= next_position_threshold;
+    current_position_y_threshold <= next_position_y_threshold;
     current_missing_threshold <= next_missing_threshold;
   end
 
@@ -410,6 +416,7 @@
 
   always_ff @(posedge fit_clock) begin
     fit_position_threshold <= current_position_threshold;
+    fit_position_y_threshold <= current_position_y_threshold;
     fit_missing_threshold <= current_missing_threshold;
   end
 
