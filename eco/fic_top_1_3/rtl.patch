--- a/rtl/fic_power_ctrl.v
+++ b/rtl/fic_power_ctrl.v
@@ -16,10 +16,12 @@
     input  wire       write_fabric_reset,
     input  wire       write_clamp,
     input  wire [7:0] write_clock_enable,
+    input  wire       write_config_lost,
 
     output reg        fabric_reset,
     output reg        clamp,
     output reg  [7:0] clock_enable,
+    output reg        config_lost,
 
     output wire       clamp_n,
     output wire       scan_clamp_n,
@@ -108,6 +110,17 @@
 
     assign tiles_ready = open_count[3];
 
+    // configuration lost
+    // Set while the tiles are held in reset, which clears their configuration,
+    // and cleared by a CTRL write of 1 to bit 2 once firmware has reloaded them.
+    always @(posedge clk) begin
+        if (!tile_rst_n) begin
+            config_lost <= 1'b1;
+        end else if (ctrl_write && write_config_lost) begin
+            config_lost <= 1'b0;
+        end
+    end
+
     // No clock edge reaches an unpowered tile. The tile reset is still held
     // for 16 cycles with the clocks running once power good returns.
     assign tile_clock_enable = {8{pgood}} & (clock_enable | {8{~tile_rst_n | ~tiles_ready}});
--- a/rtl/fic_ctrl_bridge.v
+++ b/rtl/fic_ctrl_bridge.v
@@ -30,6 +30,7 @@
     output reg  [4:0]  data_low,
     input  wire        fabric_reset,
     input  wire        clamp,
+    input  wire        config_lost,
     input  wire [7:0]  clock_enable,
     input  wire [3:0]  join_mask,
     input  wire [19:0] thresholds
@@ -145,7 +146,7 @@
 
     always @(*) begin
         case (access_select)
-            3'd0:    selected_low = {3'd0, clamp, fabric_reset};
+            3'd0:    selected_low = {2'd0, config_lost, clamp, fabric_reset};
             3'd3:    selected_low = {1'b0, join_mask};
             3'd4:    selected_low = thresholds[4:0];
             3'd5:    selected_low = thresholds[9:5];
--- a/rtl/fic_top.v
+++ b/rtl/fic_top.v
@@ -165,6 +165,7 @@
     wire [4:0]  write_low;
     wire        fabric_reset;
     wire        clamp;
+    wire        config_lost;
     wire [7:0]  clock_enable;
     wire [3:0]  join_mask;
     wire [19:0] thresholds;
@@ -192,6 +193,7 @@
         .data_low     (write_low),
         .fabric_reset (fabric_reset),
         .clamp        (clamp),
+        .config_lost  (config_lost),
         .clock_enable (clock_enable),
         .join_mask    (join_mask),
         .thresholds   (thresholds)
@@ -256,9 +258,11 @@
         .write_fabric_reset (write_low[0]),
         .write_clamp        (write_low[1]),
         .write_clock_enable (write_high),
+        .write_config_lost  (write_low[2]),
         .fabric_reset       (fabric_reset),
         .clamp              (clamp),
         .clock_enable       (clock_enable),
+        .config_lost        (config_lost),
         .clamp_n            (clamp_n),
         .scan_clamp_n       (scan_clamp_n),
         .stream_enable_next (stream_enable_next),
