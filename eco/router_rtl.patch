diff --git a/rtl/router/zrtr_router.sv b/rtl/router/zrtr_router.sv
index 35c0050..2d276bd 100644
--- a/rtl/router/zrtr_router.sv
+++ b/rtl/router/zrtr_router.sv
@@ -93,6 +93,7 @@ module zrtr_router
   logic [NUM_PORTS-1:0][STORE_W-1:0]                read_data;
   logic [NUM_PORTS-1:0]                             tag_drop;
   logic [NUM_PORTS-1:0]                             full_drop;
+  logic [NUM_PORTS-1:0][TAG_W-1:0]                  drop_tag;
   logic [NUM_PORTS-1:0]                             ingress_busy;
 
   logic [NUM_TAGS-1:0]                              region_write;
@@ -164,6 +165,7 @@ module zrtr_router
       .write_data    (write_data[i]),
       .tag_drop      (tag_drop[i]),
       .full_drop     (full_drop[i]),
+      .drop_tag      (drop_tag[i]),
       .busy          (ingress_busy[i])
     );
 
@@ -259,6 +261,7 @@ module zrtr_router
     .discard_busy        (discard_busy),
     .tag_drop            (tag_drop),
     .full_drop           (full_drop),
+    .drop_tag            (drop_tag),
     .owner               (owner),
     .route_mask          (route_mask),
     .route_depth         (route_depth),
diff --git a/rtl/router/zrtr_router_config.sv b/rtl/router/zrtr_router_config.sv
index 66a1be3..20e167d 100644
--- a/rtl/router/zrtr_router_config.sv
+++ b/rtl/router/zrtr_router_config.sv
@@ -28,6 +28,7 @@ module zrtr_router_config
   input  logic                                             discard_busy,
   input  logic [NUM_PORTS-1:0]                             tag_drop,
   input  logic [NUM_PORTS-1:0]                             full_drop,
+  input  logic [NUM_PORTS-1:0][TAG_W-1:0]                  drop_tag,
 
   output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               owner,
   output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               route_mask,
@@ -92,6 +93,12 @@ module zrtr_router_config
   logic                    drop_saturate;
   logic [15:0]             drop_sum;
   logic [15:0]             drop_base;
+  logic [NUM_PORTS-1:0]    dropped;
+  logic                    drop_pending;
+  logic [TAG_W-1:0]        lowest_tag;
+  logic [2:0]              lowest_input;
+  logic [TAG_W-1:0]        first_tag_q;
+  logic [2:0]              first_input_q;
 
   // Request capture
   always_ff @(posedge clk) begin
@@ -283,6 +290,32 @@ module zrtr_router_config
     end
   end
 
+  // First drop since reset or the last clear, lowest-numbered input first. The capture loads zero
+  // while nothing is pending, so bits 15:8 read 0 whenever bits 1:0 do.
+  assign dropped = tag_drop | full_drop;
+  assign drop_pending = (tag_drop_q || full_drop_q) && !errors_clear;
+
+  always_comb begin
+    lowest_input = '0;
+    lowest_tag = '0;
+    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
+      if (dropped[i]) begin
+        lowest_input = 3'(i);
+        lowest_tag = drop_tag[i];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_tag_q <= '0;
+      first_input_q <= '0;
+    end else if (!drop_pending) begin
+      first_tag_q <= lowest_tag;
+      first_input_q <= lowest_input;
+    end
+  end
+
   // Read data
   always_comb begin
     read_data = '0;
@@ -298,7 +331,7 @@ module zrtr_router_config
       read_data[2:0] = {discard_busy, depth_error_q, empty_q};
     end
     if (errors_hit) begin
-      read_data = {drop_count_q, 14'd0, full_drop_q, tag_drop_q};
+      read_data = {drop_count_q, first_input_q, first_tag_q, 6'd0, full_drop_q, tag_drop_q};
     end
     if (discard_hit) begin
       read_data[0] = discard_busy;
diff --git a/rtl/router/zrtr_router_ingress.sv b/rtl/router/zrtr_router_ingress.sv
index ca954f9..2a67afa 100644
--- a/rtl/router/zrtr_router_ingress.sv
+++ b/rtl/router/zrtr_router_ingress.sv
@@ -19,6 +19,7 @@ module zrtr_router_ingress
   output logic [STORE_W-1:0]                       write_data,
   output logic                                     tag_drop,
   output logic                                     full_drop,
+  output logic [TAG_W-1:0]                         drop_tag,
   output logic                                     busy
 );
 
@@ -77,6 +78,7 @@ module zrtr_router_ingress
   // Drops
   assign tag_drop = valid_q && !known;
   assign full_drop = valid_q && known && !write_enable;
+  assign drop_tag = tag;
   assign busy = valid_q;
 
 endmodule
