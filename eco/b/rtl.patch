diff -ruN a/rtl/astern_cms.sv b/rtl/astern_cms.sv
--- a/rtl/astern_cms.sv
+++ b/rtl/astern_cms.sv
@@ -43,6 +43,8 @@
   logic [EPOCH_LEN_BITS-1:0] epoch_len;
   logic [1:0] s1_op;
   logic [INDEX_BITS-1:0] sweep_index;
+  logic epoch_advance;
+  logic sweep_overrun;
 
   logic load_threshold;
   logic hash_write;
@@ -109,7 +111,8 @@
     .scan_en(scan_en),
     .toggle(toggle),
     .epoch_len(epoch_len),
-    .epoch(epoch)
+    .epoch(epoch),
+    .epoch_advance(epoch_advance)
   );
 
   // S1 operation and sweep insertion
@@ -119,9 +122,11 @@
     .scan_en(scan_en),
     .packet_sketch(s0_sketch),
     .packet_type(s0_type),
+    .epoch_advance(epoch_advance),
     .op(s1_op),
     .index(sweep_index),
-    .clear_done(clear_done)
+    .clear_done(clear_done),
+    .overrun(sweep_overrun)
   );
 
   // S1 register access
@@ -137,6 +142,7 @@
     .write_data(s0_key[63:32]),
     .epoch(epoch),
     .sweep_index(sweep_index),
+    .sweep_overrun(sweep_overrun),
     .epoch_len(epoch_len),
     .load_threshold(load_threshold),
     .hash_write(hash_write),
diff -ruN a/rtl/cms_epoch.sv b/rtl/cms_epoch.sv
--- a/rtl/cms_epoch.sv
+++ b/rtl/cms_epoch.sv
@@ -6,7 +6,8 @@
   input  logic                      scan_en,
   input  logic                      toggle,
   input  logic [EPOCH_LEN_BITS-1:0] epoch_len,
-  output logic [TAG_BITS-1:0]       epoch
+  output logic [TAG_BITS-1:0]       epoch,
+  output logic                      epoch_advance
 );
 
   logic toggle_sync;
@@ -55,5 +56,6 @@
   end
 
   assign epoch = epoch_q;
+  assign epoch_advance = tick & advance;
 
 endmodule
diff -ruN a/rtl/cms_regs.sv b/rtl/cms_regs.sv
--- a/rtl/cms_regs.sv
+++ b/rtl/cms_regs.sv
@@ -12,6 +12,7 @@
   input  logic [DATA_BITS-1:0]                write_data,
   input  logic [TAG_BITS-1:0]                 epoch,
   input  logic [INDEX_BITS-1:0]               sweep_index,
+  input  logic                                sweep_overrun,
   output logic [EPOCH_LEN_BITS-1:0]           epoch_len,
   output logic                                load_threshold,
   output logic                                hash_write,
@@ -32,6 +33,8 @@
   logic snapshot_clk;
   logic [EPOCH_LEN_BITS-1:0] epoch_len_q;
   logic [COUNT_BITS-1:0] threshold_q;
+  logic overrun_clear;
+  logic overrun_q;
   logic [DATA_BITS-1:0] snapshot_q;
   logic hash_read_q;
   logic [2:0] hash_row_q;
@@ -83,11 +86,22 @@
 
   assign epoch_len = epoch_len_q;
 
+  // sweep overrun, a set wins over a clear on the same edge
+  assign overrun_clear = write_packet & address == ADDRESS_STATUS & write_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_q <= 1'b0;
+    end else begin
+      overrun_q <= sweep_overrun | (overrun_q & ~overrun_clear);
+    end
+  end
+
   // local read
   always_comb begin
     case (address)
       ADDRESS_ID: local_data = {ID_CODE, 8'(NUM_ROWS)};
-      ADDRESS_STATUS: local_data = {7'd0, sweep_index, 16'd0};
+      ADDRESS_STATUS: local_data = {7'd0, sweep_index, 15'd0, overrun_q};
       ADDRESS_EPOCH: local_data = {28'd0, epoch};
       ADDRESS_EPOCH_LEN: local_data = {16'd0, epoch_len_q};
       ADDRESS_THRESHOLD: local_data = {15'd0, threshold_q};
diff -ruN a/rtl/cms_sweep.sv b/rtl/cms_sweep.sv
--- a/rtl/cms_sweep.sv
+++ b/rtl/cms_sweep.sv
@@ -6,14 +6,18 @@
   input  logic                  scan_en,
   input  logic                  packet_sketch,
   input  logic [1:0]            packet_type,
+  input  logic                  epoch_advance,
   output logic [1:0]            op,
   output logic [INDEX_BITS-1:0] index,
-  output logic                  clear_done
+  output logic                  clear_done,
+  output logic                  overrun
 );
 
   logic sweep_clk;
   logic [INDEX_BITS-1:0] index_q;
   logic clearing_q;
+  logic pass_start;
+  logic [3:0] pass_advances_q;
 
   // the slot goes to the sweeper unless it holds an update or query
   assign op = packet_sketch ? packet_type : (clearing_q ? OP_CLEAR : OP_SWEEP);
@@ -42,4 +46,22 @@
   // ingress opens on the edge that issues the last clear
   assign clear_done = ~clearing_q | &index_q;
 
+  // epoch advances in the sweep pass
+  // A pass starts in a slot that sweeps cell 0. An advance on the edge that opens
+  // this slot still counts in the old pass, and one on the edge after it in the new.
+  assign pass_start = ~packet_sketch & ~clearing_q & index_q == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_advances_q <= '0;
+    end else if (pass_start) begin
+      pass_advances_q <= {3'd0, epoch_advance};
+    end else if (epoch_advance & ~&pass_advances_q) begin
+      pass_advances_q <= pass_advances_q + 1'b1;
+    end
+  end
+
+  // 13th advance of a pass
+  assign overrun = epoch_advance & ~pass_start & pass_advances_q == 4'd12;
+
 endmodule
