diff --git a/rtl/pkg/tf_pkg.sv b/rtl/pkg/tf_pkg.sv
index 9d7829c..99056cc 100644
--- a/rtl/pkg/tf_pkg.sv
+++ b/rtl/pkg/tf_pkg.sv
@@ -58,6 +58,9 @@ package tf_pkg;
   localparam logic [15:0] ADDR_COORD_BASE = 16'h1000;
   localparam logic [15:0] ADDR_PT_BASE = 16'h2000;
 
+  // Metal-only change count, read in INFO
+  localparam int REVISION = 1;
+
   // Reset values
   localparam logic [2:0] MIN_LAYERS_RESET = 3'd4;
 
diff --git a/rtl/top/ctl_regs.sv b/rtl/top/ctl_regs.sv
index 0ee04c8..9fd9e14 100644
--- a/rtl/top/ctl_regs.sv
+++ b/rtl/top/ctl_regs.sv
@@ -19,6 +19,7 @@ module ctl_regs import tf_pkg::*; (
   output logic [STRAIGHT_PATTERNS-1:0] straight_en,
   output logic [1:0] reference_station,
   output logic [STATIONS-1:0] station_mask,
+  output logic tracks_off,
   input  logic [STATIONS-1:0] station_first,
 
   // Table port 0
@@ -153,11 +154,13 @@ module ctl_regs import tf_pkg::*; (
       pattern_en <= '1;
       min_layers <= MIN_LAYERS_RESET;
       straight_en <= '1;
+      tracks_off <= 1'b0;
     end else begin
       case (request_addr[1:0])
         ADDR_CONTROL[1:0]: begin
           reference_station <= request_wdata[1:0];
           station_mask <= request_wdata[7:4];
+          tracks_off <= request_wdata[8];
         end
         ADDR_PATTERN_EN[1:0]: begin
           pattern_en <= request_wdata[BEND_PATTERNS-1:0];
@@ -187,12 +190,12 @@ module ctl_regs import tf_pkg::*; (
   // Read data
   always_comb begin
     case (request_addr)
-      ADDR_CONTROL: register_value = {24'd0, station_mask, 2'd0, reference_station};
+      ADDR_CONTROL: register_value = {23'd0, tracks_off, station_mask, 2'd0, reference_station};
       ADDR_PATTERN_EN: register_value = {{(32-BEND_PATTERNS){1'b0}}, pattern_en};
       ADDR_MIN_LAYERS: register_value = {29'd0, min_layers};
       ADDR_STRAIGHT_EN: register_value = {{(32-STRAIGHT_PATTERNS){1'b0}}, straight_en};
       ADDR_STATUS: register_value = {{(32-STATIONS){1'b0}}, status};
-      ADDR_INFO: register_value = {24'd0, 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
+      ADDR_INFO: register_value = {20'd0, 4'(REVISION), 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
       default: register_value = '0;
     endcase
   end
diff --git a/rtl/top/oshakati_tf.sv b/rtl/top/oshakati_tf.sv
index da2ae0a..9eb6ad8 100644
--- a/rtl/top/oshakati_tf.sv
+++ b/rtl/top/oshakati_tf.sv
@@ -47,6 +47,7 @@ module oshakati_tf import tf_pkg::*; (
   logic [STRAIGHT_PATTERNS-1:0] straight_en;
   logic [1:0] reference_station;
   logic [STATIONS-1:0] station_mask;
+  logic tracks_off;
 
   logic capture;
   logic read_seg0;
@@ -348,6 +349,7 @@ module oshakati_tf import tf_pkg::*; (
     .conv_theta(conv_theta),
     .conv_zone(conv_zone),
     .conv_straight_en(conv_straight_en),
+    .tracks_off(tracks_off),
     .pt_rd_en(pt_rd_en),
     .pt_rd_addr(pt_rd_addr),
     .pt_rd_data(pt_rd_data),
@@ -437,6 +439,7 @@ module oshakati_tf import tf_pkg::*; (
     .straight_en(straight_en),
     .reference_station(reference_station),
     .station_mask(station_mask),
+    .tracks_off(tracks_off),
     .station_first(seg_first),
     .table_addr(table_addr),
     .table_wdata(table_wdata),
diff --git a/rtl/top/track_out.sv b/rtl/top/track_out.sv
index b175ba0..5816ec8 100644
--- a/rtl/top/track_out.sv
+++ b/rtl/top/track_out.sv
@@ -7,6 +7,7 @@ module track_out
   input  logic rst_n,
   input  logic scan_en,
   input  logic track_first,
+  input  logic tracks_off,
   input  logic [TRACKS-1:0] track_valid,
   input  logic [TRACKS-1:0][PHI_BITS-1:0] track_phi,
   input  logic [TRACKS-1:0][THETA_BITS-1:0] track_theta,
@@ -21,6 +22,7 @@ module track_out
   localparam int FIELD_BITS = TRACK_BITS - TRK_PHI_LSB;
 
   logic load_enable;
+  logic [TRACKS-1:0] load_valid;
   logic load_clk;
   logic [TRACKS-1:0][7:0] pt;
   logic [TRACKS-1:0][FIELD_BITS-1:0] field;
@@ -35,6 +37,9 @@ module track_out
     .gated_clk(load_clk)
   );
 
+  // Send every slot of a load empty while TRACKS_OFF is set
+  assign load_valid = track_valid & {TRACKS{!tracks_off}};
+
   // Clear the pT of an empty or invalid slot before the register, so that every track port is
   // driven by a flop. The table data comes after the falling edge, and one gate fits in the half
   // cycle that is left.
@@ -44,10 +49,10 @@ module track_out
       field <= '0;
       pt <= '0;
     end else begin
-      trk_valid <= track_valid;
+      trk_valid <= load_valid;
       for (int t = 0; t < TRACKS; t++) begin
-        field[t] <= track_valid[t] ? {track_zone[t], track_mask[t], track_theta[t], track_phi[t]} : '0;
-        pt[t] <= pt_rd_data[8*t +: 8] & {8{track_valid[t]}};
+        field[t] <= load_valid[t] ? {track_zone[t], track_mask[t], track_theta[t], track_phi[t]} : '0;
+        pt[t] <= pt_rd_data[8*t +: 8] & {8{load_valid[t]}};
       end
     end
   end
diff --git a/rtl/top/zone_path.sv b/rtl/top/zone_path.sv
index 6dec538..6a60279 100644
--- a/rtl/top/zone_path.sv
+++ b/rtl/top/zone_path.sv
@@ -13,6 +13,7 @@ module zone_path
   input  logic [2*STATIONS*THETA_BITS-1:0] conv_theta,
   input  logic [2*STATIONS*ZONES-1:0] conv_zone,
   input  logic [STRAIGHT_PATTERNS-1:0] conv_straight_en,
+  input  logic tracks_off,
   output logic [TRACKS-1:0] pt_rd_en,
   output logic [10*TRACKS-1:0] pt_rd_addr,
   input  logic [8*TRACKS-1:0] pt_rd_data,
@@ -248,6 +249,7 @@ module zone_path
     .rst_n(rst_n),
     .scan_en(scan_en),
     .track_first(first[21]),
+    .tracks_off(tracks_off),
     .track_valid(track_valid),
     .track_phi(track_phi),
     .track_theta(track_theta),
