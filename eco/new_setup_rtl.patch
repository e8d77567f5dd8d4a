diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 9d07769..586d612 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -12,6 +12,9 @@ module config_regs (
   output logic [1:0]  next_kcode,
   output logic        next_rate,
   output logic [63:0] next_services,
+  output logic        next_new,
+  input  logic        new_taken,
+  input  logic        new_returned,
   output logic        frame_start
 );
 
@@ -141,4 +144,18 @@ module config_regs (
     end
   end
 
+  // -------------------------------------------------------------------------
+  // New setup mark
+  // -------------------------------------------------------------------------
+
+  // Reset counts as a setup
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n)
+      next_new <= 1'b1;
+    else if (setup_done || new_returned)
+      next_new <= 1'b1;
+    else if (new_taken)
+      next_new <= 1'b0;
+  end
+
 endmodule
diff --git a/rtl/deinterleaver.sv b/rtl/deinterleaver.sv
index 0d88c66..766ae40 100644
--- a/rtl/deinterleaver.sv
+++ b/rtl/deinterleaver.sv
@@ -21,6 +21,9 @@ module deinterleaver
   input  logic [1:0]         next_kcode,
   input  logic               next_rate,
   input  logic [63:0]        next_services,
+  input  logic               next_new,
+  output logic               new_taken,
+  output logic               new_returned,
   input  logic               frame_start,
   output logic               w_req_valid,
   output logic [3:0]         w_req_bank,
@@ -35,6 +38,7 @@ module deinterleaver
   output logic [6:0]         frame_rows,
   output logic [1:0]         frame_kcode,
   output logic [63:0]        frame_services,
+  output logic               frame_new,
   output logic [COLUMNS-1:0] erased_columns
 );
 
@@ -287,6 +291,21 @@ module deinterleaver
     end
   end
 
+  // New setup mark of the frame. The copy is set only in a begun frame and
+  // cleared at the end of decode, when the parser takes it, so a frame start
+  // that finds it set abandons a frame that is never parsed.
+  assign new_taken    = first_byte;
+  assign new_returned = frame_start && frame_new;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n)
+      frame_new <= 1'b0;
+    else if (frame_reset)
+      frame_new <= 1'b0;
+    else if (first_byte)
+      frame_new <= next_new;
+  end
+
   // The service selection is latched a cycle after the first byte to keep
   // the accept logic off its 64 enables. No packet can commit in between.
   logic services_due;
diff --git a/rtl/parser.sv b/rtl/parser.sv
index 2748a98..9362069 100644
--- a/rtl/parser.sv
+++ b/rtl/parser.sv
@@ -12,6 +12,7 @@ module parser
   input  logic [6:0]             rows,
   input  logic [1:0]             kcode,
   input  logic [63:0]            services,
+  input  logic                   setup_new,
   input  logic [6:0]             rows_failed,
   input  logic [6:0]             rows_corrected,
   input  logic [7:0]             erase_count,
@@ -84,6 +85,7 @@ module parser
   logic [7:0]  status_erased;
   logic [15:0] status_cycles;
   logic [15:0] status_interval;
+  logic        status_new;
   logic [10:0] payload_blocks;
 
   always_ff @(posedge clk) begin
@@ -99,6 +101,13 @@ module parser
     end
   end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n)
+      status_new <= 1'b0;
+    else if (start)
+      status_new <= setup_new;
+  end
+
   // Payload size R k in units of 16 bytes (every k is a multiple of 16),
   // by shifts, ready long before the frame header check
   always_ff @(posedge clk) begin
@@ -684,7 +693,7 @@ module parser
       STATUS_FIRST: begin
         out_load = out_ready;
         out_fifo = 2'd2;
-        out_word = {invalid_count, 3'd0, frame_invalid, status_erased, 1'b0, status_corrected, 1'b0, status_failed};
+        out_word = {invalid_count, 2'd0, status_new, frame_invalid, status_erased, 1'b0, status_corrected, 1'b0, status_failed};
       end
       STATUS_SECOND: begin
         out_load = out_ready;
diff --git a/rtl/weathervane_dmx.sv b/rtl/weathervane_dmx.sv
index 72890bb..6b33d95 100644
--- a/rtl/weathervane_dmx.sv
+++ b/rtl/weathervane_dmx.sv
@@ -106,6 +106,9 @@ module weathervane_dmx #(
   logic [1:0]  next_kcode;
   logic        next_rate;
   logic [63:0] next_services;
+  logic        next_new;
+  logic        new_taken;
+  logic        new_returned;
   logic        frame_start;
 
   config_regs u_config_regs (
@@ -118,6 +121,9 @@ module weathervane_dmx #(
     .next_kcode    (next_kcode),
     .next_rate     (next_rate),
     .next_services (next_services),
+    .next_new      (next_new),
+    .new_taken     (new_taken),
+    .new_returned  (new_returned),
     .frame_start   (frame_start)
   );
 
@@ -137,6 +143,7 @@ module weathervane_dmx #(
   logic [6:0]         frame_rows;
   logic [1:0]         frame_kcode;
   logic [63:0]        frame_services;
+  logic               frame_new;
   logic [COLUMNS-1:0] erased_columns;
 
   logic               parse_busy;
@@ -159,6 +166,9 @@ module weathervane_dmx #(
     .next_kcode     (next_kcode),
     .next_rate      (next_rate),
     .next_services  (next_services),
+    .next_new       (next_new),
+    .new_taken      (new_taken),
+    .new_returned   (new_returned),
     .frame_start    (frame_start),
     .w_req_valid    (w_req_valid),
     .w_req_bank     (w_req_bank),
@@ -173,6 +183,7 @@ module weathervane_dmx #(
     .frame_rows     (frame_rows),
     .frame_kcode    (frame_kcode),
     .frame_services (frame_services),
+    .frame_new      (frame_new),
     .erased_columns (erased_columns)
   );
 
@@ -411,6 +422,7 @@ module weathervane_dmx #(
     .rows           (frame_rows),
     .kcode          (frame_kcode),
     .services       (frame_services),
+    .setup_new      (frame_new),
     .rows_failed    (rows_failed),
     .rows_corrected (rows_corrected),
     .erase_count    (erase_count),
