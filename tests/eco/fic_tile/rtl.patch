--- a/rtl/fic_tile.v
+++ b/rtl/fic_tile.v
@@ -83,6 +83,18 @@
         end
     end
 
+    // Configured status: set by the first frame write after reset, so that
+    // the loader can see on nibble code 7 that the tile took its frames.
+    reg configured;
+
+    always @(posedge fab_clk) begin
+        if (internal_reset) begin
+            configured <= 1'b0;
+        end else if (cfg_write) begin
+            configured <= 1'b1;
+        end
+    end
+
     wire [FRAMES-1:0] frame_write;
 
     generate
@@ -311,13 +323,17 @@
             end
 
             for (track = 0; track < 8; track = track + 1) begin : g_nib_track
+                // status nibble on code 7 of nibble track 0 of side N
+                wire [3:0] status = (side == 0 && track == 0) ? {3'd0, configured} : 4'd0;
+
                 fic_tile_out_select #(
                     .WIDTH (4)
                 ) u_out (
                     .clk       (fab_clk),
                     .reset     (internal_reset),
                     .code      (nib_out_code[24*side+3*track +: 3]),
-                    .sources   ({8'd0,
+                    .sources   ({status,
+                                 4'd0,
                                  unpack_1[4*track +: 4],
                                  unpack_0[4*track +: 4],
                                  nib_in[32*PREVIOUS+4*track +: 4],
