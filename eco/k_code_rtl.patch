diff --git a/rtl/parser.sv b/rtl/parser.sv
index 9362069..d00870f 100644
--- a/rtl/parser.sv
+++ b/rtl/parser.sv
@@ -693,7 +693,7 @@ module parser
       STATUS_FIRST: begin
         out_load = out_ready;
         out_fifo = 2'd2;
-        out_word = {invalid_count, 2'd0, status_new, frame_invalid, status_erased, 1'b0, status_corrected, 1'b0, status_failed};
+        out_word = {invalid_count, frame_kcode, status_new, frame_invalid, status_erased, 1'b0, status_corrected, 1'b0, status_failed};
       end
       STATUS_SECOND: begin
         out_load = out_ready;
