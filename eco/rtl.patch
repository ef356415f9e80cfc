--- a/rtl/yucay_drain.v
+++ b/rtl/yucay_drain.v
@@ -11,6 +11,7 @@
 
     input              weight_error,
     input              record_error,
+    input              row_error,
     input              activation_error,
 
     output reg [255:0] res_tdata,
@@ -273,7 +274,7 @@
         end else begin
             error_sticky <= error_now;
             if (!res_tvalid | res_tready) begin
-                res_tuser <= {error_now[2], 1'b0, error_now[1:0]};
+                res_tuser <= {error_now[2], row_error, error_now[1:0]};
             end
         end
     end
--- a/rtl/yucay_gemv.v
+++ b/rtl/yucay_gemv.v
@@ -242,6 +242,7 @@
 
     // outlier unit
     wire         record_error;
+    wire         row_error;
     wire [7:0]   queue_head_valid;
     wire [7:0]   queue_backlog;
     wire [63:0]  queue_head_address;
@@ -260,6 +261,8 @@
         .record_user(record_user),
         .record_last(record_last),
         .record_error(record_error),
+        .row_error(row_error),
+        .tile_rows(tile_rows),
         .tile_columns(tile_columns),
         .gather_valid(gather_valid),
         .gather_column(gather_column),
@@ -318,6 +321,7 @@
         .drain_ready(drain_ready),
         .weight_error(weight_error),
         .record_error(record_error),
+        .row_error(row_error),
         .activation_error(activation_error),
         .res_tdata(res_tdata),
         .res_tvalid(res_tvalid),
--- a/rtl/yucay_outlier.v
+++ b/rtl/yucay_outlier.v
@@ -12,7 +12,11 @@
     input  [1:0]   record_user,
     input          record_last,
     output reg     record_error,
+    output reg     row_error,
 
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  [11:0]  tile_rows,
+    /* verilator lint_on UNUSEDSIGNAL */
     input  [13:0]  tile_columns,
 
     output [1:0]   gather_valid,
@@ -69,6 +73,7 @@
     wire         drop_advance;
     wire [1:0]   drop_keep;
     wire [1:0]   drop_error;
+    wire [1:0]   drop_row_error;
     wire         record_take = record_valid & record_ready;
 
     assign record_ready = ~drop_valid | drop_advance;
@@ -97,9 +102,13 @@
             wire [15:0] row = drop_data[48*pipe+47:48*pipe+32];
             wire        column_outside = column >= {2'b00, tile_columns};
             wire        row_outside = row >= 16'd2048;
+            // R is a multiple of 16 whenever a record gets here, so its bits 3 to 0 are not
+            // compared and the frozen layout, which has no register for bits 2 to 0, gains none
+            wire        row_outside_tile = row[15:4] >= {4'b0000, tile_rows[11:4]};
 
-            assign drop_keep[pipe] = drop_user[pipe] & ~column_outside & ~row_outside;
+            assign drop_keep[pipe] = drop_user[pipe] & ~column_outside & ~row_outside & ~row_outside_tile;
             assign drop_error[pipe] = drop_user[pipe] & (column_outside | row_outside);
+            assign drop_row_error[pipe] = drop_user[pipe] & row_outside_tile;
         end
     endgenerate
 
@@ -111,6 +120,14 @@
         end
     end
 
+    always @(posedge clock) begin
+        if (!reset_n) begin
+            row_error <= 1'b0;
+        end else if (drop_valid & drop_advance & (|drop_row_error)) begin
+            row_error <= 1'b1;
+        end
+    end
+
     // lookup stage
     reg  [1:0]  lookup_keep;
     reg         lookup_last;
