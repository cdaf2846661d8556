diff -ruN a/rtl/astern_cms.sv b/rtl/astern_cms.sv
--- a/rtl/astern_cms.sv
+++ b/rtl/astern_cms.sv
@@ -7,9 +7,7 @@
   input  logic [KEY_BITS-1:0]    ing_key,
   input  logic [HANDLE_BITS-1:0] ing_handle,
   input  logic [1:0]             ing_type,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                   ing_mirror,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                   ing_ready,
   output logic                   egr_valid,
   output logic [HANDLE_BITS-1:0] egr_handle,
@@ -36,6 +34,7 @@
   logic [KEY_BITS-1:0] s0_key;
   logic [HANDLE_BITS-1:0] s0_handle;
   logic [1:0] s0_type;
+  logic s0_mirror;
   logic s0_sketch;
 
   logic toggle;
@@ -88,12 +87,14 @@
     .ing_key(ing_key),
     .ing_handle(ing_handle),
     .ing_type(ing_type),
+    .ing_mirror(ing_mirror),
     .ing_ready(ing_ready),
     .clear_done(clear_done),
     .valid(s0_valid),
     .key(s0_key),
     .handle(s0_handle),
-    .packet_type(s0_type)
+    .packet_type(s0_type),
+    .mirror(s0_mirror)
   );
 
   assign s0_sketch = s0_valid & ~s0_type[1];
@@ -122,6 +123,7 @@
     .scan_en(scan_en),
     .packet_sketch(s0_sketch),
     .packet_type(s0_type),
+    .packet_mirror(s0_mirror),
     .epoch_advance(epoch_advance),
     .op(s1_op),
     .index(sweep_index),
diff -ruN a/rtl/cms_ingress.sv b/rtl/cms_ingress.sv
--- a/rtl/cms_ingress.sv
+++ b/rtl/cms_ingress.sv
@@ -7,12 +7,14 @@
   input  logic [KEY_BITS-1:0]    ing_key,
   input  logic [HANDLE_BITS-1:0] ing_handle,
   input  logic [1:0]             ing_type,
+  input  logic                   ing_mirror,
   output logic                   ing_ready,
   input  logic                   clear_done,
   output logic                   valid,
   output logic [KEY_BITS-1:0]    key,
   output logic [HANDLE_BITS-1:0] handle,
-  output logic [1:0]             packet_type
+  output logic [1:0]             packet_type,
+  output logic                   mirror
 );
 
   logic ready_q;
@@ -20,14 +22,17 @@
   logic [KEY_BITS-1:0] key_q;
   logic [HANDLE_BITS-1:0] handle_q;
   logic [1:0] type_q;
+  logic mirror_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
       valid_q <= 1'b0;
+      mirror_q <= 1'b0;
     end else begin
       ready_q <= clear_done;
       valid_q <= ing_valid & ready_q;
+      mirror_q <= ing_mirror;
     end
   end
 
@@ -42,5 +47,6 @@
   assign key = key_q;
   assign handle = handle_q;
   assign packet_type = type_q;
+  assign mirror = mirror_q;
 
 endmodule
diff -ruN a/rtl/cms_sweep.sv b/rtl/cms_sweep.sv
--- a/rtl/cms_sweep.sv
+++ b/rtl/cms_sweep.sv
@@ -6,6 +6,7 @@
   input  logic                  scan_en,
   input  logic                  packet_sketch,
   input  logic [1:0]            packet_type,
+  input  logic                  packet_mirror,
   input  logic                  epoch_advance,
   output logic [1:0]            op,
   output logic [INDEX_BITS-1:0] index,
@@ -18,9 +19,13 @@
   logic clearing_q;
   logic pass_start;
   logic [3:0] pass_advances_q;
+  logic [1:0] packet_op;
+
+  // a mirrored update runs as a query and writes nothing
+  assign packet_op = packet_mirror ? OP_QUERY : packet_type;
 
   // the slot goes to the sweeper unless it holds an update or query
-  assign op = packet_sketch ? packet_type : (clearing_q ? OP_CLEAR : OP_SWEEP);
+  assign op = packet_sketch ? packet_op : (clearing_q ? OP_CLEAR : OP_SWEEP);
 
   cms_clock_gate u_sweep_gate (
     .clk(clk),
